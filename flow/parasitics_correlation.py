#!/usr/bin/env python3
# Parasitics of the flow against sign-off's

import argparse
import statistics
import sys
import time
from concurrent.futures import ProcessPoolExecutor

CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


class SpefError(Exception):
    pass


def elmore(driver, loads, ground, resistors):
    """Return the Elmore delay to each load that a resistor path reaches, and
    whether the network has a loop."""
    neighbours = {}
    for node_a, node_b, ohms in resistors:
        neighbours.setdefault(node_a, []).append((node_b, ohms))
        neighbours.setdefault(node_b, []).append((node_a, ohms))

    # Walk the tree from the driver
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, ohms in neighbours.get(node, ()):
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    connected = sum(1 for node_a, _, _ in resistors if node_a in parent)
    loop = connected != len(order) - 1

    if loop:
        delays = mesh_delays(driver, order, ground, resistors)
    else:
        downstream = {node: ground.get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node][0]] += downstream[node]
        delays = {driver: 0.0}
        for node in order[1:]:
            above, ohms = parent[node]
            delays[node] = delays[above] + ohms * downstream[node]
    return {load: delays[load] for load in loads if load in delays}, loop


def mesh_delays(driver, order, ground, resistors):
    """Return the first moment of each node voltage of an RC network with
    loops, T = G^-1 C 1, with the driver as the grounded source."""
    import numpy

    index = {node: position for position, node in enumerate(order[1:])}
    conductance = numpy.zeros((len(index), len(index)))
    for node_a, node_b, ohms in resistors:
        if node_a not in index and node_a != driver:
            continue
        siemens = 1.0 / max(ohms, 1e-6)
        for node, other in ((node_a, node_b), (node_b, node_a)):
            if node != driver:
                conductance[index[node], index[node]] += siemens
                if other != driver:
                    conductance[index[node], index[other]] -= siemens
    charge = numpy.array([ground.get(node, 0.0) for node in order[1:]])
    solution = numpy.linalg.solve(conductance, charge) if index else []
    delays = {driver: 0.0}
    for node, position in index.items():
        delays[node] = float(solution[position])
    return delays


def parse_spef(path):
    """Read a SPEF file. Return each net's wire capacitance (pF), its worst
    Elmore delay (ps) and slowest load, and the lists of nets that the
    comparison cannot time."""
    names = {}
    nets = {}
    findings = {"no driver": [], "several drivers": [], "unreached loads": [], "loops": [], "no load": []}
    cap_scale = res_scale = None
    state = "header"
    net_name = None
    number = 0
    line = ""

    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                keyword = words[0]

                # Capacitances and resistors, most of the file
                if state == "*CAP" and keyword[0] != "*":
                    if len(words) == 3:
                        node = words[1]
                    elif len(words) == 4:
                        node_a, node_b = words[1], words[2]
                        own_a = node_a.startswith(prefix) or node_a in pins
                        own_b = node_b.startswith(prefix) or node_b in pins
                        if own_a == own_b:
                            raise SpefError("a coupling capacitance needs exactly one node of its net")
                        node = node_a if own_a else node_b
                    else:
                        raise SpefError("a capacitance needs an index, one or two nodes and a value")
                    ground[node] = ground.get(node, 0.0) + float(words[-1])
                    continue
                if state == "*RES" and keyword[0] != "*":
                    if len(words) != 4:
                        raise SpefError("a resistor needs an index, two nodes and a value")
                    resistors.append((words[1], words[2], float(words[3])))
                    continue
                if state == "*CONN" and keyword in ("*P", "*I"):
                    if len(words) < 3 or words[2] not in ("I", "O", "B"):
                        raise SpefError("a connection needs a pin and I, O or B")
                    # A port that is an input of the block drives its net.
                    direction = words[2]
                    if keyword == "*P":
                        direction = {"I": "O", "O": "I", "B": "B"}[direction]
                    pins[words[1]] = direction
                    continue

                # Start and end of a net
                if keyword == "*D_NET":
                    if net_name is not None:
                        raise SpefError("*D_NET inside a net")
                    if cap_scale is None or res_scale is None:
                        raise SpefError("no *C_UNIT or *R_UNIT ahead of the first net")
                    net_id = words[1]
                    net_name = names.get(net_id, net_id)
                    total = float(words[2])
                    prefix = net_id + ":"
                    pins = {}
                    ground = {}
                    resistors = []
                    state = "*D_NET"
                    continue
                if keyword in ("*CONN", "*CAP", "*RES") and net_name is not None:
                    state = keyword
                    continue
                if keyword == "*END" and net_name is not None:
                    if net_name in nets:
                        raise SpefError(f"net {net_name} appears twice")
                    nets[net_name] = finish_net(net_name, total * cap_scale, pins, ground, resistors,
                                                cap_scale * res_scale, names, findings)
                    net_name = None
                    state = "between"
                    continue
                if net_name is not None:
                    raise SpefError("line outside the sections of a net")

                # Header, name map and ports
                if keyword == "*C_UNIT":
                    cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
                elif keyword == "*R_UNIT":
                    res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
                elif keyword in ("*NAME_MAP", "*PORTS"):
                    state = keyword
                elif state == "*NAME_MAP" and len(words) == 2 and keyword.startswith("*"):
                    names[keyword] = words[1]
                elif state == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    pass
                elif state == "header" and keyword.startswith("*"):
                    pass
                else:
                    raise SpefError("line not understood")
    except (SpefError, ValueError, KeyError, IndexError) as error:
        raise SpefError(f"{path}:{number}: {error}: {line.strip()}") from None

    if net_name is not None:
        raise SpefError(f"{path}: the last net has no *END")
    if not nets:
        raise SpefError(f"{path}: no net")
    return nets, findings


def finish_net(name, capacitance, pins, ground, resistors, time_scale, names, findings):
    """Return (capacitance, delay, slowest load, load count) of one net."""
    drivers = [pin for pin, direction in pins.items() if direction == "O"]
    loads = [pin for pin, direction in pins.items() if direction != "O"]
    if not loads:
        findings["no load"].append(name)
        return (capacitance, None, None, 0)
    if not drivers:
        findings["no driver"].append(name)
        return (capacitance, None, None, len(loads))
    if len(drivers) > 1:
        findings["several drivers"].append(name)
        return (capacitance, None, None, len(loads))

    delays, loop = elmore(drivers[0], loads, ground, resistors)
    if loop:
        findings["loops"].append(name)
    if len(delays) < len(loads):
        findings["unreached loads"].append(name)
        return (capacitance, None, None, len(loads))
    slowest = max(delays, key=delays.get)
    return (capacitance, delays[slowest] * time_scale, pin_name(slowest, names), len(loads))


def pin_name(node, names):
    """Return a pin node with its instance's name in place of its index."""
    instance, colon, pin = node.partition(":")
    return names.get(instance, instance) + colon + pin


def read_one(path):
    start = time.monotonic()
    nets, findings = parse_spef(path)
    return nets, findings, time.monotonic() - start


def ratios(extraction, signoff, figure, floor):
    """Return (ratio, net) for every net whose sign-off figure reaches floor."""
    found = []
    for name, reference in signoff.items():
        other = extraction.get(name)
        if other is None or reference[figure] is None or other[figure] is None:
            continue
        if reference[figure] >= floor:
            found.append((other[figure] / reference[figure], name))
    found.sort()
    return found


def outside_bound(extraction, signoff, bound):
    """Return the nets whose capacitance or delay differs from sign-off's by
    more than bound, as (relative difference, figure, net)."""
    misses = []
    for name, reference in signoff.items():
        other = extraction.get(name)
        if other is None:
            continue
        for figure, label in ((0, "capacitance"), (1, "delay")):
            if reference[figure] is None or other[figure] is None:
                continue
            difference = abs(other[figure] - reference[figure])
            if difference > bound * reference[figure] + 1e-9:
                relative = difference / reference[figure] if reference[figure] else float("inf")
                misses.append((relative, label, name))
    misses.sort(reverse=True)
    return misses


def corner_files(items):
    files = {}
    for item in items:
        corner, equals, path = item.partition("=")
        if not equals:
            raise SystemExit(f"FAIL: {item} is not CORNER=PATH")
        files[corner] = path
    return files


def main():
    parser = argparse.ArgumentParser(description="Compare each net's wire capacitance and Elmore delay in "
                                     "extracted parasitics with sign-off's, corner by corner.")
    parser.add_argument("--signoff", nargs="+", required=True, metavar="CORNER=SPEF")
    parser.add_argument("--extraction", nargs="+", action="append", required=True, metavar="LABEL CORNER=SPEF",
                        help="a label and the file of each corner; the same file may stand at several corners")
    parser.add_argument("--describe", nargs=2, action="append", default=[], metavar=("LABEL", "TEXT"),
                        help="what an extraction is, for the report")
    parser.add_argument("--layout", help="the layout that the files were extracted from, for the report")
    parser.add_argument("--checked", action="append", default=[], metavar="LABEL",
                        help="an extraction that must equal sign-off's within --bound on every net")
    parser.add_argument("--bound", type=float, required=True, help="largest relative difference of a checked net")
    parser.add_argument("--min-capacitance", type=float, default=1.0, help="fF; smaller nets stay out of the ratios")
    parser.add_argument("--min-delay", type=float, default=1.0, help="ps; faster nets stay out of the delay ratios")
    parser.add_argument("--extremes", type=int, default=3, help="nets named at each end of each ratio")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    signoff_files = corner_files(arguments.signoff)
    extractions = []
    for entry in arguments.extraction:
        label, files = entry[0], corner_files(entry[1:])
        if set(files) != set(signoff_files):
            raise SystemExit(f"FAIL: {label} has corners {sorted(files)}, sign-off {sorted(signoff_files)}")
        extractions.append((label, files))
    labels = [label for label, _ in extractions]
    for label in arguments.checked:
        if label not in labels:
            raise SystemExit(f"FAIL: --checked {label} names no extraction")

    # Read every file once, side by side
    paths = sorted(set(signoff_files.values()) | {path for _, files in extractions for path in files.values()})
    parsed = {}
    with ProcessPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for path, result in zip(paths, pool.map(read_one, paths)):
            parsed[path] = result
            print(f"Read {path}: {len(result[0])} nets in {result[2]:.1f} s", flush=True)

    failures = []
    lines = []
    lines.append("Parasitics against sign-off's extraction")
    if arguments.layout:
        lines.append(f"Layout: {arguments.layout}")
    lines.append("")
    descriptions = dict(arguments.describe)
    for label in labels:
        if label in descriptions:
            lines.append(f"{label}: {descriptions[label]}")
    if descriptions:
        lines.append("")
    for corner, path in signoff_files.items():
        lines.append(f"Sign-off, {corner}: {path}")
    for label, files in extractions:
        for corner, path in files.items():
            lines.append(f"{label}, {corner}: {path}")
    lines.append("")
    lines.append("Capacitance is each net's total from its *D_NET line, coupling included. Delay is the Elmore")
    lines.append("delay of the net's RC network from its driver to its slowest load on wire capacitance alone,")
    lines.append("because SPEF holds no pin capacitance, so real net delays are larger. Ratios are extraction over")
    lines.append(f"sign-off, over the nets with at least {arguments.min_capacitance:g} fF, or {arguments.min_delay:g} ps "
                 "for delay, in sign-off's file.")

    # Findings of each file
    lines.append("")
    lines.append("Nets without a delay:")
    for path in paths:
        findings = parsed[path][1]
        for kind in ("no driver", "several drivers", "unreached loads"):
            if findings[kind]:
                failures.append(f"{path}: {len(findings[kind])} nets with {kind}")
        for kind, nets in findings.items():
            if nets and kind != "loops":
                listed = " ".join(nets[:8]) + (" ..." if len(nets) > 8 else "")
                lines.append(f"  {path}: {len(nets)} nets with {kind} ({listed})")
    if not any(parsed[path][1][kind] for path in paths for kind in parsed[path][1] if kind != "loops"):
        lines.append("  none")
    meshes = sum(len(parsed[path][1]["loops"]) for path in paths)
    lines.append(f"Nets with loops, timed as meshes: {meshes} in all files")

    # Ratio table and extremes
    table = []
    extremes = []
    checks = []
    for corner, signoff_path in signoff_files.items():
        signoff = parsed[signoff_path][0]
        for label, files in extractions:
            extraction = parsed[files[corner]][0]

            only_here = sorted(set(extraction) - set(signoff))
            only_signoff = sorted(set(signoff) - set(extraction))
            for side, missing, nets in (("sign-off", only_here, extraction), (label, only_signoff, signoff)):
                loaded = [name for name in missing if nets[name][3] > 0]
                if loaded:
                    failures.append(f"{corner}, {label}: {len(loaded)} nets with loads missing from {side}'s "
                                    f"file: {' '.join(loaded[:8])}")
                if missing:
                    lines.append(f"{corner}, {label}: {len(missing)} nets missing from {side}'s file, "
                                 f"{len(missing) - len(loaded)} of them without a load: {' '.join(missing[:8])}")

            row = [corner, label]
            for figure, floor, unit in ((0, arguments.min_capacitance * 1e-3, "fF"), (1, arguments.min_delay, "ps")):
                found = ratios(extraction, signoff, figure, floor)
                if not found:
                    failures.append(f"{corner}, {label}: no net to compare")
                    row += [0, float("nan"), float("nan"), float("nan")]
                    continue
                row += [len(found), statistics.median(ratio for ratio, _ in found), found[0][0], found[-1][0]]
                title = "capacitance" if figure == 0 else "delay"
                scale = 1e3 if figure == 0 else 1.0
                ends = found[:arguments.extremes] + found[-arguments.extremes:]
                for ratio, name in ends:
                    mine, reference = extraction[name], signoff[name]
                    where = f", slowest load {reference[2]}" if figure == 1 else ""
                    extremes.append(f"  {corner:<6} {label:<11} {title:<12} {ratio:7.3f}  {name}  "
                                    f"{mine[figure] * scale:.3f} against {reference[figure] * scale:.3f} {unit}{where}")
            table.append(row)

            if label in arguments.checked:
                misses = outside_bound(extraction, signoff, arguments.bound)
                checks.append((corner, label, len(signoff), misses))
                if misses:
                    failures.append(f"{corner}, {label}: {len(misses)} net figures differ from sign-off's by more "
                                    f"than {arguments.bound:g}")

    lines.append("")
    lines.append(f"{'':<19} {'capacitance':<31}  {'delay'}")
    lines.append(f"{'corner':<7}{'extraction':<12} {'nets':>7} {'median':>7} {'lowest':>7} {'highest':>7}"
                 f"  {'nets':>7} {'median':>7} {'lowest':>7} {'highest':>7}")
    for row in table:
        lines.append(f"{row[0]:<7}{row[1]:<12} {row[2]:>7} {row[3]:7.3f} {row[4]:7.3f} {row[5]:7.3f}"
                     f"  {row[6]:>7} {row[7]:7.3f} {row[8]:7.3f} {row[9]:7.3f}")
    lines.append("")
    lines.append(f"Nets at each end of each ratio ({arguments.extremes} lowest, {arguments.extremes} highest):")
    lines += extremes

    lines.append("")
    lines.append(f"Every net of a checked extraction must match sign-off's capacitance and delay within "
                 f"{arguments.bound:.2%}:")
    if not checks:
        lines.append("  no extraction is checked")
    for corner, label, count, misses in checks:
        verdict = "all match" if not misses else f"{len(misses)} figures outside"
        lines.append(f"  {corner}, {label}: {count} nets, {verdict}")
        for relative, figure, name in misses[:5]:
            lines.append(f"    {name} {figure} differs by {relative:.2%}")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append(f"Result: {'FAIL' if failures else 'PASS'}")
    report = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(report)
    print(report, end="")
    print(f"Report: {arguments.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SpefError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
