#!/usr/bin/env python3
# Corner parasitics from a nominal extraction

import argparse
import sys


def scale_spef(source, targets):
    """Write a copy of source for each (path, factor) with every capacitance times factor."""
    outputs = [(open(path, "w"), factor) for path, factor in targets]
    section = None
    nets = 0
    capacitances = 0
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET":
                    nets += 1
                    for output, factor in outputs:
                        output.write(f"{words[0]} {words[1]} {float(words[2]) * factor:.6g}\n")
                    continue
            elif words and section == "*CAP":
                capacitances += 1
                head = line.rsplit(None, 1)[0]
                for output, factor in outputs:
                    output.write(f"{head} {float(words[-1]) * factor:.6g}\n")
                continue
            for output, _ in outputs:
                output.write(line)
    for output, _ in outputs:
        output.close()
    return nets, capacitances


def main():
    parser = argparse.ArgumentParser(description="Scale the capacitances of a SPEF file, once for each corner.")
    parser.add_argument("source", help="nominal SPEF")
    parser.add_argument("targets", nargs="+", metavar="PATH=FACTOR")
    arguments = parser.parse_args()

    targets = []
    for target in arguments.targets:
        path, factor = target.rsplit("=", 1)
        targets.append((path, float(factor)))
    nets, capacitances = scale_spef(arguments.source, targets)
    if not nets or not capacitances:
        print(f"FAIL: {arguments.source} holds {nets} nets and {capacitances} capacitances")
        return 1
    for path, factor in targets:
        print(f"Parasitics with capacitance times {factor}: {path} ({nets} nets, {capacitances} capacitances)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
