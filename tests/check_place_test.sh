#!/usr/bin/env bash
# Placed design checks on broken constraints and layouts
set -euo pipefail

work=$1
mkdir -p "$work"
failures=0

# Run the check on one database folder and SDC, and compare its verdict
run_case() {
  local name=$1 results=$2 sdc=$3 expect=$4 message=$5
  local log="$work/$name.log"
  local status=0
  mkdir -p "$work/$name.reports"
  RESULTS=$results REPORTS=$work/$name.reports MODE=func SDC=$sdc \
    $LAYOUT_RUN flow/check_place.tcl >"$log" 2>&1 || status=$?
  if [[ $expect == pass && $status -eq 0 ]]; then
    echo "PASS $name: the check passes"
  elif [[ $expect == fail && $status -ne 0 ]] && grep -q -- "$message" "$log"; then
    echo "PASS $name: the check fails with '$message'"
  else
    echo "FAIL $name: exit $status, expected $expect with '$message' (see $log)"
    failures=$((failures + 1))
  fi
}

# Copy the constraints, since the functional file sources its neighbour
copy_sdc() {
  local name=$1
  mkdir -p "$work/$name.sdc"
  cp "$(dirname "$FUNC_SDC")"/*.sdc "$work/$name.sdc/"
  echo "$work/$name.sdc/$(basename "$FUNC_SDC")"
}

# Write a broken copy of the placed database
break_layout() {
  local name=$1 edit=$2
  mkdir -p "$work/$name"
  cat >"$work/$name/break.tcl" <<EOF
read_db $RESULTS/3_place.odb
set block [ord::get_db_block]
$edit
write_db $work/$name/3_place.odb
EOF
  $LAYOUT_RUN "$work/$name/break.tcl" >"$work/$name/break.log" 2>&1
}

echo "Placed design check tests in $work"
run_case placed "$RESULTS" "$FUNC_SDC" pass ""

# A constraint that names a port the design lacks
sdc=$(copy_sdc nothing)
echo 'set_false_path -hold -from [get_ports no_such_port]' >>"$sdc"
run_case nothing "$RESULTS" "$sdc" fail "port 'no_such_port' not found"

# Cancelled samples without an output delay
sdc=$(copy_sdc unconstrained)
sed -i '/\$can_ports/d' "$(dirname "$sdc")/pcec_interfaces.sdc"
run_case unconstrained "$RESULTS" "$sdc" fail "unconstrained endpoint"

# Two macros on top of each other
break_layout overlap '
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation {*}[[lindex $macros 0] getLocation]
'
run_case overlap "$work/overlap" "$FUNC_SDC" fail "overlaps"

# A cell whose supply pin is off the grid
break_layout open_supply '
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
'
run_case open_supply "$work/open_supply" "$FUNC_SDC" fail "is open"

# Macros cut off from the grid by taking away their Metal5 straps
break_layout grid_cut '
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Metal5"} {
      odb::dbSBox_destroy $sbox
    }
  }
}
'
run_case grid_cut "$work/grid_cut" "$FUNC_SDC" fail "check_power_grid VDD"

if [[ $failures -ne 0 ]]; then
  echo "Placed design check tests: $failures failed"
  exit 1
fi
echo "Placed design check tests: all passed"
