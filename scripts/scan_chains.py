#!/usr/bin/env python3
"""Trace every scan chain of a level from scan_in to scan_out and give the shift latency."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_shares import TOKEN, CheckError, Netlist, kit_lefs, net_name, read_lef  # noqa: E402

# Times count half cycles of the shift clock: even just after a rising edge, odd just after a
# falling one. The bench drives scan_in just after a rising edge and samples scan_out just
# before the next one.
FLOP_EDGE = {"SDFH": "rise", "DFFH": "rise", "SDFL": "fall", "DFFL": "fall"}
LATCH_OPEN = {"DHL": "high", "DLL": "low"}
CONSTANT = re.compile(r"(\d+)'[bB][01]+")
SCAN_IN_PIN = re.compile(r"scan_in\[(\d+)\]")


def kind(cell):
    for prefix, edge in FLOP_EDGE.items():
        if cell.startswith(prefix):
            return "flop", edge
    for prefix, level in LATCH_OPEN.items():
        if cell.startswith(prefix):
            return "latch", level
    return None, None


def next_time(time, kind_name, mode):
    if kind_name == "flop":
        wanted = 0 if mode == "rise" else 1
        step = time + 1
        return step if step % 2 == wanted else step + 1
    # a latch passes data while open: high after a rising edge, low after a falling one
    open_parity = 0 if mode == "high" else 1
    return time if time % 2 == open_parity else time + 1


# netlist reader

def connections(instance, pin, inner):
    """(pin bit, net) pairs of one pin, whose net may be a concatenation, highest bit first."""
    if not inner:
        return []
    if inner[0] != "{":
        if CONSTANT.fullmatch(inner[0]):
            return []
        name = net_name(inner)
        if name is None:
            raise CheckError(f"unparsed connection {instance}.{pin}: {' '.join(inner)}")
        return [(pin, name)]
    if inner[-1] != "}":
        raise CheckError(f"unparsed concatenation at {instance}.{pin}")
    parts = [[]]
    for token in inner[1:-1]:
        if token == ",":
            parts.append([])
        else:
            parts[-1].append(token)
    bits = []
    for part in parts:
        constant = CONSTANT.fullmatch(part[0]) if len(part) == 1 else None
        if constant:
            bits.extend([None] * int(constant.group(1)))
            continue
        name = net_name(part)
        if name is None:
            raise CheckError(f"unparsed bit of {instance}.{pin}: {' '.join(part)}")
        bits.append(name)
    width = len(bits)
    return [(f"{pin}[{width - 1 - k}]", name) for k, name in enumerate(bits) if name is not None]


def read_netlist(path):
    """A flat netlist as the router writes it, with bus pins of macros as concatenations."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    design = {"insts": {}, "ports": {}, "nets": defaultdict(list)}
    aliases = {}
    modules = 0
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            modules += 1
            if modules > 1:
                raise CheckError(f"{path}: more than one module")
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
            if left is None or (right is None and not CONSTANT.fullmatch(tokens[-1])):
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
                for bit_pin, name in connections(instance, pin, body[position + 3:close]):
                    design["nets"][name].append((instance, bit_pin))
                position = close + 1
        else:
            raise CheckError(f"unparsed statement: {' '.join(tokens[:8])}")

    for port in design["ports"]:
        design["nets"][port].append((None, port))
    for left, right in aliases.items():
        while right in aliases:
            right = aliases[right]
        design["nets"][right].extend(design["nets"].pop(left, []))
    return design


# chains

class Walk:
    def __init__(self):
        self.time = 0
        self.inverted = False
        self.flops = 0
        self.parts = []

    def count(self, part):
        if not self.parts or self.parts[-1][0] != part:
            self.parts.append([part, 0])
        self.parts[-1][1] += 1


def next_cells(netlist, net, end_port, blocks):
    """Scan inputs, lockup latches, block scan inputs and the end port that the net reaches
    through buffers and inverters."""
    found = []
    todo = [(net, False)]
    seen = set()
    while todo:
        current, inverted = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in netlist.loads[current]:
            if owner is None:
                if pin == end_port:
                    found.append((None, None, None, inverted))
                continue
            cell = netlist.insts[owner]
            kind_name, mode = kind(cell)
            if (kind_name == "flop" and pin == "SI") or (kind_name == "latch" and pin == "D"):
                found.append((owner, kind_name, mode, inverted))
            elif cell in blocks and SCAN_IN_PIN.fullmatch(pin):
                found.append((owner, "block", int(SCAN_IN_PIN.fullmatch(pin).group(1)), inverted))
            elif kind_name is None and netlist.passes(owner) and re.match(r"(BUF|HB|INV)", cell):
                flip = cell.startswith("INV")
                todo.extend((n, inverted ^ flip) for n in netlist.outputs[owner].values())
    return found


def follow(netlist, net, end_port, walk, blocks, part):
    """Walk from net to end_port, through the scan chains of any block instances on the way."""
    for _ in range(len(netlist.insts) + 1):
        steps = next_cells(netlist, net, end_port, blocks)
        if len(steps) != 1:
            raise CheckError(f"{part}: chain forks or ends at net {net}: {len(steps)} next cells")
        owner, kind_name, mode, flip = steps[0]
        walk.inverted ^= flip
        if owner is None:
            return
        if kind_name == "block":
            follow(blocks[netlist.insts[owner]], f"scan_in[{mode}]", f"scan_out[{mode}]", walk, {}, owner)
            net = netlist.outputs[owner].get(f"scan_out[{mode}]")
            if net is None:
                raise CheckError(f"{owner}: scan_out[{mode}] drives nothing")
            continue
        walk.time = next_time(walk.time, kind_name, mode)
        if kind_name == "flop":
            walk.flops += 1
            walk.count(part)
        (pin, net), = netlist.outputs[owner].items()
        if pin == "QN":
            walk.inverted = not walk.inverted
    raise CheckError(f"{part}: chain does not reach {end_port}")


def trace(netlist, chain, blocks, top_name):
    net = f"scan_in[{chain}]"
    if net not in netlist.loads:
        raise CheckError(f"no net {net}")
    walk = Walk()
    follow(netlist, net, f"scan_out[{chain}]", walk, blocks, top_name)
    return walk


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist with stitched chains")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lef", action="append", default=[], help="more LEFs, such as a block's abstract")
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE=NETLIST: the netlist of a hardened block that the level instantiates")
    parser.add_argument("--through", help="instances that every chain must pass in this order, by commas")
    parser.add_argument("--plusargs", help="write +chainN=LATENCY,INVERTED lines here")
    args = parser.parse_args()
    try:
        paths = [args.netlist] + [b.partition("=")[2] for b in args.block]
        for path in paths + args.lef:
            if not Path(path).is_file():
                raise CheckError(f"missing input {path}")
        cells = read_lef(kit_lefs() + args.lef)
        blocks = {}
        for item in args.block:
            module, _, path = item.partition("=")
            blocks[module] = Netlist(read_netlist(path), cells)
        netlist = Netlist(read_netlist(args.netlist), cells)
        top_name = Path(args.netlist).stem
        lines = []
        total = 0
        for chain in range(args.chains):
            walk = trace(netlist, chain, blocks, top_name)
            total += walk.flops
            order = [name for name, _ in walk.parts if name != top_name]
            if args.through and order != args.through.split(","):
                raise CheckError(f"chain {chain} passes {', '.join(order) or 'no block'}, not {args.through}")
            latency = walk.time // 2 + 1
            text = (f"chain {chain:2}: {walk.flops} flops, shift latency {latency}, "
                    f"{'inverted' if walk.inverted else 'not inverted'}")
            if blocks:
                text += " (" + ", ".join(f"{name} {flops}" for name, flops in walk.parts) + ")"
            print(text)
            lines.append(f"+chain{chain}={latency},{int(walk.inverted)}")
        print(f"{total} flops in {args.chains} chains")
        if args.plusargs:
            Path(args.plusargs).write_text("\n".join(lines) + "\n")
    except (CheckError, OSError, IndexError, ValueError) as error:
        print(f"scan_chains: FAIL: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
