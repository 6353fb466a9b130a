#!/usr/bin/env python3
"""Slack of every scene and the router's violations in a level's final flow reports, against
signoff/pending."""

import argparse
import re
import sys
from pathlib import Path

from check_pending import CheckError, listed, read_pending

SCENES = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
NUMBER = r"(-?\d+(?:\.\d+)?)"

# the partition's summary: func_SS   setup WNS    -2.8 TNS     -25.5   hold WNS    18.8 TNS  0.0
CHANNEL_ROW = re.compile(rf"^(\w+_\w+)\s+setup WNS\s+{NUMBER}\s+TNS\s+{NUMBER}\s+hold WNS\s+{NUMBER}"
                         rf"\s+TNS\s+{NUMBER}\s*$")
# the top's table: func_SS  -282.6  -2878.7  -377.6  -187196.9
TOP_ROW = re.compile(rf"^(\w+_\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*$")
TOP_HEADER = re.compile(r"^scene\s+setup\s+setup_tns\s+hold\s+hold_tns\s*$")
COUNT = re.compile(r"^(router violations|wiring faults|antenna violations)\s+(\d+)\s*$")


def read_slacks(path, level):
    """Worst setup and hold slack of each scene, in ps."""
    slacks = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        if level == "mtc_channel":
            match = CHANNEL_ROW.match(line)
            if match is None:
                if re.match(r"^\S+\s+mean arrival", line):
                    continue
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
            scene, setup, _, hold, _ = match.groups()
        else:
            if TOP_HEADER.match(line):
                continue
            match = TOP_ROW.match(line)
            if match is None:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
            scene, setup, _, hold, _ = match.groups()
        slacks[scene] = (float(setup), float(hold))
    missing = [scene for scene in SCENES if scene not in slacks]
    if missing:
        raise CheckError(f"{path}: no slack of {', '.join(missing)}")
    return slacks


def count_markers(path):
    return len(re.findall(r"^\s*violation type", Path(path).read_text(), re.M))


def read_counts(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = COUNT.match(line)
        if match is None:
            raise CheckError(f"{path}: unparsed line: {line.strip()}")
        counts[match.group(1)] = int(match.group(2))
    if "router violations" not in counts:
        raise CheckError(f"{path}: no router violation count")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("mtc_channel", "mtc_top"))
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    level = args.level
    build = Path(args.build) / level
    misses = []
    lines = []
    try:
        rows = read_pending(args.pending)
        if level == "mtc_channel":
            slacks = read_slacks(build / "final" / "summary.txt", level)
            counts = read_counts(build / "route" / "checks.txt")
        else:
            slacks = read_slacks(build / "final" / "slack.rpt", level)
            counts = {}
        # The router's own report is counted at both levels, so a count that the log and the
        # report disagree on shows as a miss.
        markers = count_markers(build / "route" / "drc_final.rpt")
        counts["router violations"] = max(markers, counts.get("router violations", 0))

        for scene in SCENES:
            mode, corner = scene.split("_")
            for side, value in zip(("setup", "hold"), slacks[scene]):
                item = f"{level}:slack:{side}/{mode}/{corner}"
                if value < 0:
                    misses.append((item, f"{side} {value:.1f} ps in {scene}"))
            lines.append(f"{scene:<9} setup {slacks[scene][0]:8.1f}  hold {slacks[scene][1]:8.1f}")

        classes = {"router violations": "routing:drc", "wiring faults": "routing:wiring",
                   "antenna violations": "antenna:violations"}
        for what, count in counts.items():
            lines.append(f"{what} {count}")
            if count:
                misses.append((f"{level}:{classes[what]}", f"{count} {what}"))
    except (CheckError, OSError, ValueError) as error:
        print("\n".join(lines))
        print(f"FLOW FAIL {level}: {error}")
        return 1

    print("\n".join(lines))
    unlisted = 0
    for item, text in misses:
        row = listed(rows, item)
        if row is None:
            unlisted += 1
            print(f"FAIL  {item}: {text}, not listed in {args.pending}")
        else:
            print(f"open  {item}: {text}, listed as {row[0]}")
    if unlisted:
        print(f"FLOW FAIL {level}: {unlisted} of {len(misses)} misses not listed")
        return 1
    print(f"FLOW PASS {level}: {len(misses)} misses, all listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
