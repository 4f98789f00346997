#!/usr/bin/env python3
# Timing views padded by their measured optimism

import argparse
import os
import re
import sys

from check_timing_views import read_view

NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
TOLERANCE = 1e-5


def closing_brace(text, start):
    """Return the index of the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError(f"unbalanced braces after character {start}")


def spans(text, keyword):
    """Yield (argument, start, end) of every group 'keyword (argument) { ... }', bus members included."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        close = closing_brace(text, match.end() - 1)
        yield match.group(1).strip().strip('"'), match.start(), close + 1
        position = close + 1


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";\n]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def shift_tables(group, kinds, delta):
    """Return a timing group with every value of its tables of the given kinds moved by delta."""
    for kind in kinds:
        for _, start, end in reversed(list(spans(group, kind))):
            table = group[start:end]
            match = re.search(r"values\s*\((.*?)\)\s*;", table, flags=re.S)
            if not match:
                raise ValueError(f"a {kind} table without values")
            values = NUMBER.sub(lambda number: f"{float(number.group(0)) + delta:.6g}", match.group(1))
            table = table[:match.start(1)] + values + table[match.end(1):]
            group = group[:start] + table + group[end:]
    return group


def selects(direction, side, timing_type, clock, related, early):
    """Whether an arc carries the side of a port that the comparison measured."""
    if related != clock:
        return False
    if direction == "input":
        kinds = ("setup", "recovery") if side == "setup" else ("hold", "removal")
        return timing_type.split("_")[0] in kinds
    if timing_type not in ("rising_edge", "falling_edge"):
        return False
    return early == (side == "hold")


def pad(text, entries):
    """Return the padded view text and the changes, one (port, side, clock, timing type, delta) an arc."""
    changes = []
    for port, side, clock, optimism in entries:
        if optimism <= 0:
            raise ValueError(f"{port} {side} is not optimistic ({optimism * 1000:+.1f} ps), so it is never padded")
        matches = [(start, end) for name, start, end in spans(text, "pin") if name == port]
        if len(matches) != 1:
            raise ValueError(f"{len(matches)} pin groups of {port}")
        pin_start, pin_end = matches[0]
        body = text[pin_start:pin_end]
        direction = attribute(body, "direction")
        padded = 0
        for _, start, end in reversed(list(spans(body, "timing"))):
            group = body[start:end]
            timing_type = attribute(group, "timing_type") or "combinational"
            early = "sdf_cond" in group
            if not selects(direction, side, timing_type, clock, attribute(group, "related_pin"), early):
                continue
            if direction == "input":
                group = shift_tables(group, ("rise_constraint", "fall_constraint"), optimism)
                delta = optimism
            else:
                delta = optimism if side == "setup" else -optimism
                group = shift_tables(group, ("cell_rise", "cell_fall"), delta)
            body = body[:start] + group + body[end:]
            changes.append((port, side, clock, timing_type, delta))
            padded += 1
        if not padded:
            raise ValueError(f"{port} has no {side} arc against {clock}")
        text = text[:pin_start] + body + text[pin_end:]
    return text, changes


def numbers(body, kinds):
    """Every value of the tables of the given kinds in a timing group, in order."""
    values = []
    for kind in kinds:
        for _, start, end in spans(body, kind):
            match = re.search(r"values\s*\((.*?)\)\s*;", body[start:end], flags=re.S)
            values += [float(number) for number in NUMBER.findall(match.group(1))]
    return values


def verify(before_path, after_path, changes):
    """Return the differences between two views other than the listed changes."""
    before = read_view(before_path)
    after = read_view(after_path)
    problems = []
    if sorted(before) != sorted(after):
        return ["the views have different pins"]
    expected = {(port, side, clock, timing_type): delta for port, side, clock, timing_type, delta in changes}
    for pin, (direction, arcs) in before.items():
        new_direction, new_arcs = after[pin]
        if new_direction != direction or len(new_arcs) != len(arcs):
            problems.append(f"{pin} changed its direction or its number of arcs")
            continue
        for (timing_type, related, body), (_, _, new_body) in zip(arcs, new_arcs):
            side = next((side for side in ("setup", "hold")
                         if selects(direction, side, timing_type, related, related, "sdf_cond" in body)), None)
            delta = expected.get((pin, side, related, timing_type))
            if delta is None:
                if new_body != body:
                    problems.append(f"{pin} {timing_type} against {related} changed without being listed")
                continue
            kinds = ("rise_constraint", "fall_constraint") if direction == "input" else ("cell_rise", "cell_fall")
            old, new = numbers(body, kinds), numbers(new_body, kinds)
            if not old or len(old) != len(new) or any(abs(b - a - delta) > TOLERANCE for a, b in zip(old, new)):
                problems.append(f"{pin} {timing_type} against {related} did not move by exactly {delta:+.4f} ns")
            rest = re.sub(r"values\s*\(.*?\)\s*;", "", body, flags=re.S)
            new_rest = re.sub(r"values\s*\(.*?\)\s*;", "", new_body, flags=re.S)
            if rest != new_rest:
                problems.append(f"{pin} {timing_type} against {related} changed outside its tables")
            if numbers(body, ("rise_transition", "fall_transition")) != \
                    numbers(new_body, ("rise_transition", "fall_transition")):
                problems.append(f"{pin} {timing_type} against {related} changed its transitions")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Make each listed arc of the timing views more pessimistic "
                                                 "by the optimism measured against flat timing.")
    parser.add_argument("--list", required=True, help="arcs to pad: run, port, side, clock and ns a line")
    parser.add_argument("--view", nargs=3, action="append", required=True, metavar=("RUN", "IN", "OUT"),
                        help="the view of one run and the padded view to write")
    parser.add_argument("--report", required=True, help="list of the padded arcs")
    arguments = parser.parse_args()

    # Read the measured optimism
    entries = {}
    with open(arguments.list) as handle:
        for line in handle:
            if not line.strip():
                continue
            run, port, side, clock, optimism = line.rstrip("\n").split("\t")
            entries.setdefault(run, []).append((port, side, clock, float(optimism)))
    runs = [run for run, _, _ in arguments.view]
    unknown = sorted(set(entries) - set(runs))
    if unknown:
        print(f"FAIL: the list names runs without a view: {', '.join(unknown)}")
        return 1

    # Pad each view and check that nothing else moved
    lines = []
    total = 0
    for run, in_path, out_path in arguments.view:
        with open(in_path) as handle:
            text = handle.read()
        header, _, rest = text.partition("\n")
        try:
            rest, changes = pad(rest, entries.get(run, []))
        except ValueError as error:
            print(f"FAIL: {run}: {error}")
            return 1
        notes = "".join(f"/* Padded: {side} of {port} against {clock} ({timing_type}) moved by "
                        f"{delta * 1000:+.1f} ps, the optimism measured against flat timing */\n"
                        for port, side, clock, timing_type, delta in changes)
        with open(out_path, "w") as handle:
            handle.write(header + "\n" + notes + rest)
        problems = verify(in_path, out_path, changes)
        if problems:
            for problem in problems:
                print(f"FAIL: {run}: {problem}")
            os.remove(out_path)
            return 1
        for port, side, clock, timing_type, delta in changes:
            lines.append(f"{run:22} {port:14} {side:5} {clock:5} {timing_type:14} {delta * 1000:+6.1f} ps")
        print(f"{run}: {len(changes)} arcs padded, nothing else changed: {out_path}")
        total += len(changes)

    with open(arguments.report, "w") as handle:
        handle.write(f"Arcs padded by their optimism against flat timing: {total}\n")
        handle.write(f"{'run':22} {'port':14} {'side':5} {'clock':5} {'timing type':14} {'moved':>9}\n")
        handle.write("".join(line + "\n" for line in lines))
    print("\n".join(lines))
    print(f"Padded {total} arcs in {len(arguments.view)} views: {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
