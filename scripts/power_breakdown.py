"""Sums sign-off's power of each instance by unit, by kind and by clock net.

Usage: python3 scripts/power_breakdown.py INSTANCES_TSV NETLIST [--out TSV]

INSTANCES_TSV is sign-off's power/instances.tsv of a level, NETLIST the
final netlist of the same run. An instance's unit is the first part of its
hierarchical name (cells that the flow added, such as clock and repair
buffers, have none and count as 'flow'). Its kind is register, clock (clock
buffers, inverters and delay cells on clock nets, and the clock gates),
macro, or logic. Its clock net is the gate whose output it hangs from,
traced back through clock buffers and inverters, or 'free clock' when the
trace ends at the clock port; a clock buffer counts with the registers
below it. The cells of the clock tree, traced from the clock port through
buffers, inverters, delay cells and gates, are split by part of the tree
by the names that the tree scripts give them, at the top and in the lane.
The rest of the tree's cells are the tree builder's: its subtrees below a
gate, its leaves of the free registers below a leaf driver, and the buffers
ahead of the gates, which also feed the free registers where the tree
builder made the whole tree. Only figures: nothing is judged here. With
--out, the same tables go to TSV as well.
"""

import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
CLOCK_PINS = {"CLK", "clk", "clk0", "clk1", "GATE_N"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    cells, pins = {}, {}
    text = open(path).read()
    for match in INSTANCE.finditer(text):
        cell, inst, body = match.group(1), name(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[inst] = cell
        pins[inst] = {pin: name(net) for pin, net in PIN.findall(body)}
    return cells, pins


def is_clock_cell(cell):
    return any(key in cell for key in ("clkbuf", "clkinv", "clkdlybuf", "sdlclkp", "dlclkp"))


# Parts of the clock tree by cell name, first match wins. The trunk is the
# top's trunk, root, arms, branches and taps, or the lane's pin buffer and
# trunk repeaters. Release 1.3's private feeds and spreading buffers count as
# distribution, its chains as balancing delay, and the heads of its gates
# beside the root as leaf drivers. Every other buffer of the tree was made by
# the tree builder.
TREE_PARTS = [
    ("trunk", r"^clk_(trunk_|trunk_leg_|trunk_spine_|root$|arm_|branch_|tap[0-3]$|pin$|(lane|west|east)_dist_root$)"),
    ("balancing delay", r"_(delay|trim)_[0-9]+$"),
    ("distribution", r"_(dist_|stub_|feed_)|_spread(_[0-9]+)?$|_local$"),
    ("leaf drivers", r"^clk_\w+_(leaf|head)$"),
]
AHEAD = "tree builder's buffers ahead of the gates"
BELOW = "subtrees below the gates"
FREE = "free registers' leaves"
PART_ORDER = ["trunk", "distribution", "balancing delay", "gates", "leaf drivers", AHEAD, BELOW, FREE]
TREE_CELL = re.compile(r"__(clkbuf|buf|clkinv|inv|clkdlybuf|dlygate|dlymetal)")


def tree_cells(cells, pins):
    """Cells of the clock tree below the port clk, each with its part."""
    loads = collections.defaultdict(list)
    for inst, connections in pins.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((inst, pin))
    # Each net carries what lies between it and the port, a gate or a leaf
    # driver or neither, which tells the tree builder's subtrees below the
    # gates from its leaves of the free registers and its buffers ahead.
    found, queue, seen = {}, [("clk", None)], set()
    while queue:
        net, below = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            cell = cells[inst]
            if "lclkp" in cell and pin == "CLK":
                found[inst] = "gates"
                queue.append((pins[inst].get("GCLK"), BELOW))
            elif TREE_CELL.search(cell) and pin == "A":
                part = next((part for part, pattern in TREE_PARTS if re.search(pattern, inst)), None)
                if part is None:
                    part = below or AHEAD
                found[inst] = part
                below_out = below or (FREE if part == "leaf drivers" else None)
                queue.extend((pins[inst][out], below_out) for out in ("X", "Y") if out in pins[inst])
    return found


def main():
    arguments = sys.argv[1:]
    out = None
    if "--out" in arguments:
        index = arguments.index("--out")
        if index + 1 >= len(arguments):
            sys.exit("power_breakdown: --out needs a file name")
        out = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) != 2:
        sys.exit(__doc__)
    tsv, netlist = arguments
    cells, pins = read_netlist(netlist)
    driver = {}
    for inst, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = inst

    def root(net, depth=0):
        inst = driver.get(net)
        if inst is None or depth > 40:
            return "free clock"
        cell = cells[inst]
        if "lclkp" in cell:
            return inst
        if is_clock_cell(cell) or re.search(r"__(buf|inv|dlygate|dlymetal)", cell):
            source = pins[inst].get("A")
            return root(source, depth + 1) if source else "free clock"
        return "free clock"

    by_unit = collections.defaultdict(float)
    by_clock = collections.defaultdict(lambda: [0.0, 0.0, 0, 0])
    by_group = collections.defaultdict(lambda: [0.0, 0])
    tree = tree_cells(cells, pins)
    by_part = collections.defaultdict(lambda: [0.0, 0])
    total = 0.0
    for line in open(tsv):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        inst, cell, power = fields[0], fields[1], float(fields[5])
        total += power
        if inst in tree:
            by_part[tree[inst]][0] += power
            by_part[tree[inst]][1] += 1
        unit = inst.split(".")[0] if "." in inst else "flow"
        connections = pins.get(inst, {})
        clock_net = next((connections[p] for p in CLOCK_PINS if p in connections), None)
        if "lclkp" in cell:
            kind = "clock"
            domain = root(connections.get("CLK"))
        elif re.search(r"__s?df|__dlx|__edf", cell):
            kind = "register"
            domain = root(clock_net)
        elif is_clock_cell(cell) or (("clknet" in connections.get("X", "") or "clknet" in connections.get("A", ""))):
            kind = "clock"
            domain = root(connections.get("A"))
            # a buffer counts with the registers below it: its own output's root
            output = connections.get("X") or connections.get("Y")
            domain = root(output) if output else domain
        elif cell.startswith("sky130_fd_sc_hd__"):
            kind = "logic"
            domain = None
        else:
            kind = "macro"
            domain = root(clock_net) if clock_net else None
        by_unit[(unit, kind)] += power
        if kind in ("register", "macro"):
            group = by_group[(unit, domain or "-")]
            group[0] += power
            group[1] += 1
        if domain is not None:
            entry = by_clock[domain]
            entry[0 if kind != "clock" else 1] += power
            entry[2 if kind != "clock" else 3] += 1
    lines = []
    emit = lines.append
    emit(f"# {tsv}: {total * 1e3:.3f} mW in all")
    emit("unit\tkind\tmW")
    for (unit, kind), power in sorted(by_unit.items(), key=lambda item: -item[1]):
        if power * 1e3 >= 0.005:
            emit(f"{unit}\t{kind}\t{power * 1e3:.3f}")
    emit("part of the clock tree\tcells\tmW")
    for part in PART_ORDER:
        power, count = by_part.get(part, (0.0, 0))
        emit(f"{part}\t{count}\t{power * 1e3:.3f}")
    tree_power = sum(power for power, count in by_part.values())
    emit(f"clock tree\t{sum(count for power, count in by_part.values())}\t{tree_power * 1e3:.3f}")
    emit("unit\tclock net\tregisters or macros\tmW")
    for (unit, domain), (power, count) in sorted(by_group.items(), key=lambda item: -item[1][0]):
        emit(f"{unit}\t{domain}\t{count}\t{power * 1e3:.3f}")
    emit("clock net\tsinks mW\tclock cells mW\tsinks\tclock cells")
    for domain, (sinks, clock, count, ccount) in sorted(by_clock.items(), key=lambda item: -item[1][0] - item[1][1]):
        emit(f"{domain}\t{sinks * 1e3:.3f}\t{clock * 1e3:.3f}\t{count}\t{ccount}")

    print("\n".join(lines))
    if out:
        with open(out, "w") as channel:
            channel.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
