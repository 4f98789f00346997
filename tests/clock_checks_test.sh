#!/usr/bin/env bash
# Clock trunk and clock arrival checks on broken layouts
set -euo pipefail

work=$1
mkdir -p "$work"
failures=0

# Run one check on one DEF, and compare its verdict and message
run_case() {
  local name=$1 script=$2 def=$3 expect=$4 message=$5
  local log="$work/$name.log"
  local status=0
  DEF=$def REPORT=$work/$name.rpt $LAYOUT_RUN "$script" >"$log" 2>&1 || status=$?
  if [[ $expect == pass && $status -eq 0 ]]; then
    echo "PASS $name: the check passes"
  elif [[ $expect == fail && $status -ne 0 ]] && grep -q -- "$message" "$log"; then
    echo "PASS $name: the check fails with '$message'"
  else
    echo "FAIL $name: exit $status, expected $expect with '$message' (see $log)"
    failures=$((failures + 1))
  fi
}

# Write a broken copy of the final DEF through a database edit
break_layout() {
  local name=$1 edit=$2
  mkdir -p "$work/$name"
  cat >"$work/$name/break.tcl" <<EOF
read_lef $TECH_LEF
read_lef $CELL_LEF
foreach lef {$SRAM_LEF} { read_lef \$lef }
read_def $DEF
set block [ord::get_db_block]
$edit
write_def $work/$name/pcec.def
EOF
  $LAYOUT_RUN "$work/$name/break.tcl" >"$work/$name/break.log" 2>&1
}

echo "Clock check tests in $work"
run_case trunks flow/trunk_report.tcl "$DEF" pass ""
run_case arrivals flow/clock_report.tcl "$DEF" pass ""

# Take the non-default rule off the root net of clk
break_layout no_rule '
[$block findNet clk] setNonDefaultRule NULL
'
run_case no_rule flow/trunk_report.tcl "$work/no_rule/pcec.def" fail "clk has no non-default rule"

# Move the root net's Metal5 run of clk down to Metal3
mkdir -p "$work/low_layer"
python3 - "$DEF" "$work/low_layer/pcec.def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
net = re.search(r"\n    - clk \( PIN clk \).*?;\n", text, re.S)
body, count = re.subn(r"NEW Metal5 (\( \d+ \d+ \) \( \d+ \* \))", r"NEW Metal3 \1", net.group(0), count=1)
assert count == 1
open(sys.argv[2], "w").write(text[:net.start()] + body + text[net.end():])
EOF
run_case low_layer flow/trunk_report.tcl "$work/low_layer/pcec.def" fail "of Metal3 at .* off the trunk layers"

# Run a ground strap on Metal4 0.4 um beside the root net's Metal4 run
break_layout crowded '
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet clk]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
$iterator begin [$net getWire]
while {[$iterator next $shape]} {
  if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal4" && [$shape getDY] > 20 * $dbu} break
}
set x [expr {[$shape xMax] + round(0.4 * $dbu)}]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer Metal4] $x [expr {[$shape yMin] + 5 * $dbu}] \
  [expr {$x + round(0.2 * $dbu)}] [expr {[$shape yMin] + 15 * $dbu}] STRIPE
'
run_case crowded flow/trunk_report.tcl "$work/crowded/pcec.def" fail "clk: Metal4 at .* is 0.400 um from VSS"

# Put a delay cell in place of a cell, and route its nets again
swap_cell() {
  echo "
set inst [\$block findInst $1]
\$inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach iterm [\$inst getITerms] {
  set net [\$iterm getNet]
  if {\$net ne \"NULL\" && [\$net getWire] ne \"NULL\" && [\$net getSigType] ni {POWER GROUND}} {
    odb::dbWire_destroy [\$net getWire]
  }
}
set_routing_layers -signal Metal2-TopMetal1
global_route
detailed_route
"
}

# Put a delay cell in place of one leaf buffer of clk
break_layout slow_leaf "$(swap_cell clkbuf_leaf_1_clk)"

run_case slow_leaf flow/clock_report.tcl "$work/slow_leaf/pcec.def" fail "clk: skew .* is over 0.6 ns"

# Put a delay cell in place of the root buffer of clk
break_layout late_root "$(swap_cell clkbuf_0_clk)"
run_case late_root flow/clock_report.tcl "$work/late_root/pcec.def" fail "clk: insertion delay .* is over 2.7 ns"

if [[ $failures -ne 0 ]]; then
  echo "Clock check tests: $failures failed"
  exit 1
fi
echo "Clock check tests: all passed"
