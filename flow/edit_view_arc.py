#!/usr/bin/env python3
# Timing view with one arc moved

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a timing view with the check tables of one arc moved by a delay.")
    parser.add_argument("view")
    parser.add_argument("port")
    parser.add_argument("kind", help="timing type prefix, such as setup or hold")
    parser.add_argument("delta", type=float, help="ns added to every entry")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.view) as handle:
        text = handle.read()

    # Find the port's pin group and its arcs of the kind
    start = text.find(f'pin("{arguments.port}") {{')
    if start < 0:
        start = text.find(f"pin({arguments.port}) {{")
    if start < 0:
        print(f"FAIL: no pin {arguments.port} in {arguments.view}")
        return 1
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    group = text[start:end]
    arcs = 0

    def move_table(match):
        values = re.sub(r"[-\d.eE+]+", lambda number: f"{float(number.group(0)) + arguments.delta:.6g}",
                        match.group(2))
        return match.group(1) + values + match.group(3)

    pieces = re.split(r"(timing\(\) \{)", group)
    for index in range(2, len(pieces), 2):
        if re.search(r"timing_type : " + re.escape(arguments.kind), pieces[index]):
            pieces[index] = re.sub(r"((?:rise|fall)_constraint\([^)]*\) \{[^}]*?values\()([^)]*)(\))",
                                   move_table, pieces[index])
            arcs += 1
    if not arcs:
        print(f"FAIL: {arguments.port} has no {arguments.kind} arc in {arguments.view}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + "".join(pieces) + text[end:])
    print(f"Moved the {arguments.kind} tables of {arcs} arcs of {arguments.port} by {arguments.delta} ns: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
