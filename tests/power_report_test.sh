#!/usr/bin/env bash
# Power report on a small case and on broken copies of it
set -uo pipefail
cd "$(dirname "$0")/.."

work=$1
good=tests/cases/power_report
failures=0
mkdir -p "$work"

# Run the report on one folder and compare its verdict
run_case() {
  local name=$1 folder=$2 expect=$3 message=$4
  local log="$work/$name.log"
  local status=0
  python3 flow/power_report.py "$name=$folder" --out "$work/$name.rst" --json "$work/$name.json" >"$log" 2>&1 || status=$?
  if [[ $expect == pass && $status -eq 0 ]]; then
    echo "PASS $name: the report is written"
  elif [[ $expect == fail && $status -ne 0 ]] && grep -q -- "$message" "$log"; then
    echo "PASS $name: the report stops with '$message'"
  else
    echo "FAIL $name: exit $status, expected $expect with '$message' (see $log)"
    failures=$((failures + 1))
  fi
}

# Copy the good case for one broken variant
copy_case() {
  local name=$1
  rm -rf "${work:?}/$name"
  cp -r "$good" "$work/$name"
  echo "$work/$name"
}

echo "Power report tests in $work"
run_case good "$good" pass ""

# Check the figures of the good case
echo "Checking the figures of the good case"
if python3 - "$work/good.json" <<'EOF'; then
import json
import sys

window = json.load(open(sys.argv[1]))["windows"]["good"]
gate = window["gates"][0]
rows = {row["row"]: row for row in window["rows"]}
checks = {
    "total 0.01615216 mW": abs(window["instances_mw"] - 0.01615216) < 1e-9,
    "window 2000 to 12000 ns": (window["window"]["from_ns"], window["window"]["to_ns"]) == (2000, 12000),
    "gate open 25 %": abs(gate["open_share"] - 0.25) < 1e-9,
    "gate data 30 %": abs(gate["data_share"] - 0.30) < 1e-9,
    "two registers on the gate": gate["registers"] == 2,
    "one register on no gate": window["ungated"]["registers"] == 1,
    "the inverter attributed to u_unit": window["attribution"]["cells"] == 1 and rows["u_unit"]["attributed_cells"] == 1,
    "clock tree 7.0003 uW": abs(rows["clock tree"]["power_mw"] - 0.0070003) < 1e-9,
    "repair buffers 0.1501 uW": abs(rows["repair buffers"]["power_mw"] - 0.0001501) < 1e-9,
    "tie cells 0.00006 uW": abs(rows["tie cells"]["power_mw"] - 6e-8) < 1e-12,
    "first waste item u_other.last": window["waste"][0]["item"] == "u_other.last",
}
for name, held in checks.items():
    print("  %s %s" % ("ok" if held else "WRONG", name))
sys.exit(0 if all(checks.values()) else 1)
EOF
  echo "PASS figures: all match"
else
  echo "FAIL figures: see above"
  failures=$((failures + 1))
fi

# A renamed column of instances.tsv
folder=$(copy_case column)
sed -i '1s/switching_w/switch_w/' "$folder/power/instances.tsv"
run_case column "$folder" fail "column switching_w missing"

# A cell that no rule names and that reaches no named cell
folder=$(copy_case stray)
sed -i 's/^endmodule$/ sg13g2_inv_1 spare1 (.A(d_in),\n    .Y(spare_out));\nendmodule/' "$folder/layout/final.v"
printf 'spare1\tsg13g2_inv_1\t0\t0\t1e-10\t1e-10\n' >>"$folder/power/instances.tsv"
run_case stray "$folder" fail "instance spare1 (sg13g2_inv_1) matches no row"

# A line of activity.tcl cut short
folder=$(copy_case truncated)
sed -i '20s/ {.*/ {1.25e/' "$folder/activity/activity.tcl"
run_case truncated "$folder" fail "activity.tcl:20: cannot parse"

# A netlist line that the reader does not know
folder=$(copy_case netlist)
sed -i 's/^ sg13g2_inv_1 _10_ (.A(d_in),$/ sg13g2_inv_1 _10_ (.A(d_in) + 1,/' "$folder/layout/final.v"
run_case netlist "$folder" fail "final.v:[0-9]*: cannot parse"

# No netlist
folder=$(copy_case missing)
rm "$folder/layout/final.v"
run_case missing "$folder" fail "missing file"

# A total in report.json that instances.tsv does not give
folder=$(copy_case total)
sed -i 's/"power_mw": [0-9.]*/"power_mw": 0.0165/' "$folder/report.json"
run_case total "$folder" fail "report.json gives power_mw"

if [[ $failures -ne 0 ]]; then
  echo "$failures power report tests failed"
  exit 1
fi
echo "All power report tests passed"
