# ============================================================================
# layout_picture.py  Layout picture with cells coloured by unit
# ============================================================================

import argparse
import csv
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np

import klayout.db as db
import klayout.lay as lay

# Cells made by the flow rather than by synthesis
TOOL_MADE = re.compile(
    r"(clkbuf|clknet|clkload|clktrim|sram_clkbuf|delaybuf|hold\d|place\d|input\d|output\d"
    r"|wire\d|load_slew|rebuffer|clone\d|split\d|fanout\d|max_length|max_cap|scan_\w*buffer"
    r"|TAP_|PHY_|ANTENNA)")
HIERARCHY = re.compile(r"([^./\\]+)[./]")

NEUTRAL = "tree, repair and taps"
NO_UNIT = "no unit"

UNIT_COLORS = [
    0x1F77B4, 0xFF7F0E, 0x2CA02C, 0xD62728, 0x9467BD, 0x8C564B, 0xE377C2, 0xBCBD22,
    0x17BECF, 0xFFD92F, 0x00441B, 0xF781BF, 0x7F2704, 0x6A51A3, 0x66C2A5, 0xA6761D,
]
NEUTRAL_COLOR = 0xC8C8C8
NO_UNIT_COLOR = 0x505050
MACRO_COLOR   = 0xF4F4F4
KEEPOUT_COLOR = 0x808080
INK           = 0x000000
BACKGROUND    = 0xFFFFFF


def unit_of(name):
    if TOOL_MADE.match(name):
        return NEUTRAL
    match = HIERARCHY.match(name)
    return match.group(1) if match else None


# ----------------------------------------------------------------------------
# Dump
# ----------------------------------------------------------------------------

def read_cells(path):
    design = {"macro": [], "keepout": [], "cell": [], "tap": []}
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            kind = row["kind"]
            box = tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1"))
            if kind == "dbu":
                design["dbu"] = box[0]
                design["name"] = row["name"]
            elif kind == "die":
                design[kind] = box
            elif kind in design:
                design[kind].append((int(row["id"]), row["name"], row["master"], box))
            else:
                sys.exit(f"layout_picture: unknown kind {kind} in {path}")

    for key in ("dbu", "die"):
        if key not in design:
            sys.exit(f"layout_picture: no {key} row in {path}")
    if not design["cell"]:
        sys.exit(f"layout_picture: no placed cells in {path}")
    return design


def read_nets(path):
    nets = []
    with open(path) as file:
        for line in file:
            name, *members = line.rstrip("\n").split(",")
            nets.append((name, [int(member) for member in members]))
    return nets


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A synthesis cell without a hierarchical name takes the unit most of its
# neighbours have, one ring of neighbours at a time
def infer_units(cells, nets, max_members):
    known = {}
    for ident, name, _, _ in cells:
        unit = unit_of(name)
        if unit not in (None, NEUTRAL):
            known[ident] = unit

    # Wide nets (clocks, resets, enables) cross units and are left out. A net
    # named in an SRAM wrapper gives no unit, since the wrapper has no cells.
    cell_units = set(known.values())
    cell_nets = defaultdict(list)
    net_units = []
    for index, (name, members) in enumerate(nets):
        unit = unit_of(name)
        net_units.append(unit if unit in cell_units else None)
        if len(members) <= max_members:
            for member in members:
                cell_nets[member].append(index)

    open_cells = {ident for ident, _, _, _ in cells if ident not in known}
    frontier = set()
    for ident in open_cells:
        if any(net_units[index] for index in cell_nets[ident]):
            frontier.add(ident)
        elif any(member in known for index in cell_nets[ident] for member in nets[index][1]):
            frontier.add(ident)

    rounds = 0
    while frontier:
        rounds += 1
        found = {}
        for ident in frontier:
            votes = Counter()
            for index in cell_nets[ident]:
                if net_units[index]:
                    votes[net_units[index]] += 1
                for member in nets[index][1]:
                    if member != ident and member in known:
                        votes[known[member]] += 1
            if votes:
                found[ident] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]

        known.update(found)
        open_cells -= found.keys()
        frontier = set()
        for ident in found:
            for index in cell_nets[ident]:
                frontier.update(member for member in nets[index][1] if member in open_cells)

    return known, rounds


def group_cells(design, nets, max_members):
    inferred, rounds = infer_units(design["cell"], nets, max_members) if nets else ({}, 0)
    groups = defaultdict(list)
    named = Counter()
    for ident, name, _, box in design["cell"]:
        unit = unit_of(name)
        if unit is None:
            unit = inferred.get(ident, NO_UNIT)
        elif unit != NEUTRAL:
            named[unit] += 1
        groups[unit].append(box)
    groups[NEUTRAL].extend(box for _, _, _, box in design["tap"])
    return groups, named, rounds


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def layer_node(index, fill, frame, dither=0, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    return node


def new_view(layout, nodes, texts=False):
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true" if texts else "false")
    view.set_config("text-color", f"#{INK:06x}")
    view.set_config("text-font", "0")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for node in nodes:
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    return view


def to_array(pixels):
    raw = pixels.to_bytes()
    width, height = struct.unpack("<II", raw[:8])
    return np.frombuffer(raw[8:], dtype="<u4").reshape(height, width) & 0xFFFFFF


# The viewer's vector font has no lower case and its bitmap font does not
# rotate, so each label is rendered alone in the bitmap font and pasted
class Lettering:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("text")
        self.layer = self.layout.layer(1, 0)
        self.view = new_view(self.layout, [layer_node(1, INK, INK)], texts=True)

    def mask(self, text):
        self.cell.shapes(self.layer).clear()
        self.cell.shapes(self.layer).insert(db.Text(text, 0, 0))
        width = 10 * len(text) + 20
        pixels = self.view.get_pixels_with_options(width, 40, 1, 1, 0.0, db.DBox(-10, -20, width - 10, 20))
        ink = to_array(pixels) != BACKGROUND

        # The text origin is marked with a dot, which is not part of the label
        ink[17:, :13] = False
        rows, columns = np.nonzero(ink)
        return ink[rows.min():rows.max() + 1, columns.min():columns.max() + 1]


def paste(image, mask, column, row, rotate=False, pad=0):
    if rotate:
        mask = np.rot90(mask)
    height, width = mask.shape
    top, left = row - height // 2, column - width // 2
    if top - pad < 0 or left - pad < 0 or top + height + pad > image.shape[0] \
            or left + width + pad > image.shape[1]:
        sys.exit(f"layout_picture: a label at ({column}, {row}) leaves the image")
    if pad:
        image[top - pad:top + height + pad, left - pad:left + width + pad] = BACKGROUND
    image[top:top + height, left:left + width][mask] = INK


def draw(design, groups, named, title, image_width):
    dbu_per_um = design["dbu"]
    um = lambda value: round(value * dbu_per_um)
    x0, y0, x1, y1 = design["die"]

    layout = db.Layout()
    layout.dbu = 1.0 / dbu_per_um
    top = layout.create_cell(design["name"])

    # Colours follow the named cells, mostly flops, which every stage keeps
    units = sorted((unit for unit in groups if unit not in (NEUTRAL, NO_UNIT)),
                   key=lambda unit: (-named[unit], unit))
    if len(units) > len(UNIT_COLORS):
        sys.exit(f"layout_picture: {len(units)} units, only {len(UNIT_COLORS)} colours")

    entries = [(unit, UNIT_COLORS[index]) for index, unit in enumerate(units)]
    entries.append((NEUTRAL, NEUTRAL_COLOR))
    if groups.get(NO_UNIT):
        entries.append((NO_UNIT, NO_UNIT_COLOR))

    nodes = []
    layers = {}
    for index, (group, color) in enumerate(entries):
        layers[group] = layout.layer(index + 1, 0)
        nodes.append(layer_node(index + 1, color, color))
        for box in groups[group]:
            top.shapes(layers[group]).insert(db.Box(*box))

    # Outlines sit above the cells
    macro_layer   = layout.layer(100, 0)
    keepout_layer = layout.layer(101, 0)
    die_layer     = layout.layer(102, 0)
    nodes.append(layer_node(100, MACRO_COLOR, INK, 0, 2))
    nodes.append(layer_node(101, KEEPOUT_COLOR, INK, 5, 2))
    nodes.append(layer_node(102, INK, INK, 1, 1))
    top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))

    for _, _, _, box in design["macro"]:
        top.shapes(macro_layer).insert(db.Box(*box))
    for _, _, _, box in design["keepout"]:
        top.shapes(keepout_layer).insert(db.Box(*box))

    # Legend swatches under the die, four columns
    legend = entries + [("SRAM macro", None), ("keep-out", None)]
    rows = (len(legend) + 3) // 4
    row_pitch = um(5.5)
    swatch = um(3.2)
    legend_top = y0 - um(5)
    legend_bottom = legend_top - rows * row_pitch
    swatches = []
    for index, (group, _) in enumerate(legend):
        column, row = divmod(index, rows)
        x = x0 + column * (x1 - x0) // 4
        y = legend_top - row * row_pitch - swatch
        layer = {"SRAM macro": macro_layer, "keep-out": keepout_layer}.get(group) or layers[group]
        top.shapes(layer).insert(db.Box(x, y, x + swatch, y + swatch))
        swatches.append((group, x + swatch + um(1.5), y + swatch // 2))

    # Render
    margin = um(4)
    target = db.DBox(x0 - margin, legend_bottom - margin, x1 + margin, y1 + um(8)) * layout.dbu
    image_height = round(image_width * target.height() / target.width())
    view = new_view(layout, nodes)
    image = to_array(view.get_pixels_with_options(image_width, image_height, 1, 1, 0.0, target)).copy()

    scale = image_width / target.width() * layout.dbu
    column_of = lambda x: round((x * layout.dbu - target.left) / target.width() * image_width)
    row_of = lambda y: round((target.top - y * layout.dbu) / target.height() * image_height)

    # Labels
    lettering = Lettering()
    for _, name, _, box in design["macro"]:
        match = HIERARCHY.match(name)
        label = lettering.mask(match.group(1) if match else name)
        width, height = (box[2] - box[0]) * scale, (box[3] - box[1]) * scale
        column, row = column_of((box[0] + box[2]) // 2), row_of((box[1] + box[3]) // 2)
        if label.shape[1] + 6 <= width:
            paste(image, label, column, row)
        elif label.shape[1] + 6 <= height and label.shape[0] + 6 <= width:
            paste(image, label, column, row, rotate=True)
        else:
            # Too small for its name, so the name goes just above it
            paste(image, label, column, row_of(box[3]) - label.shape[0] // 2 - 4, pad=2)

    for _, _, _, box in design["keepout"]:
        label = lettering.mask("keep-out")
        paste(image, label, column_of((box[0] + box[2]) // 2), row_of((box[1] + box[3]) // 2), pad=3)

    for group, x, y in swatches:
        label = lettering.mask(group)
        paste(image, label, column_of(x) + label.shape[1] // 2, row_of(y))

    if title:
        label = lettering.mask(title)
        paste(image, label, column_of(x0) + label.shape[1] // 2, row_of(y1 + um(4)))

    return image, entries


# ----------------------------------------------------------------------------
# Palette PNG
# ----------------------------------------------------------------------------

def png_chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def write_palette_png(image, path):
    height, width = image.shape
    colors, indices = np.unique(image, return_inverse=True)
    if len(colors) > 256:
        sys.exit(f"layout_picture: {len(colors)} colours, a palette holds 256")

    palette = b"".join(struct.pack(">I", int(color))[1:] for color in colors)
    lines = np.zeros((height, width + 1), dtype=np.uint8)
    lines[:, 1:] = indices.reshape(height, width)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(png_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(png_chunk(b"PLTE", palette))
        file.write(png_chunk(b"IDAT", zlib.compress(lines.tobytes(), 9)))
        file.write(png_chunk(b"IEND", b""))
    return width, height, len(colors)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells_csv")
    parser.add_argument("png_file")
    parser.add_argument("--nets", help="net members, for cells whose names carry no unit")
    parser.add_argument("--fanout", type=int, default=16, help="widest net used to infer units")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    design = read_cells(args.cells_csv)
    nets = read_nets(args.nets) if args.nets else []
    groups, named, rounds = group_cells(design, nets, args.fanout)
    image, entries = draw(design, groups, named, args.title, args.width)
    width, height, colors = write_palette_png(image, args.png_file)

    print(f"layout_picture: {args.png_file} {width} x {height} px, {colors} colours")
    print(f"layout_picture: {len(design['macro'])} macros, {len(design['keepout'])} keep-out boxes, "
          f"units inferred in {rounds} rounds")
    print(f"  {'group':24s} {'cells':>7s} {'named':>7s}")
    for group, _ in entries:
        print(f"  {group:24s} {len(groups[group]):7d} {named[group]:7d}")


if __name__ == "__main__":
    main()
