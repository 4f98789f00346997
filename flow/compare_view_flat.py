#!/usr/bin/env python3
# Port slacks on the timing views against flat timing

import argparse
import re
import sys

from check_timing_views import INTERFACES

SIDES = ("setup", "hold")


def number(value):
    return None if value == "none" else float(value)


def read_slacks(path):
    """Return ({port: record}, derates) of one run of flow/time_view_wrapper.tcl."""
    records = {}
    derates = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.match(r"# derates late cell (\S+) net (\S+), early cell (\S+) net (\S+)", line)
            if match:
                derates = {key: float(value) for key, value in
                           zip(("late_cell", "late_net", "early_cell", "early_net"), match.groups())}
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 12:
                raise ValueError(f"{path}: {len(fields)} fields in '{line}', expected 12")
            port, interface, setup, hold, setup_clock, hold_clock, driver_late, driver_early, \
                setup_time, hold_time, setup_derated, hold_derated = fields
            records[port] = {
                "interface": interface,
                "slack": {"setup": number(setup), "hold": number(hold)},
                "clock": {"setup": setup_clock, "hold": hold_clock},
                "driver": {"setup": number(driver_late), "hold": number(driver_early)},
                "check": {"setup": number(setup_time), "hold": number(hold_time)},
                "derated": {"setup": number(setup_derated), "hold": number(hold_derated)},
            }
    if derates is None:
        raise ValueError(f"{path} has no derate line")
    return records, derates


def measured_causes(view, flat, side, derates):
    """Return the parts of view minus flat that known mechanisms account for, as (ns, cause)."""
    parts = []

    # An input's driver into the whole port wire as one pin capacitance
    driver_view, driver_flat = view["driver"][side], flat["driver"][side]
    if driver_view is not None and driver_flat is not None:
        later = driver_view - driver_flat
        parts.append((-later if side == "setup" else later, "driver into the port wire lumped as pin capacitance"))

    # An output's wire delays at the view's derate
    derated = flat["derated"][side]
    if derated is not None and flat["slack"][side] is not None:
        if side == "setup":
            view_derate, flat_derate = max(derates["late_cell"], derates["late_net"]), derates["late_net"]
        else:
            view_derate, flat_derate = min(derates["early_cell"], derates["early_net"]), derates["early_net"]
        parts.append((derated - flat["slack"][side], f"wire delays at the view's derate {view_derate:g}, "
                                                     f"{flat_derate:g} flat"))

    # An output's transition into the lumped port wire, seen in the capture
    # register's setup or hold time
    check_view, check_flat = view["check"][side], flat["check"][side]
    if check_view is not None and check_flat is not None:
        parts.append((check_flat - check_view, f"output transition changes the register's {side} time"))
    return [(part, cause) for part, cause in parts if abs(part) >= 0.00005]


def cause_text(parts):
    if not parts:
        return "none measured"
    return "; ".join(f"{cause} {part * 1000:+.1f}" for part, cause in parts)


def compare(view_path, flat_path, bounds):
    """Return the rows of every port and side, and the failures."""
    view, _ = read_slacks(view_path)
    flat, derates = read_slacks(flat_path)
    failures = []
    rows = []
    if sorted(view) != sorted(flat):
        failures.append("the two runs time different port lists")
    for port in sorted(set(view) & set(flat)):
        for side in SIDES:
            a, b = view[port]["slack"][side], flat[port]["slack"][side]
            if a is None or b is None:
                if a != b:
                    failures.append(f"{port} {side} is timed in one run only (view {a}, flat {b})")
                continue
            difference = a - b
            parts = measured_causes(view[port], flat[port], side, derates)
            part = sum(value for value, _ in parts)
            row = {"port": port, "interface": view[port]["interface"], "side": side,
                   "clock": view[port]["clock"][side], "difference": difference, "part": part,
                   "rest": difference - part, "cause": cause_text(parts)}
            rows.append(row)
            if difference < -bounds.pessimism:
                failures.append(f"{port} {side} is {-difference * 1000:.1f} ps pessimistic "
                                f"({a:.4f} ns on the view, {b:.4f} ns flat)")
            if abs(difference) > bounds.explain_above and abs(row["rest"]) > bounds.explain_above:
                failures.append(f"{port} {side} differs by {difference * 1000:+.1f} ps, of which "
                                f"{row['rest'] * 1000:+.1f} ps has no measured cause")
    return rows, failures


def interface_table(tables, lines):
    """Append the largest difference by interface and side of every run."""
    order = [label for label, _ in INTERFACES] + ["test mode"]
    keys = sorted({key for largest in tables.values() for key in largest},
                  key=lambda key: (order.index(key[0]) if key[0] in order else len(order), key[0], key[1] != "setup"))
    names = list(tables)
    lines.append("Largest slack difference by interface, view minus flat, in ps (port)")
    lines.append(f"  {'interface':18} {'side':5} " + " ".join(f"{name:>24}" for name in names))
    for key in keys:
        cells = []
        for name in names:
            if key in tables[name]:
                difference, port = tables[name][key]
                cells.append(f"{difference * 1000:+6.1f} ({port[:14]:>14})")
            else:
                cells.append(f"{'--':>24}")
        lines.append(f"  {key[0]:18} {key[1]:5} " + " ".join(f"{cell:>24}" for cell in cells))


def main():
    parser = argparse.ArgumentParser(description="Compare port register slacks timed on the views and flat.")
    parser.add_argument("--optimism", type=float, required=True,
                        help="largest view minus flat slack allowed, in ns")
    parser.add_argument("--pessimism", type=float, required=True,
                        help="largest flat minus view slack allowed, in ns")
    parser.add_argument("--explain-above", type=float, required=True,
                        help="a larger difference must have a measured cause that leaves no more than this")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "VIEW", "FLAT"),
                        help="slack files of one mode and corner")
    parser.add_argument("--report", help="copy of the output")
    parser.add_argument("--pad-list", help="write the arcs over the optimism bound here for padding, "
                                           "in place of failing on them")
    arguments = parser.parse_args()

    lines = []
    tables = {}
    optimistic = []
    explained = []
    failed = set()
    for name, view_path, flat_path in arguments.run:
        lines.append(f"Comparing {name}: {view_path} against {flat_path}")
        try:
            rows, failures = compare(view_path, flat_path, arguments)
        except (OSError, ValueError) as error:
            lines.append(f"FAIL: {name} cannot be read: {error}")
            failed.add(name)
            continue
        for row in rows:
            if row["difference"] > arguments.optimism:
                optimistic.append((name, row))
                if not arguments.pad_list:
                    failures.append(f"{row['port']} {row['side']} is {row['difference'] * 1000:.1f} ps optimistic")
            if abs(row["difference"]) > arguments.explain_above:
                explained.append((name, row))
        for failure in failures:
            lines.append(f"FAIL: {name}: {failure}")
        if failures:
            failed.add(name)
        largest = {}
        for row in rows:
            key = (row["interface"], row["side"])
            if key not in largest or abs(row["difference"]) > abs(largest[key][0]):
                largest[key] = (row["difference"], row["port"])
        tables[name] = largest

    # Arcs over the optimism bound, which need a buffer at the pin or padding
    lines.append(f"Optimism over {arguments.optimism * 1000:g} ps, view minus flat, in ps: {len(optimistic)} arcs")
    if optimistic:
        lines.append(f"  {'run':22} {'port':14} {'side':5} {'clock':5} {'ps':>6} {'measured':>8}  cause")
        for name, row in optimistic:
            lines.append(f"  {name:22} {row['port']:14} {row['side']:5} {row['clock']:5} "
                         f"{row['difference'] * 1000:+6.1f} {row['part'] * 1000:+8.1f}  {row['cause']}")

    # Differences over the explanation threshold and their causes
    lines.append(f"Differences over {arguments.explain_above * 1000:g} ps, view minus flat, in ps: "
                 f"{len(explained)} arcs")
    if explained:
        lines.append(f"  {'run':22} {'port':14} {'side':5} {'ps':>6} {'measured':>8} {'rest':>6}  cause")
        for name, row in explained:
            lines.append(f"  {name:22} {row['port']:14} {row['side']:5} {row['difference'] * 1000:+6.1f} "
                         f"{row['part'] * 1000:+8.1f} {row['rest'] * 1000:+6.1f}  {row['cause']}")

    interface_table(tables, lines)

    # Write the arcs to pad, one a line: run, port, side, clock, ns
    if arguments.pad_list:
        with open(arguments.pad_list, "w") as handle:
            for name, row in optimistic:
                handle.write(f"{name}\t{row['port']}\t{row['side']}\t{row['clock']}\t{row['difference']:.4f}\n")
        lines.append(f"{len(optimistic)} optimistic arcs listed for padding in {arguments.pad_list}")

    bounds = (f"optimism {arguments.optimism * 1000:g} ps, pessimism {arguments.pessimism * 1000:g} ps, "
              f"causes over {arguments.explain_above * 1000:g} ps")
    if failed:
        lines.append(f"View against flat timing: {len(failed)} of {len(arguments.run)} runs fail ({bounds})")
    else:
        lines.append(f"View against flat timing: {len(arguments.run)} runs within bounds ({bounds})")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
