import re
import sys
from pathlib import Path

STAGES = ["final", "eco", "route", "groute", "clock", "stitch", "scan", "place"]
SLACK_LINE = re.compile(
    r"^(\w+): (\S+) setup worst slack (-?[\d.]+) ns, tns (-?[\d.]+) ns, hold worst slack (-?[\d.]+) ns$")
VIOLATIONS = re.compile(r"Number of violations = (\d+)")
DRIVE_LINE = re.compile(r"^final: slew (\d+) pins over, capacitance (\d+) pins over$")
# Levels whose final stage reports slew and load on its extracted wires.
DRIVE_LEVELS = ("trf_top", "trf_lane")
# The line that each level's ECO stage always prints: the lane's account of
# what it changed, and what the top found on its extracted routes.
ECO_LINES = {
    "trf_lane": re.compile(
        r"^eco: (?:nothing to repair, no cell or net changed|"
        r"\d+ cells added, \d+ resized, \d+ moved, \d+ removed, \d+ nets routed again, (\d+) antenna nets)$"),
    "trf_top": re.compile(r"^eco: \d+ pins over slew, \d+ over capacitance, \d+ ends miss setup, \d+ miss hold on the routed wires$"),
}
REROUTED = re.compile(r"^eco: .*\b(\d+) nets routed again\b")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def last_stage(build, level):
    for stage in STAGES:
        if (build / level / f"{stage}.odb").exists():
            return stage
    return None


def check_eco(build, level, misses, notes):
    """Reads the ECO stage's log and returns the router's counts from it."""
    log = build / level / "logs" / "eco.log"
    if not log.exists():
        misses.append((f"flow-{level}-eco", f"{log} is missing"))
        return []
    lines = [line.strip() for line in log.read_text().splitlines()]
    summaries = [match for match in map(ECO_LINES[level].match, lines) if match]
    if not summaries:
        misses.append((f"flow-{level}-eco", f"no summary line in {log}"))
        return []
    notes.append(f"{level} eco: {summaries[-1].group(0)[len('eco: '):]}")
    antennas = summaries[-1].groups()[0] if summaries[-1].groups() else None
    if antennas is not None and int(antennas) > 0:
        misses.append((f"flow-{level}-eco-antenna", f"{antennas} nets over an antenna ratio"))
    counts = VIOLATIONS.findall("\n".join(lines))
    rerouted = [int(match.group(1)) for match in map(REROUTED.match, lines) if match]
    if any(rerouted) and not counts:
        misses.append((f"flow-{level}-eco", f"nets routed again but no violation count in {log}"))
    return counts


def check_level(build, level, misses, notes):
    stage = last_stage(build, level)
    if stage is None:
        misses.append((f"flow-{level}-missing", "no stage database"))
        return
    log = build / level / "logs" / f"{stage}.log"
    if not log.exists():
        misses.append((f"flow-{level}-{stage}-log", f"{log} is missing"))
        return
    slack_lines = 0
    for line in log.read_text().splitlines():
        match = SLACK_LINE.match(line.strip())
        if not match or match.group(1) != stage:
            continue
        slack_lines += 1
        corner = match.group(2)
        setup = float(match.group(3))
        hold = float(match.group(5))
        notes.append(f"{level} {stage} {corner}: setup {setup:+.3f} ns, hold {hold:+.3f} ns")
        if setup < 0:
            misses.append((f"flow-{level}-{stage}-setup-{corner}", f"setup {setup:+.3f} ns"))
        if hold < 0:
            misses.append((f"flow-{level}-{stage}-hold-{corner}", f"hold {hold:+.3f} ns"))
    if slack_lines == 0:
        misses.append((f"flow-{level}-{stage}-slack", f"no slack line in {log}"))
    if stage in ("route", "eco", "final"):
        route_log = build / level / "logs" / "route.log"
        counts = VIOLATIONS.findall(route_log.read_text()) if route_log.exists() else []
        # A level's ECO stage routes again only when it changes something,
        # and then its last count stands.
        if stage != "route":
            counts += check_eco(build, level, misses, notes)
        if not counts:
            misses.append((f"flow-{level}-drc", f"no violation count in {route_log}"))
        elif int(counts[-1]) > 0:
            misses.append((f"flow-{level}-drc", f"{counts[-1]} router violations"))
        else:
            notes.append(f"{level} route: 0 router violations")
    else:
        notes.append(f"{level} stops at {stage}: not routed")
    if stage == "final" and level in DRIVE_LEVELS:
        drives = [DRIVE_LINE.match(line.strip()) for line in log.read_text().splitlines()]
        drives = [match for match in drives if match]
        if not drives:
            misses.append((f"flow-{level}-final-drive", f"no slew line in {log}"))
        else:
            slews, caps = int(drives[-1].group(1)), int(drives[-1].group(2))
            if slews or caps:
                misses.append((f"flow-{level}-final-drive", f"{slews} pins over slew, {caps} over capacitance"))
            else:
                notes.append(f"{level} final: no pin over the slew or capacitance limit")


def main():
    build = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build")
    pending = pending_keys(Path(sys.argv[2]) if len(sys.argv) > 2 else Path("tb/pending"))
    misses = []
    notes = []
    for level in ("trf_lane", "trf_top"):
        check_level(build, level, misses, notes)
    for note in notes:
        print(note)
    failed = 0
    listed = 0
    for key, figure in misses:
        if key in pending:
            print(f"listed miss {key}: {figure}")
            listed += 1
        else:
            print(f"FAIL {key}: {figure}")
            failed += 1
    missed_keys = {key for key, _ in misses}
    for key in sorted(pending):
        if key.startswith("flow-") and key not in missed_keys:
            print(f"FAIL {key} stands in tb/pending but nothing fails under it")
            failed += 1
    print(f"{listed} listed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
