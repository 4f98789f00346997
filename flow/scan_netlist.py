# Scan structure of a netlist

import re

UNKNOWN = 2
CLOCK_PORTS = ("clk", "pclk")
RESET_PORTS = ("rst_n", "presetn")
CHAIN_COUNT = 4

# Port values of each mode. Every other input is unknown.
SHIFT = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "presetn": 1}
CAPTURE = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "presetn": 1}


def plain(name):
    """Return a netlist name without its escape."""
    return name[1:] if name.startswith("\\") else name


class Cell:
    """What a library cell does, as far as the scan rules need it."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock = None
        self.clear = None
        self.scan_in = None
        self.scan_enable = None
        self.data = None
        self.kind = "logic"
        self.gate_pins = {}

    def passes(self):
        """Return (input, inverts) for a buffer or an inverter, else None."""
        if self.kind != "logic" or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = next(iter(self.outputs.values()))
        pin = self.inputs[0]
        low, high = function({pin: 0}), function({pin: 1})
        if (low, high) == (0, 1):
            return pin, False
        if (low, high) == (1, 0):
            return pin, True
        return None


# Boolean functions of the library

def t_not(a):
    return UNKNOWN if a == UNKNOWN else 1 - a


def t_and(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else UNKNOWN


def t_or(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else UNKNOWN


def t_xor(a, b):
    return UNKNOWN if UNKNOWN in (a, b) else a ^ b


def compile_function(text):
    """Turn a Liberty function into a function of a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values: t_not(inner(values))
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            constant = int(token)
            node = lambda values: constant
        else:
            node = lambda values, pin=token: values.get(pin, UNKNOWN)
        while peek() == "'":
            take()
            inner = node
            node = lambda values, inner=inner: t_not(inner(values))
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            left, right = node, primary()
            node = lambda values, left=left, right=right: t_xor(left(values), right(values))
        return node

    def product():
        node = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            left, right = node, exclusive()
            node = lambda values, left=left, right=right: t_and(left(values), right(values))
        return node

    def expression():
        node = product()
        while peek() in ("+", "|"):
            take()
            left, right = node, product()
            node = lambda values, left=left, right=right: t_or(left(values), right(values))
        return node

    return expression()


def pin_names(expression):
    """Return the pin named in a one-pin expression, and whether it is inverted."""
    names = re.findall(r"[A-Za-z_]\w*", expression)
    inverted = expression.count("!") + expression.count("'")
    return names[0], inverted % 2 == 1


def read_liberty(paths):
    """Return the cells of Liberty files by name."""
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);|\w+\s*\([^)]*\)\s*;')
    for path in paths:
        text = open(path).read()
        stack = []
        cell = None
        pin = None
        for match in token.finditer(text):
            group, argument, attribute, value = match.groups()
            if group:
                argument = argument.strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(argument, Cell(argument))
                elif group == "pin" and cell and len(stack) == 3:
                    pin = argument
                elif group == "ff" and cell and len(stack) == 3:
                    cell.kind = "flop"
                elif group == "latch" and cell and len(stack) == 3:
                    cell.kind = "latch"
                elif group == "pin" and cell and stack[-2] == "test_cell":
                    pin = argument
                continue
            if match.group(0) == "}":
                closed = stack.pop() if stack else None
                if closed == "cell":
                    cell = None
                if closed == "pin":
                    pin = None
                continue
            if not attribute or cell is None:
                continue
            value = value.strip().strip('"')
            where = stack[-1]
            if where == "pin" and len(stack) == 3:
                if attribute == "direction":
                    if "input" in value:
                        cell.inputs.append(pin)
                    elif "output" in value:
                        cell.outputs.setdefault(pin, None)
                elif attribute == "function" and pin in cell.outputs:
                    cell.outputs[pin] = compile_function(value)
                elif attribute.startswith("clock_gate_") and attribute.endswith("_pin"):
                    cell.gate_pins[attribute[len("clock_gate_"):-len("_pin")]] = pin
            elif where == "pin" and stack[-2] == "test_cell" and attribute == "signal_type":
                if value == "test_scan_in":
                    cell.scan_in = pin
                elif value == "test_scan_enable":
                    cell.scan_enable = pin
            elif where in ("ff", "latch") and len(stack) == 3:
                if attribute in ("clocked_on", "enable"):
                    cell.clock = value
                elif attribute == "clear":
                    cell.clear = compile_function(value)
                    cell.clear_text = value
                elif attribute in ("next_state", "data_in"):
                    cell.data = value
            elif where == "cell" and attribute == "clock_gating_integrated_cell":
                cell.kind = "clock_gate"
    return cells


class Netlist:
    """A flat gate-level netlist with its drivers and loads."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if declaration:
                direction, _, high, low, name = declaration.groups()
                if high is None:
                    names = [name]
                else:
                    step = 1 if int(high) >= int(low) else -1
                    names = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
                (self.inputs if direction == "input" else self.outputs).update(names)
                continue
            instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance or instance.group(1) in ("module", "wire", "input", "output"):
                continue
            cell_name, name, body = instance.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = net
            self.instances[name] = (cell_name, pins)
            cell = cells.get(cell_name)
            for pin, net in pins.items():
                if cell is not None and pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.cells.get(self.instances[name][0])

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def evaluate(self, nets, ports):
        """Return the values of nets with the given port values and every
        register, latch and macro output unknown."""
        values = {}
        pending = list(nets)
        while pending:
            net = pending[-1]
            if net in values:
                pending.pop()
                continue
            if net in ("1'b0", "1'b1"):
                values[net] = int(net[-1])
                pending.pop()
                continue
            if net in self.inputs:
                values[net] = ports.get(net, UNKNOWN)
                pending.pop()
                continue
            source = self.driver.get(net)
            cell = self.cell(source[0]) if source else None
            if cell is None or cell.kind != "logic":
                values[net] = UNKNOWN
                pending.pop()
                continue
            name, pin = source
            missing = [
                self.net(name, input_pin) for input_pin in cell.inputs
                if self.net(name, input_pin) is not None and self.net(name, input_pin) not in values
            ]
            if missing:
                pending.extend(missing)
                continue
            pin_values = {
                input_pin: values[self.net(name, input_pin)]
                for input_pin in cell.inputs if self.net(name, input_pin) is not None
            }
            values[net] = cell.outputs[pin](pin_values)
            pending.pop()
        return values

    def registers(self):
        """Return the flops and latches by name."""
        return [name for name, (cell_name, _) in self.instances.items()
                if self.cells.get(cell_name) is not None and self.cells[cell_name].kind in ("flop", "latch")]

    def clock_source(self, name):
        """Trace the clock of a register to a port. Return (port, inverted,
        gates, problem); a problem names the first cell that is not a buffer,
        an inverter or a clock gate."""
        cell = self.cell(name)
        pin, inverted = pin_names(cell.clock)
        net = self.net(name, pin)
        gates = []
        while True:
            if net is None:
                return None, inverted, gates, f"{plain(name)} has no clock on {pin}"
            if net in self.inputs:
                return net, inverted, gates, None
            source = self.driver.get(net)
            if source is None:
                return None, inverted, gates, f"the clock net {plain(net)} has no driver"
            driver, _ = source
            driver_cell = self.cell(driver)
            if driver_cell is None:
                return None, inverted, gates, f"the clock comes from {plain(driver)}"
            if driver_cell.kind == "clock_gate":
                gates.append(driver)
                net = self.net(driver, driver_cell.gate_pins["clock"])
                continue
            passing = driver_cell.passes()
            if passing is None:
                return None, inverted, gates, f"the clock passes through {plain(driver)} ({driver_cell.name})"
            input_pin, inverts = passing
            inverted ^= inverts
            net = self.net(driver, input_pin)

    def trace_chain(self, chain):
        """Trace one chain back from its scan output. Return its elements from
        scan_in to scan_out as (instance, inversions before it), its total
        inversions and a problem, if any."""
        net = f"scan_out[{chain}]"
        elements = []
        inversions = 0
        seen = set()
        while True:
            if net == f"scan_in[{chain}]":
                break
            source = self.driver.get(net)
            if source is None:
                return [], 0, f"chain {chain} starts at {plain(net)}, not at scan_in[{chain}]"
            name, _ = source
            if name in seen:
                return [], 0, f"chain {chain} passes through {plain(name)} twice"
            seen.add(name)
            cell = self.cell(name)
            passing = cell.passes() if cell else None
            if cell is None:
                return [], 0, f"chain {chain} passes through {plain(name)} ({self.instances[name][0]})"
            if passing is not None:
                input_pin, inverts = passing
                inversions += inverts
            elif cell.kind == "flop" and cell.scan_in:
                elements.append([name, inversions])
                input_pin = cell.scan_in
            elif cell.kind == "latch":
                elements.append([name, inversions])
                input_pin = pin_names(cell.data)[0]
            else:
                return [], 0, f"chain {chain} passes through {plain(name)} ({cell.name})"
            net = self.net(name, input_pin)
            if net is None:
                return [], 0, f"chain {chain} stops at {plain(name)}, whose {input_pin} is open"
        elements.reverse()
        for element in elements:
            element[1] = inversions - element[1]
        return [tuple(element) for element in elements], inversions, None


class Register:
    """A flop or latch with its place in the scan structure."""

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.chain = None
        self.position = None
        self.inversions = 0
        self.port = None
        self.inverted = False
        self.gates = []
        self.resets = []


def analyse(netlist):
    """Check the scan rules on a netlist. Return the chains (lists of
    registers from scan_in to scan_out), the registers by name, the
    inversions of each chain and a list of failures as (rule, text)."""
    failures = []
    registers = {name: Register(name, netlist.cell(name)) for name in netlist.registers()}

    # Trace the chains
    chains = []
    inversions = []
    for chain in range(CHAIN_COUNT):
        elements, total, problem = netlist.trace_chain(chain)
        if problem:
            failures.append(("chain", problem))
        members = []
        position = 0
        for name, before in elements:
            register = registers[name]
            register.chain = chain
            register.inversions = before
            if register.cell.kind == "flop":
                position += 1
                register.position = position
            members.append(register)
        chains.append(members)
        inversions.append(total)

    # Every flop and latch must be on a chain
    for register in registers.values():
        if register.chain is None:
            failures.append(("no chain", f"{plain(register.name)} ({register.cell.name}) is on no chain"))

    # Trace every clock to its port
    for register in registers.values():
        port, inverted, gates, problem = netlist.clock_source(register.name)
        register.port, register.inverted, register.gates = port, inverted, gates
        if problem:
            failures.append(("clock", f"{plain(register.name)}: {problem}"))
        elif port not in CLOCK_PORTS:
            failures.append(("clock", f"{plain(register.name)} is clocked from the port {port}"))
        elif register.cell.kind == "flop" and inverted:
            failures.append(("clock", f"{plain(register.name)} takes the falling edge of {port}"))

    # Clock gates must be open in shift
    gates = sorted({gate for register in registers.values() for gate in register.gates})
    gate_nets = [netlist.net(gate, netlist.cell(gate).gate_pins[role]) for gate in gates for role in ("enable", "test")]
    shift_values = netlist.evaluate([net for net in gate_nets if net], SHIFT)
    for gate in gates:
        cell = netlist.cell(gate)
        opened = [shift_values.get(netlist.net(gate, cell.gate_pins[role]), UNKNOWN) for role in ("enable", "test")]
        if 1 not in opened:
            failures.append(("clock", f"the clock gate {plain(gate)} is not open in shift"))

    # Scan enables must follow scan_en
    scan_enables = {
        register.name: netlist.net(register.name, register.cell.scan_enable)
        for register in registers.values() if register.cell.scan_enable
    }
    shift_values = netlist.evaluate([net for net in scan_enables.values() if net], SHIFT)
    capture_values = netlist.evaluate([net for net in scan_enables.values() if net], CAPTURE)
    for name, net in scan_enables.items():
        if shift_values.get(net, UNKNOWN) != 1 or capture_values.get(net, UNKNOWN) != 0:
            failures.append(("scan enable", f"{plain(name)} does not take scan_en on {registers[name].cell.scan_enable}"))

    # Asynchronous resets must come from their ports in test mode
    resettable = [register for register in registers.values() if register.cell.clear is not None]
    for register in resettable:
        pins = re.findall(r"[A-Za-z_]\w*", register.cell.clear_text)
        register.clear_nets = {pin: netlist.net(register.name, pin) for pin in pins}
    clear_nets = [net for register in resettable for net in register.clear_nets.values() if net]
    faulty = set()
    for case in ("none",) + RESET_PORTS:
        ports = SHIFT if case == "none" else dict(SHIFT, **{case: 0})
        values = netlist.evaluate(clear_nets, ports)
        for register in resettable:
            if register.name in faulty:
                continue
            cleared = register.cell.clear({pin: values.get(net, UNKNOWN) for pin, net in register.clear_nets.items()})
            if cleared == UNKNOWN:
                faulty.add(register.name)
                failures.append(("reset", f"{plain(register.name)} has a reset that is not driven from a port "
                                 f"in test mode ({'resets high' if case == 'none' else case + ' low'})"))
            elif cleared == 1 and case == "none":
                faulty.add(register.name)
                failures.append(("reset", f"{plain(register.name)} is held in reset with both resets high in test mode"))
            elif cleared == 1:
                register.resets.append(case)

    # A chain that changes clock needs a lockup latch open in the low phase of the launching clock
    for chain, members in enumerate(chains):
        previous = None
        for register in members:
            if register.port is None:
                previous = None
                continue
            if register.cell.kind == "latch":
                if previous is None or register.port != previous.port or not register.inverted:
                    failures.append(("lockup", f"chain {chain}: the latch {plain(register.name)} is not open in "
                                     f"the low phase of the clock before it"))
            elif previous is not None and previous.port != register.port and previous.cell.kind != "latch":
                failures.append(("lockup", f"chain {chain} passes from {previous.port} to {register.port} at "
                                 f"{plain(register.name)} without a lockup latch"))
            previous = register
    return chains, registers, inversions, failures
