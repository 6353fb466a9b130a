#!/usr/bin/env python3
"""Check a level's DEF and flow settings against the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

CHANNEL_MAX_UM = 12.0
ASPECT = 1.6
ASPECT_RANGE = (1.59, 1.61)
START_UTILIZATION = 0.66
PIN_ORDER = ("tap", "xtrig", "ch_clk", "ch_rst_n")
# The top's readout pins sit on M7 over the inner edges of P1 and P2 for up to this far.
SOUTH_CORNER_CLEAR_UM = 10.0
LAYER_LIMITS = {"top": ("M7", "M7"), "channel": ("M6", "M6")}


class CheckError(Exception):
    pass


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"unknown routing layer {name}")
    return int(match.group(1))


def unescape(name):
    return name.replace("\\", "")


# LEF: sizes, classes and pin directions of the cells and macros

def read_lef(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        macro = None
        pin = None
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro = {"class": None, "size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
                if macro["size"] is None or macro["class"] is None:
                    raise CheckError(f"{path}:{number}: macro {words[1]} has no size or class")
                macro = None
    return macros


# DEF: the statements that a placed design holds; anything else is an error

def def_statements(text, path):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        for word in line.split():
            if word.startswith("#"):
                break
            tokens.append((word, number))
    statement = []
    for word, number in tokens:
        statement.append((word, number))
        if word == ";":
            yield statement
            statement = []
        elif len(statement) == 1 and word == "END":
            continue
        elif len(statement) == 2 and statement[0][0] == "END":
            yield statement
            statement = []
    if statement:
        raise CheckError(f"{path}:{statement[0][1]}: statement not closed")


def parse_def(path):
    text = Path(path).read_text()
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": set()}
    section = None
    header = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY"}
    sections = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "PROPERTYDEFINITIONS",
                "NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS", "FILLS", "COMPONENTMASKSHIFT"}
    for statement in def_statements(text, path):
        words = [w for w, _ in statement]
        line = statement[0][1]
        where = f"{path}:{line}"
        if words[0] == "END":
            if words[1] == "DESIGN":
                section = "done"
            elif words[1] == section:
                section = None
            else:
                raise CheckError(f"{where}: END {words[1]} outside its section")
            continue
        if section is None:
            if words[0] in sections:
                section = words[0]
            elif words[0] in header:
                read_header(design, words, where)
            else:
                raise CheckError(f"{where}: unparsed statement {' '.join(words[:4])}")
        elif section == "COMPONENTS":
            read_component(design, words, where)
        elif section == "PINS":
            read_pin(design, words, where)
        elif section == "NETS":
            read_net(design, words, where)
        elif section == "SPECIALNETS":
            for i, word in enumerate(words):
                if word in ("+", "NEW") and i + 2 < len(words) and words[i + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                    design["special_layers"].add(words[i + 2])
                elif word == "NEW" and i + 1 < len(words):
                    design["special_layers"].add(words[i + 1])
        elif section in sections:
            if words[0] != "-" and section not in ("PROPERTYDEFINITIONS",):
                raise CheckError(f"{where}: unparsed statement in {section}")
        else:
            raise CheckError(f"{where}: text after END DESIGN")
    if section != "done":
        raise CheckError(f"{path}: no END DESIGN")
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    design["special_layers"] = {layer for layer in design["special_layers"] if re.fullmatch(r"M\d+", layer)}
    return design


def read_header(design, words, where):
    if words[0] == "UNITS":
        design["units"] = float(words[3])
    elif words[0] == "DIEAREA":
        points = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
        if len(points) != 4:
            raise CheckError(f"{where}: die area is not a rectangle")
        design["die"] = tuple(points)
    elif words[0] == "ROW":
        x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
        design["rows"].append((x, y, x + count * step))


def read_component(design, words, where):
    if words[0] != "-" or len(words) < 4:
        raise CheckError(f"{where}: unparsed component")
    component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
    i = 3
    while i < len(words) and words[i] != ";":
        if words[i] != "+":
            raise CheckError(f"{where}: unparsed component field {words[i]}")
        key = words[i + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            component.update(status=key, x=float(words[i + 3]), y=float(words[i + 4]), orient=words[i + 6])
            i += 7
        elif key == "UNPLACED":
            component["status"] = key
            i += 2
        elif key in ("SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "EEQMASTER", "REGION", "PROPERTY"):
            i += 2
            while i < len(words) and words[i] not in ("+", ";"):
                i += 1
        else:
            raise CheckError(f"{where}: unparsed component field {key}")
    design["components"][unescape(words[1])] = component


def orient_point(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_pin(design, words, where):
    if words[0] != "-":
        raise CheckError(f"{where}: unparsed pin")
    pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
    shapes = []
    i = 2
    while i < len(words) and words[i] != ";":
        if words[i] != "+":
            raise CheckError(f"{where}: unparsed pin field {words[i]}")
        key = words[i + 1]
        if key == "NET":
            pin["net"] = unescape(words[i + 2])
            i += 3
        elif key == "SPECIAL":
            i += 2
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[i + 2]
            i += 3
        elif key == "PORT":
            shapes = []
            i += 2
        elif key == "LAYER":
            j = i + 3 if words[i + 3] != "MASK" else i + 5
            if words[j] != "(" or words[j + 3] != ")" or words[j + 4] != "(" or words[j + 7] != ")":
                raise CheckError(f"{where}: unparsed pin shape")
            numbers = [float(words[j + 1]), float(words[j + 2]), float(words[j + 5]), float(words[j + 6])]
            shapes.append((words[i + 2], numbers))
            i = j + 8
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y, orient = float(words[i + 3]), float(words[i + 4]), words[i + 6]
            for layer, (x0, y0, x1, y1) in shapes:
                ax, ay = orient_point(orient, x0, y0)
                bx, by = orient_point(orient, x1, y1)
                pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
            shapes = []
            i += 7
        else:
            raise CheckError(f"{where}: unparsed pin field {key}")
    if shapes:
        raise CheckError(f"{where}: pin {words[1]} has a shape without placement")
    design["pins"][unescape(words[1])] = pin


def read_net(design, words, where):
    if words[0] != "-":
        raise CheckError(f"{where}: unparsed net")
    connections = []
    i = 2
    while i < len(words) and words[i] not in ("+", ";"):
        if words[i] != "(" or words[i + 3] != ")":
            raise CheckError(f"{where}: unparsed net connection")
        connections.append((unescape(words[i + 1]), unescape(words[i + 2])))
        i += 4
    design["nets"][unescape(words[1])] = connections


# settings: plain 'set name value' lines

def read_settings(path):
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(-?[\d.]+)", stripped)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed setting: {stripped}")
        values[match.group(1)] = float(match.group(2))
    return values


def flow_layers(flow_dir):
    signal, supply = [], []
    for path in sorted(Path(flow_dir).glob("*.tcl")):
        for line in path.read_text().splitlines():
            for match in re.finditer(r"-(?:signal|clock)\s+(M\d+)-(M\d+)", line):
                if "set_routing_layers" in line:
                    signal.append((path.name, match.group(2)))
            match = re.search(r"define_pdn_grid\b.*-pins\s+\{?\s*([\w ]+?)\s*\}?(\s|$)", line)
            if match:
                supply.extend((path.name, layer) for layer in match.group(1).split())
    return signal, supply


# checks

class Report:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)


def box_of(design, macros, name):
    component = design["components"][name]
    width, height = macros[component["master"]]["size"]
    units = design["units"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def pin_box(design, name):
    pin = design["pins"][name]
    if not pin["shapes"]:
        raise CheckError(f"pin {name} is not placed")
    units = design["units"]
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    return layer, (x0 / units, y0 / units, x1 / units, y1 / units)


def pin_side(design, name):
    layer, (x0, y0, x1, y1) = pin_box(design, name)
    units = design["units"]
    dx0, dy0, dx1, dy1 = (v / units for v in design["die"])
    tolerance = 0.001
    if abs(y0 - dy0) < tolerance:
        return "south"
    if abs(y1 - dy1) < tolerance:
        return "north"
    if abs(x0 - dx0) < tolerance:
        return "west"
    if abs(x1 - dx1) < tolerance:
        return "east"
    return "inside"


def pin_x(design, name):
    _, (x0, _, x1, _) = pin_box(design, name)
    return (x0 + x1) / 2


def check_layers(report, design, level, flow_dir):
    signal_limit, supply_layer = LAYER_LIMITS[level]
    for name, pin in design["pins"].items():
        for layer, _ in pin["shapes"]:
            if pin["use"] in ("POWER", "GROUND"):
                report.check(layer == supply_layer, f"supply pin {name} on {layer}, not {supply_layer}")
            else:
                report.check(layer_number(layer) <= layer_number(signal_limit),
                             f"pin {name} on {layer}, above {signal_limit}")
    supplies = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    report.check(len(supplies) >= 2, "no supply pins")
    for layer in design["special_layers"]:
        report.check(layer_number(layer) <= layer_number(supply_layer), f"supply wiring on {layer}, above {supply_layer}")
    if flow_dir:
        signal, supply = flow_layers(flow_dir)
        report.check(bool(signal), f"no set_routing_layers in {flow_dir}")
        for script, layer in signal:
            report.check(layer_number(layer) <= layer_number(signal_limit), f"{script} routes up to {layer}, above {signal_limit}")
        report.check(bool(supply), f"no supply pin layer (define_pdn_grid -pins) in {flow_dir}")
        for script, layer in supply:
            report.check(layer == supply_layer, f"{script} puts supply pins on {layer}, not {supply_layer}")


def standard_cells(design, macros):
    for name, component in design["components"].items():
        kind = macros[component["master"]]["class"]
        if kind.startswith("CORE") and kind not in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL"):
            yield name, component


def check_keepouts(report, design, macros, halo, partition_halo=None):
    units = design["units"]
    boxes = []
    for name, c in design["components"].items():
        if macros[c["master"]]["class"].startswith("BLOCK"):
            own = partition_halo if c["master"] == "mtc_channel" and partition_halo is not None else halo
            boxes.append((box_of(design, macros, name), own))
    for name, component in standard_cells(design, macros):
        if component["x"] is None:
            report.check(False, f"cell {name} is not placed")
            continue
        width, height = macros[component["master"]]["size"]
        x0, y0 = component["x"] / units, component["y"] / units
        x1, y1 = x0 + width, y0 + height
        inside = [(b, h) for b, h in boxes if x0 < b[2] + h - 1e-6 and x1 > b[0] - h + 1e-6
                  and y0 < b[3] + h - 1e-6 and y1 > b[1] - h + 1e-6]
        report.check(not inside, f"cell {name} lies within {inside[0][1] if inside else halo} um of a macro")


def check_top(report, design, macros, settings):
    units = design["units"]
    dx0, dy0, dx1, dy1 = (v / units for v in design["die"])
    width, height = dx1 - dx0, dy1 - dy0
    report.check(ASPECT_RANGE[0] <= width / height <= ASPECT_RANGE[1],
                 f"die aspect {width / height:.3f}, outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    area_limit = settings.get("die_area_max", 0)
    report.check(width * height <= area_limit, f"die area {width * height:.0f} um2, over {area_limit:.0f} um2")

    # partitions
    partitions = {n: c for n, c in design["components"].items() if c["master"] == "mtc_channel"}
    names = [f"u_ch{n}" for n in range(4)]
    report.check(sorted(partitions) == names, f"partitions are {sorted(partitions)}, not {names}")
    if sorted(partitions) != names:
        return
    boxes = [box_of(design, macros, name) for name in names]
    strip = settings.get("south_strip", 0.0)
    for name, box in zip(names, boxes):
        report.check(partitions[name]["status"] in ("PLACED", "FIXED"), f"{name} is not placed")
        report.check(abs(box[1] - dy0 - strip) < 0.001, f"{name} does not stand on the {strip} um strip")
    report.check([b[0] for b in boxes] == sorted(b[0] for b in boxes), "partitions are not in channel order")
    for left, right, box_a, box_b in zip(names, names[1:], boxes, boxes[1:]):
        gap = box_b[0] - box_a[2]
        report.check(0 < gap <= CHANNEL_MAX_UM + 1e-6, f"channel between {left} and {right} is {gap:.3f} um")
    # A partition off the track step has its side pins off the top's tracks.
    step = settings.get("track_step", 0.0)
    report.check(step > 0, "no track_step setting")
    for name, box in zip(names, boxes):
        steps = (box[0] - dx0) / step if step > 0 else 0.5
        report.check(abs(steps - round(steps)) < 1e-4, f"{name} stands at x {box[0]:.3f} um, off the {step} um track step")

    # rows in the strip under each partition, in every channel and in both side margins
    row_height = 0.27
    spans = [("strip under " + name, box[0], box[2], dy0, box[1]) for name, box in zip(names, boxes)]
    spans += [(f"channel between {a} and {b}", box_a[2], box_b[0], box_a[1], box_a[3])
              for a, b, box_a, box_b in zip(names, names[1:], boxes, boxes[1:])]
    spans += [("west margin", dx0, boxes[0][0], boxes[0][1], boxes[0][3]),
              ("east margin", boxes[-1][2], dx1, boxes[-1][1], boxes[-1][3])]
    for label, x0, x1, y0, y1 in spans:
        found = [r for r in design["rows"] if y0 - 1e-6 <= r[1] / units and r[1] / units + row_height <= y1 + 1e-6
                 and r[0] / units < x1 and r[2] / units > x0]
        report.check(bool(found), f"no rows in the {label}")

    # SRAMs: one row, four groups of four, mirrored pairs facing across a pin channel
    srams = sorted(((box_of(design, macros, n), c["orient"], n) for n, c in design["components"].items()
                    if c["master"] == "fakeram_256x128"), key=lambda item: item[0][0])
    report.check(len(srams) == 16, f"{len(srams)} SRAMs, not 16")
    if len(srams) == 16:
        report.check(len({round(box[1], 3) for box, _, _ in srams}) == 1, "SRAMs are not in one row")
        report.check(all(box[1] >= max(b[3] for b in boxes) for box, _, _ in srams), "SRAMs overlap the partition band")
        center = (dx0 + dx1) / 2
        for group in range(4):
            members = srams[4 * group:4 * group + 4]
            orients = [orient for _, orient, _ in members]
            report.check(orients == ["FN", "N", "FN", "N"],
                         f"SRAM group {group} is {orients}, not upright mirrored pairs FN N FN N")
            channels = [members[1][0][0] - members[0][0][2], members[3][0][0] - members[2][0][2]]
            report.check(all(c > 0 for c in channels) and abs(channels[0] - channels[1]) < 0.01,
                         f"SRAM group {group} pin channels are {channels}")
            group_center = (members[0][0][0] + members[3][0][2]) / 2
            report.check((group_center < center) == (group < 2), f"SRAM group {group} is on the wrong side of the center")

    check_keepouts(report, design, macros, settings.get("macro_halo", 0.0), settings.get("partition_halo"))

    # pins
    groups = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = pin_side(design, name)
        match = re.match(r"(tap|xtrig)([0-3])_|(ch_clk|ch_rst_n)([0-3])$", name)
        if match:
            channel = int(match.group(2) or match.group(4))
            kind = match.group(1) or match.group(3)
            x = pin_x(design, name)
            report.check(side == "south", f"{name} is on the {side} edge, not the south edge")
            report.check(boxes[channel][0] <= x <= boxes[channel][2], f"{name} is not under u_ch{channel}")
            groups.setdefault(channel, []).append((x, PIN_ORDER.index(kind), name))
        elif name.startswith("rd_"):
            layer, _ = pin_box(design, name)
            x = pin_x(design, name)
            report.check(side == "south", f"{name} is on the {side} edge, not the south edge")
            report.check(layer in ("M5", "M7"), f"{name} is on {layer}, not M5 or M7")
            if not boxes[1][2] <= x <= boxes[2][0]:
                report.check(layer == "M7", f"{name} lies over a partition on {layer}, not M7")
            groups.setdefault("readout", []).append((x, 0, name))
        elif name in ("cap_clk", "cap_rst_n"):
            report.check(side == "north", f"{name} is on the {side} edge, not the north edge")
            report.check(abs(pin_x(design, name) - (dx0 + dx1) / 2) <= 0.05 * width, f"{name} is not at the north center")
        elif re.match(r"(ring_clk|ring_rst_n|ring_in_|scan_en|scan_in)", name):
            report.check(side == "west", f"{name} is on the {side} edge, not the west edge")
        elif re.match(r"(ring_out_|scan_out)", name):
            report.check(side == "east", f"{name} is on the {side} edge, not the east edge")
        else:
            report.check(False, f"pin {name} has no planned side")
    order = [0, 1, "readout", 2, 3]
    report.check(all(key in groups for key in order), "a group of south pins is missing")
    if all(key in groups for key in order):
        for west, east in zip(order, order[1:]):
            report.check(max(x for x, _, _ in groups[west]) < min(x for x, _, _ in groups[east]),
                         f"south pins of {west} and {east} are out of the controller's order")
        for channel in range(4):
            kinds = [kind for _, kind, _ in sorted(groups[channel])]
            report.check(kinds == sorted(kinds), f"channel {channel} pins are not in the order tap, xtrig, clock, reset")

    report.check(settings.get("channel_width", 99) <= CHANNEL_MAX_UM, "channel_width setting over 12 um")
    report.check(settings.get("aspect_ratio") == ASPECT, "aspect_ratio setting is not 1.6")
    report.check(settings.get("south_strip", 0) > 0, "no south strip setting")
    report.check(settings.get("macro_halo", 0) > 0, "no macro halo setting")


def check_channel(report, design, macros, utilization_too):
    units = design["units"]
    cell_area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
                    for _, c in standard_cells(design, macros))
    row_height = min((macros[c["master"]]["size"][1] for _, c in standard_cells(design, macros)), default=0)
    rows = sum((x1 - x0) / units * row_height for x0, _, x1 in design["rows"])
    report.check(rows > 0, "no rows")
    if rows > 0 and utilization_too:
        utilization = cell_area / rows
        report.check(abs(utilization - START_UTILIZATION) <= 0.01,
                     f"start utilization {100 * utilization:.1f}%, not {100 * START_UTILIZATION:.0f}% within a point")
    sides = {"south": r"(ch_clk|ch_rst_n|tap_|xtrig_)", "north": r"(lnk_|ts|ts_preset|trig_up|trig_down)",
             "west": r"(ring_clk|ring_rst_n|ring_in_|scan_en|scan_in)", "east": r"(ring_out_|scan_out)"}
    south = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = [side for side, pattern in sides.items() if re.match(pattern, name)]
        report.check(len(wanted) == 1, f"pin {name} has no planned side")
        if len(wanted) == 1:
            side = pin_side(design, name)
            report.check(side == wanted[0], f"{name} is on the {side} edge, not the {wanted[0]} edge")
            if wanted[0] == "south":
                kind = re.match(r"(tap|xtrig|ch_clk|ch_rst_n)", name).group(1)
                x = pin_x(design, name)
                south.append((x, PIN_ORDER.index(kind)))
                die_x0, die_x1 = design["die"][0] / units, design["die"][2] / units
                report.check(die_x0 + SOUTH_CORNER_CLEAR_UM <= x <= die_x1 - SOUTH_CORNER_CLEAR_UM,
                             f"{name} lies within {SOUTH_CORNER_CLEAR_UM} um of a south corner")
    kinds = [kind for _, kind in sorted(south)]
    report.check(kinds == sorted(kinds), "south pins are not in the order tap, xtrig, clock, reset")


# scan chains: from each chain's entry, through buffers and inverters, to a scan input

def scan_chains(report, design, macros, level, count):
    sinks = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port = design["pins"].get(pin)
                direction = port["direction"] if port else None
                (drivers if direction == "INPUT" else sinks).setdefault(net, []).append((inst, pin))
                continue
            master = design["components"][inst]["master"]
            direction = macros[master]["pins"].get(pin, {}).get("direction")
            if direction is None:
                raise CheckError(f"pin {pin} of {master} is not in the LEF")
            (drivers if direction == "OUTPUT" else sinks).setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def master(inst):
        return design["components"][inst]["master"] if inst != "PIN" else "PIN"

    def successors(net, chain):
        found, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks.get(current, []):
                kind = master(inst)
                if kind.startswith("SDF") and pin == "SI":
                    found.append((inst, "QN"))
                elif re.match(r"(DLL|DHL)x", kind) and pin == "D":
                    found.append((inst, "Q"))
                elif re.match(r"(BUF|INV|HB)", kind) and pin == "A":
                    out = net_of.get((inst, "Y"))
                    if out:
                        todo.append(out)
                elif (level == "top" and inst == "u_ch2" and pin == f"scan_in[{chain}]") or \
                        (level == "channel" and inst == "PIN" and pin == f"scan_out[{chain}]"):
                    found.append(("end", None))
        return found

    on_chain = {}
    for chain in range(count):
        if level == "top":
            start = net_of.get(("u_ch1", f"scan_out[{chain}]"))
        else:
            start = net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            report.check(False, f"chain {chain} has no entry net")
            continue
        net, steps, ended = start, 0, False
        while steps <= len(design["components"]):
            found = successors(net, chain)
            if len(found) != 1:
                report.check(False, f"chain {chain} has {len(found)} scan successors after {steps} steps")
                break
            inst, out = found[0]
            if inst == "end":
                ended = True
                break
            if inst in on_chain:
                report.check(False, f"{inst} is on chains {on_chain[inst]} and {chain}")
                break
            on_chain[inst] = chain
            net = net_of.get((inst, out))
            if net is None:
                report.check(False, f"chain {chain} stops at {inst}")
                break
            steps += 1
        report.check(ended, f"chain {chain} does not reach its end")
    flops = [n for n, c in design["components"].items() if c["master"].startswith("SDF")]
    missing = [n for n in flops if n not in on_chain]
    report.check(not missing, f"{len(missing)} scan flops on no chain, such as {missing[:3]}")
    plain = [n for n, c in design["components"].items() if re.match(r"DFF", c["master"])]
    report.check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("top", "channel"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, in addition to the kit's")
    parser.add_argument("--settings", help="the level's floorplan settings (top)")
    parser.add_argument("--flow-dir", help="the level's flow scripts, for routing and supply layers")
    parser.add_argument("--chains", type=int, help="scan chains to trace, once they are stitched")
    parser.add_argument("--skip-utilization", action="store_true",
                        help="leave out the partition's start utilization, for a DEF after the floorplan")
    args = parser.parse_args()

    report = Report()
    try:
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
        kit = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        macros = read_lef(kit + [platform / "fakeram_256x128.lef"] + args.lef)
        design = parse_def(args.def_file)
        for name, component in design["components"].items():
            if component["master"] not in macros:
                raise CheckError(f"component {name}: cell {component['master']} is in no LEF")
        flow_dir = args.flow_dir or (str(Path(args.settings).parent) if args.settings else None)
        check_layers(report, design, args.level, flow_dir)
        if args.level == "top":
            if not args.settings:
                raise CheckError("the top needs --settings")
            check_top(report, design, macros, read_settings(args.settings))
        else:
            check_channel(report, design, macros, not args.skip_utilization)
        if args.chains is not None:
            scan_chains(report, design, macros, args.level, args.chains)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: error: {error}")
        print("0 passed, 1 failed")
        return 1
    for message in report.failures[:50]:
        print(f"FAIL {message}")
    if len(report.failures) > 50:
        print(f"... and {len(report.failures) - 50} more")
    print(f"{report.passed} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
