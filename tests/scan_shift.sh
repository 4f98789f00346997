#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

netlist=$1
work=$2
limit=${SIM_TIMEOUT:-900}
mkdir -p "$work"
echo "Scan shift simulation of $netlist in $work"

if [[ ! -f $netlist ]]; then
  echo "No netlist at $netlist"
  echo "Scan shift simulation: FAIL"
  exit 1
fi

# Trace the chains, unless a chain file is given
chains=${CHAINS:-}
if [[ -z $chains ]]; then
  chains=$work/chains.f
  rm -f "$chains"
  if ! tclsh tests/scan_chains.tcl "$netlist" "$chains" "$work/order.txt"; then
    echo "Scan shift simulation: FAIL"
    exit 1
  fi
else
  echo "Chain lengths from $chains"
fi

# Write the argument file and run
{
  printf '%s\n' $SIM_MODELS "$netlist" tests/scan_shift_tb.sv
  cat "$chains"
} >"$work/files.f"
start=$SECONDS
timeout "$limit" $SIM_RUN "$work/files.f" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
echo "Simulation ended with status $status after $((SECONDS - start)) s"

# Pass only on a clean exit and the bench's own verdict
if [[ $status -eq 0 ]] && grep -qx "Scan shift: PASS" "$work/sim.log"; then
  echo "Scan shift simulation: PASS"
  exit 0
fi
[[ $status -eq 124 ]] && echo "The simulation ran past $limit s"
echo "Scan shift simulation: FAIL"
exit 1
