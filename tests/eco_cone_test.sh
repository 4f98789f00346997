#!/bin/bash
# Added registers of a functional ECO on small netlists
set -u
cases=tests/cases/eco_cone
work=${1:-build/tests/eco_cone}
rm -rf "$work"
mkdir -p "$work"
failed=0

# Run the cone script on one register list
cone() {
  python3 flow/eco_cone.py --old $cases/old.v --new $cases/new.v --registers "$cases/$1" \
    --prefix eco --out "$work/$1.tcl" --netlist-out "$work/$1.v" > "$work/$1.log" 2>&1
}

# Expect a register list to be refused with a message
refused() {
  echo "Cone script on $1"
  if cone "$1"; then
    echo "FAIL: $1 was accepted"
    failed=1
  elif ! grep -q "$2" "$work/$1.log"; then
    tail -3 "$work/$1.log"
    echo "FAIL: $1 was refused for another reason"
    failed=1
  fi
}

# Add a register beside one of its clock and reset
echo "Cone script on added.txt"
if ! cone added.txt; then
  tail -3 "$work/added.txt.log"
  echo "FAIL: added.txt was refused"
  failed=1
else
  grep -q 'dbInst_create $eco_block \[$beside getMaster\] {r4$_DFF_PP0_}' "$work/added.txt.tcl" \
    || { echo "FAIL: r4 is not created from the placed master of r1"; failed=1; }
  grep -q '\[$cell findITerm CLK\] connect \[eco_pin_net {r1$_DFF_PP0_} CLK\]' "$work/added.txt.tcl" \
    || { echo "FAIL: r4 does not take the clock of r1"; failed=1; }
  grep -q 'eco_follow_in_chain {r1$_DFF_PP0_} {{r4$_DFF_PP0_}}' "$work/added.txt.tcl" \
    || { echo "FAIL: r4 does not follow r1 in its scan chain"; failed=1; }
  grep -q '\\r4$_DFF_PP0_ (.CLK(pclk), .D(eco_net_[0-9]*), .Q(eco_r4), .RESET_B(rst_n))' "$work/added.txt.v" \
    || { echo "FAIL: the netlist does not hold r4 on the nets of r1"; failed=1; }
fi

# Refuse a clock of another domain, a register that was there, and one not listed
refused added_other_clock.txt "r4 and r3 differ on CLK"
refused added_not_new.txt "r1 is not a register of the new netlist alone"
refused added_unlisted.txt "register r4\$_DFF_PP0_ is new"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS: the cone script adds a register on the clock, reset and chain of its neighbour, and refuses three wrong lists"
