"""Folds each copy of a clock gate into the gate it was copied from.

Usage: python3 scripts/fold_gate_copies.py NETLIST OUT

The clock trees clone a gate whose registers lie apart (instance
NAME_cloneN beside NAME). Every copy must take the same enable and test
enable as its gate; the copy is then removed and its gated clock joined to
the gate's, so that the netlist has one gate for each gate of the RTL.
Enables are compared at their source, past the buffers that repair put on
a copy's branch of the net. The
copies' own clock inputs, which come from other branches of the same
clock, are left unloaded. A copy with another enable or test enable, or
without its gate, stops the fold.
"""

import re
import sys

INSTANCE = re.compile(r"^(\s*)(sky130_fd_sc_hd__sdlclkp_\d+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\n", re.S | re.M)
CELL = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def main():
    source, target = sys.argv[1:]
    text = open(source).read()
    buffered = {}
    for match in CELL.finditer(text):
        if BUFFER.search(match.group(1)):
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            if "A" in pins and "X" in pins:
                buffered[pins["X"]] = pins["A"]

    def source_net(net):
        seen = set()
        while net in buffered and net not in seen:
            seen.add(net)
            net = buffered[net]
        return net
    gates = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
        gates[name(match.group(3))] = (match, pins)
    copies = {inst: entry for inst, entry in gates.items() if re.search(r"_clone\d+$", inst)}
    joins = {}
    for inst, (match, pins) in copies.items():
        original = re.sub(r"_clone\d+$", "", inst)
        if original not in gates:
            sys.exit(f"fold: {inst} has no gate {original}")
        original_pins = gates[original][1]
        for pin in ("GATE", "SCE"):
            if source_net(pins.get(pin)) != source_net(original_pins.get(pin)):
                sys.exit(f"fold: {inst} takes {pin} from {pins.get(pin)}, its gate {original} from {original_pins.get(pin)}")
        joins[pins["GCLK"]] = original_pins["GCLK"]
    if not copies:
        sys.exit("fold: no gate copy in the netlist")

    # The copies go, and every pin on a copy's gated clock moves to its gate's.
    text = INSTANCE.sub(lambda match: "" if name(match.group(3)) in copies else match.group(0), text)

    def join(match):
        net = match.group(2).strip()
        return f".{match.group(1)}({joins[net]})" if net in joins else match.group(0)

    text = PIN.sub(join, text)
    for net in joins:
        text = re.sub(rf"^\s*wire\s+{re.escape(net)}\s*;\n", "", text, flags=re.M)
    open(target, "w").write(text)
    print(f"fold: {len(copies)} gate copies folded into {len(set(re.sub(r'_clone[0-9]+$', '', inst) for inst in copies))} gates")


if __name__ == "__main__":
    main()
