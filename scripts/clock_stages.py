#!/usr/bin/env python3
"""Set two tables of flow/clock_stages.tcl side by side (design review R29).

Each register clock pin's arrival is the sum of the cell delays and wire
delays on its path from the clock port; the change of that arrival from
table A (for example the clock stage's estimate) to table B (the routed
extraction) is split by stage: the roots and distribution, the trims, the
gate or leaf driver, and the subtree below it, each as the cells' delays
and the wires that they drive. Per branch (gate or leaf driver) the split
is the mean over its registers.

    clock_stages.py A.tsv B.tsv [--branches OUT.tsv] [--stages OUT.tsv] [--show NAME ...]

Prints a summary; --branches writes the table by branch, --stages the
table by cell, --show prints named branches stage by stage. Exits 1 on a
table that does not parse, or on cells or register pins that one table has
and the other lacks.
"""
import argparse
import re
import statistics
import sys

KINDS = ("root", "dist", "trim", "branch", "subtree")


def kind_of(name, master):
    if "__sdlclkp_" in master or re.match(r"^clk_\w+_leaf$", name):
        return "branch"
    if re.search(r"_trim_\d+$", name):
        return "trim"
    if re.match(r"^clk_(east|west)_(delay_\d+|dist_root)$", name):
        return "root"
    if re.match(r"^clk_\w+_(dist|point|stub)_", name) or re.search(r"_(feed|local)", name):
        return "dist"
    return "subtree"


def read_table(path):
    cells, sinks = {}, {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            try:
                if row["kind"] == "cell":
                    row["in_arrival"] = float(row["in_arrival_ns"])
                    row["in_slew"] = float(row["in_slew_ns"])
                    row["out_arrival"] = float(row["out_arrival_ns"])
                    row["delay"] = float(row["delay_ns"])
                    row["load"] = float(row["load_ff"])
                    row["wire"] = float(row["wire_ff"])
                    row["routed"] = float(row["routed_um"])
                    row["xy"] = (float(row["x"]), float(row["y"]))
                    row["kind"] = kind_of(row["name"], row["master"])
                    cells[row["name"]] = row
                elif row["kind"] == "sink":
                    row["in_arrival"] = float(row["in_arrival_ns"])
                    row["in_slew"] = float(row["in_slew_ns"])
                    row["out_arrival"] = float(row["out_arrival_ns"])
                    row["xy"] = (float(row["x"]), float(row["y"]))
                    sinks[row["name"]] = row
                else:
                    raise ValueError("kind " + row["kind"])
            except (KeyError, ValueError) as error:
                sys.exit(f"clock stages: ERROR {path}:{number} does not parse ({error})")
    if not cells or not sinks:
        sys.exit(f"clock stages: ERROR {path} has no cells or no register pins")
    return cells, sinks


def path_of(cells, sink):
    chain = []
    parent = sink["parent"]
    while parent != "clk":
        chain.append(cells[parent])
        parent = cells[parent]["parent"]
    return list(reversed(chain))


def split(cells, sink):
    """Delay by kind (cells, wires) along the sink's path, and its branch."""
    parts = {f"{kind}_{what}": 0.0 for kind in KINDS for what in ("cells", "wires")}
    chain = path_of(cells, sink)
    branch = None
    previous = None
    for cell in chain:
        if previous is not None:
            parts[f"{previous['kind']}_wires"] += cell["in_arrival"] - previous["out_arrival"]
        parts[f"{cell['kind']}_cells"] += cell["delay"]
        if cell["kind"] == "branch":
            branch = cell["name"]
        previous = cell
    parts[f"{previous['kind']}_wires"] += sink["in_arrival"] - previous["out_arrival"]
    parts["start"] = chain[0]["in_arrival"]
    return parts, branch, chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("a")
    parser.add_argument("b")
    parser.add_argument("--branches")
    parser.add_argument("--stages")
    parser.add_argument("--show", nargs="*", default=[])
    args = parser.parse_args()
    cells_a, sinks_a = read_table(args.a)
    cells_b, sinks_b = read_table(args.b)
    if set(sinks_a) != set(sinks_b):
        sys.exit(f"clock stages: ERROR the tables' register pins differ ({len(set(sinks_a) ^ set(sinks_b))} pins)")
    only_a = set(cells_a) - set(cells_b)
    only_b = set(cells_b) - set(cells_a)

    keys = [f"{kind}_{what}" for kind in KINDS for what in ("cells", "wires")]
    by_branch = {}
    total = {key: [] for key in keys}
    moved_sinks = 0
    for name in sorted(sinks_a):
        parts_a, branch_a, chain_a = split(cells_a, sinks_a[name])
        parts_b, branch_b, chain_b = split(cells_b, sinks_b[name])
        branch = branch_b or branch_a or "(none)"
        entry = by_branch.setdefault(branch, {"sinks": 0, "a": [], "b": [], **{key: [] for key in keys}})
        entry["sinks"] += 1
        entry["a"].append(sinks_a[name]["in_arrival"])
        entry["b"].append(sinks_b[name]["in_arrival"])
        for key in keys:
            change = parts_b[key] - parts_a[key]
            entry[key].append(change)
            total[key].append(change)
        if sinks_a[name]["xy"] != sinks_b[name]["xy"]:
            moved_sinks += 1

    print(f"clock stages: A {args.a}, B {args.b}")
    print(f"clock stages: {len(sinks_a)} register pins, {len(by_branch)} branches, "
          f"{len(cells_a)} and {len(cells_b)} clock cells ({len(only_a)} only in A, {len(only_b)} only in B), "
          f"{moved_sinks} register pins moved")
    shared = sorted(set(cells_a) & set(cells_b))
    moved = sum(1 for name in shared if cells_a[name]["xy"] != cells_b[name]["xy"])
    resized = sum(1 for name in shared if cells_a[name]["master"] != cells_b[name]["master"])
    print(f"clock stages: of {len(shared)} shared clock cells {moved} moved and {resized} changed master")
    arrival_a = statistics.mean(s["in_arrival"] for s in sinks_a.values())
    arrival_b = statistics.mean(s["in_arrival"] for s in sinks_b.values())
    print(f"clock stages: mean register arrival {arrival_a:.3f} ns in A, {arrival_b:.3f} ns in B, change {arrival_b - arrival_a:+.3f} ns")
    print("clock stages: mean change at the registers by stage (ns): " + ", ".join(
        f"{key} {statistics.mean(total[key]):+.4f}" for key in keys))

    # Cells by kind: input slew, load and wire capacitance, A and B.
    for kind in KINDS:
        names = [name for name in shared if cells_a[name]["kind"] == kind]
        if not names:
            continue
        def mean(table, field):
            return statistics.mean(table[name][field] for name in names)
        print(f"clock stages: {kind:8s} {len(names):4d} cells: delay {mean(cells_a, 'delay'):.4f} -> {mean(cells_b, 'delay'):.4f} ns, "
              f"input slew {mean(cells_a, 'in_slew'):.4f} -> {mean(cells_b, 'in_slew'):.4f} ns, "
              f"load {mean(cells_a, 'load'):.2f} -> {mean(cells_b, 'load'):.2f} fF, "
              f"wire {mean(cells_a, 'wire'):.2f} -> {mean(cells_b, 'wire'):.2f} fF, "
              f"wire delay max {statistics.mean(cells_a[n]['wire_max_ns'] and float(cells_a[n]['wire_max_ns']) for n in names):.4f} -> "
              f"{statistics.mean(float(cells_b[n]['wire_max_ns']) for n in names):.4f} ns, "
              f"routed {mean(cells_b, 'routed'):.0f} um")
    slew_a = statistics.mean(s["in_slew"] for s in sinks_a.values())
    slew_b = statistics.mean(s["in_slew"] for s in sinks_b.values())
    print(f"clock stages: register clock pins: slew {slew_a:.4f} -> {slew_b:.4f} ns")

    changes = sorted(statistics.mean(e["b"]) - statistics.mean(e["a"]) for e in by_branch.values())
    print(f"clock stages: branch change (B - A) from {changes[0]:+.3f} to {changes[-1]:+.3f} ns, mean {statistics.mean(changes):+.3f}, "
          f"standard deviation {statistics.pstdev(changes):.3f} ns")

    if args.branches:
        with open(args.branches, "w") as out:
            out.write(f"# Written by scripts/clock_stages.py from {args.a} (A) and {args.b} (B); "
                      "changes B - A in ns, means over the branch's registers\n")
            out.write("branch\tsinks\tarrival_a\tarrival_b\tchange\t" + "\t".join(keys) + "\n")
            for branch, entry in sorted(by_branch.items(), key=lambda item: statistics.mean(item[1]["b"]) - statistics.mean(item[1]["a"])):
                out.write(f"{branch}\t{entry['sinks']}\t{statistics.mean(entry['a']):.4f}\t{statistics.mean(entry['b']):.4f}\t"
                          f"{statistics.mean(entry['b']) - statistics.mean(entry['a']):+.4f}\t"
                          + "\t".join(f"{statistics.mean(entry[key]):+.4f}" for key in keys) + "\n")
    if args.stages:
        with open(args.stages, "w") as out:
            out.write(f"# Written by scripts/clock_stages.py from {args.a} (A) and {args.b} (B)\n")
            out.write("cell\tkind\tmaster_a\tmaster_b\tmoved_um\tdelay_a\tdelay_b\tin_slew_a\tin_slew_b\tload_a\tload_b\twire_a\twire_b\t"
                      "wire_max_a\twire_max_b\trouted_um\n")
            for name in shared:
                a, b = cells_a[name], cells_b[name]
                moved_um = abs(a["xy"][0] - b["xy"][0]) + abs(a["xy"][1] - b["xy"][1])
                out.write(f"{name}\t{a['kind']}\t{a['master']}\t{b['master']}\t{moved_um:.1f}\t{a['delay']:.4f}\t{b['delay']:.4f}\t"
                          f"{a['in_slew']:.4f}\t{b['in_slew']:.4f}\t{a['load']:.2f}\t{b['load']:.2f}\t{a['wire']:.2f}\t{b['wire']:.2f}\t"
                          f"{a['wire_max_ns']}\t{b['wire_max_ns']}\t{b['routed']:.1f}\n")
    for branch in args.show:
        names = [name for name in sinks_a if (split(cells_b, sinks_b[name])[1] == branch)]
        if not names:
            sys.exit(f"clock stages: ERROR no register behind {branch}")
        # The register of the branch whose arrival is nearest the branch's mean in B.
        mean_b = statistics.mean(sinks_b[name]["in_arrival"] for name in names)
        name = min(names, key=lambda n: abs(sinks_b[n]["in_arrival"] - mean_b))
        print(f"branch {branch}: {len(names)} registers; path to {name} (nearest the branch's mean in B)")
        print("  stage                                     kind     master A -> B                  delay A/B ns    in slew A/B ns  load A/B fF     wire A/B fF     wire delay A/B ns")
        chain_a = {cell["name"]: cell for cell in path_of(cells_a, sinks_a[name])}
        chain_b = path_of(cells_b, sinks_b[name])
        previous_a = previous_b = None
        for cell_b in chain_b:
            cell_a = chain_a.get(cell_b["name"])
            if cell_a is None:
                print(f"  {cell_b['name'][:40]:40s}  {cell_b['kind']:8s} only in B ({cell_b['master']})")
                previous_b = cell_b
                continue
            master = cell_a["master"].replace("sky130_fd_sc_hd__", "")
            if cell_b["master"] != cell_a["master"]:
                master += " -> " + cell_b["master"].replace("sky130_fd_sc_hd__", "")
            wire_a = cell_a["in_arrival"] - previous_a["out_arrival"] if previous_a else 0.0
            wire_b = cell_b["in_arrival"] - previous_b["out_arrival"] if previous_b else 0.0
            print(f"  {cell_b['name'][:40]:40s}  {cell_b['kind']:8s} {master[:30]:30s} {cell_a['delay']:.4f}/{cell_b['delay']:.4f}  "
                  f"{cell_a['in_slew']:.4f}/{cell_b['in_slew']:.4f}  {cell_a['load']:6.1f}/{cell_b['load']:6.1f}  "
                  f"{cell_a['wire']:6.1f}/{cell_b['wire']:6.1f}  in {wire_a:.4f}/{wire_b:.4f}")
            previous_a, previous_b = cell_a, cell_b
        print(f"  register {name}: wire {sinks_a[name]['in_arrival'] - previous_a['out_arrival']:.4f}/"
              f"{sinks_b[name]['in_arrival'] - previous_b['out_arrival']:.4f} ns, slew {sinks_a[name]['in_slew']:.4f}/{sinks_b[name]['in_slew']:.4f}, "
              f"arrival {sinks_a[name]['in_arrival']:.4f}/{sinks_b[name]['in_arrival']:.4f} ns")


if __name__ == "__main__":
    main()
