import argparse
import re
import sys
from collections import deque
from pathlib import Path


class CheckError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(
    r'(?P<space>\s+|\\\n)|(?P<comment>/\*.*?\*/)|(?P<string>"[^"]*")|(?P<punct>[{}();:,])'
    r'|(?P<word>(?:[^\s{}();:,"\[\]\\/]|/(?!\*)|\[[^\]]*\])+)|(?P<bad>.)', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def liberty_tokens(text, path):
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "bad":
            raise CheckError(f"{path}:{line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")


def read_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read Liberty {path}: {error.strerror}")
    tokens = list(liberty_tokens(text, path))
    root = Group("root", [])
    stack = [root]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    while position < len(tokens):
        kind, value, line = take()
        if value == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}:{line}: unbalanced '}}'")
            stack.pop()
            continue
        if kind not in ("word", "string"):
            raise CheckError(f"{path}:{line}: expected a statement, found {value!r}")
        name = value
        separator = take()[1]
        if separator == ":":
            kind, value, line = take()
            if kind not in ("word", "string"):
                raise CheckError(f"{path}:{line}: attribute {name} has no value")
            stack[-1].attributes[name] = unquote(value)
            if position < len(tokens) and tokens[position][1] == ";":
                take()
        elif separator == "(":
            arguments = []
            while True:
                token = take()
                if token[1] == ")":
                    break
                if token[1] != ",":
                    arguments.append(unquote(token[1]))
            if position < len(tokens) and tokens[position][1] == "{":
                take()
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
            elif position < len(tokens) and tokens[position][1] == ";":
                take()
        else:
            raise CheckError(f"{path}:{line}: expected ':' or '(' after {name}, found {separator!r}")
    if len(stack) != 1:
        raise CheckError(f"{path}: ends inside group {stack[-1].kind}")
    libraries = root.children("library")
    if not libraries:
        raise CheckError(f"{path}: no library group")
    return libraries


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<constant>[01])|(?P<op>[!'&*|+^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"cannot parse function {text!r}")
        tokens.append((match.lastgroup, match.group(match.lastgroup)))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def parse_or():
        nonlocal index
        node = parse_xor()
        while peek()[1] in ("|", "+"):
            index += 1
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        nonlocal index
        node = parse_and()
        while peek()[1] == "^":
            index += 1
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        nonlocal index
        node = parse_unary()
        while True:
            kind, value = peek()
            if value in ("&", "*"):
                index += 1
            elif not (kind in ("name", "constant") or value in ("!", "(")):
                return node
            node = ("and", node, parse_unary())

    def parse_unary():
        nonlocal index
        kind, value = peek()
        if value == "!":
            index += 1
            node = ("not", parse_unary())
        elif value == "(":
            index += 1
            node = parse_or()
            if peek()[1] != ")":
                raise CheckError(f"unbalanced parenthesis in function {text!r}")
            index += 1
        elif kind == "name":
            index += 1
            node = ("pin", value)
        elif kind == "constant":
            index += 1
            node = ("constant", value == "1")
        else:
            raise CheckError(f"cannot parse function {text!r}")
        while peek()[1] == "'":
            index += 1
            node = ("not", node)
        return node

    node = parse_or()
    if index != len(tokens):
        raise CheckError(f"cannot parse function {text!r}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def function_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*(function_pins(child) for child in node[1:]))


def assignments(names):
    names = sorted(names)
    for number in range(1 << len(names)):
        yield {name: bool(number >> bit & 1) for bit, name in enumerate(names)}


# CELL MODELS
class Cell:
    """Pin directions of one cell and what a value on each input can do."""

    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.power = set()
        self.kind = "logic gate"
        self.data_pin = None
        self.enable_pin = None
        self.outputs = {}

    def direction(self, pin):
        return self.pins.get(pin)


def bus_range(library, group):
    type_name = group.get("bus_type")
    for bus_type in library.children("type"):
        if bus_type.names and bus_type.names[0] == type_name:
            start = int(bus_type.get("bit_from"))
            end = int(bus_type.get("bit_to"))
            return start, end
    raise CheckError(f"bus {group.names} has unknown type {type_name}")


def scan_pins(group, role):
    """Pins marked as scan data or scan enable, on the cell or on its test view."""
    pins = [pin.names[0] for pin in group.children("pin") if pin.get("nextstate_type") == role]
    for test_cell in group.children("test_cell"):
        pins += [pin.names[0] for pin in test_cell.children("pin") if pin.get("signal_type") == f"test_{role}"]
    return sorted(set(pins))


def classify(cell, group):
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    functions = {}
    for pin in group.children("pin"):
        if pin.get("function") is not None:
            functions[pin.names[0]] = parse_function(pin.get("function"))
    registers = group.children("ff") + group.children("ff_bank")
    latches = group.children("latch") + group.children("latch_bank")
    if group.get("clock_gating_integrated_cell"):
        cell.kind = "clock gate"
        return
    if cell.buses or group.children("statetable") or any(
            direction not in ("input", "output") for direction in cell.pins.values()):
        cell.kind = "macro"
        return

    # Level shifters, isolation and always-on cells belong to power domains, which this design has none of.
    power_management = ("is_level_shifter", "is_isolation_cell", "always_on")
    if any(group.get(name) == "true" for name in power_management) or any(
            pin.get("always_on") == "true" for pin in group.children("pin")):
        cell.kind = "power management cell"
        return
    if registers or latches:
        cell.kind = "register"

    # Scan flop: the scan enable at 0 must make the next state independent of the scan data pin.
    if len(registers) == 1 and not latches:
        register = registers[0]
        scan_data = scan_pins(group, "scan_in")
        scan_enable = scan_pins(group, "scan_enable")
        if len(scan_data) != 1 or len(scan_enable) != 1 or register.get("next_state") is None:
            return
        data, enable = scan_data[0], scan_enable[0]
        next_state = parse_function(register.get("next_state"))
        for attribute in ("clocked_on", "clear", "preset", "clocked_on_also"):
            if register.get(attribute) and data in function_pins(parse_function(register.get(attribute))):
                return
        others = function_pins(next_state) - {data, enable}
        for values in assignments(others):
            values[enable] = False
            values[data] = False
            low = evaluate(next_state, values)
            values[data] = True
            if evaluate(next_state, values) != low:
                return
        cell.kind = "scan flop"
        cell.data_pin = data
        cell.enable_pin = enable
        return

    # Transparent latch, D to Q, with no clear or preset
    if len(latches) == 1 and not registers:
        latch = latches[0]
        if latch.get("clear") or latch.get("preset") or latch.get("data_in") not in inputs:
            return
        states = latch.names
        if len(states) != 2:
            return
        polarity = {}
        for pin in outputs:
            function = functions.get(pin)
            if function == ("pin", states[0]):
                polarity[pin] = 0
            elif function in (("pin", states[1]), ("not", ("pin", states[0]))):
                polarity[pin] = 1
            else:
                return
        cell.kind = "latch"
        cell.data_pin = latch.get("data_in")
        cell.outputs = polarity
        return
    if registers or latches:
        return

    # No output at all, such as an antenna diode
    if not outputs:
        cell.kind = "passive" if len(inputs) == 1 and not functions else "cell without outputs"
        return

    # Buffer or inverter
    cell.kind = "logic gate"
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in functions:
        function = functions[outputs[0]]
        if function_pins(function) != {inputs[0]}:
            return
        low = evaluate(function, {inputs[0]: False})
        high = evaluate(function, {inputs[0]: True})
        if low == high:
            return
        cell.kind = "buffer"
        cell.data_pin = inputs[0]
        cell.outputs[outputs[0]] = 0 if high else 1


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in read_liberty(path):
            for group in library.children("cell"):
                if not group.names:
                    raise CheckError(f"{path}: cell without a name")
                cell = Cell(group.names[0])
                for pin in group.children("pg_pin"):
                    cell.power.add(pin.names[0])
                for pin in group.children("pin"):
                    for name in pin.names:
                        cell.pins[name] = pin.get("direction")
                for bus in group.children("bus"):
                    start, end = bus_range(library, bus)
                    cell.buses[bus.names[0]] = (bus.get("direction"), start, end)
                for name, direction in cell.pins.items():
                    if direction is None:
                        raise CheckError(f"{path}: pin {name} of {cell.name} has no direction")
                classify(cell, group)
                cells[cell.name] = cell
    return cells


# VERILOG
VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<attribute>\(\*.*?\*\))|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{}:;,.=#])|(?P<bad>.)", re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.instances = []


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.connections = {}


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"'{value >> bit & 1}" for bit in reversed(range(32))]
    width, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == 10:
        value = int(digits)
        return [f"'{value >> bit & 1}" for bit in reversed(range(width))]
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += [f"'{digit}"] * per_digit
        else:
            bits += [f"'{bit}" for bit in format(int(digit, base), f"0{per_digit}b")]
    bits = ["'0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class VerilogParser:
    def __init__(self, path):
        self.path = path
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error.strerror}")
        self.tokens = []
        line = 1
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind == "bad":
                raise CheckError(f"{path}:{line}: unexpected character {value!r}")
            if kind == "escaped":
                value = value[1:] if PLAIN_NAME.match(value[1:]) else value
                kind = "name"
            if kind not in ("space", "comment", "attribute"):
                self.tokens.append((kind, value, line))
            line += value.count("\n")
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None, kind=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            self.fail(f"expected {expected!r}, found {token[1]!r}")
        if kind is not None and token[0] != kind:
            self.fail(f"expected a {kind}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.fail(f"expected module, found {self.peek()!r}")
            module = self.module()
            modules[module.name] = module
        if not modules:
            self.fail("no module")
        return modules

    def range(self):
        self.take("[")
        msb = int(self.take(kind="number"))
        self.take(":")
        lsb = int(self.take(kind="number"))
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name"))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.port_order.append(self.take(kind="name"))
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif word is None:
                self.fail(f"module {module.name} has no endmodule")
            else:
                self.instance(module)
        for port in module.port_order:
            if port not in module.ports:
                self.fail(f"port {port} of {module.name} has no direction")
        return module

    def declaration(self, module):
        word = self.take()
        width = None
        if self.peek() == "wire":
            self.take()
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.take(kind="name")
            if word in ("input", "output", "inout"):
                if name not in module.port_order:
                    self.fail(f"{name} is declared {word} but is not a port of {module.name}")
                module.ports[name] = word
            if width is not None:
                module.vectors[name] = width
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        token = self.tokens[self.position] if self.position < len(self.tokens) else None
        if token is None:
            self.fail("unexpected end of file")
        if token[0] == "number":
            self.take()
            return constant_bits(token[1])
        name = self.take(kind="name")
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take(kind="number"))
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take(kind="number"))
            self.take("]")
            if name not in module.vectors:
                self.fail(f"{name} is indexed but is not a vector")
        elif name in module.vectors:
            msb, lsb = module.vectors[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def assign(self, module):
        line = self.tokens[self.position][2]
        self.take("assign")
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            self.fail("assign with sides of different widths")
        for number, (left, right) in enumerate(zip(target, source)):
            instance = Instance("assign", f"assign@{line}.{number}", line)
            instance.connections = {"A": [right], "X": [left]}
            module.instances.append(instance)

    def instance(self, module):
        line = self.tokens[self.position][2]
        cell = self.take(kind="name")
        if self.peek() == "#":
            self.fail(f"parameters on instance of {cell} are not supported")
        instance = Instance(cell, self.take(kind="name"), line)
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {instance.name} connects by position")
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if pin in instance.connections:
                self.fail(f"pin {pin} of {instance.name} is connected twice")
            instance.connections[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_module(path, name):
    modules = VerilogParser(path).modules()
    if name not in modules:
        raise CheckError(f"{path} has no module {name} (it has {', '.join(sorted(modules))})")
    return modules[name]


# CONNECTIVITY
def port_bits(module, name):
    if name in module.vectors:
        msb, lsb = module.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


class Netlist:
    """Every net of one module, with the pins that drive and load it."""

    def __init__(self, module, cells, submodules):
        self.module = module
        self.cells = cells
        self.submodules = submodules
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.input_ports = set()
        self.output_ports = {}
        for port, direction in module.ports.items():
            for bit in port_bits(module, port):
                if direction == "input":
                    self.input_ports.add(bit)
                    self.drivers.setdefault(bit, []).append(("port", bit))
                elif direction == "output":
                    self.output_ports[bit] = port
                else:
                    raise CheckError(f"{module.name}: inout port {port} is not supported")
        for instance in module.instances:
            if instance.name in self.instances:
                raise CheckError(f"{module.name}: instance {instance.name} appears twice")
            self.instances[instance.name] = instance
            for pin, bits in instance.connections.items():
                for pin_bit, net, direction in self.pin_bits(instance, pin, bits):
                    if net.startswith("'") or direction is None:
                        continue
                    table = self.loads if direction == "input" else self.drivers
                    table.setdefault(net, []).append((instance.name, pin_bit))

    def pin_bits(self, instance, pin, bits):
        if not bits:
            return []
        if instance.cell == "assign":
            return [(pin, bits[0], "input" if pin == "A" else "output")]
        if instance.cell in self.submodules:
            submodule = self.submodules[instance.cell]
            if pin not in submodule.ports:
                raise CheckError(f"{self.module.name}: {instance.name} connects {pin}, not a port of {submodule.name}")
            names = port_bits(submodule, pin)
            direction = submodule.ports[pin]
        elif instance.cell in self.cells:
            cell = self.cells[instance.cell]
            if pin in cell.power:
                return [(pin, bit, None) for bit in bits]
            if pin in cell.buses:
                direction, start, end = cell.buses[pin]
                step = -1 if start >= end else 1
                names = [f"{pin}[{bit}]" for bit in range(start, end + step, step)]
            elif pin in cell.pins:
                direction = cell.direction(pin)
                names = [pin]
            else:
                raise CheckError(f"{self.module.name}: {instance.name} connects {pin}, not a pin of {instance.cell}")
        else:
            raise CheckError(f"{self.module.name}: cell {instance.cell} of {instance.name} is in no Liberty given")
        if len(names) != len(bits):
            raise CheckError(f"{self.module.name}: {instance.name} gives {len(bits)} bits to {pin}, "
                             f"which has {len(names)}")
        if direction not in ("input", "output"):
            raise CheckError(f"{self.module.name}: pin {pin} of {instance.cell} is {direction}")
        return [(name, bit, direction) for name, bit in zip(names, bits)]

    def net_of(self, instance, pin_bit):
        for pin, bits in instance.connections.items():
            for name, bit, _ in self.pin_bits(instance, pin, bits):
                if name == pin_bit:
                    return bit
        return None

    def cell_of(self, instance_name):
        return self.cells.get(self.instances[instance_name].cell)


# FORWARD WALK
class Walk:
    """What one scan input reaches inside one module."""

    def __init__(self):
        self.data_pins = []
        self.scan_outputs = []
        self.lane_entries = []
        self.faults = []
        self.passive = 0
        self.cells = set()


def role(cell, pin):
    if cell.kind == "scan flop" and pin == cell.enable_pin:
        return "its scan enable"
    if cell.kind == "scan flop":
        return "a scan flop pin other than scan data"
    if cell.kind == "latch":
        return "a latch pin other than data"
    return f"an input of a {cell.kind}"


def walk_forward(netlist, start):
    walk = Walk()
    trails = {start: [start]}
    queue = deque([start])
    while queue:
        net = queue.popleft()
        trail = trails[net]
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            walk.faults.append((trail, f"net {net} has {len(drivers)} drivers"))
        if net in netlist.output_ports:
            if netlist.output_ports[net] == "scan_out":
                walk.scan_outputs.append((trail, net))
            else:
                walk.faults.append((trail, f"reaches output port {net}"))
        for instance_name, pin in netlist.loads.get(net, []):
            instance = netlist.instances[instance_name]
            here = trail + [f"{instance_name}/{pin}"]
            if instance.cell in netlist.submodules:
                walk.lane_entries.append((here, instance_name, pin))
                continue
            if instance.cell == "assign":
                data_pin, outputs = "A", {"X": 0}
                kind = "buffer"
            else:
                cell = netlist.cells[instance.cell]
                data_pin, outputs, kind = cell.data_pin, cell.outputs, cell.kind
                walk.cells.add(f"{cell.name} ({kind})")
            if kind == "scan flop" and pin == data_pin:
                walk.data_pins.append((here, instance_name))
            elif kind == "passive":
                walk.passive += 1
            elif kind in ("buffer", "latch") and pin == data_pin:
                for output in outputs:
                    target = netlist.net_of(instance, output)
                    if target is None or target.startswith("'"):
                        continue
                    if target not in trails:
                        trails[target] = here + [target]
                        queue.append(target)
            else:
                walk.faults.append((here, f"reaches {pin} of {instance_name} ({instance.cell}), {role(cell, pin)}"))
    return walk


# SCAN ENABLE SOURCES
def trace_back(netlist, net):
    """Follow a net back through buffers and inverters to an input port: (port, parity) or a reason."""
    parity = 0
    seen = set()
    while net not in netlist.input_ports:
        if net is None:
            return None, "not connected"
        if net.startswith("'"):
            return None, f"tied to {net[1:]}"
        if net in seen:
            return None, f"loop at {net}"
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers"
        instance_name, pin = drivers[0]
        instance = netlist.instances[instance_name]
        if instance.cell == "assign":
            net = instance.connections["A"][0]
            continue
        cell = netlist.cells.get(instance.cell)
        if cell is None or cell.kind != "buffer":
            return None, f"{net} is driven by {pin} of {instance_name} ({instance.cell})"
        parity ^= cell.outputs[pin]
        net = netlist.net_of(instance, cell.data_pin)
        if net is None:
            return None, f"{instance_name} has no input net"
    return (net, parity), None


def enable_fault(source, reason, port):
    if source is None:
        return reason
    if source[0] != port:
        return f"comes from port {source[0]}"
    return None


# CHECK
class Check:
    def __init__(self, top, lane, lane_names):
        self.top = top
        self.lane = lane
        self.faults = []
        self.report = []
        self.cells = set()
        self.loads = 0
        self.enables = 0
        self.passive = 0
        self.lane_walks = {bit: walk_forward(lane, bit) for bit in port_bits(lane.module, "scan_in")}
        self.lane_enables = {}
        lanes = sorted(name for name, instance in top.instances.items() if instance.cell == "trf_lane")
        if lanes != sorted(lane_names):
            self.faults.append(f"trf_top instantiates trf_lane as {', '.join(lanes) or 'nothing'}, "
                               f"not {', '.join(lane_names)}")

    def top_enable(self, port, instance_name):
        cell = self.top.cell_of(instance_name)
        self.enables += 1
        source, reason = trace_back(self.top, self.top.net_of(self.top.instances[instance_name], cell.enable_pin))
        fault = enable_fault(source, reason, "scan_en")
        if fault is None and source[1]:
            fault = "inverted scan_en"
        if fault:
            self.faults.append(f"{port}: {cell.enable_pin} of {instance_name} is not driven by scan_en, {fault}")
        else:
            self.report.append(f"{port}: {cell.enable_pin} of {instance_name} is driven by scan_en")

    def lane_enable(self, port, lane_name, flop):
        cell = self.lane.cell_of(flop)
        self.enables += 1
        if flop not in self.lane_enables:
            net = self.lane.net_of(self.lane.instances[flop], cell.enable_pin)
            self.lane_enables[flop] = trace_back(self.lane, net)
        source, reason = self.lane_enables[flop]
        fault = enable_fault(source, reason, "scan_en")
        if fault:
            self.faults.append(f"{port}: {cell.enable_pin} of {lane_name}/{flop} is not driven by the lane's "
                               f"scan_en, {fault}")
            return
        outer, outer_reason = trace_back(self.top, self.top.net_of(self.top.instances[lane_name], "scan_en"))
        fault = enable_fault(outer, outer_reason, "scan_en")
        if fault is None and source[1] != outer[1]:
            fault = "inverted scan_en"
        if fault:
            self.faults.append(f"{port}: {cell.enable_pin} of {lane_name}/{flop} is not driven by scan_en, {fault}")
        else:
            self.report.append(f"{port}: {cell.enable_pin} of {lane_name}/{flop} is driven by scan_en "
                               f"through the lane's scan_en")

    def port(self, port):
        loads = 0
        pending = [(port, [])]
        visited = set()
        while pending:
            start, prefix = pending.pop()
            if start in visited:
                continue
            visited.add(start)
            walk = walk_forward(self.top, start)
            self.cells |= walk.cells
            self.passive += walk.passive
            for trail, message in walk.faults:
                self.faults.append(f"{port}: {message}, via {describe(prefix + trail)}")
            for trail, net in walk.scan_outputs:
                loads += 1
                self.report.append(f"{port}: output {net} via {describe(prefix + trail)}")
            for trail, flop in walk.data_pins:
                loads += 1
                self.report.append(f"{port}: {flop} ({self.top.instances[flop].cell}) via {describe(prefix + trail)}")
                self.top_enable(port, flop)
            for trail, lane_name, pin in walk.lane_entries:
                if pin not in self.lane_walks:
                    self.faults.append(f"{port}: reaches lane pin {pin}, via {describe(prefix + trail)}")
                    continue
                lane_walk = self.lane_walks[pin]
                self.cells |= lane_walk.cells
                self.passive += lane_walk.passive
                outside = prefix + trail
                for inner, message in lane_walk.faults:
                    self.faults.append(f"{port}: in {lane_name}, {message}, "
                                       f"via {describe(lane_trail(outside, lane_name, inner))}")
                for inner, flop in lane_walk.data_pins:
                    loads += 1
                    self.report.append(f"{port}: {lane_name}/{flop} ({self.lane.instances[flop].cell}) "
                                       f"via {describe(lane_trail(outside, lane_name, inner))}")
                    self.lane_enable(port, lane_name, flop)
                for inner, lane_bit in lane_walk.scan_outputs:
                    # A lane scan output reached straight from its scan input carries on in the top.
                    outer = self.top.net_of(self.top.instances[lane_name], lane_bit)
                    if outer is not None and not outer.startswith("'"):
                        pending.append((outer, lane_trail(outside, lane_name, inner)))
        if loads == 0:
            self.faults.append(f"{port}: reaches no scan data pin and no scan output")
        self.loads += loads


def describe(trail):
    return " > ".join(trail)


def lane_trail(outside, lane_name, inner):
    return outside + [f"{lane_name}/{step}" for step in inner[1:]]


def run(arguments):
    cells = read_cells(arguments.liberty)
    lane_module = read_module(arguments.lane, "trf_lane")
    top_module = read_module(arguments.top, "trf_top")
    missing = []
    for module in (top_module, lane_module):
        for port, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input")):
            if module.ports.get(port) != direction:
                missing.append(f"{module.name} has no {direction} port {port}")
    if missing:
        return missing, 0, 0, []
    lane = Netlist(lane_module, cells, {})
    top = Netlist(top_module, cells, {"trf_lane": lane_module})
    check = Check(top, lane, arguments.lanes.split())
    ports = port_bits(top_module, "scan_in")
    for port in ports:
        check.port(port)

    report = []
    for kind in ("buffer", "latch", "scan flop", "passive"):
        names = sorted(name for name, cell in cells.items() if cell.kind == kind)
        report.append(f"accepted as {kind} ({len(names)} cells): {' '.join(names)}")
    report.append("")
    report += check.report
    report.append("")
    report.append(f"cells on the paths: {', '.join(sorted(check.cells))}")
    report.append(f"passive loads (antenna diodes): {check.passive}")
    report.append(f"scan enable pins traced back: {check.enables}")
    return check.faults, len(ports), check.loads, report


def main():
    parser = argparse.ArgumentParser(description="Check that every scan_in port of trf_top reaches only scan data pins.")
    parser.add_argument("top", help="routed netlist of trf_top")
    parser.add_argument("lane", help="routed netlist of trf_lane")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--lanes", default="u_lane0 u_lane1 u_lane2 u_lane3", help="lane instance names")
    parser.add_argument("--report", help="file for every path found")
    arguments = parser.parse_args()
    try:
        faults, ports, loads, report = run(arguments)
    except CheckError as error:
        faults, ports, loads, report = [f"cannot check, {error}"], 0, 0, []
    except Exception as error:
        faults, ports, loads, report = [f"cannot check, {type(error).__name__}: {error}"], 0, 0, []
    if faults:
        result = f"scan inputs: {ports} ports, {loads} loads, {len(faults)} faults"
    else:
        result = f"scan inputs: {ports} ports, {loads} loads, all scan data pins"
    for fault in faults:
        print(f"FAIL {fault}")
    print(result)
    if arguments.report:
        header = [f"top {arguments.top}", f"lane {arguments.lane}", f"Liberty {' '.join(arguments.liberty)}", ""]
        lines = header + report + [""] + [f"FAIL {fault}" for fault in faults] + [result, ""]
        path = Path(arguments.report)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
