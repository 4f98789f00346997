#!/usr/bin/env bash
# Capture timing check on broken inputs
set -euo pipefail

work=$1
mkdir -p "$work"
failures=0

# Run the fast capture session with one skew and one SDC, and compare its
# verdict and messages
run_case() {
  local name=$1 skew=$2 sdc=$3 expect=$4
  shift 4
  local log="$work/$name.log"
  local status=0
  MODE=capture CORNER=fast SKEW=$skew SDC=$sdc REPORT=$work/$name.rpt \
    $LAYOUT_RUN flow/capture_timing.tcl >"$log" 2>&1 || status=$?
  local missing=""
  for message in "$@"; do
    grep -q -- "$message" "$log" || missing="$missing '$message'"
  done
  if [[ $expect == pass && $status -eq 0 ]]; then
    echo "PASS $name: the check passes at $skew ns"
  elif [[ $expect == fail && $status -ne 0 && -z $missing ]]; then
    echo "PASS $name: the check fails at $skew ns with $# expected messages"
  else
    echo "FAIL $name: exit $status, expected $expect, missing:$missing (see $log)"
    failures=$((failures + 1))
  fi
}

# Copy the capture constraints, with the interface constraints found from
# the copy's folder
copy_sdc() {
  sed "s|\[file dirname \[info script\]\]|$(dirname "$(readlink -f "$CAPTURE_SDC")")|" "$CAPTURE_SDC" >"$1"
}

echo "Capture timing tests in $work on $DATABASE"
stated=$(printf "%.3f" "$SKEW")

# Ask the layout for the stated skew, which it does not tolerate
run_case narrow_layout "$stated" "$CAPTURE_SDC" fail \
  "tolerates .* less than the stated $stated" \
  "hold slack -.* with pclk $stated ns late" \
  "hold slack -.* with clk $stated ns late"

# Take the skew that the layout tolerates from that run, and ask for 10 ps
# less and 10 ps more
tolerated=$(awk '/^Tolerated skew:/ { late = $3 + 0; early = -($8 + 0); print (late < early ? late : early) }' \
  "$work/narrow_layout.rpt")
if [[ -z $tolerated ]]; then
  echo "FAIL tolerated: no tolerated skew in $work/narrow_layout.rpt"
  failures=$((failures + 1))
else
  echo "The layout tolerates $tolerated ns"
  under=$(awk -v skew="$tolerated" 'BEGIN { printf "%.3f", skew - 0.01 }')
  over=$(awk -v skew="$tolerated" 'BEGIN { printf "%.3f", skew + 0.01 }')
  if awk -v skew="$under" 'BEGIN { exit !(skew > 0) }'; then
    run_case tolerated "$under" "$CAPTURE_SDC" pass
  else
    echo "FAIL tolerated: the layout tolerates no skew, so no passing case can run"
    failures=$((failures + 1))
  fi
  run_case wide_skew "$over" "$CAPTURE_SDC" fail "tolerates .* less than the stated $over" "hold slack -"
fi

# Return the hold slack of both crossings with aligned clock pins
aligned_hold() {
  awk '/^Aligned clock pins:/ { on = 1; next } on && /^  (clk to pclk|pclk to clk) / { printf "%s%s", separator, $NF; separator = " " }
    on && /^$/ { exit }' "$1"
}

# Compare the crossings' hold in capture with that in shift, whose
# constraints carry no skew, so that a skew counted twice shows
compare_hold() {
  local name=$1 sdc=$2 expect=$3
  local status=0
  MODE=capture CORNER=fast SKEW=$stated SDC=$sdc REPORT=$work/$name.rpt \
    $LAYOUT_RUN flow/capture_timing.tcl >"$work/$name.log" 2>&1 || status=$?
  local capture shift
  capture=$(aligned_hold "$work/$name.rpt")
  shift=$(aligned_hold "$work/shift.rpt")
  if [[ -z $capture || -z $shift ]]; then
    echo "FAIL $name: no aligned hold slack in $work/$name.rpt or $work/shift.rpt"
    failures=$((failures + 1))
  elif [[ $expect == equal && $capture == "$shift" ]]; then
    echo "PASS $name: capture and shift hold the same across the clocks ($capture ns)"
  elif [[ $expect == differ && $capture != "$shift" ]]; then
    echo "PASS $name: the comparison finds the skew counted twice ($capture against $shift ns)"
  else
    echo "FAIL $name: capture $capture, shift $shift ns, expected them to $expect"
    failures=$((failures + 1))
  fi
}
MODE=shift CORNER=fast SKEW=$stated SDC=$SHIFT_SDC REPORT=$work/shift.rpt \
  $LAYOUT_RUN flow/capture_timing.tcl >"$work/shift.log" 2>&1 || true
compare_hold skew_once "$CAPTURE_SDC" equal
copy_sdc "$work/skew_twice.sdc"
sed -i 's/^if {!\[info exists ::CAPTURE_PIN_SKEW\]} {/if {1} {/' "$work/skew_twice.sdc"
compare_hold skew_twice "$work/skew_twice.sdc" differ

# Declare the clocks asynchronous, which leaves no path between them
copy_sdc "$work/asynchronous.sdc"
echo "set_clock_groups -asynchronous -group clk -group pclk" >>"$work/asynchronous.sdc"
run_case asynchronous "$stated" "$work/asynchronous.sdc" fail "no max path timed for clk to pclk"

# Hold both resets as shift does, which leaves no recovery or removal check
copy_sdc "$work/resets_held.sdc"
sed -i '/^set_input_delay .*\(rst_n\|presetn\)/d' "$work/resets_held.sdc"
echo "set_case_analysis 1 [get_ports {rst_n presetn}]" >>"$work/resets_held.sdc"
run_case resets_held "$stated" "$work/resets_held.sdc" fail "no max path timed for rst_n"

# Assert presetn 38 ns after the edge, too late for its clear of the pclk
# flops to reach the clk side's synchronizers before the next clk edge
copy_sdc "$work/late_assertion.sdc"
sed -i 's/^\(set_input_delay .* -max \)30.0\( \[get_ports presetn\]\)/\138.0\2/' "$work/late_assertion.sdc"
run_case late_assertion "$stated" "$work/late_assertion.sdc" fail "presetn to clk setup slack -"

if [[ $failures -ne 0 ]]; then
  echo "Capture timing tests: $failures failed"
  exit 1
fi
echo "Capture timing tests: all passed"
