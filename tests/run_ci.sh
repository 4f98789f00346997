#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one named step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# check the sign-off verdict of a partial run of one configuration
signoff_partial() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" "$@" --out "$out" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  tail -n 1 "$out.log" | grep -q "SIGNOFF PARTIAL\|SIGNOFF PASS\|SIGNOFF OPEN" && [ "$status" -eq 0 ]
}

mkdir -p build/ci
step model python3 model/test_model.py
step reverse-patches tests/reverse_patches_test.sh build/ci/reverse
step eco-cone tests/eco_cone_test.sh build/ci/eco_cone
step signoff-function signoff_partial signoff/pcec_link.toml build/ci/function --only lock,design,bench,coverage,mutants
step flow make ci-flow
step own-checks make test-checks
step power-report tests/power_report_test.sh build/ci/power_report
step signoff-early signoff_partial signoff/pcec_link.toml build/ci/early --early build/pcec/results/ihp-sg13g2/pcec/base/3_place.def

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
