#!/usr/bin/env bash
# Ring delay line against the shift register of release 1.1
set -uo pipefail

work=${1:-build/formal}
release_commit=${FIR_RELEASE:-6bd33eb}
fir_rtl=${FIR_RTL:-rtl/pcec_lms_fir.sv}
limit=${PROOF_TIMEOUT:-420}
spacing=${FIR_SPACING:-8}
checks=${FIR_CHECKS:-error line ports}
here=tests/formal
mkdir -p "$work"
echo "Filter proofs of $fir_rtl against release 1.1 ($release_commit) in $work"

# Take the filter of release 1.1 under a name of its own
if ! git show "$release_commit:rtl/pcec_lms_fir.sv" >"$work/release.sv"; then
  echo "No filter at $release_commit"
  echo "Filter proofs: FAIL"
  exit 1
fi
sed 's/^module pcec_lms_fir$/module pcec_lms_fir_shift/' "$work/release.sv" >"$work/pcec_lms_fir_shift.sv"
if ! grep -qx 'module pcec_lms_fir_shift' "$work/pcec_lms_fir_shift.sv"; then
  echo "The filter of release 1.1 was not renamed"
  echo "Filter proofs: FAIL"
  exit 1
fi

sources="rtl/pcec_pkg.sv $here/clock_gate_cell.sv rtl/pcec_icg.sv"

# Write one check as an AIGER model. The clock gates become enables, the
# registers without reset start at 0, and assumptions become constraints.
build() {
  local name=$1 top=$2 files=$3 defines=$4 edits=$5
  yosys -q -l "$work/$name.yosys.log" -p "
    read_slang $defines $sources $files --top $top
    prep -top $top
    flatten
    opt -full
    memory_map
    opt -full
    formalff -declockgate
    opt_clean
    select -assert-none t:\$dlatch
    $edits
    async2sync
    formalff -clk2ff
    chformal -lower
    setundef -undriven -anyseq
    setundef -zero -init
    opt -full
    techmap
    opt -fast
    dffunmap
    aigmap
    opt_clean
    write_aiger -I -B -zinit $work/$name.aig" >/dev/null 2>"$work/$name.yosys.err"
}

# Run one ABC script and read its verdict
prove() {
  local name=$1 script=$2
  local start=$SECONDS
  timeout "$limit" yosys-abc -c "read_aiger $work/$name.aig; $script" >"$work/$name.abc.log" 2>&1
  local status=$?
  local took=$((SECONDS - start))
  if [[ $status -eq 124 ]]; then
    echo "  $name: undecided after $took s"
    return 1
  fi
  if grep -qE 'not equivalent|asserted in frame|DISPROVED|was asserted|Output .* was asserted' "$work/$name.abc.log"; then
    echo "  $name: counterexample after $took s"
    return 1
  fi
  if grep -qE 'Property proved|Networks are equivalent|^UNSATISFIABLE' "$work/$name.abc.log"; then
    echo "  $name: proved in $took s"
    return 0
  fi
  echo "  $name: undecided after $took s"
  return 1
}

failed=0

# Check that the error copy of 1.2 equals the output register whenever the
# gradient reads it. The sums are left free, because only their timing matters.
if [[ " $checks " == *" error "* ]]; then
  echo "Error copy, samples $spacing cycles apart"
  if build error fir_error_check "$fir_rtl $here/fir_error_check.sv" "-D MIN_SPACING=$spacing" \
      "cutpoint w:new_fir.sum_i w:new_fir.sum_q"; then
    prove error "fold; pdr -T $limit" || failed=1
  else
    echo "  error: the model was not built"
    failed=1
  fi
fi

# Prove the samples read from both lines equal
if [[ " $checks " == *" line "* ]]; then
  echo "Line reads, from reset"
  if build line fir_line_miter "$work/pcec_lms_fir_shift.sv $fir_rtl $here/fir_line_miter.sv" "-D LINE_READ" ""; then
    prove line "strash; scorr -C 5000; dprove" || failed=1
  else
    echo "  line: the model was not built"
    failed=1
  fi
fi

# Prove every output equal, with the error copy read as the output register,
# which the first check allows
if [[ " $checks " == *" ports "* ]]; then
  echo "Filter ports, from reset"
  if build ports fir_line_miter "$work/pcec_lms_fir_shift.sv $fir_rtl $here/fir_line_miter.sv" "" \
      "connect -set new_fir.error_i new_fir.can_i; connect -set new_fir.error_q new_fir.can_q"; then
    prove ports "strash; scorr -C 5000; dprove" || failed=1
  else
    echo "  ports: the model was not built"
    failed=1
  fi
fi

if [[ $failed -ne 0 ]]; then
  echo "Filter proofs: FAIL"
  exit 1
fi
echo "Filter proofs: PASS"
