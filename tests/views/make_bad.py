import re
import shutil
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
HEADER = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')

# Each case spoils one view of the top and gives the line that the check must print for it.
CASES = {
    "setup-scaled": ("ss_100C_1v60", r"^ss_100C_1v60 +cand_data\[63:0\] .*FAIL: worst setup"),
    "arc-missing": ("ff_n40C_1v95", r"^ff_n40C_1v95 +fit_valid .*FAIL: .*fit_valid (rise|fall) has no clock-to-output arc"),
    "corner-swapped": ("ff_n40C_1v95", r"^ff_n40C_1v95 +FAIL: .*not at corner ff_n40C_1v95"),
}


def timing_groups(lines):
    """(first line, last line, pin, timing type) of every timing group."""
    stack = []
    found = []
    for number, line in enumerate(lines):
        header = HEADER.match(line)
        if header:
            stack.append({"kind": header.group(1), "name": header.group(2), "start": number})
        elif "timing_type" in line and stack and stack[-1]["kind"] == "timing":
            stack[-1]["type"] = line.split(":")[1].strip(" ;\n")
        for _ in range(line.count("}")):
            group = stack.pop()
            if group["kind"] == "timing":
                pin = next((item["name"] for item in reversed(stack) if item["kind"] == "pin"), None)
                found.append((group["start"], number, pin, group.get("type")))
    if stack:
        raise SystemExit("unbalanced braces in the view")
    return found


def scale_setup(lines, group, factor):
    """Scales every setup table of the bits of one port group."""
    edited = 0
    for first, last, pin, kind in timing_groups(lines):
        if kind != "setup_rising" or re.sub(r"\[\d+\]$", "", pin or "") != group:
            continue
        for number in range(first, last + 1):
            if "values" in lines[number] or lines[number].lstrip().startswith('"'):
                lines[number] = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(
                    lambda value: f"{float(value.group()) * factor:.5f}", quoted.group()), lines[number])
                edited += 1
    return edited


def drop_arcs(lines, port, kind):
    """Removes every timing group of one type from one pin."""
    dropped = set()
    for first, last, pin, found in timing_groups(lines):
        if pin == port and found == kind:
            dropped.update(range(first, last + 1))
    lines[:] = [line for number, line in enumerate(lines) if number not in dropped]
    return len(dropped)


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in CASES:
        raise SystemExit(f"usage: make_bad.py {{{'|'.join(CASES)}}} SS_VIEW FF_VIEW FOLDER")
    case, slow, fast, folder = sys.argv[1:]
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    views = {"ss_100C_1v60": Path(slow), "ff_n40C_1v95": Path(fast)}
    corner, expect = CASES[case]
    for path in views.values():
        shutil.copyfile(path, folder / path.name)
    target = folder / views[corner].name
    lines = target.read_text().splitlines(keepends=True)
    if case == "setup-scaled":
        changed = scale_setup(lines, "cand_data", 1.2)
    elif case == "arc-missing":
        changed = drop_arcs(lines, "fit_valid", "rising_edge")
    else:
        shutil.copyfile(views["ss_100C_1v60"], target)
        lines = target.read_text().splitlines(keepends=True)
        changed = len(lines)
    if not changed:
        raise SystemExit(f"{case}: nothing to edit in {views[corner]}")
    target.write_text("".join(lines))
    (folder / "expect").write_text(expect + "\n")
    print(f"{case}: {target}, {changed} lines edited")


if __name__ == "__main__":
    main()
