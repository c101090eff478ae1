#!/usr/bin/env python3
# ============================================================================
# check_cells.py  Vt shares and utilization of an ame database
# ============================================================================
"""Hold a cell dump (scripts/dump_cells.tcl) to the Vt limits of ame.

The SLVT limit holds at every stage. The RVT floor holds at exit, so it is
judged only with --exit and reported otherwise. Both shares are judged by
standard-cell area and by count. Prints CELLS PASS or CELLS FAIL and exits 1 on
a failure.
"""

import argparse
import json
import re
import sys

# ----------------------------------------------------------------------------
# Limits of the specification (Budgets)
# ----------------------------------------------------------------------------

SLVT_MAX_PCT = 32.0
RVT_MIN_PCT = 30.0

VT_PATTERN = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "lvt", "R": "rvt", "SL": "slvt"}
KINDS = ("cell", "tap", "macro", "filler")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump", help="JSON written by scripts/dump_cells.tcl")
    parser.add_argument("--exit", action="store_true", help="also judge the RVT floor")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    try:
        with open(args.dump) as handle:
            dump = json.load(handle)
        masters = dump["masters"]
        core_area = float(dump["core_area_um2"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL cannot read {args.dump}: {error}")
        print("CELLS FAIL")
        return 1

    # ------------------------------------------------------------------------
    # Sums
    # ------------------------------------------------------------------------

    area = dict.fromkeys(KINDS, 0.0)
    count = dict.fromkeys(KINDS, 0)
    vt_area = dict.fromkeys(VT_NAMES.values(), 0.0)
    vt_count = dict.fromkeys(VT_NAMES.values(), 0)
    for master in masters:
        try:
            name, kind = master["name"], master["kind"]
            master_area, instances = float(master["area_um2"]), int(master["count"])
        except (KeyError, TypeError, ValueError):
            fail(f"unreadable master entry {master}")
            continue
        if kind not in KINDS:
            fail(f"{name}: unknown kind {kind}")
            continue
        if instances < 0 or master_area < 0:
            fail(f"{name}: negative count or area")
            continue
        area[kind] += master_area * instances
        count[kind] += instances
        if kind != "cell":
            continue
        match = VT_PATTERN.search(name)
        if not match:
            fail(f"{name}: standard cell without a Vt flavour")
            continue
        vt_area[VT_NAMES[match.group(1)]] += master_area * instances
        vt_count[VT_NAMES[match.group(1)]] += instances

    if count["cell"] == 0 or area["cell"] <= 0:
        fail("no standard cells in the dump")
    if core_area <= 0:
        fail("no core area in the dump")
    if failures:
        print("CELLS FAIL")
        return 1

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    print(f"database         {dump.get('database', args.dump)}")
    print(f"{'flavour':<16} {'cells':>9} {'area_um2':>11} {'count_pct':>10} {'area_pct':>9}")
    shares = {}
    for vt in VT_NAMES.values():
        shares[vt] = (100.0 * vt_count[vt] / count["cell"], 100.0 * vt_area[vt] / area["cell"])
        print(f"{vt:<16} {vt_count[vt]:>9} {vt_area[vt]:>11.1f} {shares[vt][0]:>10.1f} {shares[vt][1]:>9.1f}")
    print(f"{'standard cells':<16} {count['cell']:>9} {area['cell']:>11.1f}")
    print(f"{'taps':<16} {count['tap']:>9} {area['tap']:>11.1f}")
    print(f"{'macros':<16} {count['macro']:>9} {area['macro']:>11.1f}")
    if count["filler"]:
        print(f"{'fillers':<16} {count['filler']:>9} {area['filler']:>11.1f}  (not counted)")
    # Reported only, since check_floorplan.py judges utilization by stage
    utilization = 100.0 * (area["cell"] + area["tap"] + area["macro"]) / core_area
    print(f"{'core':<16} {'':>9} {core_area:>11.1f}")
    print(f"utilization      {utilization:.1f}%")

    # ------------------------------------------------------------------------
    # Limits
    # ------------------------------------------------------------------------

    for basis, index in (("count", 0), ("area", 1)):
        if shares["slvt"][index] > SLVT_MAX_PCT:
            fail(f"SLVT share {shares['slvt'][index]:.1f}% of standard-cell {basis}, limit {SLVT_MAX_PCT:.0f}%")
        if shares["rvt"][index] < RVT_MIN_PCT:
            if args.exit:
                fail(f"RVT share {shares['rvt'][index]:.1f}% of standard-cell {basis}, "
                     f"at least {RVT_MIN_PCT:.0f}% at exit")
            else:
                print(f"note: RVT share {shares['rvt'][index]:.1f}% of standard-cell {basis} "
                      f"is under the {RVT_MIN_PCT:.0f}% needed at exit")

    print("CELLS FAIL" if failures else "CELLS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
