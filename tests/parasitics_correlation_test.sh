#!/usr/bin/env bash
# Parasitics comparison on broken inputs
set -euo pipefail

work=$1
mkdir -p "$work"
failures=0

# Compare one file at the slow corner with sign-off's, and judge the verdict
# and messages
run_case() {
  local name=$1 mine=$2 theirs=$3 expect=$4
  shift 4
  local log="$work/$name.log"
  local status=0
  python3 flow/parasitics_correlation.py --jobs "$JOBS" --bound "$BOUND" --signoff "slow=$theirs" \
    --extraction case "slow=$mine" --checked case --report "$work/$name.rpt" >"$log" 2>&1 || status=$?
  local missing=""
  for message in "$@"; do
    grep -q -- "$message" "$log" || missing="$missing '$message'"
  done
  if [[ $expect == pass && $status -eq 0 ]]; then
    echo "PASS $name: the comparison passes"
  elif [[ $expect == fail && $status -ne 0 && -z $missing ]]; then
    echo "PASS $name: the comparison fails with $# expected messages"
  else
    echo "FAIL $name: exit $status, expected $expect, missing:$missing (see $log)"
    failures=$((failures + 1))
  fi
}

echo "Parasitics comparison tests in $work"

# Scale sign-off's nominal file by the slow factor, as the flow does, and by
# factors just inside and outside the bound
read -r inside outside < <(awk -v factor="$SLOW_FACTOR" -v bound="$BOUND" \
  'BEGIN { printf "%.6f %.6f\n", factor * (1 + bound / 2), factor * (1 + 2 * bound) }')
python3 flow/scale_spef.py "$SIGNOFF_TYP" "$work/method.spef=$SLOW_FACTOR" "$work/inside.spef=$inside" \
  "$work/outside.spef=$outside"
run_case method "$work/method.spef" "$SIGNOFF_SLOW" pass
run_case inside_bound "$work/inside.spef" "$SIGNOFF_SLOW" pass
run_case outside_bound "$work/outside.spef" "$SIGNOFF_SLOW" fail "figures differ from sign-off's" \
  "capacitance differs by 0.2"
rm -f "$work/inside.spef" "$work/outside.spef"

# Take one loaded net out of sign-off's file
net=$(awk '/^\*D_NET/ { id = $2 } /^\*I .* I / && id { print id; exit }' "$SIGNOFF_SLOW")
awk -v id="$net" '$1 == "*D_NET" && $2 == id { skip = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
  "$SIGNOFF_SLOW" >"$work/missing_net.spef"
run_case missing_net "$work/method.spef" "$work/missing_net.spef" fail "nets with loads missing from sign-off's file"
rm -f "$work/missing_net.spef"

# Cut the value off one resistor
awk '/^\*RES/ { on = 1; print; next } on && !done && NF == 4 { print $1, $2, $3; done = 1; next } { print }' \
  "$work/method.spef" >"$work/unparsed.spef"
run_case unparsed "$work/unparsed.spef" "$SIGNOFF_SLOW" fail "a resistor needs an index, two nodes and a value"
rm -f "$work/unparsed.spef"

# Turn the driver of one net into a load
awk '/^\*CONN/ { on = 1 } on && !done && $1 == "*I" && $3 == "O" { $3 = "I"; done = 1 } { print }' \
  "$work/method.spef" >"$work/no_driver.spef"
run_case no_driver "$work/no_driver.spef" "$SIGNOFF_SLOW" fail "nets with no driver"
rm -f "$work/no_driver.spef" "$work/method.spef"

if [[ $failures -ne 0 ]]; then
  echo "Parasitics comparison tests: $failures failed"
  exit 1
fi
echo "Parasitics comparison tests: all passed"
