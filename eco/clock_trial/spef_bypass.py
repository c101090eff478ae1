#!/usr/bin/env python3
# ============================================================================
# spef_bypass.py  Routed parasitics after the clock ECO's bypasses
# ============================================================================
"""Rewrite a SPEF file for delay cells that the clock ECO bypassed.

Each bypass (a line of clock_eco.tcl's list: cell, input net, output
net, load instance, load pin, delay) moved the load from the cell's output
net onto its input net, beside the cell. In the input net's parasitics the
cell's input pin becomes the load's pin, the output net's parasitics go, and
coupling to the output net's nodes becomes capacitance to ground. The wire
between the cell and its load, under a micron, is left out. The trial times
its changed tree with the result.

Bypasses apply in their order, so a chain of bypassed cells ends on the last
load. Exits 1 on a name that the file does not hold.
"""

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def read_bypasses(path):
    bypasses = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: expected 6 fields, got {len(fields)}")
            cell, input_net, output_net, load, pin, _delay = fields
            bypasses.append((plain(cell), plain(input_net), plain(output_net), plain(load), pin))
    return bypasses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("bypasses")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        bypasses = read_bypasses(args.bypasses)
    except (OSError, ValueError) as error:
        print(f"spef_bypass: {error}")
        return 1

    with open(args.spef) as handle:
        lines = handle.read().split("\n")

    # Name map: names to their index tokens
    index = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if not line.strip():
                if index:
                    break
                continue
            token, _, name = line.partition(" ")
            if not token.startswith("*"):
                break
            index[plain(name.strip())] = token

    def token(name):
        if name not in index:
            raise KeyError(name)
        return index[name]

    try:
        plans = [(token(cell), token(input_net), token(output_net), token(load), pin)
                 for cell, input_net, output_net, load, pin in bypasses]
    except KeyError as error:
        print(f"spef_bypass: {error.args[0]} is not in the name map of {args.spef}")
        return 1

    # Sections of each net, by its index token
    starts = {}
    for number, line in enumerate(lines):
        if line.startswith("*D_NET "):
            starts[line.split()[1]] = number

    def section(net):
        if net not in starts:
            raise KeyError(net)
        start = starts[net]
        end = start
        while lines[end] != "*END":
            end += 1
        return start, end

    dropped = set()
    try:
        for cell, input_net, output_net, load, pin in plans:
            # The load's connection line, from the output net's section
            start, end = section(output_net)
            load_conn = None
            for line in lines[start:end]:
                if line.startswith(f"*I {load}:{pin} "):
                    load_conn = line
            if load_conn is None:
                print(f"spef_bypass: {load}:{pin} is not on net {output_net}")
                return 1
            dropped.add(output_net)

            # The cell's input pin becomes the load's pin on the input net
            start, end = section(input_net)
            old = f"{cell}:A"
            new = f"{load}:{pin}"
            found = False
            for number in range(start, end):
                line = lines[number]
                if line.startswith(f"*I {old} "):
                    lines[number] = load_conn
                    found = True
                elif old in line.split():
                    lines[number] = " ".join(new if field == old else field for field in line.split(" "))
            if not found:
                print(f"spef_bypass: {cell}:A is not on net {input_net}")
                return 1
    except KeyError as error:
        print(f"spef_bypass: no section for net {error.args[0]}")
        return 1

    # Output nets go, and coupling to their nodes goes to ground
    node = re.compile(r"^(\*\d+)(:\S+)?$")
    out = []
    skip = False
    coupled = 0
    in_cap = False
    for line in lines:
        if line.startswith("*D_NET "):
            skip = line.split()[1] in dropped
            in_cap = False
        if skip:
            if line == "*END":
                skip = False
            continue
        if line.startswith("*CAP"):
            in_cap = True
        elif line.startswith("*RES") or line.startswith("*END"):
            in_cap = False
        elif in_cap:
            fields = line.split()
            if len(fields) == 4:
                first, second = (node.match(field) for field in fields[1:3])
                if second and second.group(1) in dropped:
                    line = f"{fields[0]} {fields[1]} {fields[3]}"
                    coupled += 1
                elif first and first.group(1) in dropped:
                    line = f"{fields[0]} {fields[2]} {fields[3]}"
                    coupled += 1
        out.append(line)

    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"spef_bypass: {len(plans)} bypasses, {len(dropped)} nets dropped, "
          f"{coupled} coupling capacitors to ground")
    return 0


if __name__ == "__main__":
    sys.exit(main())
