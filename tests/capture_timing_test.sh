#!/usr/bin/env bash
# Capture timing check on broken inputs
set -euo pipefail

work=$1
mkdir -p "$work"
failures=0

# Run the fast capture session with one skew and one SDC, and compare its
# verdict and message
run_case() {
  local name=$1 skew=$2 sdc=$3 expect=$4 message=$5
  local log="$work/$name.log"
  local status=0
  MODE=capture CORNER=fast SKEW=$skew SDC=$sdc REPORT=$work/$name.rpt \
    $LAYOUT_RUN flow/capture_timing.tcl >"$log" 2>&1 || status=$?
  if [[ $expect == pass && $status -eq 0 ]]; then
    echo "PASS $name: the check passes"
  elif [[ $expect == fail && $status -ne 0 ]] && grep -q -- "$message" "$log"; then
    echo "PASS $name: the check fails with '$message'"
  else
    echo "FAIL $name: exit $status, expected $expect with '$message' (see $log)"
    failures=$((failures + 1))
  fi
}

echo "Capture timing tests in $work"
run_case stated "$SKEW" "$CAPTURE_SDC" pass ""

# Ask for 0.05 ns more skew than the stated figure
wide=$(awk -v skew="$SKEW" 'BEGIN { printf "%.3f", skew + 0.05 }')
run_case wide_skew "$wide" "$CAPTURE_SDC" fail "tolerates .* less than the stated $wide ns"
grep -q "hold slack -.* with pclk $wide ns late" "$work/wide_skew.log" || {
  echo "FAIL wide_skew: no hold miss reported with pclk late"
  failures=$((failures + 1))
}

# Declare the clocks asynchronous, which leaves no path between them
cat "$CAPTURE_SDC" >"$work/asynchronous.sdc"
echo "set_clock_groups -asynchronous -group clk -group pclk" >>"$work/asynchronous.sdc"
sed -i "s|\[file dirname \[info script\]\]|$(dirname "$(readlink -f "$CAPTURE_SDC")")|" "$work/asynchronous.sdc"
run_case asynchronous "$SKEW" "$work/asynchronous.sdc" fail "no max path timed for clk to pclk"

if [[ $failures -ne 0 ]]; then
  echo "Capture timing tests: $failures failed"
  exit 1
fi
echo "Capture timing tests: all passed"
