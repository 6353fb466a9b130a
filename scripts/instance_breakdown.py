#!/usr/bin/env python3
"""Placed logic instances of a level's DEF by kind, against its synthesized netlist."""

import argparse
import re
import sys

# name prefixes of the cells that the flow adds, in the order they are tried
KINDS = [
    ("port buffers", re.compile(r"^(input|output|port_buffer)\d*$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|cts_|delaybuf)")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("timing repair", re.compile(r"^(rebuffer|split|gate_clone|clone)\d+$")),
    ("repeaters for slew, load and length", re.compile(r"^(load_slew|max_cap|max_length|wire|repeater)\d+$")),
    ("scan lockup latches", re.compile(r"^lockup_")),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def components(path):
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if inside:
                found = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    yield found.group(1), found.group(2)
    raise SystemExit(f"no COMPONENTS section in {path}")


def synthesized(path):
    count = 0
    with open(path) as stream:
        for line in stream:
            if re.match(r"^\s*[A-Za-z0-9_]+_ASAP7_75t_\w+\s", line):
                count += 1
    if not count:
        raise SystemExit(f"no cell found in {path}")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--macros", default="mtc_channel,fakeram_256x128")
    args = parser.parse_args()

    macros = set(args.macros.split(","))
    counts = {name: 0 for name, _ in KINDS}
    counts["synthesized cells and their resized copies"] = 0
    physical = 0
    macro_count = 0
    for name, master in components(args.def_file):
        if master in macros:
            macro_count += 1
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        plain = name.replace("\\", "")
        for kind, pattern in KINDS:
            if pattern.match(plain):
                counts[kind] += 1
                break
        else:
            counts["synthesized cells and their resized copies"] += 1
    total = sum(counts.values())
    synth = synthesized(args.netlist)
    if total == 0:
        raise SystemExit("no logic instance in the DEF")
    print(f"{'kind':44s} {'instances':>10s}")
    for kind, count in counts.items():
        print(f"{kind:44s} {count:10d}")
    print(f"{'placed logic instances':44s} {total:10d}")
    print(f"{'synthesized cells':44s} {synth:10d}")
    print(f"{'macros (not counted)':44s} {macro_count:10d}")
    print(f"{'physical cells (not counted)':44s} {physical:10d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
