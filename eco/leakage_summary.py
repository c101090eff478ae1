#!/usr/bin/env python3
# ============================================================================
# leakage_summary.py  Before and after figures of the leakage ECO
# ============================================================================
"""Print the leakage ECO's figures before and after, and fail on a new violator.

Reads the figure, violator and count files that eco/leakage.tcl and
eco/leakage_report.tcl write into one reports folder. Exits 1 when a file is
missing or when an endpoint that met timing before the swaps violates after
them, in either mode.
"""

import argparse
import pathlib
import sys

SESSIONS = (("func", "func_before", "func_after"),
            ("shift", "shift_before", "shift_after"),
            ("func", "typical_before", "typical_after"))


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        corner, kind, name, value = line.split()
        figures[(corner, kind, name)] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", help="reports folder of the ECO")
    args = parser.parse_args()
    reports = pathlib.Path(args.reports)

    failures = []
    try:
        counts = dict(line.split() for line in (reports / "6_leakage_counts.txt").read_text().splitlines())
        print(f"{'swaps':<30} {counts['swapped']} of {counts['candidates']} candidates "
              f"({counts['swapped_from_L']} from LVT, {counts['swapped_from_SL']} from SLVT), "
              f"{counts['reverted']} reverted, {counts['fill_swapped']} fillers")
        print(f"{'left alone':<30} {counts['skipped_clock']} clock tree, {counts['skipped_register']} "
              f"registers, {counts['skipped_shift']} shift margin, {counts['skipped_dont_touch']} dont_touch")
        print(f"{'pins over the slew guard':<30} {counts['slew_over_before']} before, "
              f"{counts['slew_over_after']} after (guard {counts['slew_guard_ps']} ps)")
        print()
        print(f"{'mode':<6} {'corner':<8} {'check':<6} {'figure':<18} {'before':>10} {'after':>10}")
        for mode, before_name, after_name in SESSIONS:
            before = read_figures(reports / f"{before_name}_figures.txt")
            after = read_figures(reports / f"{after_name}_figures.txt")
            for key in before:
                value = after.get(key)
                shown = "missing" if value is None else f"{value:.4f}" if key[1] == "leak" else f"{value:.1f}"
                print(f"{mode:<6} {key[0]:<8} {key[1]:<6} {key[2]:<18} "
                      f"{(f'{before[key]:.4f}' if key[1] == 'leak' else f'{before[key]:.1f}'):>10} {shown:>10}")
                if value is None:
                    failures.append(f"{after_name}: no {' '.join(key)}")
            if before_name.startswith("typical"):
                continue
            met = set((reports / f"{before_name}_violators.txt").read_text().splitlines())
            new = [line for line in (reports / f"{after_name}_violators.txt").read_text().splitlines()
                   if line not in met]
            for line in new[:10]:
                print(f"new violator in {mode}: {line}")
            if new:
                failures.append(f"{len(new)} new violators in {mode}")
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"cannot read the reports: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("LEAKAGE FAIL" if failures else "LEAKAGE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
