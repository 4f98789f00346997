#!/usr/bin/env python3
# Except list of a frozen comparison from an ECO's changed cells

import argparse
import re
import sys

BEGIN = "# except list: written by make frozen-table from the ECO's changed cells"
END = "# end of the except list"


def main():
    parser = argparse.ArgumentParser(description="Write an ECO's changed cells into a configuration's [frozen] except list.")
    parser.add_argument("names", help="file of cell names, one a line")
    parser.add_argument("config", help="sign-off configuration holding the marked except list")
    arguments = parser.parse_args()

    with open(arguments.names) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        print(f"FAIL: {arguments.names} names no cell")
        return 1
    if len(set(names)) != len(names):
        print(f"FAIL: {arguments.names} names a cell twice")
        return 1
    with open(arguments.config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r"\n.*?" + re.escape(END), re.S)
    if len(pattern.findall(text)) != 1:
        print(f"FAIL: {arguments.config} holds no single marked except list")
        return 1

    lines = [BEGIN, "except = ["]
    row = []
    for name in names:
        row.append('"' + name.replace("\\", "\\\\") + '"')
        if len(row) == 6:
            lines.append("  " + ", ".join(row) + ",")
            row = []
    if row:
        lines.append("  " + ", ".join(row) + ",")
    lines.append("]")
    lines.append(END)
    text = pattern.sub(lambda match: "\n".join(lines), text)
    with open(arguments.config, "w") as handle:
        handle.write(text)
    print(f"{arguments.config}: {len(names)} names in the except list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
