"""Holds the figures of a sign-off run to the project's own targets.

Usage: python3 scripts/check_targets.py [--build DIR] [--pending FILE]

Each target reads one figure of the last sign-off run of a level (its
report.json) or one line of the log of flat timing or of the top's clock
check. A missed target fails unless the pending list names its key, and a
listed target that is met fails too, so that the list is kept true. A
figure that can't be read fails.
"""

import argparse
import json
import re
import sys
from pathlib import Path

# key, where the figure comes from, the figure, at most or at least, bound
TARGETS = [
    ("lane-tree-power", "signoff/trf_lane/report.json", "clock_power_mw", "max", 3.0),
    ("lane-power", "signoff/trf_lane/report.json", "power_mw", "max", 14.0),
    ("block-power", "signoff/trf_top/report.json", "power_mw", "max", 124.0),
    ("flat-setup-margin", "flat/func.ss_100C_1v60.log", "flat: func ss_100C_1v60 setup worst slack", "min", 0.10),
    ("clock-skew", "trf_top/logs/check_clock.log", "clock clock-skew", "max", 0.8),
    ("tap-spread", "trf_top/logs/check_clock.log", "clock tap-spread", "max", 0.150),
]


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_figure(build, source, figure):
    path = build / source
    if not path.exists():
        raise ValueError(f"{path} is missing")
    if path.suffix == ".json":
        figures = json.loads(path.read_text()).get("figures", {})
        if figure not in figures:
            raise ValueError(f"no figure {figure} in {path}")
        return float(figures[figure])
    pattern = re.compile(rf"^{re.escape(figure)} (-?[\d.]+) ns$")
    values = [float(match.group(1)) for match in map(pattern.match, path.read_text().splitlines()) if match]
    if len(values) != 1:
        raise ValueError(f"{len(values)} lines '{figure}' in {path}")
    return values[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="tb/pending")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    pending = pending_keys(Path(arguments.pending))
    failed = 0
    for key, source, figure, sense, bound in TARGETS:
        try:
            value = read_figure(build, source, figure)
        except ValueError as error:
            print(f"FAIL {key}: {error}")
            failed += 1
            continue
        met = value <= bound if sense == "max" else value >= bound
        words = f"{figure} {value:.3f} against {'at most' if sense == 'max' else 'at least'} {bound}"
        if met and key in pending:
            print(f"FAIL {key}: {words}, met but listed in {arguments.pending}")
            failed += 1
        elif met:
            print(f"PASS {key}: {words}")
        elif key in pending:
            print(f"MISS {key}: {words}, listed in {arguments.pending}")
        else:
            print(f"FAIL {key}: {words}")
            failed += 1
    for key in sorted(pending):
        if ":" not in key and key not in [target[0] for target in TARGETS]:
            print(f"FAIL {key}: listed in {arguments.pending} but no target has this key")
            failed += 1
    print(f"targets: {failed} failed of {len(TARGETS)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
