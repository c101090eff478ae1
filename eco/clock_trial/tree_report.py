#!/usr/bin/env python3
# ============================================================================
# tree_report.py  Trial: clk sink arrivals and slow tree nets from dumps
# ============================================================================
"""Compare clk tree dumps (tree_dump.tcl) of one layout at several stages.

For each dump: the sinks' earliest and latest arrival and skew, and the nets
whose slowest load sees a slew over --slew ps. Between the first dump and
each later one: the sinks that moved most, and along the path of the latest
sink of the last dump, each net's wire delay (latest load arrival minus the
driver's) and load slew in every dump.
"""

import argparse
import collections
import sys


def load(path):
    nets = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise ValueError(f"{path}:{number}: expected 8 fields")
            net, direction, pin, master, arrival, slew = fields[:6]
            nets[net].append((direction, pin, master, float(arrival) if arrival else None,
                              float(slew) if slew else None))
    return nets


def tree(nets):
    """Sinks with their arrival and the chain of nets from the port."""
    outputs = {}
    for net, pins in nets.items():
        for direction, pin, *_ in pins:
            if direction == "output":
                outputs[pin.rsplit("/", 1)[0]] = net
    sinks = {}
    pending = [("clk", ["clk"])]
    while pending:
        net, path = pending.pop()
        for direction, pin, master, arrival, _slew in nets[net]:
            if direction != "input":
                continue
            cell = pin.rsplit("/", 1)[0]
            if cell in outputs and master.startswith(("BUF", "INV", "ICG", "HB")):
                pending.append((outputs[cell], path + [outputs[cell]]))
            else:
                sinks[pin] = (arrival, path)
    return sinks


def net_figures(pins):
    loads = [p for p in pins if p[0] == "input"]
    drivers = [p for p in pins if p[0] == "output"]
    start = drivers[0][3] if drivers else 0.0
    wire = max(p[3] for p in loads) - start
    slew = max(p[4] for p in loads)
    return wire, slew, len(loads)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dumps", nargs="+", help="stage=file, earliest stage first")
    parser.add_argument("--slew", type=float, default=60.0)
    args = parser.parse_args()

    stages = []
    for item in args.dumps:
        name, _, path = item.partition("=")
        try:
            nets = load(path)
        except (OSError, ValueError) as error:
            print(f"tree_report: {error}")
            return 1
        stages.append((name, nets, tree(nets)))

    for name, nets, sinks in stages:
        arrivals = sorted(a for a, _ in sinks.values())
        slow = sorted(((net_figures(p)[1], n) for n, p in nets.items()
                       if any(x[0] == "input" for x in p)), reverse=True)
        over = [(s, n) for s, n in slow if s > args.slew]
        print(f"{name}: {len(arrivals)} sinks, {arrivals[0]:.1f} to {arrivals[-1]:.1f} ps, "
              f"skew {arrivals[-1] - arrivals[0]:.1f} ps; {len(over)} nets with a load slew "
              f"over {args.slew:g} ps, the slowest {over[0][1] if over else '-'} "
              f"({over[0][0] if over else 0:.1f} ps)")

    first_name, _, first = stages[0]
    for name, _, sinks in stages[1:]:
        moves = sorted((sinks[p][0] - first[p][0], p) for p in first if p in sinks)
        mean = sum(m for m, _ in moves) / len(moves)
        print(f"{first_name} to {name}: mean move {mean:+.1f} ps, "
              f"latest move {moves[-1][0]:+.1f} ps ({moves[-1][1]}), "
              f"earliest move {moves[0][0]:+.1f} ps ({moves[0][1]})")

    last_name, _, last = stages[-1]
    for label, pick in (("latest", max), ("earliest", min)):
        pin = pick(last, key=lambda p: last[p][0])
        print(f"path of the {label} sink in {last_name}, {pin}: net, loads, "
              + ", ".join(f"{name} wire/slew" for name, _, _ in stages))
        for net in last[pin][1]:
            cells = []
            for _, nets, _ in stages:
                if net in nets:
                    wire, slew, count = net_figures(nets[net])
                    cells.append(f"{wire:6.1f}/{slew:6.1f}")
                else:
                    cells.append("     -/     -")
            print(f"  {net:<52} {count:4d}  " + "  ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
