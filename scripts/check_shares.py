#!/usr/bin/env python3
"""SLVT share of instances and hold-buffer share of cell area of a placed or routed level."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SLVT_LIMIT_PCT = 35.0
HOLD_LIMIT_PCT = 7.0
HOLD_NAME = r"hold\d+"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
SRAM_NAMES = re.compile(r"^fakeram")
KIT_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")
GROUPS = ("crossing", "sram", "scan", "other")


class CheckError(Exception):
    pass


# LEF: class, size and pins of every cell and macro

def read_lef(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"class": "", "area": None, "pins": {}}
                cells[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif key == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE":
                try:
                    macro["area"] = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: unparsed SIZE line")
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
    return cells


# DEF: components, nets and ports

def def_statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
    if match is None:
        raise CheckError(f"no {section} section")
    for statement in match.group(1).split(";"):
        words = statement.split()
        if words:
            if words[0] != "-":
                raise CheckError(f"unparsed {section} entry: {' '.join(words[:6])}")
            yield words[1:]


def read_def(path):
    text = Path(path).read_text()
    design = {"insts": {}, "ports": {}, "nets": defaultdict(list)}
    for words in def_statements(text, "COMPONENTS"):
        design["insts"][words[0]] = words[1]
    for words in def_statements(text, "PINS"):
        direction = "INPUT"
        if "DIRECTION" in words:
            direction = words[words.index("DIRECTION") + 1]
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        design["ports"][words[0]] = direction
    for words in def_statements(text, "NETS"):
        net = words[0]
        position = 1
        while position < len(words) and words[position] == "(":
            if position + 3 >= len(words) or words[position + 3] != ")":
                raise CheckError(f"unparsed connection in net {net}")
            owner, pin = words[position + 1], words[position + 2]
            design["nets"][net].append((None if owner == "PIN" else owner, pin))
            position += 4
        if position < len(words) and words[position] != "+":
            raise CheckError(f"unparsed net {net} at {words[position]}")
    return design


# Verilog: a flat netlist as written by the router

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def net_name(tokens):
    if len(tokens) == 1:
        return tokens[0].lstrip("\\")
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
        return f"{tokens[0].lstrip(chr(92))}[{tokens[2]}]"
    return None


def read_verilog(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    design = {"insts": {}, "ports": {}, "nets": defaultdict(list)}
    aliases = {}
    modules = 0
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens == ["endmodule"]:
            continue
        if tokens[0] == "endmodule":
            tokens = tokens[1:]
        head = tokens[0]
        if head == "module":
            modules += 1
            if modules > 1:
                raise CheckError("more than one module: give a flat netlist")
        elif head in ("input", "output", "inout"):
            names = tokens[1:]
            width = None
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in (n.lstrip("\\") for n in names if n != ","):
                if width is None:
                    design["ports"][name] = head.upper()
                else:
                    low, high = sorted(width)
                    for bit in range(low, high + 1):
                        design["ports"][f"{name}[{bit}]"] = head.upper()
        elif head == "wire":
            continue
        elif head == "assign":
            equal = tokens.index("=")
            left, right = net_name(tokens[1:equal]), net_name(tokens[equal + 1:])
            if left is None or (right is None and not re.fullmatch(r"\d+'[bB][01]", tokens[-1])):
                raise CheckError(f"unparsed assign: {' '.join(tokens)}")
            if right is not None:
                aliases[left] = right
        elif len(tokens) > 3 and tokens[2] == "(":
            cell, instance = head, tokens[1].lstrip("\\")
            design["insts"][instance] = cell
            body = tokens[3:-1]
            position = 0
            while position < len(body):
                if position and body[position] == "," and position + 1 < len(body):
                    position += 1
                elif position:
                    raise CheckError(f"unparsed pin list of {instance}")
                if body[position] != "." or body[position + 2] != "(":
                    raise CheckError(f"unparsed pin list of {instance}")
                pin = body[position + 1]
                close = body.index(")", position + 3)
                inner = body[position + 3:close]
                position = close + 1
                if not inner or re.fullmatch(r"\d+'[bB][01]", inner[0]):
                    continue
                name = net_name(inner)
                if name is None:
                    raise CheckError(f"unparsed connection {instance}.{pin}: {' '.join(inner)}")
                design["nets"][name].append((instance, pin))
        else:
            raise CheckError(f"unparsed statement: {' '.join(tokens[:8])}")

    # ports join their nets, directly or through an assign
    for port in design["ports"]:
        design["nets"][port].append((None, port))
    for left, right in aliases.items():
        while right in aliases:
            right = aliases[right]
        design["nets"][right].extend(design["nets"].pop(left, []))
    return design


# connectivity

class Netlist:
    def __init__(self, design, cells):
        self.cells = cells
        self.insts = design["insts"]
        self.ports = design["ports"]
        self.inputs = defaultdict(dict)
        self.outputs = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        missing = sorted({c for c in self.insts.values() if c not in cells})
        if missing:
            raise CheckError(f"{len(missing)} cells not in the LEFs, first {missing[:5]}")
        for net, pins in design["nets"].items():
            for owner, pin in pins:
                if owner is None:
                    direction = self.ports.get(pin)
                    if direction is None:
                        raise CheckError(f"net {net} names an unknown port {pin}")
                    if direction == "INPUT":
                        self.driver[net] = (None, pin)
                    else:
                        self.loads[net].append((None, pin))
                    continue
                cell = self.insts.get(owner)
                if cell is None:
                    raise CheckError(f"net {net} names an unknown instance {owner}")
                info = cells[cell]["pins"].get(pin)
                if info is None:
                    raise CheckError(f"{cell} has no pin {pin}")
                if info["use"] in ("POWER", "GROUND"):
                    continue
                if info["direction"] == "OUTPUT":
                    self.driver[net] = (owner, pin)
                    self.outputs[owner][pin] = net
                else:
                    self.loads[net].append((owner, pin))
                    self.inputs[owner][pin] = net
        self.clock_pin = {}
        for instance, cell in self.insts.items():
            pin = self.find_clock_pin(cell)
            if pin is not None:
                self.clock_pin[instance] = pin
        self.roots = {}
        self.start_memo = {}
        self.end_memo = {}

    def find_clock_pin(self, cell):
        pins = self.cells[cell]["pins"]
        for pin, info in pins.items():
            if info["use"] == "CLOCK":
                return pin
        if self.cells[cell]["class"].startswith("BLOCK"):
            for pin in ("clk", "CLK"):
                if pin in pins:
                    return pin
        return None

    def is_sram(self, instance):
        return bool(SRAM_NAMES.match(self.insts[instance]))

    def passes(self, instance):
        # a buffer or an inverter: one signal input, one output
        return (instance not in self.clock_pin and len(self.inputs[instance]) == 1
                and len(self.outputs[instance]) == 1)

    def clock_root(self, instance):
        if instance in self.roots:
            return self.roots[instance]
        net = self.inputs[instance].get(self.clock_pin[instance])
        seen = set()
        root = "unclocked"
        while net is not None and net not in seen:
            seen.add(net)
            owner, pin = self.driver.get(net, (None, None))
            if owner is None:
                root = pin or "undriven"
                break
            if owner in self.clock_pin and not self.cells[self.insts[owner]]["class"].startswith("BLOCK"):
                net = self.inputs[owner].get(self.clock_pin[owner])
            elif self.passes(owner):
                net = next(iter(self.inputs[owner].values()))
            else:
                root = f"logic:{owner}"
                break
        self.roots[instance] = root
        return root

    def is_register(self, instance):
        # A partition at the top has several clocks and counts as no register.
        return instance in self.clock_pin and (
            self.is_sram(instance) or not self.cells[self.insts[instance]]["class"].startswith("BLOCK"))

    def cone(self, net, memo, leaf, children):
        """Union of leaf() over the net and every net that children() reaches from it."""
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            if expanded:
                found = set(leaf(current))
                for child in children(current):
                    found |= memo[child]
                memo[current] = frozenset(found)
                open_nets.discard(current)
                continue
            if current in open_nets:
                raise CheckError(f"combinational loop through net {current}")
            open_nets.add(current)
            stack.append((current, True))
            stack.extend((child, False) for child in children(current) if child not in memo)
        return memo[net]

    def starts(self, net):
        """Clocks of the registers whose data reaches this net."""
        def leaf(current):
            owner, _ = self.driver.get(current, (None, None))
            return {self.clock_root(owner)} if owner is not None and self.is_register(owner) else set()

        def children(current):
            owner, _ = self.driver.get(current, (None, None))
            if owner is None or owner in self.clock_pin:
                return []
            return list(self.inputs[owner].values())

        return self.cone(net, self.start_memo, leaf, children)

    def ends(self, net):
        """Clocks of the registers that this net reaches, and 'sram' for an SRAM input pin."""
        def leaf(current):
            found = set()
            for owner, pin in self.loads[current]:
                if owner is None or owner not in self.clock_pin or pin == self.clock_pin[owner]:
                    continue
                if self.is_sram(owner):
                    found.add("sram")
                if self.is_register(owner):
                    found.add(self.clock_root(owner))
            return found

        def children(current):
            nets = []
            for owner, _ in self.loads[current]:
                if owner is not None and owner not in self.clock_pin:
                    nets.extend(self.outputs[owner].values())
            return nets

        return self.cone(net, self.end_memo, leaf, children)

    def feeds_scan_in(self, net):
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads[current]:
                if owner is None:
                    continue
                if owner in self.clock_pin and pin == "SI":
                    return True
                if self.passes(owner):
                    todo.extend(self.outputs[owner].values())
        return False

    def group(self, instance):
        source = next(iter(self.inputs[instance].values()), None)
        sink = next(iter(self.outputs[instance].values()), None)
        if source is None or sink is None:
            raise CheckError(f"hold buffer {instance} is not connected")
        if self.feeds_scan_in(sink):
            return "scan"
        ends = self.ends(sink)
        if "sram" in ends:
            return "sram"
        clocks = {c for c in self.starts(source) | (ends - {"sram"}) if not c.startswith("logic:")}
        if self.starts(source) and len(clocks) > 1:
            return "crossing"
        return "other"


def kit_lefs():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return [str(Path(home) / "platforms" / "asap7" / "lef" / name) for name in KIT_LEFS]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--verilog", help="flat netlist")
    parser.add_argument("--lef", action="append", default=[],
                        help="more LEFs, such as a partition's abstract at the top")
    parser.add_argument("--no-kit-lefs", action="store_true", help="read only the --lef files")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PCT, help="percent of instances")
    parser.add_argument("--hold-limit", type=float, default=HOLD_LIMIT_PCT, help="percent of cell area")
    parser.add_argument("--hold-name", default=HOLD_NAME, help="regular expression of hold buffer names")
    args = parser.parse_args()

    try:
        lefs = ([] if args.no_kit_lefs else kit_lefs()) + args.lef
        for path in lefs + [args.def_file or args.verilog]:
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        cells = read_lef(lefs)
        design = read_def(args.def_file) if args.def_file else read_verilog(args.verilog)
        if not design["insts"]:
            raise CheckError("no instances")
        netlist = Netlist(design, cells)

        # threshold voltage of every logic cell
        vt = Counter()
        total_area = 0.0
        for instance, cell in netlist.insts.items():
            info = cells[cell]
            if info["class"].startswith("BLOCK") or info["class"] in PHYSICAL_CLASSES \
                    or PHYSICAL_NAMES.match(cell):
                continue
            if info["area"] is None:
                raise CheckError(f"{cell} has no SIZE")
            total_area += info["area"]
            match = VT_SUFFIX.search(cell)
            vt[match.group(1) if match else "other"] += 1
        logic_count = sum(vt.values())
        if logic_count == 0 or total_area == 0:
            raise CheckError("no logic cells")

        # hold buffers by where they sit
        hold_pattern = re.compile(rf"(^|[./]){args.hold_name}$")
        hold_area = Counter()
        hold_count = Counter()
        for instance, cell in netlist.insts.items():
            if hold_pattern.search(instance):
                group = netlist.group(instance)
                hold_count[group] += 1
                hold_area[group] += cells[cell]["area"]
    except (CheckError, OSError, UnicodeDecodeError, IndexError, ValueError) as error:
        print(f"check_shares: FAIL: {error}")
        print("0 passed, 1 failed")
        return 2

    slvt_pct = 100.0 * vt["SL"] / logic_count
    hold_pct = 100.0 * sum(hold_area.values()) / total_area
    print(f"{logic_count} logic instances, cell area {total_area:.1f} um2")
    for name in ("R", "L", "SL", "other"):
        if vt[name] or name != "other":
            print(f"  {name:<6} {vt[name]:>8} {100.0 * vt[name] / logic_count:6.2f}%")
    print(f"hold buffers: {sum(hold_count.values())}, {sum(hold_area.values()):.2f} um2 "
          "(a buffer counts in the first group that fits: scan, sram, crossing, other)")
    for group in GROUPS:
        print(f"  {group:<9} {hold_count[group]:>6} {hold_area[group]:9.2f} um2 "
              f"{100.0 * hold_area[group] / total_area:6.2f}%")

    failed = 0
    for name, value, limit in (("SLVT share of instances", slvt_pct, args.slvt_limit),
                               ("hold buffer share of cell area", hold_pct, args.hold_limit)):
        verdict = "pass" if value <= limit else "FAIL"
        failed += value > limit
        print(f"{verdict}: {name} {value:.2f}% (limit {limit:g}%)")
    print(f"{2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
