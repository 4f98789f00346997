#!/usr/bin/env bash
# Routed stage checks on broken global routes
set -euo pipefail

work=$1
mkdir -p "$work"
failures=0

# Run the check on one database folder and log folder, and compare its verdict
run_case() {
  local name=$1 results=$2 logs=$3 expect=$4 message=$5
  local log="$work/$name.log"
  local status=0
  mkdir -p "$work/$name.reports"
  RESULTS=$results LOGS=$logs REPORTS=$work/$name.reports STAGE=5_1_grt MODE=func SDC=$FUNC_SDC \
    $LAYOUT_RUN flow/check_route.tcl >"$log" 2>&1 || status=$?
  if [[ $expect == pass && $status -eq 0 ]]; then
    echo "PASS $name: the check passes"
  elif [[ $expect == fail && $status -ne 0 ]] && grep -q -- "$message" "$log"; then
    echo "PASS $name: the check fails with '$message'"
  else
    echo "FAIL $name: exit $status, expected $expect with '$message' (see $log)"
    failures=$((failures + 1))
  fi
}

echo "Routed stage check tests in $work"
run_case routed "$RESULTS" "$LOGS" pass ""

# A global route log that ends with one overflow
mkdir -p "$work/overflow.logs"
sed -E 's/^(Total .*)0 \/  0 \/  0$/\11 \/  0 \/  1/' "$LOGS/5_1_grt.log" >"$work/overflow.logs/5_1_grt.log"
grep -q '0 /  1$' "$work/overflow.logs/5_1_grt.log"
run_case overflow "$RESULTS" "$work/overflow.logs" fail "global routing overflows by 1"

# Move 40 scan enable pins from the leaves of their tree onto its first net,
# as if the tree had lost its buffers there
mkdir -p "$work/scan_slew"
cat >"$work/scan_slew/break.tcl" <<EOF
read_db $RESULTS/5_1_grt.odb
set block [ord::get_db_block]
set first [[[lindex [[\$block findNet scan_en] getITerms] 0] getInst] getITerms]
foreach iterm \$first {
  if {[\$iterm isOutputSignal]} {
    set trunk [\$iterm getNet]
  }
}
set moved 0
foreach inst [\$block getInsts] {
  set enable [\$inst findITerm SCE]
  if {\$enable eq "NULL" || \$moved >= 40} continue
  \$enable disconnect
  \$enable connect \$trunk
  incr moved
}
write_db $work/scan_slew/5_1_grt.odb
EOF
$LAYOUT_RUN "$work/scan_slew/break.tcl" >"$work/scan_slew/break.log" 2>&1
run_case scan_slew "$work/scan_slew" "$LOGS" fail "slew violations with scan_en free"

if [[ $failures -ne 0 ]]; then
  echo "Routed stage check tests: $failures failed"
  exit 1
fi
echo "Routed stage check tests: all passed"
