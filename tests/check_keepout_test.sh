#!/usr/bin/env bash
# Keep-out checks on broken final layouts
set -euo pipefail

work=$1
mkdir -p "$work"
failures=0

# Compare a check's verdict and messages with those expected
judge() {
  local name=$1 status=$2 log=$3 expect=$4
  shift 4
  local missing=""
  for message in "$@"; do
    grep -q -- "$message" "$log" || missing="$missing '$message'"
  done
  if [[ $expect == pass && $status -eq 0 ]]; then
    echo "PASS $name: the check passes"
  elif [[ $expect == fail && $status -ne 0 && -z $missing ]]; then
    echo "PASS $name: the check fails with $# expected messages"
  else
    echo "FAIL $name: exit $status, expected $expect, missing:$missing (see $log)"
    failures=$((failures + 1))
  fi
}

# Run the floorplan check under the full keep-out rule on one DEF
run_def() {
  local name=$1 def=$2 expect=$3
  shift 3
  local status=0
  KEEPOUT_RULE=all DEF=$def CONFIG=flow/config.mk $OPENROAD_RUN flow/check_floorplan.tcl >"$work/$name.log" 2>&1 || status=$?
  judge "$name" $status "$work/$name.log" "$expect" "$@"
}

# Run the GDS and abstract check on one file
run_file() {
  local name=$1 option=$2 file=$3 expect=$4
  shift 4
  local status=0
  python3 flow/check_keepout.py "$option" "$file" >"$work/$name.log" 2>&1 || status=$?
  judge "$name" $status "$work/$name.log" "$expect" "$@"
}

echo "Keep-out check tests in $work"

# Plant one shape of each kind in a copy of the final DEF: a signal wire, a
# signal via, a strap, a grid via and a supply pin shape, and drop the
# Metal4 routing blockage
python3 - "$DEF" "$work/planted.def" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
die_x, die_y = map(int, re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
x, y = die_x // 3 // 480 * 480, die_y // 2
nets = text.index("\nNETS ")
routed = re.compile(r"(\n      \+ ROUTED [^\n]*)")
first = routed.search(text, nets)
plant = f"\n      NEW Metal4 ( {x} {y - 20000} ) ( {x} {y + 20000} )\n      NEW Metal4 ( {x} {y} ) Via4_YX"
text = text[:first.end()] + plant + text[first.end():]
specials = text.index("\nSPECIALNETS ")
supply = re.compile(r"(\n    - VDD [^\n]*\n      \+ ROUTED [^\n]*)")
first = supply.search(text, specials)
plant = (f"\n      NEW TopMetal1 3280 + SHAPE STRIPE ( {x} {y - 20000} ) ( {x} {y + 20000} )"
         f"\n      NEW Metal5 0 + SHAPE STRIPE ( {x} {y} ) via5_6_3280_440_1_3_840_840")
text = text[:first.end()] + plant + text[first.end():]
pin = re.compile(r"(- VDD \+ NET VDD .*?\+ PORT\n)(.*?)(\+ FIXED \( (\d+) (\d+) \) N ;)", re.S)
match = pin.search(text)
origin_x, origin_y = int(match.group(4)), int(match.group(5))
shape = f"        + LAYER TopMetal1 ( {x - 1640 - origin_x} {y - 20000 - origin_y} ) ( {x + 1640 - origin_x} {y + 20000 - origin_y} )\n"
text = text[:match.start(2)] + shape + text[match.start(2):]
text, count = re.subn(r"\n *- LAYER Metal4 RECT [^;]*;", "", text, count=1)
assert count == 1
text = re.sub(r"BLOCKAGES (\d+) ;", lambda m: f"BLOCKAGES {int(m.group(1)) - 1} ;", text)
open(sys.argv[2], "w").write(text)
EOF
run_def final "$DEF" pass
run_def planted "$work/planted.def" fail \
  "has a Metal4 wire in the keep-out" "has a via Via4_YX in the keep-out" \
  "VDD has a TopMetal1 shape in the keep-out" "VDD has a TopVia1 shape in the keep-out" \
  "pin VDD has a TopMetal1 shape in the keep-out" "no Metal4 routing blockage covers the keep-out"

# Plant shapes in copies of the final GDS: Metal4, Via4, a pin label, and
# NWell deeper than the edge cells reach
plant_gds() {
  local name=$1 layer=$2 datatype=$3 kind=$4
  python3 - "$GDS" "$work/$name.gds" "$layer" "$datatype" "$kind" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
die = top.dbbox()
x, y = die.width() / 3, die.height() / 2
index = layout.layer(int(sys.argv[3]), int(sys.argv[4]))
if sys.argv[5] == "text":
    top.shapes(index).insert(db.DText("VDD", db.DTrans(x, y)))
elif sys.argv[5] == "edge":
    top.shapes(index).insert(db.DBox(x + 74.0, y - 1.0, x + 76.0, y + 1.0))
else:
    top.shapes(index).insert(db.DBox(x - 0.2, y - 0.2, x + 0.2, y + 0.2))
layout.write(sys.argv[2])
EOF
}
run_file final_gds --gds "$GDS" pass
plant_gds metal4 50 0 box
run_file metal4 --gds "$work/metal4.gds" fail "shape(s) on 50/0 in the keep-out"
plant_gds via4 66 0 box
run_file via4 --gds "$work/via4.gds" fail "shape(s) on 66/0 in the keep-out"
plant_gds label 126 25 text
run_file label --gds "$work/label.gds" fail "text(s) on 126/25 in the keep-out"
plant_gds nwell 31 0 edge
run_file nwell --gds "$work/nwell.gds" fail "shape(s) on 31/0 in the keep-out"
rm -f "$work"/*.gds

# Write a small abstract of the die's size, then plant a Metal5 obstruction
# and a TopMetal1 pin shape in copies of it
python3 - "$DEF" "$work" <<'EOF'
import re, sys
text = open(sys.argv[1]).read(4000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_x, die_y = (int(value) / units for value in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
x, y = die_x / 3, die_y / 2
def abstract(pin, obstruction):
    return (f"MACRO pcec\n  SIZE {die_x:.3f} BY {die_y:.3f} ;\n  PIN VDD\n    PORT\n      LAYER TopMetal1 ;\n"
            f"        RECT {pin} ;\n    END\n  END VDD\n  OBS\n      LAYER Metal5 ;\n        RECT {obstruction} ;\n"
            f"  END\nEND pcec\n")
outside = f"{x - 80:.3f} 0.000 {x - 77:.3f} {die_y:.3f}"
inside = f"{x - 1:.3f} {y - 1:.3f} {x + 1:.3f} {y + 1:.3f}"
open(f"{sys.argv[2]}/open.lef", "w").write(abstract(outside, outside))
open(f"{sys.argv[2]}/obstruction.lef", "w").write(abstract(outside, inside))
open(f"{sys.argv[2]}/pin.lef", "w").write(abstract(inside, outside))
EOF
run_file open_lef --lef "$work/open.lef" pass
run_file obstruction_lef --lef "$work/obstruction.lef" fail "obstruction on Metal5"
run_file pin_lef --lef "$work/pin.lef" fail "pin VDD on TopMetal1"

# Cut a strap piece so short that no chip strap crosses it
cat >"$work/short_piece.def" <<'EOF'
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2081760 1598940 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 3280 + SHAPE STRIPE ( 666300 0 ) ( 666300 1598940 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 3280 + SHAPE STRIPE ( 628500 0 ) ( 628500 722830 )
      NEW TopMetal1 3280 + SHAPE STRIPE ( 628500 876110 ) ( 628500 890000 ) ;
END SPECIALNETS
EOF
status=0
python3 flow/power_sources.py "$work/short_piece.def" "$work/short_piece.toml" >"$work/short_piece.log" 2>&1 || status=$?
judge short_piece $status "$work/short_piece.log" fail "no chip strap crosses the strap piece VSS at x 628.50"

if [[ $failures -ne 0 ]]; then
  echo "Keep-out check tests: $failures failed"
  exit 1
fi
echo "Keep-out check tests: all passed"
