#!/usr/bin/env python3
# Port slacks on the timing views against flat timing

import argparse
import sys

from check_timing_views import INTERFACES


def read_slacks(path):
    """Return {port: (interface, setup, hold)}, with None where a side has no path."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            port, interface, setup, hold = line.rstrip("\n").split("\t")
            slacks[port] = (interface, *(None if value == "none" else float(value) for value in (setup, hold)))
    return slacks


def compare(view_path, flat_path, bound):
    """Return the largest difference by interface and side, and the failures."""
    view = read_slacks(view_path)
    flat = read_slacks(flat_path)
    failures = []
    largest = {}
    if sorted(view) != sorted(flat):
        failures.append("the two runs time different port lists")
    for port in sorted(set(view) & set(flat)):
        interface = view[port][0]
        for index, side in ((1, "setup"), (2, "hold")):
            a, b = view[port][index], flat[port][index]
            if a is None or b is None:
                if a != b:
                    failures.append(f"{port} {side} is timed in one run only (view {a}, flat {b})")
                continue
            difference = a - b
            key = (interface, side)
            if key not in largest or abs(difference) > abs(largest[key][0]):
                largest[key] = (difference, port)
            if abs(difference) > bound:
                failures.append(f"{port} {side} slack {a:.4f} ns on the view, {b:.4f} ns flat")
    return largest, failures


def main():
    parser = argparse.ArgumentParser(description="Compare port register slacks timed on the views and flat.")
    parser.add_argument("--bound", type=float, required=True, help="largest difference allowed, in ns")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "VIEW", "FLAT"),
                        help="slack files of one mode and corner")
    parser.add_argument("--report", help="copy of the output")
    arguments = parser.parse_args()

    lines = []
    tables = {}
    failed = 0
    for name, view_path, flat_path in arguments.run:
        lines.append(f"Comparing {name}: {view_path} against {flat_path}")
        try:
            largest, failures = compare(view_path, flat_path, arguments.bound)
        except (OSError, ValueError) as error:
            lines.append(f"FAIL: {name} cannot be read: {error}")
            failed += 1
            continue
        for failure in failures:
            lines.append(f"FAIL: {name}: {failure}")
        failed += bool(failures)
        tables[name] = largest

    # Largest difference by interface, view minus flat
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
    verdict = failed
    if failed:
        lines.append(f"View against flat timing: {failed} of {len(arguments.run)} runs differ by more than "
                   f"{arguments.bound * 1000:.0f} ps")
    else:
        lines.append(f"View against flat timing: every port within {arguments.bound * 1000:.0f} ps in {len(arguments.run)} runs")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if verdict else 0


if __name__ == "__main__":
    sys.exit(main())
