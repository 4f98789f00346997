#!/usr/bin/env bash
# Scan capture simulation
set -uo pipefail

netlist=$1
work=$2
limit=${SIM_TIMEOUT:-900}
patterns=${PATTERNS:-64}
seed=${SEED:-1}
mkdir -p "$work"
echo "Scan capture simulation of $netlist in $work"

if [[ ! -f $netlist ]]; then
  echo "No netlist at $netlist"
  echo "Scan capture simulation: FAIL"
  exit 1
fi

# Describe the chains, unless a description is given
description=${DESCRIPTION:-}
if [[ -z $description ]]; then
  description=$work/pcec_scan.txt
  rm -f "$description"
  if ! python3 flow/scan_description.py "$netlist" --liberty $SCAN_LIBERTY --out "$description"; then
    echo "Scan capture simulation: FAIL"
    exit 1
  fi
else
  echo "Chains from $description"
fi

# Write the flop tables of the testbench
if ! python3 tests/scan_capture_flops.py "$description" "$netlist" --memory-outputs A_DOUT B_DOUT \
  --out "$work/scan_capture_flops.svh"; then
  echo "Scan capture simulation: FAIL"
  exit 1
fi

# Run the shift and the direct load side by side, from the same patterns
run_simulation() {
  local name=$1 define=$2
  {
    printf '%s\n' $SIM_MODELS "$netlist" "+incdir+$work" $define tests/scan_capture_tb.sv
    printf '%s\n' "+patterns=$patterns" "+seed=$seed" "+out=$work/$name.txt"
  } >"$work/$name.f"
  rm -f "$work/$name.txt"
  timeout "$limit" $SIM_RUN "$work/$name.f" >"$work/$name.log" 2>&1
  echo $? >"$work/$name.status"
}
echo "Shift and direct load of $patterns patterns, seed $seed"
start=$SECONDS
run_simulation shift "" &
run_simulation direct +define+DIRECT_LOAD &
wait
failed=0
load_failed=0
for name in shift direct; do
  status=$(cat "$work/$name.status")
  grep -E '^(Scan capture|Shift load|Direct load|Chain)' "$work/$name.log" | sed "s/^/$name: /"
  errors=$(awk '/^Scan capture: [0-9]+ load errors$/ {print $3}' "$work/$name.log")
  if [[ ${errors:-0} -ne 0 ]]; then
    echo "The $name load gave $errors wrong bits"
    load_failed=1
  fi
  if [[ $status -ne 0 ]] || ! grep -qx "Scan capture: done" "$work/$name.log"; then
    [[ $status -eq 124 ]] && echo "The $name simulation ran past $limit s"
    echo "The $name simulation failed with status $status (see $work/$name.log)"
    failed=1
  fi
done
echo "Simulations ended after $((SECONDS - start)) s"
if [[ $failed -ne 0 ]]; then
  echo "Scan capture simulation: FAIL"
  exit 1
fi

# Compare what the chains gave with the next state of the direct load
python3 - "$description" "$work/shift.txt" "$work/direct.txt" "$patterns" "$load_failed" <<'PYTHON'
import sys
description, shifted_path, direct_path, patterns, load_failed = sys.argv[1:]
names = []
section = None
for line in open(description):
    line = line.strip()
    if line.startswith("["):
        section = line
    elif section == "[cells]" and line and not line.startswith("#"):
        chain, position, _, _, _, _, name = line.split()
        names.append(f"chain {chain} position {position} ({name})")
shifted = open(shifted_path).read().split()
direct = open(direct_path).read().split()
compared = mismatches = unknown = 0
for pattern, (got, expected) in enumerate(zip(shifted, direct)):
    for flop, (bit, reference) in enumerate(zip(got, expected)):
        compared += 1
        if bit not in "01" or reference not in "01":
            unknown += 1
        if bit != reference:
            mismatches += 1
            if mismatches <= 10:
                print(f"Mismatch in pattern {pattern} at {names[flop]}: shifted out {bit}, expected {reference}")
expected_count = int(patterns) * len(names)
print(f"Scan capture: {len(shifted)} patterns, {compared} bits compared, {mismatches} mismatches, {unknown} unknown")
if mismatches or unknown or compared != expected_count or len(shifted) != len(direct) or load_failed != "0":
    print("Scan capture simulation: FAIL")
    sys.exit(1)
print("Scan capture simulation: PASS")
PYTHON
