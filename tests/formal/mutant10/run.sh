#!/usr/bin/env bash
# Mutant 10 against the APB register file
set -uo pipefail

work=${1:-build/formal/mutant10}
shift $(( $# > 0 ? 1 : 0 ))
tasks=${*:-free legal synced}
limit=${PROOF_TIMEOUT:-3600}
here=tests/formal/mutant10
mkdir -p "$work/src"
echo "Mutant 10 proofs ($tasks) in $work, $limit s a task"

# Copy the sources beside the job file, with the time limit of each task
sed "s/^timeout .*/timeout $limit/" "$here/mutant10.sby" >"$work/mutant10.sby"
cp "$here/first_step.v" "$here/step_rules.v" "$here/apb_rules.sv" "$here/mutant10_miter.sv" \
   tests/formal/clock_gate_cell.sv rtl/pcec_pkg.sv rtl/pcec_icg.sv rtl/pcec_sync.sv \
   rtl/pcec_cdc.sv rtl/pcec_apb_regs.sv "$work/src/"

# Tie core_reset_flag to 0 in absorb and rename both modules of the copy
sed -e 's/^module pcec_cdc$/module pcec_cdc_mutant/' \
    -e 's/^  assign absorb = ~apb_active & ~core_reset_flag;$/  assign absorb = ~apb_active \& ~1'"'"'b0;/' \
    rtl/pcec_cdc.sv >"$work/src/pcec_cdc_mutant.sv"
sed -e 's/^module pcec_apb_regs$/module pcec_apb_regs_mutant/' \
    -e 's/^  pcec_cdc u_cdc ($/  pcec_cdc_mutant u_cdc (/' \
    rtl/pcec_apb_regs.sv >"$work/src/pcec_apb_regs_mutant.sv"
changed=$(( $(diff rtl/pcec_cdc.sv "$work/src/pcec_cdc_mutant.sv" | grep -c '^>') \
          + $(diff rtl/pcec_apb_regs.sv "$work/src/pcec_apb_regs_mutant.sv" | grep -c '^>') ))
if [[ $changed -ne 4 ]]; then
  echo "The mutant copy changed $changed lines instead of 4"
  echo "Mutant 10 proofs: FAIL"
  exit 1
fi

# Run each task and read its verdict
failed=0
for task in $tasks; do
  echo "Task $task"
  start=$SECONDS
  (cd "$work" && sby -f mutant10.sby "$task" >"$task.log" 2>&1)
  took=$((SECONDS - start))
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$work/$task.log" | tail -1)
  case $status in
    PASS)
      echo "  $task: proved in $took s"
      ;;
    FAIL)
      step=$(sed -n 's/.*failed assertion .* step \([0-9]*\)$/\1/p' "$work/$task.log" | tail -1)
      echo "  $task: outputs differ at step $step, found in $took s"
      echo "  trace: $work/mutant10_$task/engine_0/trace.vcd"
      failed=1
      ;;
    *)
      echo "  $task: undecided after $took s (${status:-no verdict})"
      failed=1
      ;;
  esac
done

if [[ $failed -ne 0 ]]; then
  echo "Mutant 10 proofs: FAIL"
  exit 1
fi
echo "Mutant 10 proofs: PASS"
