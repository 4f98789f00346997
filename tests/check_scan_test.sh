#!/usr/bin/env bash
# Scan rule check and capture simulation on broken netlists
set -euo pipefail

netlist=$1
work=$2
mkdir -p "$work"
failures=0

# Run one check, and compare its verdict and message
run_case() {
  local name=$1 expect=$2 message=$3
  shift 3
  local log="$work/$name.log"
  local status=0
  echo "Case $name"
  "$@" >"$log" 2>&1 || status=$?
  if [[ $expect == pass && $status -eq 0 ]]; then
    echo "PASS $name: the check passes"
  elif [[ $expect == fail && $status -ne 0 ]] && grep -q -- "$message" "$log"; then
    echo "PASS $name: the check fails with '$message'"
  else
    echo "FAIL $name: exit $status, expected $expect with '$message' (see $log)"
    failures=$((failures + 1))
  fi
}

rule_check() {
  python3 flow/check_scan.py "$1" --liberty $SCAN_LIBERTY
}

# Copy a netlist with pin connections changed. Each edit is either
# "set|INSTANCE|PIN|NET" or "swap|INSTANCE|PIN|PIN".
edit_netlist() {
  python3 - "$@" <<'PYTHON'
import re, sys
source, target, *edits = sys.argv[1:]
text = open(source).read()

def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "

def statement(instance):
    match = re.search(r"\n\s*\w+\s+" + re.escape(identifier(instance)) + r"\s*\(", text)
    assert match, f"no instance {instance}"
    return match.start(), text.index(";", match.start())

def connection(instance, pin):
    start, end = statement(instance)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    assert match, f"{instance} has no pin {pin}"
    return match.group(1)

def connect(instance, pin, net):
    global text
    start, end = statement(instance)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda m: f".{pin}({net})", text[start:end])
    assert count == 1, f"{instance} has {count} pins {pin}"
    text = text[:start] + body + text[end:]

for edit in edits:
    words = edit.split("|")
    if words[0] == "set":
        net = words[3] if words[3].startswith("1'b") else identifier(words[3])
        connect(words[1], words[2], net)
    else:
        first = connection(words[1], words[2])
        second = connection(words[1], words[3])
        connect(words[1], words[2], second)
        connect(words[1], words[3], first)
    print("edited:", " ".join(words))
open(target, "w").write(text)
PYTHON
}

# Name the flop at one position of one chain, and a pin's net
flop_at() {
  awk -v chain="$1" -v position="$2" '
    /^\[/ {section = $0}
    section == "[cells]" && $1 == chain && $2 == position {print $7}' "$work/good/pcec_scan.txt"
}

net_of() {
  python3 - "$netlist" "$1" "$2" <<'PYTHON'
import re, sys
netlist, instance, pin = sys.argv[1:]
text = open(netlist).read()
name = instance if re.fullmatch(r"[A-Za-z_]\w*", instance) else "\\" + instance + " "
start = re.search(r"\n\s*\w+\s+" + re.escape(name) + r"\s*\(", text).start()
body = text[start:text.index(";", start)]
print(re.search(r"\." + pin + r"\(\s*\\?([^()]*?)\s*\)", body).group(1))
PYTHON
}

# Name the first instance of a cell whose pin takes a net
instance_with() {
  python3 - "$netlist" "$1" "$2" "$3" <<'PYTHON'
import re, sys
netlist, cell, pin, net = sys.argv[1:]
text = open(netlist).read()
name = net if re.fullmatch(r"[A-Za-z_]\w*", net) else "\\" + net + " "
for match in re.finditer(r"\n\s*" + cell + r"\s+(\\\S+|\w+)\s*\(([^;]*);", text):
    if re.search(r"\." + pin + r"\(" + re.escape(name) + r"\)", match.group(2)):
        print(match.group(1).lstrip("\\"))
        break
PYTHON
}

echo "Scan check tests in $work"

# Check the final netlist and describe it
run_case rules_good pass "" rule_check "$netlist"
mkdir -p "$work/good"
run_case description_good pass "" \
  python3 flow/scan_description.py "$netlist" --liberty $SCAN_LIBERTY --out "$work/good/pcec_scan.txt"

# Take one flop of chain 1 out of its chain
mkdir -p "$work/no_chain"
edit_netlist "$netlist" "$work/no_chain/pcec.v" "set|$(flop_at 1 701)|SCD|$(net_of "$(flop_at 1 700)" SCD)"
run_case no_chain fail "FAIL no chain" rule_check "$work/no_chain/pcec.v"

# Clock one flop from its own data input
mkdir -p "$work/clock_logic"
flop=$(flop_at 2 300)
edit_netlist "$netlist" "$work/clock_logic/pcec.v" "set|$flop|CLK|$(net_of "$flop" D)"
run_case clock_logic fail "the clock passes through" rule_check "$work/clock_logic/pcec.v"

# Leave one clock gate closed in test mode
gate=$(grep -m1 -o 'sg13g2_slgcp_1 [^ ]*' "$netlist" | awk '{print $2}' | sed 's/^\\//')
mkdir -p "$work/gate_closed"
edit_netlist "$netlist" "$work/gate_closed/pcec.v" "set|$gate|SCE|1'b0"
run_case gate_closed fail "is not open in shift" rule_check "$work/gate_closed/pcec.v"

# Select the synchronized reset in test mode, so that the bypass is lost
bypass=$(instance_with sg13g2_mux2_1 A0 u_core_reset.stage2)
mkdir -p "$work/reset_bypass"
edit_netlist "$netlist" "$work/reset_bypass/pcec.v" "set|$bypass|S|1'b0"
run_case reset_bypass fail "FAIL reset" rule_check "$work/reset_bypass/pcec.v"

# Hold the scan enable of one flop high
mkdir -p "$work/scan_enable_high"
edit_netlist "$netlist" "$work/scan_enable_high/pcec.v" "set|$(flop_at 2 900)|SCE|1'b1"
run_case scan_enable_high fail "FAIL scan enable" rule_check "$work/scan_enable_high/pcec.v"

# Pass chain 3 from pclk to clk around its lockup latch
latch=$(awk '/^\[lockup\]/ {getline; getline; print $3}' "$work/good/pcec_scan.txt")
after=$(awk '/^\[lockup\]/ {getline; getline; print $2}' "$work/good/pcec_scan.txt")
mkdir -p "$work/no_lockup"
edit_netlist "$netlist" "$work/no_lockup/pcec.v" "set|$(flop_at 3 $((after + 1)))|SCD|$(net_of "$latch" D)"
run_case no_lockup fail "without a lockup latch" rule_check "$work/no_lockup/pcec.v"

# Swap the scan multiplexer's inputs of one flop in chain 0, and capture
# with the description of the final netlist
mkdir -p "$work/mux_swap"
edit_netlist "$netlist" "$work/mux_swap/pcec.v" "swap|$(flop_at 0 800)|D|SCD"
run_case mux_swap_rules fail "FAIL chain" rule_check "$work/mux_swap/pcec.v"
run_case mux_swap_capture fail "Mismatch in pattern" \
  env DESCRIPTION="$work/good/pcec_scan.txt" PATTERNS=8 tests/scan_capture.sh "$work/mux_swap/pcec.v" \
  "$work/mux_swap/capture"

# Capture with the closed clock gate
run_case gate_closed_capture fail "Mismatch in pattern" \
  env DESCRIPTION="$work/good/pcec_scan.txt" PATTERNS=8 tests/scan_capture.sh "$work/gate_closed/pcec.v" \
  "$work/gate_closed/capture"

if [[ $failures -ne 0 ]]; then
  echo "Scan check tests: $failures failed"
  echo "Scan check tests: FAIL"
  exit 1
fi
echo "Scan check tests: PASS"
