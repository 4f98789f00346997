#!/usr/bin/env python3
# Timing view check

import argparse
import fnmatch
import re
import sys

# Interfaces of the arc table, in the order of the integration notes
INTERFACES = [
    ("received samples", ["rx_*"]),
    ("replica", ["rep_*"]),
    ("delay request", ["dly_*"]),
    ("cancelled samples", ["can_*"]),
    ("APB", ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr", "irq"]),
    ("scan", ["scan_*"]),
    ("resets", ["rst_n", "presetn"]),
]

SETUP = ("setup_rising", "setup_falling")
HOLD = ("hold_rising", "hold_falling")
RECOVERY = ("recovery_rising", "recovery_falling")
REMOVAL = ("removal_rising", "removal_falling")
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
INSERTION = ("max_clock_tree_path", "min_clock_tree_path")


def groups(text, keyword):
    """Yield (argument, body) of every group 'keyword (argument) { body }', not looking inside the groups found."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError(f"unbalanced braces after {keyword}({match.group(1)})")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip().strip('"'), text[match.end():index - 1]
        position = index


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";\n]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def first_values(body):
    """First entries of the rise and fall tables of an arc, at the smallest slew and load."""
    values = []
    for kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
        for _, table in groups(body, kind):
            match = re.search(r'values\s*\(\s*"\s*([-\d.eE+]+)', table)
            if match:
                values.append(float(match.group(1)))
    return values


def read_view(path, remove=None):
    """Return {pin: (direction, [(timing_type, related_pin, body)])} of the view's one cell."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    cells = list(groups(text, "cell"))
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, expected one")
    pins = {}
    members = [(name, body) for name, body in groups(cells[0][1], "pin")]
    for bus, bus_body in groups(cells[0][1], "bus"):
        for name, body in groups(bus_body, "pin"):
            members.append((name if "[" in name else f"{bus}[{name}]", body))
    for name, body in members:
        arcs = []
        for _, timing in groups(body, "timing"):
            arcs.append((attribute(timing, "timing_type") or "combinational", attribute(timing, "related_pin"), timing))
        pins[name] = (attribute(body, "direction"), arcs)
    if remove:
        port, kind = remove
        direction, arcs = pins[port]
        pins[port] = (direction, [arc for arc in arcs if not arc[0].startswith(kind)])
        print(f"Took the {kind} arcs of {port} out of the view")
    return pins


def read_lef_ports(path):
    """Return {port: direction} of the signal pins of the LEF's one macro."""
    ports = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, flags=re.S | re.M):
        body = match.group(2)
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        ports[match.group(1)] = direction.group(1).lower() if direction else None
    return ports


def check_view(path, ports, clocks, resets, exempt, remove, held=(), required_inputs=None):
    misses = []
    pins = read_view(path, remove)
    for port in sorted(set(pins) - set(ports)):
        misses.append(f"{port} is in the view but not in the abstract")
    for port, direction in sorted(ports.items()):
        if port not in pins:
            misses.append(f"{port} is missing")
            continue
        view_direction, arcs = pins[port]
        if view_direction != direction:
            misses.append(f"{port} is {view_direction} in the view and {direction} in the abstract")
            continue
        kinds = {kind for kind, related, _ in arcs if kind in INSERTION or related in clocks}
        if port in held:
            if kinds:
                misses.append(f"{port} is held by the mode but has {', '.join(sorted(kinds))} arcs")
            continue
        if port in exempt:
            continue
        if direction == "input" and port not in clocks + resets and required_inputs is not None \
                and not any(fnmatch.fnmatchcase(port, pattern) for pattern in required_inputs):
            continue
        if port in clocks:
            needed = [("insertion delay", INSERTION)]
        elif port in resets:
            needed = [("recovery", RECOVERY), ("removal", REMOVAL)]
        elif direction == "input":
            needed = [("setup", SETUP), ("hold", HOLD)]
        else:
            needed = [("clock to output", CLOCK_TO_OUTPUT)]
        for label, types in needed:
            if not kinds.intersection(types):
                misses.append(f"{port} has no {label} arc against {' or '.join(clocks)}")
    return pins, misses


def arc_table(pins, clocks):
    """Worst first-entry value of each kind of arc, by interface: the largest
    requirement or late delay, and the smallest early delay."""
    rows = {}
    for label, patterns in INTERFACES:
        members = [pin for pin in pins if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)]
        for pin in sorted(members):
            for kind, related, body in pins[pin][1]:
                values = first_values(body)
                if related not in clocks or not values:
                    continue
                if kind in CLOCK_TO_OUTPUT:
                    early = "sdf_cond" in body
                    key = (label, "clock to output, " + ("early" if early else "late"), related)
                    value = min(values) if early else max(values)
                else:
                    key = (label, kind.split("_")[0], related)
                    early = False
                    value = max(values)
                if key not in rows or (value < rows[key] if early else value > rows[key]):
                    rows[key] = value
    for clock in clocks:
        for kind, _, body in pins.get(clock, (None, []))[1]:
            if kind in INSERTION and first_values(body):
                side = kind.split("_")[0]
                values = first_values(body)
                rows[("clock " + clock, side + " insertion", clock)] = max(values) if side == "max" else min(values)
    return rows


def print_table(tables):
    """Print the arc tables of several views side by side."""
    names = list(tables)
    keys = []
    for rows in tables.values():
        keys += [key for key in rows if key not in keys]
    print(f"  {'interface':18} {'arc':24} {'clock':5} " + " ".join(f"{name:>22}" for name in names))
    for key in keys:
        cells = [f"{tables[name][key]:19.3f} ns" if key in tables[name] else f"{'--':>22}" for name in names]
        print(f"  {key[0]:18} {key[1]:24} {key[2]:5} " + " ".join(cells))


def main():
    parser = argparse.ArgumentParser(description="Check that every port of the timing views has arcs of its kind.")
    parser.add_argument("--lef", required=True, help="abstract whose signal pins are the ports")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="+", default=[])
    parser.add_argument("--exempt", nargs="*", default=[], help="ports without arcs, such as unread inputs")
    parser.add_argument("--held", nargs="*", default=[], help="ports that the mode holds constant, which must have no arc")
    parser.add_argument("--required-inputs", nargs="*", metavar="PATTERN",
                        help="the only inputs that must have setup and hold arcs; default every input")
    parser.add_argument("--remove-arc", metavar="PORT:KIND", help="take these arcs out first, to show that the check fails")
    parser.add_argument("--table", action="store_true", help="print the worst arc of each interface")
    parser.add_argument("views", nargs="+")
    arguments = parser.parse_args()

    remove = tuple(arguments.remove_arc.split(":")) if arguments.remove_arc else None
    ports = read_lef_ports(arguments.lef)
    print(f"Abstract {arguments.lef}: {len(ports)} signal ports")
    failed = 0
    tables = {}
    for path in arguments.views:
        try:
            pins, misses = check_view(path, ports, arguments.clocks, arguments.resets, arguments.exempt, remove,
                                      arguments.held, arguments.required_inputs)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL: {path} cannot be read: {error}")
            failed += 1
            continue
        for miss in misses:
            print(f"FAIL: {path}: {miss}")
        arcs = sum(len(arcs) for _, arcs in pins.values())
        print(f"{path}: {len(pins)} ports, {arcs} arcs, {len(misses)} misses")
        failed += bool(misses)
        if arguments.table and not misses:
            tables[path.rsplit("/", 1)[-1].rsplit(".", 1)[0]] = arc_table(pins, arguments.clocks)
    if tables:
        print("Worst arcs by interface, at the smallest slew and load")
        print_table(tables)
    if failed:
        print(f"Timing view check: {failed} of {len(arguments.views)} views fail")
        return 1
    print(f"Timing view check: every port of {len(arguments.views)} views has its arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
