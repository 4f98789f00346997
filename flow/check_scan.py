#!/usr/bin/env python3
# Scan rule check

import argparse
import collections
import sys

import scan_netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--liberty", nargs="+", required=True)
arguments = parser.parse_args()

print(f"Scan rule check of {arguments.netlist}")
cells = scan_netlist.read_liberty(arguments.liberty)
netlist = scan_netlist.Netlist(arguments.netlist, cells)
chains, registers, inversions, failures = scan_netlist.analyse(netlist)

# Summarize the chains
for chain, members in enumerate(chains):
    flops = [register for register in members if register.cell.kind == "flop"]
    latches = len(members) - len(flops)
    clocks = sorted({register.port for register in flops if register.port})
    print(f"Chain {chain}: {len(flops)} flops, {latches} lockup latches, {inversions[chain]} inverters, "
          f"clocks {' '.join(clocks) or 'none'}")

# Summarize clocks and resets
kinds = collections.Counter(register.cell.kind for register in registers.values())
print(f"Registers: {kinds['flop']} flops and {kinds['latch']} latches")
ports = collections.Counter(register.port for register in registers.values() if register.cell.kind == "flop")
gated = sum(1 for register in registers.values() if register.gates)
gates = len({gate for register in registers.values() for gate in register.gates})
print("Clocks: " + ", ".join(f"{count} flops on {port}" for port, count in sorted(ports.items(), key=str)) +
      f", {gated} behind {gates} clock gates")
resets = collections.Counter(" and ".join(register.resets) for register in registers.values())
print("Resets in test mode: " + ", ".join(f"{count} registers from {port}" for port, count in sorted(resets.items()) if port) +
      f", {resets['']} without a reset")

# Report each rule
if failures:
    by_rule = collections.defaultdict(list)
    for rule, text in failures:
        by_rule[rule].append(text)
    for rule, texts in by_rule.items():
        print(f"FAIL {rule}: {len(texts)} findings")
        for text in texts[:10]:
            print(f"  {text}")
        if len(texts) > 10:
            print(f"  and {len(texts) - 10} more")
    print("Scan rule check: FAIL")
    sys.exit(1)
print("Scan rule check: PASS")
