#!/usr/bin/env python3
# Port register wrapper for the view check

import argparse
import fnmatch
import re
import sys

from check_timing_views import INTERFACES, read_lef_ports

# Ports that a chip registers on pclk; every other one is on clk
PCLK_PORTS = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr", "irq",
              "presetn", "scan_in[3]"]
FLOP = "sg13g2_dfrbpq_1"
# Drive each input as the block's constraints assume. A register alone gave
# some inputs transitions over the limit, outside the view's tables.
DRIVER = "sg13g2_buf_4"
WIRE_OHMS = 1.0
WIRE_FARADS = 0.0001
SPEF_HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE ""
*VENDOR ""
*PROGRAM "view_wrapper.py"
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""


def interface(port):
    for label, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return label
    return "test mode"


def flat_name(port):
    return re.sub(r"\[(\d+)\]", r"_\1", port)


def main():
    parser = argparse.ArgumentParser(description="Write a wrapper with a register on every port of the block.")
    parser.add_argument("--lef", required=True, help="abstract whose signal pins are the ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--ports", required=True, help="table of ports, clocks and register pins")
    parser.add_argument("--spef", required=True, help="parasitics of the wrapper's own nets")
    arguments = parser.parse_args()

    ports = read_lef_ports(arguments.lef)
    if not ports:
        print(f"FAIL: no signal ports in {arguments.lef}")
        return 1

    # Group the bits by bus
    buses = {}
    for port in ports:
        match = re.match(r"^(.+)\[(\d+)\]$", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(name, []).append(bit)

    # Place a register on every bit
    wrapper = f"{arguments.top}_wrapper"
    top_ports = list(arguments.clocks)
    declarations = [f"  input {clock};" for clock in arguments.clocks]
    cells = []
    rows = []
    wires = []
    for port, direction in sorted(ports.items()):
        if port in arguments.clocks:
            continue
        clock = "pclk" if any(fnmatch.fnmatchcase(port, pattern) for pattern in PCLK_PORTS) else "clk"
        name = flat_name(port)
        declarations.append(f"  wire port_{name};")
        if direction == "input":
            register = f"launch_{name}"
            top_ports.append(f"d_{name}")
            declarations.append(f"  input d_{name};")
            declarations.append(f"  wire launch_{name}_q;")
            cells.append(f"  {FLOP} {register} (.CLK({clock}), .RESET_B(1'b1), .D(d_{name}), .Q(launch_{name}_q));")
            cells.append(f"  {DRIVER} drive_{name} (.A(launch_{name}_q), .X(port_{name}));")
            pin = f"{register}/Q"
            wires.append((f"port_{name}", f"drive_{name}:X", f"{arguments.instance}:{port}"))
        else:
            register = f"capture_{name}"
            top_ports.append(f"q_{name}")
            declarations.append(f"  output q_{name};")
            cells.append(f"  {FLOP} {register} (.CLK({clock}), .RESET_B(1'b1), .D(port_{name}), .Q(q_{name}));")
            pin = f"{register}/D"
            wires.append((f"port_{name}", f"{arguments.instance}:{port}", f"{register}:D"))
        rows.append(f"{port}\t{direction}\t{interface(port)}\t{clock}\t{pin}")

    # Connect the block by bus
    connections = []
    for name, bits in sorted(buses.items()):
        if bits == [None]:
            net = name if name in arguments.clocks else f"port_{name}"
            connections.append(f"    .{name}({net})")
        else:
            nets = ", ".join(f"port_{name}_{bit}" for bit in sorted(bits, reverse=True))
            connections.append(f"    .{name}({{{nets}}})")

    with open(arguments.verilog, "w") as handle:
        handle.write(f"module {wrapper} ({', '.join(top_ports)});\n")
        handle.write("\n".join(declarations) + "\n\n")
        handle.write("\n".join(cells) + "\n\n")
        handle.write(f"  {arguments.top} {arguments.instance} (\n" + ",\n".join(connections) + "\n  );\n")
        handle.write("endmodule\n")
    with open(arguments.ports, "w") as handle:
        handle.write("\n".join(rows) + "\n")

    # Join each register to its block pin, and each clock port to its loads,
    # by short wires
    # A net without a resistor from its driver to the block's own network
    # is timed as a bare load, which leaves out the block's wire from its pin.
    with open(arguments.spef, "w") as handle:
        handle.write(SPEF_HEADER.format(design=wrapper))
        for net, driver, load in wires:
            handle.write(f"*D_NET {net} {WIRE_FARADS}\n*CONN\n*I {driver} O\n*I {load} I\n"
                         f"*CAP\n1 {driver} {WIRE_FARADS}\n*RES\n1 {driver} {load} {WIRE_OHMS}\n*END\n\n")
        for clock in arguments.clocks:
            loads = [f"{arguments.instance}:{clock}"] + [f"{row.split(chr(9))[4].replace('/', ':')[:-2]}:CLK"
                                                          for row in rows if row.split("\t")[3] == clock]
            handle.write(f"*D_NET {clock} {WIRE_FARADS}\n*CONN\n*P {clock} I\n")
            handle.write("".join(f"*I {load} I\n" for load in loads))
            handle.write(f"*CAP\n1 {clock} {WIRE_FARADS}\n*RES\n")
            handle.write("".join(f"{index} {clock} {load} {WIRE_OHMS}\n" for index, load in enumerate(loads, 1)))
            handle.write("*END\n\n")
    print(f"Wrapper {wrapper}: {len(rows)} port registers around {arguments.instance}, in {arguments.verilog}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
