#!/usr/bin/env bash
# Reset simulation from an unknown state
set -uo pipefail

work=$1
shift
limit=${SIM_TIMEOUT:-900}
mkdir -p "$work"
echo "Reset simulation of $* in $work"

for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "No design file at $file"
    echo "Reset simulation: FAIL"
    exit 1
  fi
done

# Write the argument file and run
printf '%s\n' $SIM_MODELS "$@" tests/reset_x_tb.sv >"$work/files.f"
start=$SECONDS
timeout "$limit" $SIM_RUN "$work/files.f" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
echo "Simulation ended with status $status after $((SECONDS - start)) s"

# Pass only on a clean exit and the bench's own verdict
if [[ $status -eq 0 ]] && grep -qx "Reset check: PASS" "$work/sim.log"; then
  echo "Reset simulation: PASS"
  exit 0
fi
[[ $status -eq 124 ]] && echo "The simulation ran past $limit s"
echo "Reset simulation: FAIL"
exit 1
