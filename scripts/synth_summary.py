#!/usr/bin/env python3
# ============================================================================
# synth_summary.py  Cell counts and Vt shares of a mapped netlist
# ============================================================================
"""Print the cell counts and Vt shares of an ASAP7 gate-level netlist."""

import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(", re.MULTILINE)
MACRO = re.compile(r"^\s*(fakeram\w*)\s+\S+\s*\(", re.MULTILINE)
BUFFER_OR_TIE = re.compile(r"^(BUF|HB|TIEHI|TIELO)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    text = open(sys.argv[1]).read()
    cells = CELL.findall(text)
    macros = MACRO.findall(text)
    total = len(cells)
    logic = [name for name, _ in cells if not BUFFER_OR_TIE.match(name)]
    flops = [name for name, _ in cells if FLOP.match(name)]
    shares = collections.Counter(VT_NAMES[vt] for _, vt in cells)

    print(f"cells            {total}")
    print(f"logic_cells      {len(logic)}   (no buffers or ties)")
    print(f"flops            {len(flops)}")
    print(f"clock_gates      {sum(1 for name, _ in cells if name.startswith('ICG'))}")
    print(f"macros           {len(macros)}")
    for vt in ("LVT", "RVT", "SLVT"):
        share = 100.0 * shares[vt] / total if total else 0.0
        print(f"{vt.lower()}_pct{'':<9}{share:5.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
