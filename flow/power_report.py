#!/usr/bin/env python3
"""Power report by window, unit and clock gate"""
import argparse
import hashlib
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
SPLIT_UNITS = ("u_corr", "u_canceller")
SPLIT_SHARE = 0.05
TOTAL_TOLERANCE = 0.001
REPORT_TOLERANCE = 0.005
UNGATED_LIMIT = 0.2
WASTE_ITEMS = 20

# Cell classes of the IHP SG13G2 library and its SRAMs, by cell name
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"lgcp")
MACRO = re.compile(r"^RM_IHPSG13_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUT = re.compile(r"DOUT$")
REGISTER_CLOCK_PINS = ("CLK", "GATE", "GATE_N")
MACRO_CLOCK = re.compile(r"^([A-Z]_)?CLK$")
MACRO_CONTROL = re.compile(r"^([A-Z]_)?(MEN|REN|WEN|CEN|CSB|WEB)$")

# Rows that instance names choose
PHYSICAL_NAME = re.compile(r"^(FILLER|TAP|PHY|ANTENNA|DECAP)_")
LOCKUP_NAME = re.compile(r"^scan_lockup")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkinv|delaybuf|sram_clock_buffer|pclk_balance)")
REPAIR_NAME = re.compile(r"^(rebuffer|hold|fanout|load_slew|input|output|split|wire|max_length|max_cap|max_slew"
                         r"|clone|gain|repair|buffer)_?\d")
CLOCK_TREE = "clock tree"
REPAIR = "repair buffers"
TIES = "tie cells"
PHYSICAL_ROW = "physical cells"
LOCKUPS = "scan lockups"
SPECIAL_ROWS = (CLOCK_TREE, REPAIR, TIES, LOCKUPS, PHYSICAL_ROW)
CLASSES = ("registers", "clock gates", "combinational", "SRAM")


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def need_file(path):
    if not os.path.isfile(path):
        fail("missing file %s" % path)
    return path


# Instance power
def read_instances(path):
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail("%s: column %s missing from the header (%s)" % (path, ", ".join(missing), " ".join(header)))
        index = [header.index(name) for name in COLUMNS]
        rows = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s:%d: %d fields, the header has %d" % (path, number, len(fields), len(header)))
            name, cell, internal, switching, leakage, total = (fields[i] for i in index)
            try:
                power = tuple(float(value) * 1e3 for value in (internal, switching, leakage, total))
            except ValueError:
                fail("%s:%d: a power column is not a number" % (path, number))
            if name in rows:
                fail("%s:%d: instance %s is listed twice" % (path, number, name))
            rows[name] = (cell,) + power
    if not rows:
        fail("%s holds no instance" % path)
    return rows


# Pin activity: transitions per second and share of time high
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = "foreach {objects setter} "
UNESCAPE = re.compile(r"\\(.)")


def read_activity(path):
    activity = {}
    with open(need_file(path)) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        if line.startswith(ACTIVITY_TAIL):
            break
        if not line and number == len(lines):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail("%s:%d: cannot parse '%s'" % (path, number, line[:120]))
        try:
            density, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail("%s:%d: cannot parse '%s'" % (path, number, line[:120]))
        key = match.group(1)
        activity[UNESCAPE.sub(r"\1", key) if "\\" in key else key] = (density, duty)
    if not activity:
        fail("%s holds no pin activity" % path)
    return activity


# Flat structural netlist
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
NET = r"(?:\\\S+\s*|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)"
N_MODULE = re.compile(r"^module\s+(\S+)\s*\(")
N_PORT_LIST = re.compile(r"^\s*" + NAME + r"?\s*[,)]\s*;?\s*$")
N_DECLARE = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + NAME + r")\s*;\s*$")
N_CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*)$")
N_PIN = re.compile(r"\s*\.(\w+)\s*\(\s*(" + NET + r")?\s*\)\s*([,)])")
N_BUS_OPEN = re.compile(r"\s*\.(\w+)\s*\(\s*\{")
N_BUS_ITEM = re.compile(r"^\s*(" + NET + r")\s*(,|\}\s*\)\s*[,)])")
N_ASSIGN = re.compile(r"^\s*assign\s+(" + NET + r")\s*=\s*(" + NET + r")\s*;\s*$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def is_output(cell, pin):
    base = pin.split("[")[0]
    return base in OUTPUT_PINS or (MACRO.match(cell) and MACRO_OUTPUT.search(base))


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse(path)
        self.connect(path)

    def parse(self, path):
        with open(need_file(path)) as handle:
            lines = handle.read().split("\n")
        self.aliases = {}
        self.modules = 0
        self.state = "top"
        self.bus = None
        for number, line in enumerate(lines, 1):
            if not self.line(line):
                fail("%s:%d: cannot parse '%s'" % (path, number, line[:120]))
        if self.state != "top" or self.modules != 1:
            fail("%s: the netlist ends inside a module or holds no module" % path)

    # Take one line of the netlist, and tell whether it was understood
    def line(self, line):
        stripped = line.strip()
        if self.state == "ports":
            if ")" in line:
                self.state = "body"
            return bool(N_PORT_LIST.match(line))
        if self.state == "pins":
            return self.connections(line)
        if not stripped or stripped.startswith("//"):
            return True
        if self.state == "top":
            match = N_MODULE.match(line)
            if not match:
                return False
            self.modules += 1
            if self.modules > 1:
                fail("a second module (%s); the report needs the flat netlist" % match.group(1))
            self.state = "body" if ")" in line[match.end():] else "ports"
            return True
        if stripped == "endmodule":
            self.state = "top"
            return True
        match = N_DECLARE.match(line)
        if match:
            kind, high, low, name = match.groups()
            name = clean(name)
            if kind != "wire" and high is None:
                self.ports[name] = kind
            elif kind != "wire":
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports["%s[%d]" % (name, bit)] = kind
            return True
        match = N_ASSIGN.match(line)
        if match:
            self.aliases[clean(match.group(1))] = clean(match.group(2))
            return True
        match = N_CELL.match(line)
        if not match:
            return False
        inst = clean(match.group(2))
        if inst in self.cells:
            fail("instance %s is declared twice" % inst)
        self.cells[inst] = match.group(1)
        self.current = []
        self.pins[inst] = self.current
        if match.group(3).strip() == ");":
            return True
        self.state = "pins"
        return self.connections(match.group(3))

    # Pin connections, single nets or concatenations, over one or more lines
    def connections(self, text):
        while text.strip():
            if self.bus is not None:
                match = N_BUS_ITEM.match(text)
                if not match:
                    return False
                self.bus[1].append(clean(match.group(1)))
                text = text[match.end():]
                if match.group(2) != ",":
                    pin, nets = self.bus
                    for position, net in enumerate(nets):
                        self.current.append(("%s[%d]" % (pin, len(nets) - 1 - position), net))
                    self.bus = None
                    if match.group(2).endswith(")"):
                        return self.finish(text)
                continue
            match = N_PIN.match(text)
            if match:
                self.current.append((match.group(1), clean(match.group(2)) if match.group(2) else None))
                text = text[match.end():]
                if match.group(3) == ")":
                    return self.finish(text)
                continue
            match = N_BUS_OPEN.match(text)
            if match:
                self.bus = (match.group(1), [])
                text = text[match.end():]
                continue
            return False
        return True

    def finish(self, text):
        self.state = "body"
        return text.strip() == ";"

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def connect(self, path):
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[self.resolve(port)] = (None, port)
        self.output_nets = {}
        self.input_nets = {}
        for inst, pins in self.pins.items():
            cell = self.cells[inst]
            outputs = []
            inputs = []
            for pin, net in pins:
                if net is None or "'" in net:
                    continue
                net = self.resolve(net)
                if is_output(cell, pin):
                    if net in self.driver:
                        fail("%s: net %s has two drivers, %s and %s" % (
                            path, net, "/".join(filter(None, self.driver[net])), inst + "/" + pin))
                    self.driver[net] = (inst, pin)
                    outputs.append(net)
                else:
                    self.loads[net].append((inst, pin))
                    inputs.append(net)
            self.output_nets[inst] = outputs
            self.input_nets[inst] = inputs

    def net(self, inst, pin):
        for name, net in self.pins.get(inst, ()):
            if name == pin and net is not None and "'" not in net:
                return self.resolve(net)
        return None

    # Cells driven by an instance, and cells driving it
    def fanout(self):
        return {inst: [load for net in nets for load, _ in self.loads.get(net, ())]
                for inst, nets in self.output_nets.items()}

    def fanin(self):
        return {inst: [self.driver[net][0] for net in nets if net in self.driver and self.driver[net][0]]
                for inst, nets in self.input_nets.items()}


def digest(path):
    hasher = hashlib.sha1()
    with open(need_file(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Structure of one netlist: clock network, gates and unit of every unnamed cell
class Structure:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_cells = set()
        self.clock_source = {}
        self.trace_clocks()
        self.unit_of = {}
        self.attribution = {}
        self.attribute()

    def unit(self, inst):
        if "." not in inst:
            return None
        parts = inst.split(".")
        second = parts[1] if parts[0] in SPLIT_UNITS and len(parts) > 2 else None
        return parts[0], second

    def clock_pins(self, inst):
        cell = self.netlist.cells[inst]
        if REGISTER.match(cell):
            return [pin for pin, _ in self.netlist.pins[inst] if pin in REGISTER_CLOCK_PINS]
        if CLOCK_GATE.search(cell):
            return ["CLK"]
        if MACRO.match(cell):
            return [pin for pin, _ in self.netlist.pins[inst] if MACRO_CLOCK.match(pin)]
        return []

    # Walk each clock pin back through buffers and inverters to a port or a gate
    def trace_clocks(self):
        netlist = self.netlist
        for inst, cell in netlist.cells.items():
            for pin in self.clock_pins(inst):
                net = netlist.net(inst, pin)
                path = []
                source = ("none", None)
                while net is not None:
                    driver = netlist.driver.get(net)
                    if driver is None:
                        break
                    if driver[0] is None:
                        source = ("port", driver[1])
                        break
                    driving = netlist.cells[driver[0]]
                    if CLOCK_GATE.search(driving) and driver[1] == "GCLK":
                        source = ("gate", driver[0])
                        break
                    if not BUFFER.match(driving) or len(path) > 64:
                        source = ("logic", driver[0])
                        break
                    path.append(driver[0])
                    inputs = netlist.input_nets[driver[0]]
                    net = inputs[0] if len(inputs) == 1 else None
                self.clock_source[(inst, pin)] = (source, path)
                self.clock_cells.update(path)

    # Root port of a clock pin, through any gates on the way
    def root(self, inst, pin):
        for _ in range(16):
            (kind, name), _path = self.clock_source.get((inst, pin), (("none", None), []))
            if kind != "gate":
                return name if kind == "port" else None
            inst, pin = name, "CLK"
        return None

    # Unit of an unnamed cell from the named cells it drives, else from those that drive it
    def attribute(self):
        netlist = self.netlist
        named = {inst: self.unit(inst) for inst in netlist.cells if "." in inst}
        neighbours = {"forward": netlist.fanout(), "backward": netlist.fanin()}
        for inst in netlist.cells:
            if inst in named or self.fixed_row(inst, netlist.cells[inst]):
                continue
            for direction in ("forward", "backward"):
                found = self.walk(inst, neighbours[direction], named)
                if found:
                    units = Counter(unit for unit, _ in found)
                    best = max(sorted(units), key=lambda name: units[name])
                    seconds = Counter(second for unit, second in found if unit == best)
                    second = max(sorted(seconds, key=str), key=lambda name: seconds[name])
                    self.unit_of[inst] = (best, second)
                    self.attribution[inst] = direction
                    break

    def fixed_row(self, inst, cell):
        if PHYSICAL.match(cell) or PHYSICAL_NAME.match(inst) or TIE.match(cell):
            return True
        if LOCKUP_NAME.match(inst) or CLOCK_NAME.match(inst) or REPAIR_NAME.match(inst):
            return True
        return inst in self.clock_cells

    # Breadth-first, up to the first level that reaches a named cell
    @staticmethod
    def walk(start, neighbours, named):
        seen = {start}
        frontier = [start]
        while frontier:
            found = []
            following = []
            for inst in frontier:
                for other in neighbours[inst]:
                    if other in seen:
                        continue
                    seen.add(other)
                    if other in named:
                        found.append(named[other])
                    else:
                        following.append(other)
            if found:
                return found
            frontier = following
        return []


# Row of every instance
def row_of(inst, cell, structure):
    if PHYSICAL.match(cell) or PHYSICAL_NAME.match(inst):
        return PHYSICAL_ROW, None
    if TIE.match(cell):
        return TIES, None
    if LOCKUP_NAME.match(inst):
        return LOCKUPS, None
    if CLOCK_NAME.match(inst):
        return CLOCK_TREE, None
    if REPAIR_NAME.match(inst):
        return REPAIR, None
    unit = structure.unit(inst)
    if unit:
        return unit
    if inst in structure.clock_cells:
        return CLOCK_TREE, None
    if inst in structure.unit_of:
        return structure.unit_of[inst]
    if inst not in structure.netlist.cells:
        fail("instance %s (%s) matches no row and is not in the netlist" % (inst, cell))
    fail("instance %s (%s) matches no row and reaches no named cell through the netlist" % (inst, cell))


def cell_class(cell):
    if REGISTER.match(cell):
        return "registers"
    if CLOCK_GATE.search(cell):
        return "clock gates"
    if MACRO.match(cell):
        return "SRAM"
    return "combinational"


def empty_row():
    return {"cells": 0, "power_mw": 0.0, "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0,
            "classes_mw": {name: 0.0 for name in CLASSES}, "attributed_cells": 0, "attributed_mw": 0.0}


def add(row, cell, power, attributed):
    internal, switching, leakage, total = power
    row["cells"] += 1
    row["power_mw"] += total
    row["internal_mw"] += internal
    row["switching_mw"] += switching
    row["leakage_mw"] += leakage
    row["classes_mw"][cell_class(cell)] += total
    if attributed:
        row["attributed_cells"] += 1
        row["attributed_mw"] += total


# Window bounds from the run's notes, its command line, or the workload length
def window_bounds(folder, report):
    for item in report.get("checks", {}).get("power", {}).get("notes", []):
        match = re.search(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", item)
        if match:
            start, end, length = (float(value) for value in match.groups())
            return {"from_ns": start, "to_ns": end, "length_ns": end - start, "run_ns": length,
                    "source": "report.json, note of the power check"}
    command = os.path.join(folder, "activity", "run.log.cmd")
    if os.path.isfile(command):
        text = open(command).read()
        start = re.search(r"\+so_from_ns=(\S+)", text)
        end = re.search(r"\+so_to_ns=(\S+)", text)
        if start or end:
            length = report["figures"]["workload_ns"]
            start_ns = float(start.group(1)) if start else 0.0
            end_ns = float(end.group(1)) if end else start_ns + length
            return {"from_ns": start_ns, "to_ns": end_ns, "length_ns": length, "run_ns": None,
                    "source": "activity/run.log.cmd"}
    length = report["figures"]["workload_ns"]
    return {"from_ns": 0.0, "to_ns": length, "length_ns": length, "run_ns": length,
            "source": "report.json workload_ns (no window in the run, so the whole run)"}


def density(activity, key):
    if key not in activity:
        fail("no activity for pin %s" % key)
    return activity[key][0]


# Clock-pin energy per transition of each register cell, from its instances whose data never moves
def clock_energy(registers, power, activity):
    samples = defaultdict(list)
    for inst, cell, clock_pin, q_pin in registers:
        clock = density(activity, inst + "." + clock_pin)
        if clock > 0:
            data = activity.get(inst + "." + q_pin, (0.0, 0.0))[0] if q_pin else 0.0
            quiet = data == 0 and activity.get(inst + ".D", (0.0, 0.0))[0] == 0
            samples[cell].append((power[inst][1] / clock, quiet))
    energy = {}
    basis = {}
    for cell, points in samples.items():
        # Fall back to the least internal power per clock transition where no register of the
        # cell is quiet, which gives a lower bound.
        quiet = sorted(value for value, still in points if still)
        energy[cell] = quiet[len(quiet) // 2] if quiet else min(value for value, _ in points)
        basis[cell] = ("median of %d quiet registers" % len(quiet)) if quiet else ("least of %d registers" % len(points))
    return energy, basis


def analyse(name, folder, cache):
    started = time.time()
    report_path = need_file(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(report_path))
    except ValueError as error:
        fail("%s: %s" % (report_path, error))
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail("%s: no figure %s" % (report_path, key))
    power = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    netlist_path = os.path.join(folder, "layout", "final.v")
    key = digest(netlist_path)
    if key not in cache:
        cache[key] = Structure(Netlist(netlist_path))
    structure = cache[key]
    netlist = structure.netlist
    print("power_report: %s: %d instances, %d pins with activity, %d cells in the netlist" % (
        name, len(power), len(activity), len(netlist.cells)), flush=True)

    missing = [inst for inst in netlist.cells if inst not in power]
    if missing:
        fail("%d instances of the netlist are not in instances.tsv, such as %s" % (len(missing), missing[0]))

    # Rows by unit and class
    rows = defaultdict(empty_row)
    subrows = defaultdict(empty_row)
    for inst, (cell, *values) in power.items():
        row, second = row_of(inst, cell, structure)
        attributed = inst in structure.attribution
        add(rows[row], cell, values, attributed)
        if row in SPLIT_UNITS:
            add(subrows[(row, second)], cell, values, attributed)
    tsv_total = sum(values[4] for values in power.values())
    rows_total = sum(row["power_mw"] for row in rows.values())
    if abs(rows_total - tsv_total) > TOTAL_TOLERANCE * max(tsv_total, 1e-12):
        fail("%s: the rows sum to %.6f mW, instances.tsv to %.6f mW" % (name, rows_total, tsv_total))
    if abs(tsv_total - figures["power_mw"]) > REPORT_TOLERANCE * max(figures["power_mw"], 1e-12):
        fail("%s: instances.tsv sums to %.6f mW, report.json gives power_mw %.6f" % (name, tsv_total, figures["power_mw"]))

    unit_rows = []
    for row in sorted((r for r in rows if r not in SPECIAL_ROWS), key=lambda r: -rows[r]["power_mw"]):
        unit_rows.append(dict(rows[row], row=row, parent=None))
        if row in SPLIT_UNITS:
            rest = empty_row()
            for (unit, second), values in sorted(subrows.items(), key=lambda item: -item[1]["power_mw"]):
                if unit != row:
                    continue
                if second is not None and values["power_mw"] > SPLIT_SHARE * rows[row]["power_mw"]:
                    unit_rows.append(dict(values, row="%s.%s" % (row, second), parent=row))
                else:
                    for field in ("cells", "power_mw", "internal_mw", "switching_mw", "leakage_mw",
                                  "attributed_cells", "attributed_mw"):
                        rest[field] += values[field]
                    for cls in CLASSES:
                        rest["classes_mw"][cls] += values["classes_mw"][cls]
            if rest["cells"] and len([r for r in unit_rows if r["parent"] == row]):
                unit_rows.append(dict(rest, row="%s, rest" % row, parent=row))
    for row in SPECIAL_ROWS:
        if row in rows:
            unit_rows.append(dict(rows[row], row=row, parent=None))
    for row in unit_rows:
        row["share"] = row["power_mw"] / tsv_total if tsv_total else 0.0

    attributed = [inst for inst in structure.attribution if inst in power]
    attribution = {
        "cells": len(attributed),
        "power_mw": sum(power[inst][4] for inst in attributed),
        "forward": sum(1 for inst in attributed if structure.attribution[inst] == "forward"),
        "backward": sum(1 for inst in attributed if structure.attribution[inst] == "backward"),
        "clock_cells_by_structure": sum(1 for inst in structure.clock_cells
                                        if "." not in inst and not CLOCK_NAME.match(inst)
                                        and not REPAIR_NAME.match(inst) and not LOCKUP_NAME.match(inst)),
    }

    # Registers, gates and SRAMs
    registers = []
    gates = []
    srams = []
    for inst, cell in netlist.cells.items():
        if REGISTER.match(cell):
            pins = dict(netlist.pins[inst])
            clock_pin = next((pin for pin in REGISTER_CLOCK_PINS if pin in pins), None)
            q_pin = "Q" if "Q" in pins else ("Q_N" if "Q_N" in pins else None)
            if clock_pin:
                registers.append((inst, cell, clock_pin, q_pin))
        elif CLOCK_GATE.search(cell):
            gates.append(inst)
        elif MACRO.match(cell):
            srams.append(inst)
    energy, energy_basis = clock_energy(registers, power, activity)

    def unit_name(inst):
        return row_of(inst, netlist.cells[inst], structure)[0]

    def register_record(inst, cell, clock_pin, q_pin, cycles):
        clock = density(activity, inst + "." + clock_pin)
        data = density(activity, inst + "." + q_pin) if q_pin else 0.0
        return {"instance": inst, "clock_per_s": clock, "q_per_s": data,
                "change_share": data / cycles if cycles else 0.0,
                "clock_pin_mw": energy.get(cell, 0.0) * clock, "power_mw": power[inst][4]}

    behind = defaultdict(list)
    sram_behind = defaultdict(list)
    buffers_behind = defaultdict(set)
    ungated = []
    for inst, cell, clock_pin, q_pin in registers:
        (kind, source), path = structure.clock_source[(inst, clock_pin)]
        if kind == "gate":
            behind[source].append((inst, cell, clock_pin, q_pin))
            buffers_behind[source].update(path)
        else:
            ungated.append((inst, cell, clock_pin, q_pin, source))
    sram_ungated = 0
    for inst in srams:
        for pin in structure.clock_pins(inst):
            (kind, source), path = structure.clock_source[(inst, pin)]
            sram_ungated += kind != "gate"
            if kind == "gate":
                sram_behind[source].append("%s/%s" % (inst, pin))
                buffers_behind[source].update(path)

    gate_records = []
    for gate in gates:
        clock = density(activity, gate + ".CLK")
        gated = density(activity, gate + ".GCLK")
        open_share = gated / clock if clock else 0.0
        open_cycles = gated / 2
        members = [register_record(*item, open_cycles) for item in behind[gate]]
        data_share = sum(min(1.0, m["change_share"]) for m in members) / len(members) if members else 0.0
        waste = sum(m["clock_pin_mw"] * (1 - min(1.0, m["change_share"])) for m in members)
        buffers_mw = sum(power[b][4] for b in buffers_behind[gate])
        registers_mw = sum(m["power_mw"] for m in members)
        gate_records.append({
            "gate": gate, "unit": unit_name(gate), "root": structure.root(gate, "CLK"),
            "registers": len(members), "sram_pins": sram_behind[gate],
            "open_share": open_share, "data_share": data_share,
            "idle_share": open_share * (1 - data_share),
            "gate_mw": power[gate][4], "buffers_mw": buffers_mw, "registers_mw": registers_mw,
            "sram_mw": sum(power[pin.split("/")[0]][4] for pin in set(sram_behind[gate])),
            "clock_pin_mw": sum(m["clock_pin_mw"] for m in members), "waste_mw": waste})
        gate_records[-1]["total_mw"] = gate_records[-1]["gate_mw"] + buffers_mw + registers_mw

    # Registers on no gate
    ungated_records = []
    by_unit = defaultdict(lambda: {"registers": 0, "power_mw": 0.0})
    for inst, cell, clock_pin, q_pin, source in ungated:
        root = structure.root(inst, clock_pin)
        cycles = density(activity, root) / 2 if root else density(activity, inst + "." + clock_pin) / 2
        record = register_record(inst, cell, clock_pin, q_pin, cycles)
        record["root"] = root
        ungated_records.append(record)
        unit = unit_name(inst)
        by_unit[unit]["registers"] += 1
        by_unit[unit]["power_mw"] += record["power_mw"]

    # Waste: gates open without new data, and quiet registers on no gate grouped by word
    waste = []
    for record in gate_records:
        if record["waste_mw"] > 0:
            waste.append({"item": record["gate"], "kind": "gate", "registers": record["registers"],
                          "open_share": record["open_share"], "data_share": record["data_share"],
                          "waste_mw": record["waste_mw"]})
    words = defaultdict(list)
    for record in ungated_records:
        if record["change_share"] < UNGATED_LIMIT and record["clock_per_s"] > 0:
            words[re.sub(r"\$.*$", "", re.sub(r"\[\d+\]", "[*]", record["instance"]))].append(record)
    for word, members in words.items():
        waste.append({"item": word, "kind": "ungated", "registers": len(members), "open_share": 1.0,
                      "data_share": sum(m["change_share"] for m in members) / len(members),
                      "waste_mw": sum(m["clock_pin_mw"] * (1 - m["change_share"]) for m in members)})
    waste.sort(key=lambda item: -item["waste_mw"])

    # SRAM pins
    sram_records = []
    for inst in sorted(srams):
        pins = {}
        for pin, _ in netlist.pins[inst]:
            if "BIST" in pin:
                continue
            if MACRO_CLOCK.match(pin):
                root = structure.root(inst, pin)
                reference = density(activity, root) if root else 0.0
                own = density(activity, inst + "." + pin)
                pins[pin] = {"kind": "clock", "share": own / reference if reference else 0.0, "root": root}
            elif MACRO_CONTROL.match(pin):
                if inst + "." + pin not in activity:
                    fail("no activity for pin %s.%s" % (inst, pin))
                pins[pin] = {"kind": "control", "share": activity[inst + "." + pin][1]}
        sram_records.append({"instance": inst, "cell": netlist.cells[inst], "power_mw": power[inst][4], "pins": pins})

    return {
        "folder": folder,
        "window": window_bounds(folder, report),
        "figures": {key: figures.get(key) for key in FIGURES},
        "instances_mw": tsv_total,
        "rows": unit_rows,
        "attribution": attribution,
        "clock_energy_fj": {cell: {"fj": value * 1e12, "basis": energy_basis[cell]} for cell, value in sorted(energy.items())},
        "gates": sorted(gate_records, key=lambda record: -record["total_mw"]),
        "ungated": {"registers": len(ungated_records),
                    "power_mw": sum(record["power_mw"] for record in ungated_records),
                    "sram_clock_pins": sram_ungated,
                    "by_unit": dict(sorted(by_unit.items(), key=lambda item: -item[1]["power_mw"]))},
        "srams": sram_records,
        "waste": waste[:WASTE_ITEMS],
        "seconds": time.time() - started,
    }


# reStructuredText output
def table(header, rows):
    if not rows:
        return ["None.", ""]
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[i]) for row in text) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in text[1:]]
    return lines + [rule, ""]


def mw(value):
    return "%.3f" % value


def uw(value):
    return "%.1f" % (value * 1e3)


def pct(value):
    return "%.1f" % (value * 100)


def heading(text, mark):
    return [text, mark * len(text), ""]


def write_rst(path, results, pairs):
    lines = [".. Generated by flow/power_report.py from %s" % ", ".join("%s=%s" % pair for pair in pairs), ""]
    lines += heading("Power by window", "=")
    names = list(results)
    lines += ["Power is the sign-off power check's, in mW, from each run's own instances.tsv and activity.", ""]
    order = []
    for result in results.values():
        for row in result["rows"]:
            if row["row"] not in order:
                order.append(row["row"])
    body = []
    for row in order:
        values = []
        for name in names:
            found = [r for r in results[name]["rows"] if r["row"] == row]
            values.append(mw(found[0]["power_mw"]) if found else "")
        body.append([row] + values)
    body.append(["total (instances.tsv)"] + [mw(results[name]["instances_mw"]) for name in names])
    body.append(["power_mw (report.json)"] + [mw(results[name]["figures"]["power_mw"]) for name in names])
    lines += table(["row"] + names, body)

    for name, result in results.items():
        window = result["window"]
        figures = result["figures"]
        lines += heading("Window %s" % name, "-")
        lines += ["The run in %s is counted from %.0f to %.0f ns, %.0f ns long (from %s)." % (
            result["folder"], window["from_ns"], window["to_ns"], window["length_ns"], window["source"]), ""]
        lines += table(["figure", "mW"], [[key, mw(figures[key])] for key in FIGURES
                                           if key != "workload_ns" and figures.get(key) is not None])

        lines += heading("Units", "~")
        attribution = result["attribution"]
        lines += ["Cells without a hierarchical name, %d of them with %.3f mW, are attributed to a unit through the netlist, "
                  "%d by the named cells they drive and %d by those that drive them. "
                  "Buffers and inverters on the clock network without a name from the tree builder go to the clock tree (%d)." % (
                      attribution["cells"], attribution["power_mw"], attribution["forward"],
                      attribution["backward"], attribution["clock_cells_by_structure"]), ""]
        body = []
        for row in result["rows"]:
            body.append([row["row"], row["cells"], row["attributed_cells"],
                         mw(row["power_mw"]), pct(row["share"]), mw(row["internal_mw"]), mw(row["switching_mw"]),
                         mw(row["leakage_mw"])] + [mw(row["classes_mw"][cls]) for cls in CLASSES])
        lines += table(["row", "cells", "attributed", "mW", "%", "internal", "switching", "leakage"] + list(CLASSES), body)

        lines += heading("Clock gates", "~")
        lines += ["Open is the share of clock cycles with the gated clock running. Data is the mean share of open "
                  "cycles in which a register's output changes. Waste is the estimated clock-pin power of the "
                  "registers in open cycles without a change. Power is in uW.", ""]
        lines += ["The clock-pin energy of a register is its internal power per clock transition: %s." % ", ".join(
            "%s %.1f fJ (%s)" % (cell, values["fj"], values["basis"]) for cell, values in result["clock_energy_fj"].items()), ""]
        body = []
        for record in result["gates"]:
            body.append([record["gate"], record["registers"], len(record["sram_pins"]), pct(record["open_share"]),
                         pct(record["data_share"]), uw(record["gate_mw"]), uw(record["buffers_mw"]),
                         uw(record["registers_mw"]), uw(record["total_mw"]), uw(record["waste_mw"])])
        lines += table(["gate", "registers", "SRAM pins", "open %", "data %", "gate", "buffers", "registers",
                        "total", "waste"], body)
        ungated = result["ungated"]
        lines += ["On no gate are %d registers, with %.3f mW, and %d SRAM clock pins." % (
            ungated["registers"], ungated["power_mw"], ungated["sram_clock_pins"]), ""]
        lines += table(["unit", "registers", "mW"], [[unit, values["registers"], mw(values["power_mw"])]
                                                     for unit, values in ungated["by_unit"].items()])

        lines += heading("SRAM pins", "~")
        lines += ["Clock pins give the share of cycles in which the clock runs, other pins the share of time high.", ""]
        pin_names = sorted({pin for record in result["srams"] for pin in record["pins"]})
        body = [[record["instance"], mw(record["power_mw"])] +
                [pct(record["pins"][pin]["share"]) if pin in record["pins"] else "" for pin in pin_names]
                for record in result["srams"]]
        lines += table(["instance", "mW"] + pin_names, body)

        lines += heading("Waste", "~")
        lines += ["Gates and words of ungated registers changing in under %d%% of cycles, by the clock-pin power "
                  "spent in cycles without a change (uW)." % (UNGATED_LIMIT * 100), ""]
        body = [[item["item"], item["kind"], item["registers"], pct(item["open_share"]), pct(item["data_share"]),
                 uw(item["waste_mw"])] for item in result["waste"]]
        lines += table(["item", "kind", "registers", "open %", "data %", "waste"], body)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Power by window, unit, class and clock gate")
    parser.add_argument("runs", nargs="+", metavar="NAME=DIR")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    started = time.time()
    pairs = []
    for run in args.runs:
        if "=" not in run:
            parser.error("%s is not NAME=DIR" % run)
        pairs.append(tuple(run.split("=", 1)))
    results = {}
    cache = {}
    try:
        for name, folder in pairs:
            print("power_report: reading %s from %s" % (name, folder), flush=True)
            results[name] = analyse(name, folder, cache)
            print("power_report: %s done in %.1f s, %.3f mW" % (name, results[name]["seconds"], results[name]["instances_mw"]), flush=True)
    except ReportError as error:
        sys.exit("power_report: error: %s" % error)
    for path in (args.out, args.json):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    write_rst(args.out, results, pairs)
    with open(args.json, "w") as handle:
        json.dump({"generator": "flow/power_report.py", "runs": dict(pairs), "windows": results}, handle, indent=1)
    print("power_report: wrote %s and %s in %.1f s" % (args.out, args.json, time.time() - started))


if __name__ == "__main__":
    main()
