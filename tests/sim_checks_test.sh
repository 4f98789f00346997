#!/usr/bin/env bash
# Scan shift and reset simulations on broken netlists and RTL
set -euo pipefail

netlist=$1
work=$2
mkdir -p "$work"
failures=0

# Run one check, and compare its verdict and message
run_case() {
  local name=$1 expect=$2 message=$3
  shift 3
  local log="$work/$name.log"
  local status=0
  echo "Case $name"
  "$@" >"$log" 2>&1 || status=$?
  if [[ $expect == pass && $status -eq 0 ]]; then
    echo "PASS $name: the check passes"
  elif [[ $expect == fail && $status -ne 0 ]] && grep -q -- "$message" "$log"; then
    echo "PASS $name: the check fails with '$message'"
  else
    echo "FAIL $name: exit $status, expected $expect with '$message' (see $log)"
    failures=$((failures + 1))
  fi
}

# Run the scan shift and reset checks
shift_check() {
  SIM_RUN=$SHIFT_RUN tests/scan_shift.sh "$@"
}

reset_check() {
  SIM_RUN=$RESET_RUN tests/reset_x.sh "$@"
}

# Copy a netlist with pin connections changed. Each edit is either
# "set INSTANCE PIN NET" or "swap INSTANCE INSTANCE PIN".
edit_netlist() {
  python3 - "$@" <<'PYTHON'
import re, sys
source, target, *edits = sys.argv[1:]
text = open(source).read()

def statement(instance):
    start = text.index(" " + instance + " ") + 1
    return start, text.index(";", start)

def connection(instance, pin):
    start, end = statement(instance)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    assert match, f"{instance} has no pin {pin}"
    return match.group(1)

def connect(instance, pin, net):
    global text
    start, end = statement(instance)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda m: f".{pin}({net})", text[start:end])
    assert count == 1, f"{instance} has {count} pins {pin}"
    text = text[:start] + body + text[end:]

for edit in edits:
    words = edit.split("|")
    if words[0] == "set":
        connect(words[1], words[2], words[3])
    else:
        first = connection(words[1], words[3])
        second = connection(words[2], words[3])
        connect(words[1], words[3], second)
        connect(words[2], words[3], first)
    print("edited:", " ".join(words))
open(target, "w").write(text)
PYTHON
}

# Name the flop at one position of one chain
flop_at() {
  awk -v chain="$1" -v position="$2" '$1 == chain && $2 == position {print $3}' "$work/shift_good/order.txt"
}

echo "Simulation check tests in $work"

# Shift through the final netlist, which also gives the chain order
run_case shift_good pass "" shift_check "$netlist" "$work/shift_good"

# Cut one scan input in chain 1, so that the chain no longer traces
mkdir -p "$work/scd_cut"
edit_netlist "$netlist" "$work/scd_cut/pcec.v" "set|$(flop_at 1 700)|SCD|scan_cut"
run_case scd_cut fail "FAIL chain 1" shift_check "$work/scd_cut/pcec.v" "$work/scd_cut/trace"

# Shift through the same cut with the lengths of the final netlist
run_case scd_cut_shift fail "Mismatch on scan_out\[1\]" \
  env CHAINS="$work/shift_good/chains.f" SIM_RUN="$SHIFT_RUN" tests/scan_shift.sh "$work/scd_cut/pcec.v" \
  "$work/scd_cut/shift"

# Swap the scan inputs of one flop in chain 0 and one in chain 2
mkdir -p "$work/scd_swap"
edit_netlist "$netlist" "$work/scd_swap/pcec.v" "swap|$(flop_at 0 500)|$(flop_at 2 900)|SCD"
run_case scd_swap fail "FAIL chain 0" shift_check "$work/scd_swap/pcec.v" "$work/scd_swap/trace"
run_case scd_swap_shift fail "Mismatch on scan_out\[0\]" \
  env CHAINS="$work/shift_good/chains.f" SIM_RUN="$SHIFT_RUN" tests/scan_shift.sh "$work/scd_swap/pcec.v" \
  "$work/scd_swap/shift"

# Hold the scan enable of one flop in chain 3 low, which the trace cannot see
mkdir -p "$work/sce_low"
edit_netlist "$netlist" "$work/sce_low/pcec.v" "set|$(flop_at 3 1000)|SCE|1'b0"
run_case sce_low fail "Mismatch on scan_out\[3\]" shift_check "$work/sce_low/pcec.v" "$work/sce_low"

# Give chain 2 one flop too many
mkdir -p "$work/long_chain"
awk -F= -v OFS== '$1 == "+chain2_length" {$2++} {print}' "$work/shift_good/chains.f" >"$work/long_chain/chains.f"
run_case long_chain fail "Mismatch on scan_out\[2\]" \
  env CHAINS="$work/long_chain/chains.f" SIM_RUN="$SHIFT_RUN" tests/scan_shift.sh "$netlist" "$work/long_chain"

# Reset the final netlist from an unknown state
run_case reset_good pass "" reset_check "$work/reset_good" "$netlist"

# Tie the reset of the rep_ready flop inactive
mkdir -p "$work/reset_tied"
edit_netlist "$netlist" "$work/reset_tied/pcec.v" 'set|\u_rep_in.rep_ready$_DFF_PP0_|RESET_B|'"1'b1"
run_case reset_tied fail "rep_ready x" reset_check "$work/reset_tied" "$work/reset_tied/pcec.v"

# Take the reset of rep_ready out of the RTL
mkdir -p "$work/rtl_no_reset"
python3 - rtl/pcec_rep_in.sv "$work/rtl_no_reset/pcec_rep_in.sv" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
line = "      rep_ready <= 1'b0;\n"
assert text.count(line) == 1
open(sys.argv[2], "w").write(text.replace(line, ""))
PYTHON
rtl_files=${RTL_FILES//rtl\/pcec_rep_in.sv/$work/rtl_no_reset/pcec_rep_in.sv}
run_case rtl_no_reset fail "rep_ready x" reset_check "$work/rtl_no_reset" $rtl_files

if [[ $failures -ne 0 ]]; then
  echo "Simulation check tests: $failures failed"
  echo "Simulation check tests: FAIL"
  exit 1
fi
echo "Simulation check tests: PASS"
