#!/usr/bin/env python3
"""Die size from a synthesized netlist."""

import argparse
import collections
import math
import re
import sys

SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def read_areas(liberty_files):
    """Return the area of every cell in the Liberty files."""
    areas = {}
    cell = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    area = re.compile(r"^\s*area\s*:\s*([\d.]+)")
    for path in liberty_files:
        name = None
        for line in open(path):
            match = cell.match(line)
            if match:
                name = match.group(1)
                continue
            match = area.match(line)
            if match and name is not None and name not in areas:
                areas[name] = float(match.group(1))
    return areas


def read_cells(netlist):
    """Count the instances of each master in a flat gate netlist."""
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    text = open(netlist).read()
    counts = collections.Counter()
    for master, _ in instance.findall(text):
        if master not in ("module", "input", "output", "wire", "assign"):
            counts[master] += 1
    return counts


def snap(value, pitch):
    return round(value / pitch) * pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=1.3)
    parser.add_argument("--margin-x", type=float, default=4.80)
    parser.add_argument("--margin-y", type=float, default=7.56)
    parser.add_argument("--site", type=float, default=0.48)
    parser.add_argument("--row", type=float, default=3.78)
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    counts = read_cells(args.netlist)
    unknown = sorted(master for master in counts if master not in areas)
    if unknown:
        sys.exit(f"no Liberty area for {', '.join(unknown)}")

    macros = {m: n for m, n in counts.items() if m.startswith("RM_")}
    cells = {m: n for m, n in counts.items() if m not in macros}
    buffers = sum(n for m, n in cells.items() if m.startswith("sg13g2_buf_"))
    flops = {m: n for m, n in cells.items() if m.startswith("sg13g2_df")}
    missing = sorted(m for m in flops if m not in SCAN_TWIN)
    if missing:
        sys.exit(f"no scan twin for {', '.join(missing)}")
    cell_area = sum(areas[m] * n for m, n in cells.items())
    buffer_area = sum(areas[m] * n for m, n in cells.items() if m.startswith("sg13g2_buf_"))
    scan_area = sum((areas[SCAN_TWIN[m]] - areas[m]) * n for m, n in flops.items())
    macro_area = sum(areas[m] * n for m, n in macros.items())

    # Size a die of the given aspect whose core, inside the margins, holds the
    # scan netlist and the macros at the given utilization
    core_target = (cell_area + scan_area + macro_area) / args.utilization
    a = args.aspect
    b = -(2 * args.margin_y * a + 2 * args.margin_x)
    c = 4 * args.margin_x * args.margin_y - core_target
    die_h = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_w = snap(a * die_h - 2 * args.margin_x, args.site)
    core_h = math.floor((die_h - 2 * args.margin_y) / args.row) * args.row
    die_w = core_w + 2 * args.margin_x
    die_h = core_h + 2 * args.margin_y
    utilization = (cell_area + scan_area + macro_area) / (core_w * core_h)

    rows = [
        ("cells", f"{sum(cells.values())}"),
        ("cells without buffers", f"{sum(cells.values()) - buffers}"),
        ("buffers", f"{buffers}"),
        ("flops", f"{sum(flops.values())}"),
        ("macros", f"{sum(macros.values())}"),
        ("cell area (um2)", f"{cell_area:.1f}"),
        ("cell area without buffers (um2)", f"{cell_area - buffer_area:.1f}"),
        ("scan flop growth (um2)", f"{scan_area:.1f}"),
        ("macro area (um2)", f"{macro_area:.1f}"),
        ("core (um)", f"{core_w:.2f} x {core_h:.2f}"),
        ("die (um)", f"{die_w:.2f} x {die_h:.2f}"),
        ("aspect of the die", f"{die_w / die_h:.3f}"),
        ("utilization of the core", f"{100 * utilization:.2f}%"),
    ]
    for name, value in rows:
        print(f"{name:34} {value}")


if __name__ == "__main__":
    main()
