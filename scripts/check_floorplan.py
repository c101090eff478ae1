#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan targets of ame
# ============================================================================
"""Hold a floorplan dump (flow/dump_floorplan.tcl) to the targets of ame.

Prints a FAIL line for every miss and exits 1 if there is any.
"""

import argparse
import bisect
import collections
import fnmatch
import json
import math
import os
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ASPECT = 1.5
KEEPOUT_SHARE = 0.08
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
MAX_ROUTING_LAYER = "M7"
SUPPLY_ONLY_LAYERS = ("M8", "M9")
TAP_DISTANCE = 30.0
TOLERANCE = 0.3

BANK_ROW = ("u_ref_bank0", "u_ref_bank1", "u_ref_bank2", "u_ref_bank3",
            "u_source", "u_motion_field")
BANK_ORIENT = ("MY", "R0") * 3
CHANNEL = (6.0, 10.0)
SOUTH_OF_KEEPOUT = ("u_control_points", "u_above_line")

PIN_SIDES = (
    ("west", ("rst_n", "motion_*", "pixel_*")),
    ("east", ("result_*",)),
    ("north", ("clk", "h*", "scan_*")),
)

# clk on M5 at the specification's coordinate
CLOCK_PIN = ("clk", "M5", 161.388)
CLOCK_PIN_TOLERANCE = 0.024

CHAIN_CLOCKS = ["clk"] * 15 + ["hclk"]
CHAIN_SPREAD = 4

# Utilization in percent of the core, by stage
PLACED_UTILIZATION = (45.8, 50.7)
ROUTED_UTILIZATION = (53.0, 55.0)
UTILIZATION_BANDS = {
    "3_place":   PLACED_UTILIZATION,
    "5_route":   ROUTED_UTILIZATION,
    "5_eco":     ROUTED_UTILIZATION,
    "6_final":   ROUTED_UTILIZATION,
    "6_leakage": ROUTED_UTILIZATION,
}
UNJUDGED_STAGES = ("2_floorplan", "4_cts", "5_1_global_route")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def macro_name(macro):
    return macro["name"].split(".")[0]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(dump):
    x1, y1, x2, y2 = dump["die"]
    width, height = x2 - x1, y2 - y1
    if abs(width / height - ASPECT) > 0.01:
        fail(f"die: aspect ratio {width / height:.3f}, target {ASPECT}")
    print(f"die {width:.2f} x {height:.2f} um, cells {dump['cell_area_um2']:.0f} um2")


def check_utilization(dump, stage):
    figure = dump.get("utilization_pct")
    if isinstance(figure, bool) or not isinstance(figure, (int, float)) or not math.isfinite(figure):
        fail(f"utilization: the dump has no figure for {stage}")
        return
    if stage in UNJUDGED_STAGES:
        print(f"utilization {figure:.2f}% at {stage}, which has no utilization target")
        return
    if stage not in UTILIZATION_BANDS:
        fail(f"utilization: {figure:.2f}% at {stage}, a stage with no utilization rule")
        return
    low, high = UTILIZATION_BANDS[stage]
    if not low <= figure <= high:
        fail(f"utilization: {figure:.2f}% at {stage}, expected {low:.1f} to {high:.1f}%")
        return
    print(f"utilization {figure:.2f}% at {stage}, within {low:.1f} to {high:.1f}%")


def keepout_square(dump):
    x1, y1, x2, y2 = dump["die"]
    side = math.sqrt(KEEPOUT_SHARE * (x2 - x1) * (y2 - y1))
    center_x = x2 - (x2 - x1) / 3.0
    center_y = (y1 + y2) / 2.0
    return (center_x - side / 2, center_y - side / 2,
            center_x + side / 2, center_y + side / 2)


def check_keepout(dump):
    square = keepout_square(dump)
    grown = (square[0] - 1.0, square[1] - 1.0, square[2] + 1.0, square[3] + 1.0)
    if not any(covers(box, square) and covers(grown, box)
               for box in dump["placement_blockages"]):
        fail("keep-out: no hard placement blockage on the square "
             f"{[round(v, 2) for v in square]}")
    for layer in KEEPOUT_LAYERS:
        if not any(o["layer"] == layer and covers(o["box"], square)
                   for o in dump["routing_obstructions"]):
            fail(f"keep-out: no {layer} routing blockage over the square")
    cells = [i[0] for i in dump["instances"] if overlaps(i[3:7], square)]
    for name in cells[:5]:
        fail(f"keep-out: instance {name} lies in the square")
    if len(cells) > 5:
        fail(f"keep-out: {len(cells)} instances lie in the square")
    wires = [s for s in dump["low_layer_shapes"] if overlaps(s["box"], square)]
    for shape in wires[:5]:
        fail(f"keep-out: {shape['layer']} shape of {shape['net']} in the square")
    if len(wires) > 5:
        fail(f"keep-out: {len(wires)} M1 to M4 shapes in the square")


def pin_side(box, die):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    distances = {
        "west": centre_x - die[0], "east": die[2] - centre_x,
        "south": centre_y - die[1], "north": die[3] - centre_y,
    }
    side = min(distances, key=distances.get)
    return side if distances[side] < 1.0 else "inside"


def check_pins(dump):
    die = dump["die"]
    banks = [m for m in dump["macros"] if macro_name(m) in BANK_ROW]
    bank_top = max((m["box"][3] for m in banks), default=die[1])
    seen = set()
    for pin in dump["pins"]:
        name, box = pin["name"], pin["box"]
        side = pin_side(box, die)
        if pin["supply"]:
            if pin["layer"] != "M9" or side not in ("north", "south"):
                fail(f"pins: supply pin {name} on {pin['layer']} at the {side} edge, "
                     "expected M9 strap ends on the north and south edges")
            continue
        seen.add(name)
        if name == CLOCK_PIN[0]:
            center = (box[0] + box[2]) / 2
            if pin["layer"] != CLOCK_PIN[1] or abs(center - CLOCK_PIN[2]) > CLOCK_PIN_TOLERANCE:
                fail(f"pins: {name} at x = {center:.3f} um on {pin['layer']}, "
                     f"expected x = {CLOCK_PIN[2]:.3f} um on {CLOCK_PIN[1]}")
        if pin["layer"] in SUPPLY_ONLY_LAYERS:
            fail(f"pins: {name} is on {pin['layer']}, which carries supply only")
        for expected, patterns in PIN_SIDES:
            if any(fnmatch.fnmatchcase(name, p) for p in patterns):
                if side != expected:
                    fail(f"pins: {name} is on the {side} edge, expected {expected}")
                elif expected == "west" and box[1] < bank_top:
                    fail(f"pins: {name} lies beside the bank row, expected north of it")
                break
        else:
            fail(f"pins: {name} belongs to no interface")
    if not seen:
        fail("pins: no signal pins placed")


def check_macros(dump):
    by_name = {macro_name(m): m for m in dump["macros"]}
    core = dump["core"]
    square = keepout_square(dump)
    row = [by_name.get(name) for name in BANK_ROW]
    for name, macro in zip(BANK_ROW, row):
        if macro is None:
            fail(f"macros: {name} not found")
    if None in row:
        return
    for macro, orient in zip(row, BANK_ORIENT):
        if macro["orient"] != orient:
            fail(f"macros: {macro['name']} is {macro['orient']}, expected {orient}")
        if abs(macro["box"][1] - core[1]) > TOLERANCE:
            fail(f"macros: {macro['name']} is not flush with the south core edge")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macros: {macro['name']} is {macro['status']}, not fixed")
    if abs(row[0]["box"][0] - core[0]) > TOLERANCE:
        fail(f"macros: {row[0]['name']} is not flush with the west core edge")
    for west, east in zip(row, row[1:]):
        if east["box"][0] < west["box"][2] - 1e-3:
            fail(f"macros: {east['name']} is not east of {west['name']}")
    for index in range(0, len(row), 2):
        gap = row[index + 1]["box"][0] - row[index]["box"][2]
        if not CHANNEL[0] <= gap <= CHANNEL[1]:
            fail(f"macros: channel between {row[index]['name']} and "
                 f"{row[index + 1]['name']} is {gap:.2f} um, expected about 8")
    if row[-1]["box"][2] > square[0]:
        fail("macros: the bank row reaches the keep-out")
    for name in SOUTH_OF_KEEPOUT:
        macro = by_name.get(name)
        if macro is None:
            fail(f"macros: {name} not found")
            continue
        box = macro["box"]
        if box[3] > square[1] or box[2] <= square[0] or box[0] >= square[2]:
            fail(f"macros: {macro['name']} is not in the band south of the keep-out")


def check_taps(dump):
    rows = collections.defaultdict(list)
    cells = []
    for name, kind, placed, x1, y1, x2, y2 in dump["instances"]:
        if kind == "tap":
            rows[round(y1, 3)].append(x1)
        elif kind == "cell" and placed:
            cells.append((name, x1, y1, x2))
    for taps in rows.values():
        taps.sort()
    far = []
    for name, x1, y1, x2 in cells:
        taps = rows.get(round(y1, 3), [])
        index = bisect.bisect_left(taps, x1)
        nearest = min((abs(taps[i] - x1) for i in (index - 1, index) if 0 <= i < len(taps)),
                      default=math.inf)
        if nearest > TAP_DISTANCE:
            far.append(name)
    for name in far[:5]:
        fail(f"taps: {name} lies more than {TAP_DISTANCE:g} um from a tap in its row")
    if len(far) > 5:
        fail(f"taps: {len(far)} cells lie more than {TAP_DISTANCE:g} um from a tap")


def check_scan(dump):
    chains = sorted(dump["chains"], key=lambda c: c["index"])
    if [c["index"] for c in chains] != list(range(len(CHAIN_CLOCKS))):
        fail(f"scan: {len(chains)} chains, expected {len(CHAIN_CLOCKS)}")
    stage_after = {}
    for group in dump["synchronizers"]:
        for first, second in zip(group, group[1:]):
            stage_after[first] = second
    lengths = collections.defaultdict(list)
    stitched = 0
    for chain in chains:
        index = chain["index"]
        flops = chain["flops"]
        stitched += len(flops)
        if chain["problem"]:
            fail(f"scan: chain {index}: {chain['problem']}")
        if not flops:
            fail(f"scan: chain {index} is empty")
            continue
        expected = CHAIN_CLOCKS[index] if index < len(CHAIN_CLOCKS) else "?"
        if chain["clocks"] != [expected]:
            fail(f"scan: chain {index} is clocked by {chain['clocks']}, expected {expected}")
        if f"scan_out[{index}]" not in chain["end"].split():
            fail(f"scan: chain {index} reaches '{chain['end']}', expected scan_out[{index}]")
        if flops[-1] in stage_after:
            fail(f"scan: chain {index} ends on synchronizer stage {flops[-1]}")
        for flop, following in zip(flops, flops[1:]):
            if flop in stage_after and following != stage_after[flop]:
                fail(f"scan: chain {index}: synchronizer stage {flop} is followed by {following}")
        lengths[expected].append(len(flops))
    for clock, counts in lengths.items():
        if max(counts) - min(counts) > CHAIN_SPREAD:
            fail(f"scan: {clock} chains range from {min(counts)} to {max(counts)} flops")
    if stitched != dump["scan_flops"]:
        fail(f"scan: {stitched} of {dump['scan_flops']} scan flops are on a chain")
    print(f"scan chains {len(chains)}, flops per chain "
          + ", ".join(f"{clock} {min(c)} to {max(c)}" for clock, c in lengths.items()))


def check_layers(dump):
    setting = dump["settings"].get("max_routing_layer")
    if setting != MAX_ROUTING_LAYER:
        fail(f"layers: the flow routes signals up to {setting}, expected {MAX_ROUTING_LAYER}")
    for layer in SUPPLY_ONLY_LAYERS:
        if dump["signal_wires"].get(layer, 0):
            fail(f"layers: {dump['signal_wires'][layer]} signal wires on {layer}")
        if not dump["supply_wires"].get(layer, 0):
            fail(f"layers: no supply straps on {layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump", help="JSON written by flow/dump_floorplan.tcl")
    parser.add_argument("--stage", required=True,
                        help="stage of the dumped database, such as 3_place or 6_final")
    args = parser.parse_args()
    stage = os.path.basename(args.stage)

    with open(args.dump) as file:
        dump = json.load(file)
    for check in (check_outline, check_keepout, check_pins, check_macros,
                  check_taps, check_scan, check_layers):
        check(dump)
    check_utilization(dump, stage)
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
