#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Stimulus and expected results of the ame testbench
# ============================================================================
"""Write the testbench cases under tests/cases from the reference model."""

import argparse
import collections
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ame_model as model  # noqa: E402

FLAG_ABANDON = 1 << 0
FLAG_AFTER_RESET = 1 << 1
FLAG_MOTION_ONLY = 1 << 5
NO_RESULT = 0xFFFFFFFF


def phase_flags(phase):
    return FLAG_ABANDON | (phase << 2)


# ----------------------------------------------------------------------------
# Scene: texture, reference pictures and true motion
# ----------------------------------------------------------------------------

class Scene:
    """Textured picture content with piecewise affine motion.

    The list-0 reference is the texture itself and the list-1 reference the
    texture shifted by a fixed offset. A source sample at p shows the texture
    at p + m(p), so the list-0 motion is m and the list-1 motion m - offset.
    """

    def __init__(self, seed, width, height, max_translation=6.0, max_slope=0.04,
                 region_pitch=80):
        rng = random.Random(seed)
        self.seed = seed
        self.width = width
        self.height = height
        self.waves = []
        for _ in range(7):
            wavelength = rng.uniform(5.0, 40.0)
            angle = rng.uniform(0.0, math.pi)
            frequency = 2.0 * math.pi / wavelength
            self.waves.append((rng.uniform(8.0, 22.0), frequency * math.cos(angle),
                               frequency * math.sin(angle), rng.uniform(0.0, 2.0 * math.pi)))
        self.edges = []
        for _ in range(max(4, width * height // 40000)):
            angle = rng.uniform(0.0, math.pi)
            normal = (math.cos(angle), math.sin(angle))
            point = (rng.uniform(0, width), rng.uniform(0, height))
            offset = normal[0] * point[0] + normal[1] * point[1]
            self.edges.append((rng.choice((-1, 1)) * rng.uniform(15.0, 35.0), normal, offset))
        self.list1_offset = (rng.choice((-1, 1)) * rng.uniform(1.5, 4.0),
                             rng.choice((-1, 1)) * rng.uniform(1.0, 3.0))
        self.region_pitch = region_pitch
        self.regions = {}
        for region_y in range(-3, height // region_pitch + 4):
            for region_x in range(-3, width // region_pitch + 4):
                centre = ((region_x + rng.uniform(0.1, 0.9)) * region_pitch,
                          (region_y + rng.uniform(0.1, 0.9)) * region_pitch)
                translation = (rng.uniform(-max_translation, max_translation),
                               rng.uniform(-max_translation, max_translation))
                if rng.random() < 0.3:
                    matrix = (0.0, 0.0, 0.0, 0.0)
                else:
                    zoom = rng.uniform(-max_slope, max_slope)
                    rotation = rng.uniform(-max_slope, max_slope)
                    matrix = (zoom, -rotation, rotation, zoom)
                self.regions[(region_x, region_y)] = (centre, translation, matrix)
        self.cache = [{}, {}]

    def texture(self, x, y):
        value = 128.0
        for amplitude, fx, fy, phase in self.waves:
            value += amplitude * math.sin(fx * x + fy * y + phase)
        for amplitude, normal, offset in self.edges:
            distance = normal[0] * x + normal[1] * y - offset
            value += amplitude * math.tanh(distance / 0.8)
        return value

    def noise(self, x, y, salt, amplitude):
        h = (x * 73856093) ^ (y * 19349663) ^ (salt * 83492791) ^ (self.seed * 2654435761)
        h = (h ^ (h >> 13)) * 1274126177
        h ^= h >> 16
        return (h & 0xFFFF) % (2 * amplitude + 1) - amplitude

    def region(self, x, y):
        """Nearest region centre; a centre lies within its own grid cell."""
        cell_x = int(x // self.region_pitch)
        cell_y = int(y // self.region_pitch)
        best = None
        best_distance = None
        for offset_y in range(-2, 3):
            for offset_x in range(-2, 3):
                entry = self.regions[(cell_x + offset_x, cell_y + offset_y)]
                centre = entry[0]
                distance = (centre[0] - x) ** 2 + (centre[1] - y) ** 2
                if best_distance is None or distance < best_distance:
                    best = entry
                    best_distance = distance
        return best

    def motion(self, x, y, lst=0):
        """True motion in pixels of the source at picture position (x, y)."""
        centre, translation, matrix = self.region(x, y)
        dx = x - centre[0]
        dy = y - centre[1]
        mx = translation[0] + matrix[0] * dx + matrix[1] * dy
        my = translation[1] + matrix[2] * dx + matrix[3] * dy
        if lst:
            mx -= self.list1_offset[0]
            my -= self.list1_offset[1]
        return mx, my

    def reference(self, lst, x, y):
        """Reference sample of list lst, with the picture edge replicated."""
        x = model.clamp(x, 0, self.width - 1)
        y = model.clamp(y, 0, self.height - 1)
        cache = self.cache[lst]
        key = (x, y)
        if key not in cache:
            if lst:
                value = self.texture(x + self.list1_offset[0], y + self.list1_offset[1])
            else:
                value = self.texture(x, y)
            cache[key] = model.clamp(int(round(value)) + self.noise(x, y, 1 + lst, 1), 0, 255)
        return cache[key]

    def window(self, lst, ctu_x, ctu_y):
        left = 64 * ctu_x - 32
        top = 64 * ctu_y - 32
        return [bytearray(self.reference(lst, left + wx, top + wy) for wx in range(128))
                for wy in range(128)]

    def source(self, ctu_x, ctu_y):
        rows = []
        for y in range(64):
            row = bytearray(64)
            for x in range(64):
                px = 64 * ctu_x + x
                py = 64 * ctu_y + y
                mx, my = self.motion(px, py)
                value = self.texture(px + mx, py + my) + self.noise(px, py, 7, 2)
                row[x] = model.clamp(int(round(value)), 0, 255)
            rows.append(row)
        return rows


# ----------------------------------------------------------------------------
# Motion of CUs
# ----------------------------------------------------------------------------

def quarter_pel(value, rng, jitter):
    result = int(round(value * 4.0))
    if jitter and rng.random() < jitter:
        result += rng.choice((-1, 1))
    return model.clamp(result, -32768, 32767)


def sixteenth_pel(value):
    return model.clip18(int(round(value * 16.0)))


def prediction_units(size, rng):
    """Rectangles (x, y, w, h) of the HEVC PUs of a CU, in units of 4."""
    n = size // 4
    choices = ["2Nx2N"] * 5 + ["2NxN", "Nx2N"] * 2
    if size >= 16:
        choices += ["2NxnU", "2NxnD", "nLx2N", "nRx2N"]
    shape = rng.choice(choices)
    quarter = n // 4
    half = n // 2
    table = {
        "2Nx2N": [(0, 0, n, n)],
        "2NxN": [(0, 0, n, half), (0, half, n, half)],
        "Nx2N": [(0, 0, half, n), (half, 0, half, n)],
        "2NxnU": [(0, 0, n, quarter), (0, quarter, n, n - quarter)],
        "2NxnD": [(0, 0, n, n - quarter), (0, n - quarter, n, quarter)],
        "nLx2N": [(0, 0, quarter, n), (quarter, 0, n - quarter, n)],
        "nRx2N": [(0, 0, n - quarter, n), (n - quarter, 0, quarter, n)],
    }
    return table[shape]


class CuStyle:
    """How the HEVC motion of a CU is drawn."""

    def __init__(self, intra=0.08, bi=0.4, list1=0.2, other_ref=0.04, jitter=0.3):
        self.intra = intra
        self.bi = bi
        self.list1 = list1
        self.other_ref = other_ref
        self.jitter = jitter


def hevc_cu_motion(scene, header, cu, rng, style, units, direction=None, ref=None,
                   partition=None, part_directions=None):
    """Write the HEVC unit motion of one CU into units (z-order, quarter pel)."""
    base_x = 64 * header.ctu_x
    base_y = 64 * header.ctu_y
    if direction is None:
        draw = rng.random()
        if draw < style.intra:
            direction = 0
        elif not header.slice_b:
            direction = 1
        elif draw < style.intra + style.bi:
            direction = 3
        elif draw < style.intra + style.bi + style.list1:
            direction = 2
        else:
            direction = 1
    if ref is None:
        ref = [header.ref0, header.ref1]
        if direction and rng.random() < style.other_ref:
            lst = 0 if direction & 1 else 1
            ref[lst] = (ref[lst] + 1) % 4
    parts = partition if partition is not None else prediction_units(cu.size, rng)
    for part, (part_x, part_y, part_w, part_h) in enumerate(parts):
        if part_directions is not None:
            direction = part_directions[part]
        centre_x = base_x + cu.x + 4 * part_x + 2 * part_w
        centre_y = base_y + cu.y + 4 * part_y + 2 * part_h
        mv = []
        for lst in range(2):
            if direction >> lst & 1:
                mx, my = scene.motion(centre_x, centre_y, lst)
                mv.append((quarter_pel(mx, rng, style.jitter), quarter_pel(my, rng, style.jitter)))
            else:
                mv.append((0, 0))
        refs = tuple(ref[lst] if direction >> lst & 1 else 0 for lst in range(2))
        motion = model.Motion(direction, mv, refs)
        for v in range(part_y, part_y + part_h):
            for u in range(part_x, part_x + part_w):
                units[model.zindex((cu.x >> 2) + u, (cu.y >> 2) + v)] = motion


def random_tree(rng, split64=0.8, split32=0.6, split16=0.45, garbage=False):
    tree = 1 if rng.random() < split64 else 0
    for quadrant in range(4):
        if rng.random() < split32:
            tree |= 1 << (1 + quadrant)
        for block in range(4):
            if rng.random() < split16:
                tree |= 1 << (5 + 4 * quadrant + block)
    if not garbage:
        tree = canonical_tree(tree)
    return tree


def canonical_tree(tree):
    """Clear the flags that lie under an unsplit parent."""
    if not tree & 1:
        return 0
    result = 1
    for quadrant in range(4):
        if tree >> (1 + quadrant) & 1:
            result |= 1 << (1 + quadrant)
            result |= tree & (0xF << (5 + 4 * quadrant))
    return result


def picture_edge_tree(tree, header):
    """Split every CU that straddles the right or bottom picture edge."""
    limit_x = header.pic_width - 64 * header.ctu_x
    limit_y = header.pic_height - 64 * header.ctu_y

    def straddles(x, y, size):
        inside_x = x < limit_x
        inside_y = y < limit_y
        whole_x = x + size <= limit_x
        whole_y = y + size <= limit_y
        return inside_x and inside_y and not (whole_x and whole_y)

    if straddles(0, 0, 64):
        tree |= 1
    for quadrant in range(4):
        quadrant_x = (quadrant & 1) * 32
        quadrant_y = (quadrant >> 1) * 32
        if straddles(quadrant_x, quadrant_y, 32):
            tree |= 1 << (1 + quadrant)
        for block in range(4):
            if straddles(quadrant_x + (block & 1) * 16, quadrant_y + (block >> 1) * 16, 16):
                tree |= 1 << (5 + 4 * quadrant + block)
    return tree


# ----------------------------------------------------------------------------
# Above CTU row: VVC CUs along its bottom edge
# ----------------------------------------------------------------------------

class AboveCu:
    def __init__(self, x, width, direction, ref, affine, six_param, cp, mv):
        self.x = x
        self.width = width
        self.dir = direction
        self.ref = ref
        self.affine = affine
        self.six_param = six_param
        self.cp = cp
        self.mv = mv

    def unit_motion(self, unit_x):
        """Stored motion of the bottom unit at picture x = unit_x."""
        if not self.affine:
            return self.mv
        n = self.width // 4
        i = (unit_x - self.x) // 4
        mv = []
        candidate = model.Candidate(self.dir, self.ref, self.cp, self.six_param, "above")
        for lst in range(2):
            if self.dir >> lst & 1:
                mv.append(model.subblock_vectors(candidate, lst, self.width)[n - 1][i])
            else:
                mv.append((0, 0))
        return tuple(mv)


class AboveRow:
    """CUs at the bottom edge of CTU row ctu_y - 1, in picture coordinates."""

    def __init__(self, scene, ctu_y, rng, header, affine_share=0.4, intra=0.1):
        self.cus = []
        self.row_y = 64 * ctu_y
        if ctu_y == 0:
            return
        for ctu_x in range((scene.width + 63) // 64):
            for x, width in self.split(64 * ctu_x, 64, rng):
                if x >= scene.width:
                    continue
                self.cus.append(self.make_cu(scene, x, width, rng, header, affine_share, intra))

    def split(self, x, width, rng):
        chance = {64: 0.6, 32: 0.5, 16: 0.4, 8: 0.0}[width]
        if rng.random() < chance:
            return self.split(x, width // 2, rng) + self.split(x + width // 2, width // 2, rng)
        return [(x, width)]

    def make_cu(self, scene, x, width, rng, header, affine_share, intra):
        top = self.row_y - width
        draw = rng.random()
        if draw < intra:
            return AboveCu(x, width, 0, (0, 0), 0, 0, model.zero_points(), ((0, 0), (0, 0)))
        if header.slice_b:
            direction = rng.choice((1, 3, 3, 2))
        else:
            direction = 1
        ref = [header.ref0 if direction & 1 else 0, header.ref1 if direction & 2 else 0]
        if rng.random() < 0.05:
            lst = 0 if direction & 1 else 1
            ref[lst] = (ref[lst] + 1) % 4
        ref = tuple(ref)
        if rng.random() < affine_share and width >= 8:
            six_param = rng.choice((0, 1))
            cp = model.zero_points()
            for lst in range(2):
                if direction >> lst & 1:
                    corners = [(x, top), (x + width, top), (x, top + width)]
                    points = []
                    for cx, cy in corners:
                        mx, my = scene.motion(cx, cy, lst)
                        points.append((sixteenth_pel(mx), sixteenth_pel(my)))
                    if not six_param:
                        points[2] = (0, 0)
                    cp[lst] = points
            return AboveCu(x, width, direction, ref, 1, six_param, cp, None)
        mv = []
        for lst in range(2):
            if direction >> lst & 1:
                mx, my = scene.motion(x + width / 2, top + width / 2, lst)
                mv.append((quarter_pel(mx, rng, 0.3) * 4, quarter_pel(my, rng, 0.3) * 4))
            else:
                mv.append((0, 0))
        return AboveCu(x, width, direction, ref, 0, 0, model.zero_points(), tuple(mv))

    def place(self, scene, x, width, direction, ref, affine, six_param, cp=None):
        """Put a CU at x in place of the CUs it overlaps, with cp or the scene's points."""
        top = self.row_y - width
        mv = ((0, 0), (0, 0))
        if cp is not None:
            cp = [list(points) for points in cp]
        elif affine:
            cp = model.zero_points()
            for lst in range(2):
                if direction >> lst & 1:
                    corners = [(x, top), (x + width, top), (x, top + width)][:2 + six_param]
                    points = [(sixteenth_pel(scene.motion(cx, cy, lst)[0]),
                               sixteenth_pel(scene.motion(cx, cy, lst)[1])) for cx, cy in corners]
                    cp[lst] = points + [(0, 0)] * (1 - six_param)
        else:
            cp = model.zero_points()
            centre = [scene.motion(x + width / 2, top + width / 2, lst) for lst in range(2)]
            mv = tuple((4 * quarter_pel(centre[lst][0], None, 0),
                        4 * quarter_pel(centre[lst][1], None, 0))
                       if direction >> lst & 1 else (0, 0) for lst in range(2))
        self.cus = [cu for cu in self.cus if cu.x + cu.width <= x or cu.x >= x + width]
        self.cus.append(AboveCu(x, width, direction, ref, affine, six_param, cp, mv))
        self.cus.sort(key=lambda cu: cu.x)

    def cu_at(self, x):
        for cu in self.cus:
            if cu.x <= x < cu.x + cu.width:
                return cu
        return None

    def record(self, header, unit_x, cu):
        """Line record of the unit at picture x = unit_x for the given CU."""
        if cu is None or cu.dir == 0:
            return model.LineRecord()
        if not (0 <= unit_x < header.pic_width and 0 < self.row_y <= header.pic_height):
            return model.LineRecord()
        mv = cu.unit_motion(unit_x)
        return model.LineRecord(cu.dir, mv, cu.ref, cu.affine, cu.six_param,
                                (cu.x - 64 * header.ctu_x) // 4, model.log2(cu.width))

    def records(self, header):
        base = 64 * header.ctu_x
        records = []
        corner = self.cu_at(base - 1)
        if corner is not None:
            records.append(self.record(header, corner.x, corner))
        else:
            records.append(model.LineRecord())
        for index in range(1, model.LINE_RECORDS):
            unit_x = base + 4 * (index - 2)
            records.append(self.record(header, unit_x, self.cu_at(unit_x)))
        return records


# ----------------------------------------------------------------------------
# CTU assembly
# ----------------------------------------------------------------------------

def build_ctu(scene, above, header, tree, rng, style, overrides=None):
    """CTU input with HEVC motion drawn per CU; overrides maps CU index to kwargs."""
    overrides = overrides or {}
    units = [model.Motion() for _ in range(256)]
    for cu in model.cu_table(tree):
        hevc_cu_motion(scene, header, cu, rng, style, units, **overrides.get(cu.index, {}))
    records = above.records(header)
    source = scene.source(header.ctu_x, header.ctu_y)
    windows = [scene.window(0, header.ctu_x, header.ctu_y),
               scene.window(1, header.ctu_x, header.ctu_y)]
    return model.CtuInput(header, records, tree, units, source, windows)


class CaseCtu:
    def __init__(self, ctu, config_index, flags=0):
        self.ctu = ctu
        self.config_index = config_index
        self.flags = flags
        self.result = None


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def run_engine(entries, configs):
    """Expected results: feed the engine the CTUs that complete."""
    engine = model.Engine()
    after_reset = True
    for entry in entries:
        flags = entry.flags
        if flags & (FLAG_ABANDON | FLAG_MOTION_ONLY):
            after_reset = True
            continue
        if bool(flags & FLAG_AFTER_RESET) != after_reset:
            raise ValueError("AFTER_RESET flag disagrees with the CTU sequence")
        entry.result = engine.process(entry.ctu, configs[entry.config_index], after_reset)
        after_reset = False


def write_case(root, name, entries, configs):
    entries[0].flags |= FLAG_AFTER_RESET
    run_engine(entries, configs)
    folder = root / name
    folder.mkdir(parents=True, exist_ok=True)
    motion_lines = []
    pixel_lines = []
    result_lines = []
    ctu_lines = []
    for entry in entries:
        motion_start = len(motion_lines)
        pixel_start = len(pixel_lines)
        for data, first, last in model.motion_beats(entry.ctu):
            motion_lines.append(f"{last << 129 | first << 128 | data:033x}")
        for data, first, last in model.pixel_beats(entry.ctu):
            pixel_lines.append(f"{last << 257 | first << 256 | data:065x}")
        result_start = NO_RESULT
        if entry.result is not None:
            result_start = len(result_lines)
            for data, last in entry.result.beats:
                result_lines.append(f"{last << 128 | data:033x}")
        word = entry.flags << 112 | entry.config_index << 96 | result_start << 64
        word |= pixel_start << 32 | motion_start
        ctu_lines.append(f"{word:032x}")
    config_lines = [f"{value:08x}" for config in configs for value in config.registers()]
    sizes = [len(entries), len(motion_lines), len(pixel_lines), len(result_lines), len(configs)]
    files = {
        "motion.hex": motion_lines,
        "pixel.hex": pixel_lines,
        "result.hex": result_lines,
        "ctus.hex": ctu_lines,
        "configs.hex": config_lines,
        "sizes.hex": [f"{value:08x}" for value in sizes],
    }
    for file_name, lines in files.items():
        (folder / file_name).write_text("\n".join(lines) + "\n")
    return summarize(name, entries)


def summarize(name, entries):
    modes = collections.Counter()
    merges = collections.Counter()
    for entry in entries:
        if entry.result is None:
            continue
        for decision in entry.result.decisions:
            modes[decision.mode] += 1
            if decision.mode == model.MODE_MERGE:
                merges[decision.merge_index] += 1
    completed = sum(1 for entry in entries if entry.result is not None)
    mode_text = " ".join(f"{mode}:{modes[mode]}" for mode in range(4))
    merge_text = " ".join(f"{index}:{merges[index]}" for index in range(5))
    print(f"{name:10s} ctus {len(entries):2d} results {completed:2d}  "
          f"modes {mode_text}  merge index {merge_text}")
    return modes, merges


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def workload_config():
    bits = []
    for size_code in range(4):
        bits.append([6 + 2 * size_code, 14 + 2 * size_code, 2, 3, 4, 5, 6])
    return model.Config(0x0300, 5, bits)


class Picture:
    """Scene, above rows and header template of one picture."""

    def __init__(self, seed, width, height, slice_b=1, ref0=0, ref1=0, **scene_options):
        self.rng = random.Random(seed)
        self.scene = Scene(seed, width, height, **scene_options)
        self.template = model.Header(pic_width=width, pic_height=height, slice_b=slice_b,
                                     ref0=ref0, ref1=ref1)
        self.above_rows = {}

    def above(self, ctu_y):
        if ctu_y not in self.above_rows:
            self.above_rows[ctu_y] = AboveRow(self.scene, ctu_y, self.rng, self.template)
        return self.above_rows[ctu_y]

    def header(self, ctu_x, ctu_y, seq, left_avail=None, **fields):
        values = dict(vars(self.template))
        values.update(ctu_x=ctu_x, ctu_y=ctu_y, seq=seq & 0xFFFF)
        values["left_avail"] = (1 if ctu_x > 0 else 0) if left_avail is None else left_avail
        values.update(fields)
        return model.Header(**values)

    def ctu(self, header, tree, style, overrides=None, above_available=True):
        ctu = build_ctu(self.scene, self.above(header.ctu_y), header, tree, self.rng, style,
                        overrides)
        if not above_available:
            ctu.records = [model.LineRecord() for _ in range(model.LINE_RECORDS)]
        return ctu


def row_case(seed, ctu_y, first_x, count, seq, tree_for, style):
    """A row of CTUs of a 1920x1080 B-slice picture."""
    picture = Picture(seed, 1920, 1080)
    picture.above(ctu_y)
    entries = []
    for offset in range(count):
        header = picture.header(first_x + offset, ctu_y, seq + offset)
        tree = tree_for(offset, picture.rng)
        entries.append(CaseCtu(picture.ctu(header, tree, style), 0))
    return entries


def workload_tree(offset, rng):
    if offset == 2:
        return 0x1FFFFF
    if offset == 5:
        return 0
    return random_tree(rng)


def case_workload(root):
    entries = row_case(8, 3, 0, 8, 0x0100, workload_tree, CuStyle())
    modes, merges = write_case(root, "workload", entries, [workload_config()])
    assert all(modes[mode] for mode in range(4)), "workload lacks a mode"
    assert sum(1 for index in merges if merges[index]) >= 3, "workload lacks merge indices"


def case_stalls(root):
    config = model.Config(0x0480, 3, [[8, 20, 2, 3, 4, 5, 6] for _ in range(4)])
    entries = row_case(21, 10, 20, 8, 0x7FFC, lambda offset, rng: random_tree(rng), CuStyle())
    modes, _ = write_case(root, "stalls", entries, [config])
    assert modes[model.MODE_HEVC] and modes[model.MODE_MERGE], "stalls lacks modes"


def case_reset(root):
    picture = Picture(31, 1920, 1080)
    plan = [
        (0, 5, 0), (1, 5, phase_flags(0)), (2, 5, FLAG_AFTER_RESET),
        (3, 5, phase_flags(1)), (4, 5, FLAG_AFTER_RESET),
        (5, 5, phase_flags(2)), (6, 5, FLAG_AFTER_RESET),
        (7, 5, phase_flags(3)), (8, 5, FLAG_AFTER_RESET),
        (9, 5, phase_flags(4)), (0, 6, FLAG_AFTER_RESET), (1, 6, 0),
    ]
    entries = []
    for seq, (ctu_x, ctu_y, flags) in enumerate(plan, start=0x0200):
        header = picture.header(ctu_x, ctu_y, seq)
        tree = random_tree(picture.rng)
        entries.append(CaseCtu(picture.ctu(header, tree, CuStyle()), 0, flags))
    write_case(root, "reset", entries, [workload_config()])
    lost = [entry.result.left_lost for entry in entries if entry.result is not None]
    assert lost == [False, True, True, True, True, False, False], lost


def case_align(root):
    picture = Picture(41, 1920, 1080)
    plan = [0, 0, phase_flags(1), FLAG_MOTION_ONLY, FLAG_AFTER_RESET, 0,
            phase_flags(0), FLAG_MOTION_ONLY, FLAG_AFTER_RESET, 0]
    entries = []
    for offset, flags in enumerate(plan):
        header = picture.header(offset, 8, 0xFFFC + offset)
        tree = random_tree(picture.rng)
        entries.append(CaseCtu(picture.ctu(header, tree, CuStyle()), 0, flags))
    write_case(root, "align", entries, [workload_config()])
    seqs = [entry.ctu.header.seq for entry in entries]
    assert 0xFFFF in seqs and 0 in seqs


def case_edge(root):
    saturating = model.Config(0xFFFF, 5, [[0xFFFF] * 7 for _ in range(4)])
    single = model.Config(0x0200, 1, [[6, 30, 2, 3, 4, 5, 6] for _ in range(4)])
    normal = model.Config(0x0300, 5, [[8, 24, 1, 2, 3, 4, 5] for _ in range(4)])
    hevc_only = model.Config(0x4000, 5, [[0] + [0xFFFF] * 6 for _ in range(4)])
    configs = [normal, saturating, single, hevc_only]
    picture = Picture(51, 200, 136, max_translation=40.0, max_slope=0.06, region_pitch=48)
    plan = [
        (0, 1, 1, 0, None), (1, 1, 1, 1, 0), (2, 1, 1, 2, None), (3, 1, 1, 2, None),
        (0, 2, 0, 0, None), (1, 2, 0, 1, None), (2, 2, 0, 0, 0), (3, 2, 0, 2, None),
    ]
    entries = []
    style = CuStyle(intra=0.05)
    for seq, (ctu_x, ctu_y, slice_b, config_index, fixed_tree) in enumerate(plan, start=0x0300):
        ignored = picture.rng.getrandbits(128) & ~model.HEADER_FIELDS_MASK
        header = picture.header(ctu_x, ctu_y, seq, slice_b=slice_b, ignored=ignored)
        if fixed_tree is None:
            tree = random_tree(picture.rng, split64=0.6, split32=0.5, garbage=True)
        else:
            tree = fixed_tree
        tree = picture_edge_tree(tree, header)
        ctu = picture.ctu(header, tree, style, above_available=ctu_y == 1)
        entries.append(CaseCtu(ctu, config_index))

    # Two pictures with motion beyond every window edge, away from the picture
    # edges, and HEVC motion forced so that the clamped fetches set the cost.
    # The second CTU has 13 CUs and follows one of 22, so stale CU table
    # entries lie just past its count.
    busy = 1 | 0xF << 1 | 1 << 5 | 1 << 14
    sparse = 1 | 1 << 3 | 1 << (5 + 8) | 1 << (5 + 11)
    far = [(53, (44.0, 44.0), busy), (54, (-44.0, -40.0), sparse)]
    for seq, (seed, translation, tree) in enumerate(far, start=0x0300 + len(plan)):
        picture = Picture(seed, 640, 384)
        picture.scene = AffineScene(seed, 640, 384, translation, (0.02, -0.01, 0.01, 0.02))
        header = picture.header(2, 2, seq, left_avail=0)
        entries.append(CaseCtu(picture.ctu(header, tree, CuStyle(intra=0.0, other_ref=0.0)), 3))
    modes, _ = write_case(root, "edge", entries, configs)

    decisions = [d for entry in entries for d in entry.result.decisions]
    assert any(d.cost == model.COST_MAX for d in decisions), "no saturated cost"
    assert any(d.cu.size == 64 for d in decisions), "no 64x64 CU"
    sides = collections.Counter()
    for entry in entries:
        for decision in entry.result.decisions:
            if decision.mode in (model.MODE_HEVC, model.MODE_FIT, model.MODE_MERGE):
                sides.update(window_clamps(entry.result.context, decision))
    assert all(sides[side] for side in ("left", "right", "top", "bottom")), sides
    partial = [entry for entry in entries
               if len(entry.result.decisions) < len(entry.result.context.cus)]
    assert len(partial) >= 4, "too few partial CTUs"
    assert any(entry.ctu.tree != canonical_tree(entry.ctu.tree) for entry in entries)
    counts = [len(entry.result.decisions) for entry in entries[-2:]]
    assert counts[0] >= 16 and 11 <= counts[1] <= 15, counts


def window_clamps(ctx, decision):
    """Clamped fetches of the chosen slot, counted by window edge."""
    cu = decision.cu
    sides = collections.Counter()
    motion = model.slot_motion(ctx, cu, decision.chosen)
    for j in range(cu.n):
        for i in range(cu.n):
            if not ctx.header.inside(cu.x + 4 * i, cu.y + 4 * j):
                continue
            direction, mv = motion[j][i]
            for lst in range(2):
                if direction >> lst & 1:
                    raw_x = cu.x + 4 * i + 32 + ((mv[lst][0] + 8) >> 4)
                    raw_y = cu.y + 4 * j + 32 + ((mv[lst][1] + 8) >> 4)
                    sides["left"] += raw_x < 0
                    sides["right"] += raw_x > 124
                    sides["top"] += raw_y < 0
                    sides["bottom"] += raw_y > 124
    return sides


class AffineScene(Scene):
    """Scene whose motion is one affine field over the whole picture."""

    def __init__(self, seed, width, height, translation, matrix):
        super().__init__(seed, width, height)
        self.field = ((width / 2.0, height / 2.0), translation, matrix)

    def region(self, x, y):
        return self.field


def review_config():
    # Per size: 8x8 favours HEVC, 16x16 HEVC, 32x32 merge, 64x64 the fit
    bits = [[8, 0, 40, 41, 42, 43, 44],
            [2, 250, 250, 251, 252, 253, 254],
            [30, 30, 2, 3, 4, 5, 6],
            [40, 4, 40, 41, 42, 43, 44]]
    return model.Config(0x0100, 5, bits)


def ideal_affine_cost(ctx, scene, cu, config):
    """Cost of the true field as a six-parameter candidate with the fit's rate."""
    header = ctx.header
    base_x = 64 * header.ctu_x + cu.x
    base_y = 64 * header.ctu_y + cu.y
    cp = model.zero_points()
    direction = ctx.units[cu.first_z].dir
    for lst in range(2):
        if direction >> lst & 1:
            corners = [(base_x, base_y), (base_x + cu.size, base_y), (base_x, base_y + cu.size)]
            cp[lst] = [(sixteenth_pel(scene.motion(x, y, lst)[0]),
                        sixteenth_pel(scene.motion(x, y, lst)[1])) for x, y in corners]
    candidate = model.Candidate(direction, (header.ref0, header.ref1), cp, 1, "ideal")
    slot = model.Slot(1, "fit", candidate)
    sums = model.pass_sums(ctx, cu, model.slot_motion(ctx, cu, slot))
    return model.slot_cost(config, cu, 1, sums)


def unscored_cost(ctx, cu, candidate, config):
    """Cost a candidate would have if it were scored as merge index 0."""
    slot = model.Slot(2, "merge", candidate, 0)
    sums = model.pass_sums(ctx, cu, model.slot_motion(ctx, cu, slot))
    return model.slot_cost(config, cu, 2, sums)


def find_cu(result, x, y):
    for decision in result.decisions:
        if (decision.cu.x, decision.cu.y) == (x, y):
            return decision
    raise KeyError((x, y))


def case_review(root):
    config = review_config()
    scene = AffineScene(61, 1920, 1080, (3.3, -2.1), (0.035, -0.02, 0.02, 0.035))
    picture = Picture(61, 1920, 1080)
    picture.scene = scene
    ctu_y = 6
    above = picture.above(ctu_y)
    row = 64 * ctu_y
    # Above the fourth CTU an affine CU with another reference at B1 of its first
    # CU, then the affine CU above-left of the fifth CTU; the sixth CTU sits below
    # an affine CU whose inherited candidate the merge rule must refuse
    above.place(scene, 192, 32, 1, (1, 0), 1, 0)
    above.place(scene, 224, 16, 1, (0, 0), 0, 0)
    above.place(scene, 240, 16, 1, (0, 0), 1, 1)
    above.place(scene, 256, 64, 3, (0, 0), 0, 0)
    above.place(scene, 320, 64, 1, (0, 0), 1, 0)
    above.place(scene, 384, 64, 3, (0, 0), 0, 0)
    style = CuStyle(intra=0.0, other_ref=0.0, jitter=0.5)
    whole = [(0, 0, 8, 8)]
    entries = []

    def add(ctu_x, tree, overrides, left_avail=None, config_index=0):
        header = picture.header(ctu_x, ctu_y, 0x0400 + ctu_x, left_avail=left_avail)
        entries.append(CaseCtu(picture.ctu(header, tree, style, overrides), config_index))

    # 0: one 64x64 CU in two halves, decided affine
    add(0, 0, {0: dict(direction=1, ref=[0, 0], partition=[(0, 0, 16, 8), (0, 8, 16, 8)])})
    # 1: quadrant 2 reads the left 64x64 CU through A1 and B2; intra CUs above it
    # keep its merge allowed
    intra = dict(direction=0)
    add(1, 1, {0: intra, 1: intra, 2: dict(direction=1, ref=[0, 0], partition=whole)})
    # 2: a 16x16 CU with a bi top half and a list-0 bottom half, and 8x8 CUs
    tree = 1 | 1 << 1 | 1 << 2 | 1 << (5 + 4)
    mixed = dict(direction=3, ref=[0, 0], partition=[(0, 0, 4, 2), (0, 2, 4, 2)],
                 part_directions=[3, 1])
    add(2, tree, {0: mixed})
    # 3: units with another list-1 reference, and an above CU with another list-0 reference
    add(3, 1, {0: dict(direction=1, ref=[0, 0], partition=whole),
               1: dict(direction=3, ref=[0, 2], partition=[(0, 0, 8, 4), (0, 4, 8, 4)])})
    # 4: no left CTU; the CU at the origin inherits from the CU above-left
    add(4, 1, {0: dict(direction=1, ref=[0, 0], partition=whole)}, left_avail=0)
    # 5: an affine decision at the origin blocks the merge of the CU on its right
    add(5, 1, {0: dict(direction=1, ref=[0, 0], partition=whole),
               1: dict(direction=1, ref=[0, 0], partition=whole)})

    # 6 to 9, at ctu_x 8 to 11: every CU above is affine and differs from its neighbours, with
    # wide list-1 control points. Merge index 0 is forced wherever the merge
    # rule allows it, so the inherited points reach the result. Intra CUs
    # between the top 16x16 CUs keep their merges allowed.
    spread_above(above, scene, row, random.Random(62))
    top_row = 1 | 0x3 << 1
    add(8, top_row, {0: intra, 4: intra}, left_avail=0, config_index=1)
    add(9, 0, {}, left_avail=0, config_index=1)
    add(10, 0, {}, config_index=1)
    add(11, top_row, {0: intra, 4: intra}, config_index=1)

    # 10 to 12: duplicates of the entry just before, and of the entry in slot 3
    entries.extend(duplicate_ctus())
    # 13 to 17: H.266 rounding and the stored motion of fallback CUs
    vvc_entries, vvc_configs = vvc_motion_ctus(4)
    entries.extend(vvc_entries)
    # 18 to 21: bi-predicted boxes over the limit only with the carry of their low bits
    entries.extend(carry_ctus(4))
    write_case(root, "review", entries,
               [config, merge_first_config()] + duplicate_configs() + vvc_configs)
    results = [entry.result for entry in entries]

    big = results[0].decisions[0]
    assert big.cu.size == 64 and big.mode in (model.MODE_FIT, model.MODE_MERGE), big.mode

    duplicate = find_cu(results[1], 0, 32)
    origins = [entry.origin for entry in duplicate.entries]
    assert origins[:2] == ["A1", "B2"], origins
    assert model.same_entry(duplicate.entries[0], duplicate.entries[1])
    assert 1 not in model.scored_entries(results[1].context, duplicate.entries)
    # c02 wins, and its index counts the duplicate that was not scored
    assert duplicate.mode == model.MODE_MERGE and duplicate.merge_index == 2, duplicate.mode
    assert duplicate.entries[2].origin == "c02"

    mixed_cu = find_cu(results[2], 0, 0)
    assert mixed_cu.cu.size == 16 and mixed_cu.fit.dir == 1
    assert mixed_cu.mode == model.MODE_HEVC, mixed_cu.mode
    small = [d for d in results[2].decisions if d.cu.size == 8 and d.mode != model.MODE_INTRA]
    cheaper = [d for d in small
               if ideal_affine_cost(results[2].context, scene, d.cu, config) < d.cost]
    assert small and cheaper, "no 8x8 CU where a fit would win"

    other = find_cu(results[3], 32, 0)
    assert other.mismatch and other.fit.dir == 1 and other.mode == model.MODE_HEVC
    assert min(other.costs.values()) < other.costs[0], other.costs
    skipped = find_cu(results[3], 0, 0)
    unscored = [index for index, candidate in enumerate(skipped.entries)
                if candidate.ref[0] == 1 and candidate.origin == "B1"]
    assert unscored, [entry.origin for entry in skipped.entries]
    ctx = results[3].context
    assert unscored_cost(ctx, skipped.cu, skipped.entries[unscored[0]], config) < skipped.cost

    corner = find_cu(results[4], 0, 0)
    assert corner.mode == model.MODE_MERGE, corner.mode
    assert corner.entries[corner.merge_index].origin == "B2"

    first = find_cu(results[5], 0, 0)
    blocked = find_cu(results[5], 32, 0)
    merge_costs = [blocked.costs[slot.number] for slot in blocked.slots if slot.kind == "merge"]
    assert first.mode in (model.MODE_FIT, model.MODE_MERGE), first.mode
    assert not blocked.merge_allowed and blocked.mode != model.MODE_MERGE
    assert min(merge_costs) < blocked.cost, (merge_costs, blocked.cost)

    # B0 inherited where B1 is another affine CU, and wide list-1 points of both signs
    other_b1 = 0
    slopes = []
    for result in results[6:10]:
        ctx = result.context
        for decision in result.decisions:
            if decision.mode != model.MODE_MERGE:
                continue
            candidate = decision.entries[decision.merge_index]
            if candidate.origin == "B0":
                b1_x = decision.cu.x + decision.cu.size - 1
                b1 = model.inherited_from_line(ctx, decision.cu, 2 + (b1_x >> 2), "B1")
                other_b1 += b1.cp != candidate.cp
            if candidate.uses(1):
                slopes.append(candidate.cp[1][1][0] - candidate.cp[1][0][0])
    assert other_b1 >= 4, other_b1
    assert max(slopes) > 16384 and min(slopes) < -16384, slopes

    # The zero candidate in slot 3 wins, then a cheaper merge index 1 would win
    for result, zero_wins in zip(results[10:12], (True, False)):
        ctx = result.context
        for decision in [d for d in result.decisions if d.cu.size == 16]:
            listed = decision.entries
            assert [entry.origin for entry in listed[:4]] == ["c012", "c01", "c02", "zero"]
            assert model.same_entry(listed[0], listed[1])
            assert [slot.merge_index for slot in decision.slots[2:]] == [0, 3]
            assert decision.mode == model.MODE_MERGE
            assert decision.merge_index == (3 if zero_wins else 0), decision.merge_index
            if not zero_wins:
                cu = decision.cu
                repeat = model.Slot(3, "merge", listed[1], 1)
                sums = model.pass_sums(ctx, cu, model.slot_motion(ctx, cu, repeat))
                assert model.slot_cost(ctx.config, cu, 3, sums) < decision.cost

    # An exact half rounded toward zero, and the centre vector at A2
    tie = results[13].decisions[0]
    assert (tie.mode, tie.merge_index) == (model.MODE_MERGE, 0)
    assert tie.cp[0][:2] == [(0, 0), (0, 0)], tie.cp
    spread = find_cu(results[14], 32, 0)
    assert (spread.mode, spread.merge_index) == (model.MODE_MERGE, 0)
    assert spread.cp[0][:2] == [(0, -384), (0, 128)], spread.cp
    corner = find_cu(results[15], 0, 0)
    assert (corner.mode, corner.merge_index) == (model.MODE_MERGE, 1)
    assert corner.entries[1].origin == "c012"
    assert corner.cp[0][0] == (-256, -128), corner.cp
    spread = find_cu(results[16], 32, 0)
    assert (spread.mode, spread.merge_index, spread.dir) == (model.MODE_MERGE, 0, 3)
    corner = find_cu(results[17], 0, 0)
    assert (corner.mode, corner.merge_index) == (model.MODE_MERGE, 1)
    assert corner.entries[1].origin == "c012"
    assert corner.cp[0][0] == (-256, -128) and corner.cp[1][0] == (-16, 48), corner.cp

    # With a box term one smaller each carry CU is not over the limit, so the
    # next CTU reads the centre vector at A2 and A1 only if the carry is counted
    for first, lst in ((18, 0), (20, 1)):
        spread = find_cu(results[first], 32, 0)
        assert (spread.mode, spread.merge_index, spread.dir) == (model.MODE_MERGE, 0, 3)
        candidate = spread.entries[0]
        assert candidate.origin == "c012" and candidate.six_param == 1
        width, height = bi_boxes(candidate, lst)
        terms = [(sum(width) >> 9) + 9, (sum(height) >> 9) + 9]
        assert (width[0] & 511) + (width[1] & 511) >= 512, width
        assert terms[0] * terms[1] > 225 >= (terms[0] - 1) * terms[1], terms
        if lst == 1:
            assert (height[0] & 511) + (height[1] & 511) >= 512, height
            assert terms[0] * (terms[1] - 1) <= 225, terms
        other = bi_boxes(candidate, 1 - lst)
        assert ((sum(other[0]) >> 9) + 9) * ((sum(other[1]) >> 9) + 9) <= 225, other
        assert spread.cu.size == 32
        scale, horizontal, vertical = model.model_gradients(*candidate.cp[lst], 1, 5)
        assert model.spread_over_limit(horizontal, vertical, 3)
        centre = model.affine_point(scale, horizontal, vertical, 16, 16)
        corner = find_cu(results[first + 1], 0, 0)
        assert (corner.mode, corner.merge_index) == (model.MODE_MERGE, 1)
        assert corner.entries[1].origin == "c012"
        assert corner.cp[lst][0] == centre and corner.cp[lst][2] == centre, corner.cp
        for j in (0, 7):
            assert model.affine_point(scale, horizontal, vertical, 30, 4 * j + 2) != centre

    # The zero candidate repeats the entry in slot 3, two loads after it
    still = [d for d in results[12].decisions if d.cu.size == 16]
    assert len(still) == 4
    for decision in still:
        origins = [entry.origin for entry in decision.entries]
        assert origins[:4] == ["c012", "c01", "c02", "zero"], origins
        assert [slot.merge_index for slot in decision.slots[2:]] == [0, 1]
        assert model.same_entry(decision.entries[1], decision.entries[3])
        assert not model.same_entry(decision.entries[0], decision.entries[1])


def merge_first_config():
    """Merge index 0 wins wherever it is scored and allowed."""
    return model.Config(0x4000, 5, [[0xFFFF, 0xFFFF, 0] + [0xFFFF] * 4 for _ in range(4)])


def duplicate_configs():
    """16x16 CUs take merge: first the zero candidate, then merge index 1."""
    hevc = [0] + [0xFFFF] * 6
    zero_last = [0xFFFF] * 5 + [0, 0xFFFF]
    index_one = [0xFFFF, 0xFFFF, 8, 0, 0xFFFF, 0xFFFF, 0xFFFF]
    return [model.Config(0x4000, 5, [hevc, zero_last, hevc, hevc]),
            model.Config(0x4000, 5, [hevc, index_one, hevc, hevc])]


def duplicate_ctus():
    """CTUs in the top row of two pictures, with 16x16 CUs among 8x8 CUs."""
    tree = 1 | 0xF << 1
    for quadrant in range(4):
        tree |= 0x7 << (5 + 4 * quadrant)
    cus = model.cu_table(tree)
    style = CuStyle(intra=0.0, other_ref=0.0, jitter=0.0)

    # Uniform bi motion makes the three constructed candidates equal. The first
    # two are loaded in consecutive cycles, so only the pending compare
    # finds the second.
    moving = Picture(63, 1920, 1080)
    moving.scene = AffineScene(63, 1920, 1080, (3.3, -2.1), (0.0, 0.0, 0.0, 0.0))
    bi = {cu.index: dict(direction=3, ref=[0, 0]) for cu in cus}
    entries = []
    for ctu_x, config_index in ((0, 2), (1, 3)):
        header = moving.header(ctu_x, 0, 0x0410 + ctu_x, left_avail=0)
        entries.append(CaseCtu(moving.ctu(header, tree, style, bi), config_index))

    # A still picture with list-0 CUs at A1 of each 16x16 CU. Corners 0 and 1
    # give a bi zero entry in slot 3, and the zero candidate repeats it.
    still = Picture(64, 1920, 1080)
    still.scene = AffineScene(64, 1920, 1080, (0.0, 0.0), (0.0, 0.0, 0.0, 0.0))
    still.scene.list1_offset = (0.0, 0.0)
    at_a1 = {cu.index: dict(direction=1 if (cu.x % 32, cu.y % 32) == (8, 24) else 3, ref=[0, 0])
             for cu in cus}
    header = still.header(2, 0, 0x0412, left_avail=0)
    entries.append(CaseCtu(still.ctu(header, tree, style, at_a1), 3))
    return entries


def flat_ctu(header, records, tree, unit_for):
    """CTU of flat samples, with given line records and unit motion by z-index."""
    units = [unit_for(z) for z in range(256)]
    source = [bytearray([100] * 64) for _ in range(64)]
    windows = [[bytearray([100] * 128) for _ in range(128)] for _ in range(2)]
    return model.CtuInput(header, records, tree, units, source, windows)


def vvc_motion_ctus(first_config):
    """Exact halves in inherited points, and a left CU over the bandwidth limit."""
    still = model.Motion(1, ((0, 0), (0, 0)), (0, 0))
    merge_index = [[0xFFFF] * 7 for _ in range(4)]
    for row in merge_index:
        row[2] = 0
    second_index = [[0xFFFF] * 7 for _ in range(4)]
    for row in second_index:
        row[3] = 0
    configs = [model.Config(0xFFFF, 5, merge_index), model.Config(0xFFFF, 5, second_index)]

    # An above CU at x = 8 with BL (0, 0) and BR (1, 0) gives cp0.x = -64 / 128
    records = [model.LineRecord() for _ in range(model.LINE_RECORDS)]
    for index in range(4, 8):
        mv = (1, 0) if index == 7 else (0, 0)
        records[index] = model.LineRecord(1, (mv, (0, 0)), (0, 0), 1, 0, 2, 4)
    header = model.Header(1, 1, 0x0420, 1920, 1080, slice_b=0, left_avail=0)
    entries = [CaseCtu(flat_ctu(header, records, 0x1FFFFF, lambda z: still), first_config)]

    # The CU at (32, 0) inherits cp0 (0, -384) and cp1 (0, 128) from above.
    # Its spread is over the limit, so the next CTU reads the centre vector
    # (-256, -128) at A2 for corner 0. The bi-predicted pair has a list-0 box
    # (17 x 17) over 225 and a list-1 box (15 x 15) on it.
    pairs = [(1, 0, (0, 0), 0x0421), (2, 1, (0, 64), 0x0423)]
    for ctu_y, slice_b, list1_right, seq in pairs:
        direction = 3 if slice_b else 1
        records = [model.LineRecord() for _ in range(model.LINE_RECORDS)]
        records[16] = model.LineRecord(direction, ((0, 0), (0, 0)), (0, 0), 1, 0, 14, 3)
        records[17] = model.LineRecord(direction, ((0, 128), list1_right), (0, 0), 1, 0, 14, 3)
        header = model.Header(0, ctu_y, seq, 1920, 1080, slice_b=slice_b, left_avail=0)
        entries.append(CaseCtu(flat_ctu(header, records, 0x1,
                                        lambda z: model.Motion() if z < 64 else still),
                               first_config))
        records = [model.LineRecord() for _ in range(model.LINE_RECORDS)]
        for index in (9, 10):
            records[index] = model.LineRecord(direction, ((64, 32), (64, 32) if slice_b else (0, 0)),
                                              (0, 0))
        header = model.Header(1, ctu_y, seq + 1, 1920, 1080, slice_b=slice_b, left_avail=1)
        entries.append(CaseCtu(flat_ctu(header, records, 0x1, lambda z: still), first_config + 1))
    return entries, configs


def bi_boxes(candidate, lst):
    """Width and height terms of the bi-predicted box of one list (H.266 clause 8.5.5.9)."""
    _, horizontal, vertical = model.model_gradients(*candidate.cp[lst], candidate.six_param, 5)
    width = (abs(2048 + horizontal[0]), abs(horizontal[1]))
    height = (abs(vertical[0]), abs(2048 + vertical[1]))
    return width, height


def carry_ctus(first_config):
    """Bi-predicted right-edge CUs whose box is over the limit only with a carry."""
    still = model.Motion(1, ((0, 0), (0, 0)), (0, 0))
    # Corner vectors (B2, B1, A1) of the constructed candidate of the CU at
    # (32, 0), by list, the line records' in 1/16 and the unit's in 1/4 pel.
    # In the first pair list 0 has gradients (500, 1100) and (0, 1200): a
    # width of |2048 + 500| + |1100| = 3,648, whose nine low bits carry
    # (500 + 76), and a height of 3,248, a 16 x 15 box. In the second, list 1
    # has (-100, -200) and (-800, 2000): a width of 2,148 (412 + 200 carry)
    # and a height of 4,848 (288 + 464 carry), a 13 x 18 box.
    # Each box is over 225, and would not be with its width one smaller.
    corners = [
        (((1, 0), (126, 0), (69, 75)), ((0, 0), (0, 0), (0, 0))),
        (((0, 0), (0, 0), (0, 0)), ((2, -8), (-23, -208), (-12, 123))),
    ]
    entries = []
    for pair, (list0, list1) in enumerate(corners):
        ctu_y = 3 + pair
        seq = 0x0425 + 2 * pair
        b2, b1, a1 = [(list0[k], list1[k]) for k in range(3)]
        records = [model.LineRecord() for _ in range(model.LINE_RECORDS)]
        records[9] = model.LineRecord(3, b2, (0, 0))
        records[17] = model.LineRecord(3, b1, (0, 0))
        corner_a1 = model.Motion(3, a1, (0, 0))
        header = model.Header(0, ctu_y, seq, 1920, 1080, slice_b=1, left_avail=0)

        def unit_for(z, corner_a1=corner_a1):
            if z == 63:
                return corner_a1
            return model.Motion() if z < 64 else still
        entries.append(CaseCtu(flat_ctu(header, records, 0x1, unit_for), first_config))
        records = [model.LineRecord() for _ in range(model.LINE_RECORDS)]
        for index in (9, 10):
            records[index] = model.LineRecord(3, ((64, 32), (64, 32)), (0, 0))
        header = model.Header(1, ctu_y, seq + 1, 1920, 1080, slice_b=1, left_avail=1)
        entries.append(CaseCtu(flat_ctu(header, records, 0x1, lambda z: still), first_config + 1))
    return entries


def spread_above(above, scene, row, rng):
    """Affine CUs of mixed widths above ctu_x 8 to 11 with wide list-1 points."""
    widths = [16, 16, 8, 8, 32, 16, 16, 32, 8, 8, 16]
    x = 496
    index = 0
    while x < 832:
        width = widths[index % len(widths)]
        while x % width:
            width //= 2
        direction = (3, 2)[index % 2]
        six_param = index % 3 == 1
        top = row - width
        cp = model.zero_points()
        corners = [(x, top), (x + width, top), (x, top + width)]
        cp[0] = [(sixteenth_pel(scene.motion(cx, cy, 0)[0]),
                  sixteenth_pel(scene.motion(cx, cy, 0)[1])) for cx, cy in corners]
        sign = 1 if index % 4 < 2 else -1
        base = (rng.randint(-2000, 2000), rng.randint(-2000, 2000))
        spread = sign * rng.randint(20000, 60000) * width // 16
        shear = rng.randint(-3000, 3000) * width // 16
        cp[1] = [base, (base[0] + spread, base[1] + shear),
                 (base[0] - shear, base[1] + spread // 2)]
        for lst in range(2):
            if not six_param:
                cp[lst][2] = (0, 0)
        above.place(scene, x, width, direction, (0, 0), 1, int(six_param), cp)
        x += width
        index += 1


CASES = {
    "workload": case_workload,
    "stalls": case_stalls,
    "reset": case_reset,
    "edge": case_edge,
    "align": case_align,
    "review": case_review,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent
                                             / "tests" / "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.out)
    for name in arguments.cases:
        CASES[name](root)
    return 0


if __name__ == "__main__":
    sys.exit(main())
