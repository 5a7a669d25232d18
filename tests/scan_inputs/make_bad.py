import re
import sys
from collections import deque
from pathlib import Path

INSTANCE = re.compile(r"^ (?P<cell>[A-Za-z_][\w$]*) (?P<name>\\\S+ |[A-Za-z_][\w$]*) ?\((?P<body>.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(?P<pin>\w+)\((?P<net>[^(){},]*)\)")
BUFFER = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|bufinv|bufbuf)_\d+$")

# Each case edits one netlist, and gives the message that the check must print and its exit status.
CASES = {
    "data-pin": "lane",
    "logic-gate": "top",
    "scan-enable": "lane",
    "enable-source": "lane",
    "latch-enable": "top",
    "latch-through": "top",
    "truncated": "lane",
    "missing": "top",
}


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.instances = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            name = match.group("name").strip()
            pins = {item.group("pin"): item.group("net").strip() for item in CONNECTION.finditer(match.group("body"))}
            self.instances[name] = (match, pins)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))
        self.edits = {}

    def cell(self, name):
        return self.instances[name][0].group("cell")

    def pins(self, name):
        return self.instances[name][1]

    def first(self, cell_pattern):
        return next(name for name in self.instances if re.search(cell_pattern, self.cell(name)))

    def buffered(self, port):
        """The net behind the first buffer on a port."""
        name = next(name for name, pin in self.loads[port] if BUFFER.search(self.cell(name)))
        pins = self.pins(name)
        return pins.get("X", pins.get("Y"))

    def chain_head(self, port):
        """The first scan flop behind a port, through buffers."""
        queue = deque([port])
        seen = {port}
        while queue:
            net = queue.popleft()
            for name, pin in self.loads.get(net, []):
                pins = self.pins(name)
                if pin == "SCD":
                    return name
                if pin == "A" and BUFFER.search(self.cell(name)):
                    target = pins.get("X", pins.get("Y"))
                    if target not in seen:
                        seen.add(target)
                        queue.append(target)
        raise SystemExit(f"no scan flop behind {port}")

    def connect(self, name, pin, net):
        self.edits.setdefault(name, {})[pin] = net

    def write(self, path):
        pieces = []
        position = 0
        for name, changes in sorted(self.edits.items(), key=lambda item: self.instances[item[0]][0].start()):
            match = self.instances[name][0]
            pieces.append(self.text[position:match.start("body")])

            def replace(item):
                net = changes.get(item.group("pin"))
                if net is None:
                    return item.group()
                return f".{item.group('pin')}({net} )" if net.startswith("\\") else f".{item.group('pin')}({net})"

            pieces.append(CONNECTION.sub(replace, match.group("body")))
            position = match.end("body")
        pieces.append(self.text[position:])
        Path(path).write_text("".join(pieces))


def main():
    case, top_path, lane_path, folder = sys.argv[1:5]
    if case not in CASES:
        raise SystemExit(f"unknown case {case}; cases: {' '.join(CASES)}")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("trf_top.v", "trf_lane.v"):
        (folder / name).unlink(missing_ok=True)
    edited = Netlist(top_path if CASES[case] == "top" else lane_path)
    status = 1

    if case == "data-pin":
        flop = edited.chain_head("scan_in[0]")
        pins = edited.pins(flop)
        edited.connect(flop, "D", pins["SCD"])
        edited.connect(flop, "SCD", pins["D"])
        expect = f"reaches D of {flop} ({edited.cell(flop)}), a scan flop pin other than scan data"
    elif case == "logic-gate":
        gate = edited.first(r"__nand2_1$")
        edited.connect(gate, "A", edited.buffered("scan_in[3]"))
        expect = f"reaches A of {gate} ({edited.cell(gate)}), an input of a logic gate"
    elif case == "scan-enable":
        flop = edited.chain_head("scan_in[1]")
        edited.connect(flop, "SCE", edited.pins(flop)["SCD"])
        expect = f"reaches SCE of {flop} ({edited.cell(flop)}), its scan enable"
    elif case == "enable-source":
        flop = edited.chain_head("scan_in[0]")
        edited.connect(flop, "SCE", "rst_n")
        expect = f"SCE of u_lane0/{flop} is not driven by the lane's scan_en, comes from port rst_n"
    elif case == "latch-enable":
        latch = edited.first(r"__dlxtn_\d$")
        edited.connect(latch, "GATE_N", edited.buffered("scan_in[2]"))
        expect = f"reaches GATE_N of {latch} ({edited.cell(latch)}), a latch pin other than data"
    elif case == "latch-through":
        # A lock-up latch moved onto a scan input is still a clean path, so this copy must pass.
        latch = edited.first(r"__dlxtn_\d$")
        edited.connect(latch, "D", edited.buffered("scan_in[0]"))
        expect = "all scan data pins"
        status = 0
    elif case == "truncated":
        edited.text = edited.text[:len(edited.text) // 2]
        expect = "cannot check"
    else:
        expect = "cannot read netlist"

    if case != "missing":
        edited.write(folder / ("trf_top.v" if CASES[case] == "top" else "trf_lane.v"))
    other = "trf_lane.v" if CASES[case] == "top" else "trf_top.v"
    (folder / other).symlink_to(Path(lane_path if CASES[case] == "top" else top_path).resolve())
    (folder / "expect").write_text(expect + "\n")
    (folder / "status").write_text(f"{status}\n")
    print(f"{case}: {', '.join(f'{name} {sorted(pins.items())}' for name, pins in edited.edits.items()) or 'no edit'}")


if __name__ == "__main__":
    main()
