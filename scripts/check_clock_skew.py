#!/usr/bin/env python3
# ============================================================================
# check_clock_skew.py  Clock tree insertion and skew of ame at SS
# ============================================================================
"""Hold a clock report (scripts/clock_skew.tcl) to the clock tree targets.

Insertion is the late rise arrival at each register and SRAM clock pin, and
skew the spread of those arrivals over the clock's sinks. clk is judged and
hclk reported. Prints SKEW PASS or SKEW FAIL and exits 1 on a failure.
"""

import argparse
import json
import sys

# ----------------------------------------------------------------------------
# Targets of the specification (Budgets)
# ----------------------------------------------------------------------------

SKEW_MAX_PS = 35.0
INSERTION_MAX_PS = 400.0
JUDGED = ("clk",)
REPORTED = ("hclk",)
SRAM_SINKS = {"clk": 8, "hclk": 0}

# A tree leaves only its first buffers on the port's net; more loads than this
# mean the database has no tree
ROOT_LOADS_MAX = 16

FIELDS = ("sinks", "macro_sinks", "unclocked", "root_loads", "insertion_min_ps",
          "insertion_max_ps", "skew_ps", "early_insertion_min_ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="JSON written by scripts/clock_skew.tcl")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        clocks = {entry["clock"]: entry for entry in report["clocks"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL cannot read {args.report}: {error}")
        print("SKEW FAIL")
        return 1

    print(f"database {report.get('database', args.report)}, corner {report.get('corner', 'unknown')}")
    print(f"{'clock':<6} {'sinks':>6} {'srams':>6} {'insertion_min':>14} {'insertion_max':>14} "
          f"{'skew':>10} {'early_min':>10}")
    for name in JUDGED + REPORTED:
        entry = clocks.get(name)
        if entry is None:
            fail(f"{name}: not in the report")
            continue
        if entry.get("sinks", 0) == 0:
            fail(f"{name}: no register or SRAM clock pins")
            continue
        try:
            values = {field: float(entry[field]) for field in FIELDS}
        except (KeyError, TypeError, ValueError) as error:
            fail(f"{name}: unreadable entry ({error})")
            continue

        print(f"{name:<6} {values['sinks']:>6.0f} {values['macro_sinks']:>6.0f} "
              f"{values['insertion_min_ps']:>11.1f} ps {values['insertion_max_ps']:>11.1f} ps "
              f"{values['skew_ps']:>7.1f} ps {values['early_insertion_min_ps']:>7.1f} ps")
        print(f"       earliest {entry.get('earliest', '?')}")
        print(f"       latest   {entry.get('latest', '?')}")

        if values["unclocked"] > 0:
            fail(f"{name}: {values['unclocked']:.0f} sinks without an arrival")
        if values["macro_sinks"] != SRAM_SINKS[name]:
            fail(f"{name}: {values['macro_sinks']:.0f} SRAM clock pins, expected {SRAM_SINKS[name]}")
        if values["root_loads"] > ROOT_LOADS_MAX:
            fail(f"{name}: the clock port drives {values['root_loads']:.0f} pins, so there is no clock tree")
        if name not in JUDGED:
            continue
        if values["skew_ps"] >= SKEW_MAX_PS:
            fail(f"{name}: skew {values['skew_ps']:.1f} ps, limit under {SKEW_MAX_PS:.0f} ps")
        if values["insertion_max_ps"] >= INSERTION_MAX_PS:
            fail(f"{name}: insertion {values['insertion_max_ps']:.1f} ps, limit under {INSERTION_MAX_PS:.0f} ps")

    print("SKEW FAIL" if failures else "SKEW PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
