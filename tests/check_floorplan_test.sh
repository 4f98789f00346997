#!/usr/bin/env bash
# Floorplan check on broken layouts
set -euo pipefail

work=$1
mkdir -p "$work"
failures=0

# Run the check on one DEF and config, and compare its verdict and message
run_case() {
  local name=$1 def=$2 config=$3 expect=$4 message=$5
  local log="$work/$name.log"
  local status=0
  DEF=$def CONFIG=$config $OPENROAD_RUN flow/check_floorplan.tcl >"$log" 2>&1 || status=$?
  if [[ $expect == pass && $status -eq 0 ]]; then
    echo "PASS $name: the check passes"
  elif [[ $expect == fail && $status -ne 0 ]] && grep -q -- "$message" "$log"; then
    echo "PASS $name: the check fails with '$message'"
  else
    echo "FAIL $name: exit $status, expected $expect with '$message' (see $log)"
    failures=$((failures + 1))
  fi
}

# Write a copy of the placed DEF through a Python edit of its text
edit_def() {
  local name=$1 program=$2
  python3 - "$DEF" "$work/$name.def" <<EOF
import re, sys
text = open(sys.argv[1]).read()
$program
open(sys.argv[2], "w").write(text)
EOF
}

echo "Floorplan check tests in $work"
run_case placed "$DEF" flow/config.mk pass ""

# Move a received-sample pin from the west edge to the east edge
edit_def pin_side '
die_x = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1))
pin = re.compile(r"(- rx_valid \+ NET .*?\+ (?:PLACED|FIXED) \( )\d+( \d+ \) )N ;", re.S)
text, count = pin.subn(lambda m: m.group(1) + str(die_x - 360) + m.group(2) + "S ;", text)
assert count == 1
'
run_case pin_side "$work/pin_side.def" flow/config.mk fail "pin rx_valid is on the east edge"

# Move paddr[1] to two tracks beside paddr[0]
edit_def pin_pitch '
def pin(name):
    return re.compile(r"(- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) \w+ ;)", re.S)
x = int(pin("paddr[0]").search(text).group(2))
text, count = pin("paddr[1]").subn(lambda m: m.group(1) + f"{x + 960} " + m.group(3) + m.group(4), text)
assert count == 1
'
run_case pin_pitch "$work/pin_pitch.def" flow/config.mk fail "pins paddr\[0\] and paddr\[1\] are 0.96 um apart"

# Swap the received-sample pins of bits 0 and 1
edit_def pin_order '
def pin(name):
    return re.compile(r"(- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) \w+ ;)", re.S)
y0 = pin("rx_i[0]").search(text).group(3)
y1 = pin("rx_i[1]").search(text).group(3)
text, count0 = pin("rx_i[0]").subn(lambda m: m.group(1) + m.group(2) + " " + y1 + m.group(4), text)
text, count1 = pin("rx_i[1]").subn(lambda m: m.group(1) + m.group(2) + " " + y0 + m.group(4), text)
assert count0 == 1 and count1 == 1
'
run_case pin_order "$work/pin_order.def" flow/config.mk fail "pin rx_i\[1\] lies before rx_i\[0\]"

# Turn a replica bank by 90 degrees
edit_def macro_turned '
text, count = re.subn(r"(u_bank0\.u_macro RM_\w+ \+ FIXED \( \d+ \d+ \) )FS", r"\1E", text)
assert count == 1
'
run_case macro_turned "$work/macro_turned.def" flow/config.mk fail "is turned by 90 degrees"

# Face the pins of an accumulator in the south row away from the die
edit_def macro_facing '
text, count = re.subn(r"(u_lane0\.u_acc\.u_macro RM_\w+ \+ FIXED \( \d+ \d+ \) )FS", r"\1N", text)
assert count == 1
'
run_case macro_facing "$work/macro_facing.def" flow/config.mk fail "turns its pins away"

# Drop the Metal2 routing blockage of the keep-out
edit_def keepout_layer '
text, count = re.subn(r"\n *- LAYER Metal2 RECT [^;]*;", "", text, count=1)
assert count == 1
text = re.sub(r"BLOCKAGES (\d+) ;", lambda m: f"BLOCKAGES {int(m.group(1)) - 1} ;", text)
'
run_case keepout_layer "$work/keepout_layer.def" flow/config.mk fail "no Metal2 routing blockage covers the keep-out"

# Put a cell in the keep-out
edit_def keepout_cell '
die_x, die_y = map(int, re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
x, y = die_x // 3, die_y // 2
cell = re.compile(r"(- \S+ sg13g2_nand2_1 \+ (?:SOURCE \w+ \+ )?PLACED \( )\d+ \d+( \) \w+ ;)")
text, count = cell.subn(lambda m: m.group(1) + f"{x} {y}" + m.group(2), text, count=1)
assert count == 1
'
run_case keepout_cell "$work/keepout_cell.def" flow/config.mk fail "lies in the keep-out"

# Cut a scan chain by taking its first flop off scan_in[1]
edit_def chain_cut '
net = re.compile(r"(- scan_in\[1\] \( PIN scan_in\[1\] \))( \( [^)]* \))+")
text, count = net.subn(lambda m: m.group(1), text, count=1)
assert count == 1
'
run_case chain_cut "$work/chain_cut.def" flow/config.mk fail "chain 1 splits or stops"

# Let the router use TopMetal2
sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal2/' flow/config.mk > "$work/top_layer.mk"
run_case top_layer "$DEF" "$work/top_layer.mk" fail "the router's top layer is TopMetal2"

# Give the check a layout it cannot read
head -c 200000 "$DEF" > "$work/truncated.def"
run_case truncated "$work/truncated.def" flow/config.mk fail "cannot be read"

# Widen the die by one site
edit_def die_size '
text, count = re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", lambda m: "DIEAREA ( 0 0 ) ( %d %s )" % (int(m.group(1)) + 480, m.group(2)), text)
assert count == 1
'
run_case die_size "$work/die_size.def" flow/config.mk fail "not the frozen outline"

if [[ $failures -ne 0 ]]; then
  echo "Floorplan check tests: $failures failed"
  exit 1
fi
echo "Floorplan check tests: all passed"
