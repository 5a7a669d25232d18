import argparse
import bisect
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(
    r'(?P<space>\s+|\\\r?\n)|(?P<comment>/\*.*?\*/)|(?P<string>"(?:[^"\\]|\\.)*")|(?P<punct>[{}();:,])'
    r'|(?P<word>[^\s{}();:,"]+)', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        if match.lastgroup not in ("space", "comment"):
            tokens.append((match.lastgroup, match.group(), line))
        line += match.group().count("\n")
    root = Group("root", [])
    stack = [root]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: ends inside group {stack[-1].kind}")
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    while position < len(tokens):
        kind, name, line = take()
        if name == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}:{line}: unbalanced '}}'")
            stack.pop()
            continue
        if kind not in ("word", "string"):
            raise CheckError(f"{path}:{line}: expected a statement, found {name!r}")
        separator = take()[1]
        if separator == ":":
            kind, value, line = take()
            if kind not in ("word", "string"):
                raise CheckError(f"{path}:{line}: attribute {name} has no value")
            stack[-1].attributes[name] = unquote(value)
            if peek() == ";":
                take()
        elif separator == "(":
            arguments = []
            while True:
                kind, value, line = take()
                if value == ")":
                    break
                if value != ",":
                    arguments.append(unquote(value))
            if peek() == "{":
                take()
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].complex.setdefault(name, []).append(arguments)
                if peek() == ";":
                    take()
        else:
            raise CheckError(f"{path}:{line}: expected ':' or '(' after {name}, found {separator!r}")
    if len(stack) != 1:
        raise CheckError(f"{path}: ends inside group {stack[-1].kind}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def numbers(arguments, path, what):
    try:
        return [float(item) for argument in arguments for item in argument.split(",")]
    except ValueError:
        raise CheckError(f"{path}: {what} holds a value that is not a number")


class Table:
    """One NLDM table with its axes, read at given values of its variables."""

    def __init__(self, group, templates, path):
        self.where = f"{path}: {group.kind}({group.names[0] if group.names else ''})"
        template = group.names[0] if group.names else "scalar"
        self.variables = []
        self.axes = []
        if template != "scalar":
            if template not in templates:
                raise CheckError(f"{self.where}: unknown template")
            definition = templates[template]
            for axis in (1, 2, 3):
                variable = definition.attributes.get(f"variable_{axis}")
                if variable is None:
                    break
                own = group.complex.get(f"index_{axis}") or definition.complex.get(f"index_{axis}")
                if not own:
                    raise CheckError(f"{self.where}: no index_{axis}")
                self.variables.append(variable)
                self.axes.append(numbers(own[0], path, f"index_{axis}"))
        if "values" not in group.complex:
            raise CheckError(f"{self.where}: no values")
        rows = group.complex["values"][0]
        self.values = [numbers([row], path, "values") for row in rows]
        shape = [len(axis) for axis in self.axes]
        if len(shape) == 0 and (len(self.values) != 1 or len(self.values[0]) != 1):
            raise CheckError(f"{self.where}: a scalar table holds {sum(map(len, self.values))} values")
        if len(shape) == 1 and (len(self.values) != 1 or len(self.values[0]) != shape[0]):
            raise CheckError(f"{self.where}: values do not match index_1")
        if len(shape) == 2 and (len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values)):
            raise CheckError(f"{self.where}: values do not match index_1 and index_2")
        if len(shape) > 2:
            raise CheckError(f"{self.where}: tables of three variables are not read")

    @staticmethod
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    def read(self, conditions):
        """Linear between points and beyond the ends, as a timer reads the table."""
        points = []
        for variable, axis in zip(self.variables, self.axes):
            if variable not in conditions:
                raise CheckError(f"{self.where}: no condition for {variable}")
            points.append(self.bracket(axis, conditions[variable]))
        if not points:
            return self.values[0][0]
        if len(points) == 1:
            lower, upper, share = points[0]
            row = self.values[0]
            return row[lower] + share * (row[upper] - row[lower])
        (low1, up1, share1), (low2, up2, share2) = points

        def along2(row):
            return self.values[row][low2] + share2 * (self.values[row][up2] - self.values[row][low2])

        return along2(low1) + share1 * (along2(up1) - along2(low1))


# Liberty timing types and tables of each quantity. Each entry is the timing
# types, whether the group carries an sdf_cond (early times, as the views are
# written), and the table of each port edge.
QUANTITIES = {
    "setup": ({"setup_rising", "recovery_rising"}, False, {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "hold": ({"hold_rising", "removal_rising"}, None, {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "clock_to_output": ({"rising_edge"}, False, {"rise": "cell_rise", "fall": "cell_fall"}),
    "clock_to_output_early": ({"rising_edge"}, True, {"rise": "cell_rise", "fall": "cell_fall"}),
}
# The worst of a group: the largest requirement and delay, and the smallest early delay.
WORST = {"setup": max, "hold": max, "clock_to_output": max, "clock_to_output_early": min}
LABEL = {"setup": "setup", "hold": "hold", "clock_to_output": "clock-to-output", "clock_to_output_early": "clock-to-output"}
INPUT_KINDS = ("setup", "hold")
OUTPUT_KINDS = ("clock_to_output", "clock_to_output_early")
# The SDC's derate that a timer puts on each quantity of the view: its delay
# arcs take the cell delay derate, its checks the cell check derate.
DERATE = {"setup": ("cell_check", "late"), "hold": ("cell_check", "early"),
          "clock_to_output": ("cell_delay", "late"), "clock_to_output_early": ("cell_delay", "early")}


def corner_conditions(corner):
    match = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d+)v(\d+)", corner)
    if not match:
        raise CheckError(f"corner name {corner} does not give temperature and voltage")
    sign, temperature, volts, hundredths = match.groups()
    return (-1 if sign else 1) * float(temperature), float(f"{volts}.{hundredths}")


def view_arcs(path, cell_name, corner, clock):
    """Direction and capacitance of each pin, and {port: {kind: {edge: [Table]}}}, from the view of one corner."""
    library = read_liberty(path)
    temperature, voltage = corner_conditions(corner)
    try:
        nominal = float(library.attributes["nom_temperature"]), float(library.attributes["nom_voltage"])
    except (KeyError, ValueError):
        raise CheckError(f"{path}: no nominal temperature and voltage")
    if abs(nominal[0] - temperature) > 0.01 or abs(nominal[1] - voltage) > 0.001:
        raise CheckError(f"{path}: library is at {nominal[0]:g} C and {nominal[1]:g} V, not at corner {corner}")
    templates = {group.names[0]: group for group in library.children("lu_table_template") if group.names}
    cells = [cell for cell in library.children("cell") if cell.names == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named {cell_name}")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins.extend(bus.children("pin"))
    directions = {}
    capacitances = {}
    arcs = {}
    for pin in pins:
        name = pin.names[0]
        directions[name] = pin.attributes.get("direction")
        try:
            capacitances[name] = {edge: float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", 0)))
                                  for edge in ("rise", "fall")}
        except ValueError:
            raise CheckError(f"{path}: pin {name} has a capacitance that is not a number")
        for timing in pin.children("timing"):
            if timing.attributes.get("related_pin") != clock:
                continue
            for kind, (types, early, tables) in QUANTITIES.items():
                if timing.attributes.get("timing_type") not in types:
                    continue
                if early is not None and ("sdf_cond" in timing.attributes) != early:
                    continue
                for edge, table_name in tables.items():
                    for group in timing.children(table_name):
                        arcs.setdefault(name, {}).setdefault(kind, {}).setdefault(edge, []).append(
                            Table(group, templates, path))
    if clock not in directions:
        raise CheckError(f"{path}: no clock pin {clock}")
    del directions[clock]
    return directions, capacitances, arcs


def cell_derates(path):
    """{(cell_delay or cell_check, early or late): factor} that set_timing_derate puts on every cell."""
    try:
        text = Path(path).read_text().replace("\\\n", " ")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    factors = {(kind, side): 1.0 for kind in ("cell_delay", "cell_check") for side in ("early", "late")}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        # A derate on named objects, such as the SRAMs, leaves the view's own arcs alone.
        if "[" in line:
            continue
        options = [word[1:] for word in words[1:] if word.startswith("-")]
        values = [word for word in words[1:] if not word.startswith("-")]
        unknown = set(options) - {"early", "late", "cell_delay", "cell_check", "net_delay"}
        try:
            value = float(values[0]) if len(values) == 1 else None
        except ValueError:
            value = None
        if unknown or value is None:
            raise CheckError(f"{path}:{number}: cannot read {line.strip()!r}")
        kinds = [kind for kind in ("cell_delay", "cell_check", "net_delay") if kind in options] or \
            ["cell_delay", "cell_check", "net_delay"]
        sides = [side for side in ("early", "late") if side in options] or ["early", "late"]
        for kind in kinds:
            for side in sides:
                if kind != "net_delay":
                    factors[(kind, side)] = value
    return factors


# PORT TIMING
def read_port_timing(path, corner):
    """{port: {kind: {edge: (value, condition)} or None}}, the clock, its slew and the SDC of the session."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path}: ends before its last line")
    header = {}
    ports = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if (fields[0], len(fields)) in (("corner", 2), ("clock", 3), ("sdc", 2)):
            header[fields[0]] = fields[1:]
            continue
        if fields[0] == "through" and len(fields) == 3:
            ports.setdefault(fields[1], {}).setdefault("through", set()).add(fields[2])
            continue
        if fields[0] in QUANTITIES and len(fields) == 3 and fields[2] == "untimed":
            ports.setdefault(fields[1], {}).setdefault(fields[0], None)
            continue
        if fields[0] in QUANTITIES and len(fields) == 5 and fields[2] in ("rise", "fall"):
            try:
                value, condition = float(fields[3]), float(fields[4])
            except ValueError:
                raise CheckError(f"{path}:{number}: not a number in {line!r}")
            entry = ports.setdefault(fields[1], {})
            if entry.get(fields[0]) is None:
                entry[fields[0]] = {}
            entry[fields[0]][fields[2]] = (value, condition)
            continue
        raise CheckError(f"{path}:{number}: cannot read {line!r}")
    if header.get("corner", [None])[0] != corner:
        raise CheckError(f"{path}: holds corner {header.get('corner', ['none'])[0]}, expected {corner}")
    for key in ("clock", "sdc"):
        if key not in header:
            raise CheckError(f"{path}: no {key} line")
    clock, slew = header["clock"]
    if not ports:
        raise CheckError(f"{path}: no ports")
    return ports, clock, float(slew), header["sdc"][0]


# COMPARISON
def port_group(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def group_label(name, bits):
    indices = [bit for bit in bits if bit is not None]
    return f"{name}[{max(indices)}:{min(indices)}]" if indices else name


def conditions(kind, clock_slew, condition):
    if kind in INPUT_KINDS:
        return {"related_pin_transition": clock_slew, "constrained_pin_transition": condition}
    return {"input_net_transition": clock_slew, "total_output_net_capacitance": condition}


def compare_kind(kind, bits, timing, reading, clock_slew, tolerance):
    """(top, view, difference, problems) of one quantity over the bits of a group.

    The view is read as a timer reads it: an output drives its own pin
    capacitance besides the load, and every arc takes the SDC's derate."""
    capacitances, arcs, derates = reading
    factor = derates[DERATE[kind]]
    measured = {bit: timing[bit].get(kind) for bit in bits}
    present = {bit: arcs.get(bit, {}).get(kind) for bit in bits}
    problems = []
    values = []
    pairs = []
    for bit in bits:
        if measured[bit] is None:
            if present[bit]:
                problems.append(f"{bit} has a {LABEL[kind]} arc that the top does not time")
            continue
        for edge, (value, condition) in measured[bit].items():
            values.append(value)
            tables = (present[bit] or {}).get(edge)
            if not tables:
                problems.append(f"{bit} {edge} has no {LABEL[kind]} arc in the view")
                continue
            if kind in OUTPUT_KINDS:
                condition += capacitances[bit][edge]
            read = factor * WORST[kind](table.read(conditions(kind, clock_slew, condition)) for table in tables)
            pairs.append((bit, edge, value, read))
        for edge in (present[bit] or {}):
            if edge not in measured[bit]:
                problems.append(f"{bit} {edge} has a {LABEL[kind]} arc that the top does not time")
    top = WORST[kind](values) if values else None
    if not pairs:
        return top, None, None, problems
    view = WORST[kind](read for _, _, _, read in pairs)
    for bit, edge, value, read in pairs:
        limit = max(tolerance[0], tolerance[1] * abs(value))
        if abs(read - value) > limit:
            problems.append(f"{bit} {edge} {LABEL[kind]}: view {read:.4f} ns against {value:.4f} ns")
    if abs(view - top) > max(tolerance[0], tolerance[1] * abs(top)):
        problems.insert(0, f"worst {LABEL[kind]}: view {view:.4f} ns against {top:.4f} ns")
    return top, view, view - top, problems


def read_pending(path):
    """Keys of the known misses that a pending list names."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SystemExit(f"cannot read {path}: {error.strerror}")
    return {line.split()[0] for line in lines if line.strip() and not line.startswith("#")}


def check_corner(corner, timing_path, liberty_path, cell_name, tolerance, pending):
    """Lines of the table and the number of failing lines for one corner."""
    timing, clock, clock_slew, sdc = read_port_timing(timing_path, corner)
    directions, capacitances, arcs = view_arcs(liberty_path, cell_name, corner, clock)
    reading = (capacitances, arcs, cell_derates(sdc))
    groups = {}
    for port in sorted(set(timing) | set(directions)):
        name, bit = port_group(port)
        groups.setdefault(name, []).append((bit, port))
    rows = []
    failed = 0
    listed = 0
    timed = 0
    for name in sorted(groups):
        members = sorted(groups[name], key=lambda item: -1 if item[0] is None else -item[0])
        bits = [port for _, port in members]
        label = group_label(name, [bit for bit, _ in members])
        problems = []
        missing = [port for port in bits if port not in directions]
        extra = [port for port in bits if port not in timing]
        if missing:
            problems.append(f"{len(missing)} of {len(bits)} ports missing from the view ({missing[0]} first)")
        if extra:
            problems.append(f"{len(extra)} of {len(bits)} ports in the view only ({extra[0]} first)")
        present = [port for port in bits if port in timing and port in directions]
        known = [port for port in bits if port in timing]
        output = any(kind in timing[known[0]] for kind in OUTPUT_KINDS) if known else \
            directions[bits[0]] == "output"
        direction = "output" if output else "input"
        through = sorted({start for port in known for start in timing[port].get("through", ())})
        if through:
            problems.append(f"paths from input {through[0]}, whose arcs the check does not compare")
        turned = [port for port in present if directions[port] != direction]
        if turned:
            problems.append(f"{turned[0]} is an {direction} of the top and an {directions[turned[0]]} of the view")
        cells = []
        for kind in (OUTPUT_KINDS if output else INPUT_KINDS):
            if present:
                top, view, difference, found = compare_kind(kind, present, timing, reading, clock_slew, tolerance)
                problems.extend(found)
            else:
                top = view = difference = None
            cells.append((LABEL[kind],
                          "untimed" if top is None else f"{top:.4f}",
                          "-" if view is None else f"{view:.4f}",
                          "-" if difference is None else f"{1000 * difference:+.1f}"))
        if any(cell[1] != "untimed" for cell in cells):
            timed += 1
        key = f"views-{corner}-{name}"
        if problems:
            result = "; ".join(problems[:3]) + (f"; {len(problems) - 3} more" if len(problems) > 3 else "")
            if key in pending:
                result = f"listed miss {key}: {result}"
                listed += 1
            else:
                result = f"FAIL: {result}"
                failed += 1
        elif key in pending:
            result = f"FAIL: passes but stands in the pending list as {key}"
            failed += 1
        elif all(cell[1] == "untimed" for cell in cells):
            result = "pass, untimed in this mode"
        else:
            result = "pass"
        row = f"{corner:14s} {label:18s}"
        for check, top, view, difference in cells:
            row += f" {check:16s} {top:>9s} {view:>9s} {difference:>8s}  "
        rows.append(row + result)
    if timed == 0:
        rows.append(f"{corner:14s} FAIL: no port group is timed")
        failed += 1
    return rows, failed, listed, len(groups)


def main():
    parser = argparse.ArgumentParser(
        description="Compares a block's Liberty views with its own timing at its ports, corner by corner.")
    parser.add_argument("--cell", required=True, help="cell name of the view")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "TIMING", "LIBERTY"),
                        help="a corner, the port timing that the layout gives there and the view written for it")
    parser.add_argument("--absolute", type=float, default=0.010, help="agreement in ns (default 0.010)")
    parser.add_argument("--relative", type=float, default=0.02, help="agreement as a share (default 0.02)")
    parser.add_argument("--pending", help="list of known misses, each under a key views-CORNER-GROUP")
    arguments = parser.parse_args()
    tolerance = (arguments.absolute, arguments.relative)
    pending = read_pending(arguments.pending) if arguments.pending else set()

    limit = f"{1000 * tolerance[0]:g} ps or {100 * tolerance[1]:g}%"
    print(f"Views read at the measured clock and input slews, at each output's load plus its own pin capacitance, "
          f"with the SDC's cell derates on their arcs; agreement within {limit}.")
    print(f"{'corner':14s} {'port group':18s} {'check':16s} {'top ns':>9s} {'view ns':>9s} {'diff ps':>8s}  "
          f"{'check':16s} {'top ns':>9s} {'view ns':>9s} {'diff ps':>8s}  result")
    failed = 0
    listed = 0
    lines = 0
    for corner, timing_path, liberty_path in arguments.corner:
        try:
            rows, corner_failed, corner_listed, groups = check_corner(
                corner, timing_path, liberty_path, arguments.cell, tolerance, pending)
        except CheckError as error:
            rows, corner_failed, corner_listed, groups = [f"{corner:14s} FAIL: {error}"], 1, 0, 1
        for row in rows:
            print(row)
        failed += corner_failed
        listed += corner_listed
        lines += groups
    corners = f"{len(arguments.corner)} corner{'s' if len(arguments.corner) > 1 else ''}"
    if failed:
        print(f"FAIL: {failed} of {lines} port groups over {corners} disagree, are missing or were not read "
              f"(limit {limit})")
        return 1
    known = f", but for {listed} listed misses" if listed else ""
    print(f"PASS: {lines} port groups over {corners} agree within {limit}{known}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
