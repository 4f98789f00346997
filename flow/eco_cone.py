#!/usr/bin/env python3
"""Logic cones of a functional ECO, as database edits"""
import argparse
import re
import sys

# Output pins of the kit's cells and macros
OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CELL = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)


def plain(name):
    """Name as the layout database keeps it"""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Cells, drivers and the ports of a flat netlist"""
    text = open(path).read()
    cells = {}
    drivers = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
        cells[plain(name)] = (master, pins)
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS or (pin.startswith(("A_DOUT", "B_DOUT"))):
                drivers[net] = (plain(name), pin)
    ports = set()
    for kind, body in re.findall(r"^\s+(input|output)\s+(.*?);", text, re.M):
        ports.update(plain(word) for word in re.split(r"[\s,]+", re.sub(r"\[\d+:\d+\]", "", body)) if word)
    return cells, drivers, ports


def is_register(master):
    return master.startswith(("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dll", "sg13g2_slgcp", "RM_"))


def register_base(name):
    return name.split("$")[0]


def tcl(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="file of register name patterns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco", help="name prefix of the new cells and nets")
    parser.add_argument("--netlist-out", help="the old netlist with the new cones, for the equivalence check")
    args = parser.parse_args()

    # A pattern names a register's D pin, or another input with CELL/PIN. A
    # line "+NAME beside OTHER" adds a register that takes the clock, reset
    # and scan enable of the placed register OTHER, is placed beside it and
    # follows it in its scan chain.
    patterns = {}
    added = {}
    for line in open(args.registers):
        if line.strip() and not line.startswith("#"):
            if line.startswith("+"):
                words = line[1:].split()
                if len(words) != 3 or words[1] != "beside":
                    sys.exit(f"eco_cone: cannot read {line.strip()}")
                added[words[0]] = words[2]
                continue
            name, _, pin = line.strip().partition("/")
            patterns[name] = pin or "D"

    old_cells, _, _ = read_netlist(args.old)
    new_cells, new_drivers, new_ports = read_netlist(args.new)
    print(f"eco_cone: {len(old_cells)} cells before, {len(new_cells)} after")

    # Match a name, or every bit of a vector with NAME[*]
    def matches(base, pattern):
        if pattern.endswith("[*]"):
            return base.startswith(pattern[:-2])
        return base == pattern

    # Find the changed registers and clock gates in both netlists
    def chosen(cells):
        picked = {}
        for name, (master, _) in cells.items():
            if not is_register(master) or master.startswith("RM_"):
                continue
            for pattern, pin in patterns.items():
                gate = master.startswith("sg13g2_slgcp")
                if matches(register_base(name), pattern) and gate == (pin != "D"):
                    picked[register_base(name)] = name
        return picked

    def changed_pin(base):
        return next(pin for pattern, pin in patterns.items() if matches(base, pattern))

    old_registers = chosen(old_cells)
    new_registers = chosen(new_cells)
    if not new_registers or sorted(old_registers) != sorted(new_registers):
        sys.exit(f"eco_cone: registers differ or none match: {sorted(old_registers)} / {sorted(new_registers)}")
    # A register may come out of synthesis at another drive strength. The
    # placed one stays, so only its kind must match.
    for base in new_registers:
        old_master = old_cells[old_registers[base]][0]
        new_master = new_cells[new_registers[base]][0]
        if old_master.rsplit("_", 1)[0] != new_master.rsplit("_", 1)[0]:
            sys.exit(f"eco_cone: {base} changed its cell")
        if old_master != new_master:
            print(f"eco_cone: {base} keeps its placed {old_master} for the new {new_master}")
    print(f"eco_cone: {len(new_registers)} registers: {', '.join(sorted(new_registers))}")

    # Added registers: only in the new netlist, with the clock and reset of the
    # register that they stand beside
    old_bases = {register_base(name): name for name in old_cells}
    new_bases = {register_base(name): name for name, (master, _) in new_cells.items() if is_register(master)}
    added_registers = {}
    for base, beside in added.items():
        if base in old_bases or base not in new_bases:
            sys.exit(f"eco_cone: {base} is not a register of the new netlist alone")
        if beside not in old_bases or beside not in new_bases:
            sys.exit(f"eco_cone: {beside} is not a register of both netlists")
        master, pins = new_cells[new_bases[base]]
        beside_master, beside_pins = new_cells[new_bases[beside]]
        if master != beside_master:
            sys.exit(f"eco_cone: {base} is a {master}, {beside} a {beside_master}")
        for pin in pins:
            if pin not in ("D", "Q") and pins[pin] != beside_pins.get(pin):
                sys.exit(f"eco_cone: {base} and {beside} differ on {pin}")
        added_registers[base] = new_bases[base]
    if added_registers:
        print(f"eco_cone: {len(added_registers)} added registers: {', '.join(sorted(added_registers))}")

    # Registers of the new netlist by base name, to find them in the database
    register_names = {register_base(name): name for name, (master, _) in new_cells.items()
                      if is_register(master)}

    # Walk the fan-in of each register's D pin back to registers, macros and ports
    cone = []
    seen = set()
    boundary = {}
    work = [new_cells[name][1][changed_pin(base)] for base, name in new_registers.items()]
    work += [new_cells[name][1]["D"] for name in added_registers.values()]
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1") or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            sys.exit(f"eco_cone: constant {net} in a cone")
        if net not in new_drivers:
            if net in new_ports or net.split("[")[0] in new_ports:
                boundary[net] = ("port", net)
                continue
            sys.exit(f"eco_cone: no driver of {net}")
        cell, pin = new_drivers[net]
        master, pins = new_cells[cell]
        if is_register(master):
            base = register_base(cell)
            if base in added_registers:
                boundary[net] = ("added", base, pin)
                continue
            if base not in old_registers and cell not in old_cells:
                # A register that only the new netlist has cannot be reached
                if base not in {register_base(name) for name in old_cells}:
                    sys.exit(f"eco_cone: register {cell} is new")
            boundary[net] = ("pin", base, pin)
            continue
        cone.append(cell)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS:
                work.append(input_net)
    print(f"eco_cone: {len(cone)} cells in the cones, {len(boundary)} nets from registers, macros and ports")

    # Old names of the boundary registers, as placed
    old_names = {register_base(name): name for name in old_cells}

    lines = ["# Functional ECO cones, written by flow/eco_cone.py; do not edit",
             "set eco_db [ord::get_db]",
             "set eco_block [ord::get_db_block]",
             "set eco_new_cells {}",
             "set eco_old_d_nets {}",
             "set eco_boundary_nets {}",
             "set eco_beside {}",
             "proc eco_net {name} {",
             "  set net [$::eco_block findNet $name]",
             "  if {$net eq \"NULL\"} { error \"ECO: no net $name\" }",
             "  return $net",
             "}",
             "proc eco_follow_in_chain {beside cells} {",
             "  set net [eco_pin_net $beside Q]",
             "  set loads {}",
             "  foreach iterm [$net getITerms] {",
             "    set name [[$iterm getInst] getName]",
             "    set pin [[$iterm getMTerm] getName]",
             "    if {$pin eq \"SCD\" || ([string match scan_lockup_* $name] && $pin eq \"D\") ||",
             "        [string match scan_out_buffer_* $name]} {",
             "      lappend loads $iterm",
             "    }",
             "  }",
             "  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {",
             "    error \"ECO: $beside has no single scan load\"",
             "  }",
             "  foreach cell $cells {",
             "    set inst [$::eco_block findInst $cell]",
             "    [$inst findITerm SCD] connect $net",
             "    set net [[$inst findITerm Q] getNet]",
             "  }",
             "  set load [lindex $loads 0]",
             "  $load disconnect",
             "  $load connect $net",
             "}",
             "proc eco_pin_net {cell pin} {",
             "  set inst [$::eco_block findInst $cell]",
             "  if {$inst eq \"NULL\"} { error \"ECO: no cell $cell\" }",
             "  set net [[$inst findITerm $pin] getNet]",
             "  if {$net eq \"NULL\"} { error \"ECO: $cell/$pin is unconnected\" }",
             "  return $net",
             "}"]

    # Nets: boundary nets from the database, cone nets new
    net_vars = {}
    for index, (net, source) in enumerate(sorted(boundary.items())):
        var = f"eco_b{index}"
        net_vars[net] = var
        if source[0] == "port":
            lines.append(f"set {var} [eco_net {tcl(net)}]")
        elif source[0] == "added":
            lines.append(f"set {var} [odb::dbNet_create $eco_block {args.prefix}_{source[1].replace('.', '_')}]")
            lines.append(f"${var} setSigType SIGNAL")
            continue
        else:
            old_name = old_names.get(source[1])
            if old_name is None:
                sys.exit(f"eco_cone: {source[1]} is not in the routed netlist")
            lines.append(f"set {var} [eco_pin_net {tcl(old_name)} {source[2]}]")
        lines.append(f"lappend eco_boundary_nets ${var}")
    for index, cell in enumerate(cone):
        for pin, net in new_cells[cell][1].items():
            if pin in OUTPUT_PINS and net not in net_vars:
                var = f"eco_n{len(net_vars)}"
                net_vars[net] = var
                lines.append(f"set {var} [odb::dbNet_create $eco_block {args.prefix}_net_{len(net_vars)}]")
                lines.append(f"${var} setSigType SIGNAL")

    # Cells of the cones
    for index, cell in enumerate(cone):
        master, pins = new_cells[cell]
        lines.append(f"set cell [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {args.prefix}_cell_{index}]")
        lines.append("lappend eco_new_cells $cell")
        for pin, net in sorted(pins.items()):
            if net not in net_vars:
                sys.exit(f"eco_cone: net {net} of {cell} has no source")
            lines.append(f"[$cell findITerm {pin}] connect ${net_vars[net]}")

    # Added registers: the placed scan flop of the register beside, its clock,
    # reset and scan enable, and the next place in its scan chain
    chains = {}
    for base, name in sorted(added_registers.items()):
        beside = old_bases[added[base]]
        q_net = new_cells[name][1]["Q"]
        if q_net not in net_vars:
            sys.exit(f"eco_cone: {base} drives nothing in the cones")
        lines.append(f"set beside [$eco_block findInst {tcl(beside)}]")
        lines.append(f"if {{$beside eq \"NULL\"}} {{ error \"ECO: no cell {beside}\" }}")
        lines.append(f"set cell [odb::dbInst_create $eco_block [$beside getMaster] {tcl(name)}]")
        lines.append("lappend eco_new_cells $cell")
        lines.append("dict set eco_beside $cell $beside")
        for pin in sorted(new_cells[name][1]):
            if pin not in ("D", "Q"):
                lines.append(f"[$cell findITerm {pin}] connect [eco_pin_net {tcl(beside)} {pin}]")
        lines.append(f"[$cell findITerm SCE] connect [eco_pin_net {tcl(beside)} SCE]")
        lines.append(f"[$cell findITerm Q] connect ${net_vars[q_net]}")
        lines.append(f"[$cell findITerm D] connect ${net_vars[new_cells[name][1]['D']]}")
        chains.setdefault(beside, []).append(name)
    for beside, names in sorted(chains.items()):
        lines.append(f"eco_follow_in_chain {tcl(beside)} {{{' '.join(tcl(name) for name in names)}}}")

    # Registers: take the D pin, or the gate's enable, off its old logic and onto the new
    for base, name in sorted(new_registers.items()):
        d_net = new_cells[name][1][changed_pin(base)]
        old_name = old_registers[base]
        lines.append(f"set pin [[$eco_block findInst {tcl(old_name)}] findITerm {changed_pin(base)}]")
        lines.append("lappend eco_old_d_nets [$pin getNet]")
        lines.append("$pin disconnect")
        lines.append(f"$pin connect ${net_vars[d_net]}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_cone: wrote {args.out}")

    if args.netlist_out:
        write_netlist(args, cone, new_cells, boundary, old_names, old_registers, new_registers, changed_pin,
                      added_registers, added)


def write_netlist(args, cone, new_cells, boundary, old_names, old_registers, new_registers, changed_pin,
                  added_registers, added):
    """The old netlist with the cones of the new one in place of the old, as the ECO leaves the layout"""
    text = open(args.old).read()

    # Each pin's net as the old netlist writes it
    raw = {}
    spans = {}
    for match in CELL.finditer(text):
        name = plain(match.group(2))
        spans[name] = match.span(3)
        for pin, net in PIN.findall(match.group(3)):
            # An escaped name ends at white space, which must stay
            raw[(name, pin)] = net.strip() + (" " if net.strip().startswith("\\") else "")

    # Boundary nets by their old names, cone nets new
    names = {}
    wires = []
    for net, source in boundary.items():
        if source[0] == "added":
            names[net] = f"{args.prefix}_{source[1].replace('.', '_')}"
            wires.append(names[net])
            continue
        names[net] = net if source[0] == "port" else raw[(old_names[source[1]], source[2])]
    for cell in cone:
        for pin, net in new_cells[cell][1].items():
            if pin in OUTPUT_PINS and net not in names:
                names[net] = f"{args.prefix}_net_{len(wires)}"
                wires.append(names[net])

    # Move each register's pin onto its new cone, from the end of the text back
    edits = []
    for base, name in new_registers.items():
        pin = changed_pin(base)
        start, end = spans[old_registers[base]]
        body = re.sub(r"\.%s\(\s*.*?\s*\)" % pin, lambda _: f".{pin}({names[new_cells[name][1][pin]]})",
                      text[start:end], count=1, flags=re.S)
        edits.append((start, end, body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]

    # Add the cone cells and the added registers before the end of the module
    lines = [f"  wire {wire};" for wire in wires]
    for index, cell in enumerate(cone):
        master, pins = new_cells[cell]
        connections = ", ".join(f".{pin}({names[net]})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {args.prefix}_cell_{index} ({connections});")
    for base, name in sorted(added_registers.items()):
        master, pins = new_cells[name]
        beside = old_names[added[base]]
        connections = ", ".join(f".{pin}({names[net] if pin in ('D', 'Q') else raw[(beside, pin)]})"
                                for pin, net in sorted(pins.items()))
        lines.append(f"  {master} \\{name} ({connections});")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    with open(args.netlist_out, "w") as out:
        out.write(text)
    print(f"eco_cone: wrote {args.netlist_out}, {len(cone)} cells added to {args.old}")


if __name__ == "__main__":
    main()
