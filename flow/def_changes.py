#!/usr/bin/env python3
# Cells that differ between two DEFs of one block

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)\s*;\s*$", re.S)
PLACED = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    """Return {name: (master, status, x, y, orientation)} of a DEF's COMPONENTS section."""
    cells = {}
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        raise ValueError(f"{path} has no COMPONENTS section")
    for entry in text[start.end():end.start()].split(";"):
        if not entry.strip():
            continue
        match = COMPONENT.match(entry + " ;")
        if not match:
            raise ValueError(f"{path}: unread component {entry.strip()[:80]}")
        name, master, rest = match.groups()
        placed = PLACED.search(rest)
        where = placed.groups() if placed else ("UNPLACED", "", "", "")
        cells[name] = (master, *where)
    if len(cells) != int(start.group(1)):
        raise ValueError(f"{path} declares {start.group(1)} components and holds {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="List the cells added, removed, moved or resized between two DEFs.")
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("--names", help="file to write the changed cell names into, one a line")
    arguments = parser.parse_args()

    try:
        start = components(arguments.start)
        final = components(arguments.final)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    changes = {"added": [], "removed": [], "moved": [], "resized": []}
    for name, cell in final.items():
        if name not in start:
            changes["added"].append(name)
        elif start[name][0] != cell[0]:
            changes["resized"].append(name)
        elif start[name][1:] != cell[1:]:
            changes["moved"].append(name)
    changes["removed"] = [name for name in start if name not in final]

    names = sorted(set().union(*changes.values()))
    for kind, listed in changes.items():
        print(f"{kind}: {len(listed)} cells")
    if arguments.names:
        with open(arguments.names, "w") as handle:
            for name in names:
                handle.write(name + "\n")
        print(f"{len(names)} names written to {arguments.names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
