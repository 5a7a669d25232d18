#!/usr/bin/env python3
"""Routed clock wire of a DEF by layer (design review R30).

    clock_layers.py FINAL.def

Sums the length of every routed segment of the nets marked USE CLOCK, by
routing layer, in microns, and prints one line per layer and the total.
Only figures: nothing is judged here. Exits 1 on a DEF without clock nets
or with a routing statement that it does not parse.
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not units or not nets:
        sys.exit(f"clock layers: ERROR {path} has no units or no NETS section")
    scale = float(units.group(1))
    lengths = {}
    clock_nets = 0
    for statement in nets.group(1).split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        clock_nets += 1
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        while index < len(tokens):
            if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                layer = tokens[index + 1]
                index += 2
                while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                    index += 2
                last = None
                while index < len(tokens) and tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) < 2:
                        sys.exit(f"clock layers: ERROR {path}: a point does not parse: {' '.join(values)}")
                    x = last[0] if values[0] == "*" and last else float(values[0])
                    y = last[1] if values[1] == "*" and last else float(values[1])
                    if last is not None:
                        lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / scale
                    last = (x, y)
                    index = close + 1
                    if index < len(tokens) and tokens[index] == "RECT":
                        index = tokens.index(")", index) + 1
            else:
                index += 1
    if clock_nets == 0:
        sys.exit(f"clock layers: ERROR {path} has no net marked USE CLOCK")
    total = sum(lengths.values())
    for layer in sorted(lengths):
        print(f"clock layers: {layer} {lengths[layer]:.0f} um ({100.0 * lengths[layer] / total:.1f}%)")
    print(f"clock layers: {path} {clock_nets} clock nets, {total:.0f} um")


if __name__ == "__main__":
    main()
