#!/usr/bin/env python3
"""Trace every scan chain of a flat netlist from scan_in to scan_out and give the shift latency."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_shares import CheckError, Netlist, kit_lefs, read_lef, read_verilog  # noqa: E402

# Times count half cycles of the shift clock: even just after a rising edge, odd just after a
# falling one. The bench drives scan_in just after a rising edge and samples scan_out just
# before the next one.
FLOP_EDGE = {"SDFH": "rise", "DFFH": "rise", "SDFL": "fall", "DFFL": "fall"}
LATCH_OPEN = {"DHL": "high", "DLL": "low"}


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


def next_cells(netlist, net, chain):
    """Scan inputs, lockup latches and scan_out that the net reaches through buffers and inverters."""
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
                if pin == f"scan_out[{chain}]":
                    found.append((None, None, None, inverted))
                continue
            cell = netlist.insts[owner]
            kind_name, mode = kind(cell)
            if (kind_name == "flop" and pin == "SI") or (kind_name == "latch" and pin == "D"):
                found.append((owner, kind_name, mode, inverted))
            elif kind_name is None and netlist.passes(owner) and re.match(r"(BUF|HB|INV)", cell):
                flip = cell.startswith("INV")
                todo.extend((n, inverted ^ flip) for n in netlist.outputs[owner].values())
    return found


def trace(netlist, chain, limit):
    net = f"scan_in[{chain}]"
    if net not in netlist.loads:
        raise CheckError(f"no net {net}")
    time = 0
    inverted = False
    flops = 0
    for _ in range(limit):
        steps = next_cells(netlist, net, chain)
        if len(steps) != 1:
            raise CheckError(f"chain {chain} forks or ends at net {net}: {len(steps)} next cells")
        owner, kind_name, mode, flip = steps[0]
        inverted ^= flip
        if owner is None:
            return flops, time // 2 + 1, inverted
        time = next_time(time, kind_name, mode)
        flops += kind_name == "flop"
        (pin, net), = netlist.outputs[owner].items()
        if pin == "QN":
            inverted = not inverted
    raise CheckError(f"chain {chain} does not reach scan_out[{chain}] within {limit} cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist with stitched chains")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--plusargs", help="write +chainN=LATENCY,INVERTED lines here")
    args = parser.parse_args()
    try:
        if not Path(args.netlist).is_file():
            raise CheckError(f"missing input {args.netlist}")
        netlist = Netlist(read_verilog(args.netlist), read_lef(kit_lefs() + args.lef))
        limit = len(netlist.insts)
        lines = []
        total = 0
        for chain in range(args.chains):
            flops, latency, inverted = trace(netlist, chain, limit)
            total += flops
            print(f"chain {chain:2}: {flops} flops, shift latency {latency}, "
                  f"{'inverted' if inverted else 'not inverted'}")
            lines.append(f"+chain{chain}={latency},{int(inverted)}")
        print(f"{total} flops in {args.chains} chains")
        if args.plusargs:
            Path(args.plusargs).write_text("\n".join(lines) + "\n")
    except (CheckError, OSError, IndexError, ValueError) as error:
        print(f"scan_chains: FAIL: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
