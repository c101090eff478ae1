# ============================================================================
# ame_model.py  Bit-exact reference model of ame
# ============================================================================
"""Bit-exact model of the ame decisions, streams and left state."""

CAND_SLOTS = 4
MOTION_BEATS = 292
PIXEL_PART0_BEATS = 641
PIXEL_PART1_BEATS = 512
PIXEL_BEATS = PIXEL_PART0_BEATS + PIXEL_PART1_BEATS
LINE_RECORDS = 34
COST_MAX = (1 << 24) - 1
MV_MIN = -131072
MV_MAX = 131071
MASK18 = (1 << 18) - 1
MASK128 = (1 << 128) - 1
FIT_RECIPROCAL = {4: 17476, 8: 2081, 16: 257}

MODE_INTRA = 0
MODE_HEVC = 1
MODE_FIT = 2
MODE_MERGE = 3

RESET_LAMBDA = 0x0400
RESET_LIST_SIZE = 5


# ----------------------------------------------------------------------------
# Arithmetic helpers (specification 3)
# ----------------------------------------------------------------------------

def round7(value):
    return (value + 64 - (value >= 0)) >> 7


def clip18(value):
    return min(max(value, MV_MIN), MV_MAX)


def clamp(value, low, high):
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def log2(value):
    return value.bit_length() - 1


def zindex(u, v):
    z = 0
    for bit in range(4):
        z |= ((u >> bit) & 1) << (2 * bit)
        z |= ((v >> bit) & 1) << (2 * bit + 1)
    return z


def unit_of_zindex(z):
    u = 0
    v = 0
    for bit in range(4):
        u |= ((z >> (2 * bit)) & 1) << bit
        v |= ((z >> (2 * bit + 1)) & 1) << bit
    return u, v


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

class Motion:
    """Motion of one position: dir, one vector and reference index per list."""

    __slots__ = ("dir", "mv", "ref")

    def __init__(self, direction=0, mv=((0, 0), (0, 0)), ref=(0, 0)):
        self.dir = direction
        self.mv = (tuple(mv[0]), tuple(mv[1]))
        self.ref = tuple(ref)

    def uses(self, lst):
        return (self.dir >> lst) & 1 == 1

    def widened(self):
        return Motion(self.dir,
                      ((self.mv[0][0] << 2, self.mv[0][1] << 2),
                       (self.mv[1][0] << 2, self.mv[1][1] << 2)),
                      self.ref)

    def key(self):
        return (self.dir, self.mv, self.ref)

    def __eq__(self, other):
        return isinstance(other, Motion) and self.key() == other.key()

    def __repr__(self):
        return f"Motion(dir={self.dir}, mv={self.mv}, ref={self.ref})"


class LineRecord(Motion):
    """Unit of the row above the CTU and the VVC CU that covers it."""

    __slots__ = ("affine", "six_param", "cu_x4", "log2_width")

    def __init__(self, direction=0, mv=((0, 0), (0, 0)), ref=(0, 0),
                 affine=0, six_param=0, cu_x4=0, log2_width=0):
        super().__init__(direction, mv, ref)
        self.affine = affine
        self.six_param = six_param
        self.cu_x4 = cu_x4
        self.log2_width = log2_width

    def key(self):
        return (self.dir, self.mv, self.ref, self.affine, self.six_param,
                self.cu_x4, self.log2_width)


class EdgeRecord:
    """Left state of one 8-row band: the CU at the left CTU's right edge."""

    __slots__ = ("affine", "six_param", "size", "y8", "dir", "ref", "cp")

    def __init__(self, affine=0, six_param=0, size=8, y8=0, direction=0,
                 ref=(0, 0), cp=None):
        self.affine = affine
        self.six_param = six_param
        self.size = size
        self.y8 = y8
        self.dir = direction
        self.ref = tuple(ref)
        self.cp = cp if cp is not None else zero_points()


class LeftState:
    """Left CTU edge: eight band records and sixteen unit motions."""

    def __init__(self):
        self.bands = [EdgeRecord() for _ in range(8)]
        self.units = [Motion() for _ in range(16)]


class Candidate:
    """Affine candidate: dir, reference indices and control points per list."""

    __slots__ = ("dir", "ref", "cp", "six_param", "origin")

    def __init__(self, direction, ref, cp, six_param, origin):
        self.dir = direction
        self.ref = tuple(ref)
        self.cp = cp
        self.six_param = six_param
        self.origin = origin

    def uses(self, lst):
        return (self.dir >> lst) & 1 == 1

    def __repr__(self):
        return (f"Candidate({self.origin}, dir={self.dir}, ref={self.ref}, "
                f"six={self.six_param}, cp={self.cp})")


def zero_points():
    return [[(0, 0), (0, 0), (0, 0)], [(0, 0), (0, 0), (0, 0)]]


class Header:
    """Motion header fields (interface 3.2)."""

    def __init__(self, ctu_x=0, ctu_y=0, seq=0, pic_width=1920,
                 pic_height=1080, slice_b=1, left_avail=0, ref0=0, ref1=0,
                 ignored=0):
        self.ctu_x = ctu_x
        self.ctu_y = ctu_y
        self.seq = seq
        self.pic_width = pic_width
        self.pic_height = pic_height
        self.slice_b = slice_b
        self.left_avail = left_avail
        self.ref0 = ref0
        self.ref1 = ref1
        self.ignored = ignored

    def window_ref(self, lst):
        return self.ref1 if lst else self.ref0

    def inside(self, x, y):
        picture_x = 64 * self.ctu_x + x
        picture_y = 64 * self.ctu_y + y
        return 0 <= picture_x < self.pic_width and 0 <= picture_y < self.pic_height


class Config:
    """Active configuration as the registers hold it after a commit."""

    def __init__(self, lambda_value=RESET_LAMBDA, list_size=RESET_LIST_SIZE, bits=None):
        self.lambda_value = lambda_value & 0xFFFF
        self.list_size = clamp(list_size & 7, 1, 5)
        if bits is None:
            bits = [[8, 40, 2, 3, 4, 5, 6] for _ in range(4)]
        self.bits = [[value & 0xFFFF for value in row] for row in bits]

    def registers(self):
        """Register values in configs.hex order."""
        values = [self.lambda_value, self.list_size]
        for size_code in range(4):
            values.extend(self.bits[size_code])
        return values + [0, 0]

    def rate(self, size_code, kind):
        return (self.lambda_value * self.bits[size_code][kind] + 128) >> 8


class Cu:
    __slots__ = ("index", "x", "y", "size")

    def __init__(self, index, x, y, size):
        self.index = index
        self.x = x
        self.y = y
        self.size = size

    @property
    def n(self):
        return self.size // 4

    @property
    def size_code(self):
        return log2(self.size) - 3

    @property
    def first_z(self):
        return zindex(self.x >> 2, self.y >> 2)

    def __repr__(self):
        return f"Cu({self.index}, x={self.x}, y={self.y}, size={self.size})"


class CtuInput:
    """One CTU as the two streams carry it."""

    def __init__(self, header, records, tree, units, source, windows):
        self.header = header
        self.records = records
        self.tree = tree
        self.units = units
        self.source = source
        self.windows = windows


# ----------------------------------------------------------------------------
# Unit and line record words (interface 3)
# ----------------------------------------------------------------------------

def encode_header(header):
    word = header.ctu_x & 0xFF
    word |= (header.ctu_y & 0xFF) << 8
    word |= (header.seq & 0xFFFF) << 16
    word |= (header.pic_width & 0xFFFF) << 32
    word |= (header.pic_height & 0xFFFF) << 48
    word |= (header.slice_b & 1) << 64
    word |= (header.left_avail & 1) << 65
    word |= (header.ref0 & 0xF) << 68
    word |= (header.ref1 & 0xF) << 72
    return word | header.ignored


HEADER_FIELDS_MASK = (1 << 66) - 1 | 0xFF << 68


def decode_header(word):
    return Header(ctu_x=field(word, 0, 8), ctu_y=field(word, 8, 8),
                  seq=field(word, 16, 16), pic_width=field(word, 32, 16),
                  pic_height=field(word, 48, 16), slice_b=field(word, 64, 1),
                  left_avail=field(word, 65, 1), ref0=field(word, 68, 4),
                  ref1=field(word, 72, 4), ignored=word & ~HEADER_FIELDS_MASK & MASK128)


def encode_line_record(record):
    word = 0
    for lst in range(2):
        word |= (record.mv[lst][0] & MASK18) << (36 * lst)
        word |= (record.mv[lst][1] & MASK18) << (36 * lst + 18)
    word |= (record.ref[0] & 0xF) << 72
    word |= (record.ref[1] & 0xF) << 76
    word |= (record.dir & 3) << 80
    word |= (record.affine & 1) << 82
    word |= (record.six_param & 1) << 83
    word |= (record.cu_x4 & 0x3F) << 84
    word |= (record.log2_width & 7) << 90
    return word


def decode_line_record(word):
    mv = tuple((signed(field(word, 36 * lst, 18), 18),
                signed(field(word, 36 * lst + 18, 18), 18)) for lst in range(2))
    return LineRecord(direction=field(word, 80, 2), mv=mv,
                      ref=(field(word, 72, 4), field(word, 76, 4)),
                      affine=field(word, 82, 1), six_param=field(word, 83, 1),
                      cu_x4=signed(field(word, 84, 6), 6),
                      log2_width=field(word, 90, 3))


def encode_unit_word(motion):
    word = 0
    for lst in range(2):
        word |= (motion.mv[lst][0] & 0xFFFF) << (32 * lst)
        word |= (motion.mv[lst][1] & 0xFFFF) << (32 * lst + 16)
    word |= (motion.ref[0] & 0xF) << 64
    word |= (motion.ref[1] & 0xF) << 68
    word |= (motion.dir & 3) << 72
    return word


def decode_unit_word(word):
    mv = tuple((signed(field(word, 32 * lst, 16), 16),
                signed(field(word, 32 * lst + 16, 16), 16)) for lst in range(2))
    return Motion(field(word, 72, 2), mv, (field(word, 64, 4), field(word, 68, 4)))


# ----------------------------------------------------------------------------
# CU table (specification 5, interface 3.4)
# ----------------------------------------------------------------------------

def cu_table(tree):
    cus = []

    def add(x, y, size):
        cus.append(Cu(len(cus), x, y, size))

    if not tree & 1:
        add(0, 0, 64)
        return cus
    for quadrant in range(4):
        quadrant_x = (quadrant & 1) * 32
        quadrant_y = (quadrant >> 1) * 32
        if not (tree >> (1 + quadrant)) & 1:
            add(quadrant_x, quadrant_y, 32)
            continue
        for block in range(4):
            block_x = quadrant_x + (block & 1) * 16
            block_y = quadrant_y + (block >> 1) * 16
            if not (tree >> (5 + 4 * quadrant + block)) & 1:
                add(block_x, block_y, 16)
                continue
            for part in range(4):
                add(block_x + (part & 1) * 8, block_y + (part >> 1) * 8, 8)
    return cus


def tree_of_sizes(cus):
    """Split flags of a CU list given in z-order (inverse of cu_table)."""
    tree = 0
    for cu in cus:
        if cu.size < 64:
            tree |= 1
        if cu.size < 32:
            quadrant = (cu.y // 32) * 2 + cu.x // 32
            tree |= 1 << (1 + quadrant)
        if cu.size < 16:
            quadrant = (cu.y // 32) * 2 + cu.x // 32
            block = ((cu.y % 32) // 16) * 2 + (cu.x % 32) // 16
            tree |= 1 << (5 + 4 * quadrant + block)
    return tree


# ----------------------------------------------------------------------------
# Per-CTU context
# ----------------------------------------------------------------------------

class CtuContext:
    """State that the list builder and the scoring read during one CTU."""

    def __init__(self, ctu, config, left):
        self.header = ctu.header
        self.records = ctu.records
        self.units = [unit.widened() for unit in ctu.units]
        self.source = ctu.source
        self.windows = ctu.windows
        self.config = config
        self.left = left
        self.cus = cu_table(ctu.tree)
        self.cu_of_unit = [None] * 256
        for cu in self.cus:
            for z in range(cu.first_z, cu.first_z + cu.n * cu.n):
                self.cu_of_unit[z] = cu.index
        self.modes = [None] * len(self.cus)

    def unit_motion(self, u, v):
        return self.units[zindex(u, v)]

    def lists(self):
        return (0, 1) if self.header.slice_b else (0,)


# ----------------------------------------------------------------------------
# Neighbour motion (specification 6)
# ----------------------------------------------------------------------------

class Neighbour:
    """Available neighbour: where it was found and its motion."""

    __slots__ = ("kind", "index", "motion")

    def __init__(self, kind, index, motion):
        self.kind = kind
        self.index = index
        self.motion = motion


def neighbour_positions(cu):
    x, y, w = cu.x, cu.y, cu.size
    return {
        "A0": (x - 1, y + w),
        "A1": (x - 1, y + w - 1),
        "A2": (x - 1, y),
        "B0": (x + w, y - 1),
        "B1": (x + w - 1, y - 1),
        "B2": (x - 1, y - 1),
        "B3": (x, y - 1),
    }


def neighbour_motion(ctx, cu, x, y):
    if not ctx.header.inside(x, y):
        return None
    if y == -1:
        index = 2 + (x >> 2)
        record = ctx.records[index]
        return Neighbour("record", index, record) if record.dir else None
    if x == -1 and 0 <= y <= 63:
        if ctx.left is None:
            return None
        motion = ctx.left.units[y >> 2]
        return Neighbour("left", y >> 3, motion) if motion.dir else None
    if 0 <= x <= 63 and 0 <= y <= 63:
        z = zindex(x >> 2, y >> 2)
        if z >= cu.first_z:
            return None
        motion = ctx.units[z]
        return Neighbour("ctu", z, motion) if motion.dir else None
    return None


def neighbour_is_affine(ctx, neighbour):
    if neighbour.kind == "record":
        return neighbour.motion.affine == 1
    if neighbour.kind == "left":
        return ctx.left.bands[neighbour.index].affine == 1
    return False


# ----------------------------------------------------------------------------
# Affine merge list (specification 7.1 to 7.4)
# ----------------------------------------------------------------------------

def affine_point(scale, horizontal, vertical, dx, dy):
    """Vector at offset (dx, dy) from the model's reference point."""
    mv_x = clip18(round7(scale[0] + horizontal[0] * dx + horizontal[1] * dy))
    mv_y = clip18(round7(scale[1] + vertical[0] * dx + vertical[1] * dy))
    return (mv_x, mv_y)


def model_gradients(cp0, cp1, cp2, six_param, log2_size):
    """mvScale and the gradients (dHorX, dHorY), (dVerX, dVerY)."""
    shift = 7 - log2_size
    scale = (cp0[0] << 7, cp0[1] << 7)
    hor_x = (cp1[0] - cp0[0]) << shift
    ver_x = (cp1[1] - cp0[1]) << shift
    if six_param:
        hor_y = (cp2[0] - cp0[0]) << shift
        ver_y = (cp2[1] - cp0[1]) << shift
    else:
        hor_y = -ver_x
        ver_y = hor_x
    return scale, (hor_x, hor_y), (ver_x, ver_y)


def candidate_points(cu, scale, horizontal, vertical, reference, six_param):
    x_n, y_n = reference
    corners = [(cu.x, cu.y), (cu.x + cu.size, cu.y)]
    if six_param:
        corners.append((cu.x, cu.y + cu.size))
    points = [affine_point(scale, horizontal, vertical, px - x_n, py - y_n)
              for px, py in corners]
    while len(points) < 3:
        points.append((0, 0))
    return points


def inherited_from_left_ctu(ctx, cu, band, origin):
    record = ctx.left.bands[band]
    log2_size = log2(record.size)
    reference = (-record.size, 8 * record.y8)
    cp = zero_points()
    ref = [0, 0]
    for lst in range(2):
        if not (record.dir >> lst) & 1:
            continue
        cp0, cp1, cp2 = record.cp[lst]
        scale, horizontal, vertical = model_gradients(cp0, cp1, cp2, record.six_param, log2_size)
        cp[lst] = candidate_points(cu, scale, horizontal, vertical, reference, record.six_param)
        ref[lst] = record.ref[lst]
    return Candidate(record.dir, ref, cp, record.six_param, origin)


def inherited_from_line(ctx, cu, index, origin):
    record = ctx.records[index]
    width = 1 << record.log2_width
    bottom_left = ctx.records[2 + record.cu_x4] if record.cu_x4 >= 0 else ctx.records[0]
    bottom_right_index = 1 + record.cu_x4 + width // 4
    if not 0 <= bottom_right_index < LINE_RECORDS:
        raise ValueError(f"line record {index} names a CU beyond the line")
    bottom_right = ctx.records[bottom_right_index]
    reference = (4 * record.cu_x4, 0)
    cp = zero_points()
    ref = [0, 0]
    for lst in range(2):
        if not record.uses(lst):
            continue
        scale, horizontal, vertical = model_gradients(
            bottom_left.mv[lst], bottom_right.mv[lst], None, 0, record.log2_width)
        cp[lst] = candidate_points(cu, scale, horizontal, vertical, reference, record.six_param)
        ref[lst] = record.ref[lst]
    return Candidate(record.dir, ref, cp, record.six_param, origin)


def inherited_candidate(ctx, cu, name, neighbour):
    if neighbour.kind == "left":
        return inherited_from_left_ctu(ctx, cu, neighbour.index, name)
    return inherited_from_line(ctx, cu, neighbour.index, name)


def first_affine(ctx, cu, names):
    positions = neighbour_positions(cu)
    for name in names:
        neighbour = neighbour_motion(ctx, cu, *positions[name])
        if neighbour is not None and neighbour_is_affine(ctx, neighbour):
            return name, neighbour
    return None


def corner_motion(ctx, cu, names):
    positions = neighbour_positions(cu)
    for name in names:
        neighbour = neighbour_motion(ctx, cu, *positions[name])
        if neighbour is not None:
            return neighbour.motion
    return None


def constructed_candidate(corners, kind):
    """Corners 0, 1, 2 ("c012"), 0, 1 ("c01") or 0, 2 ("c02")."""
    if any(corner is None for corner in corners):
        return None
    direction = 0
    ref = [0, 0]
    cp = zero_points()
    for lst in range(2):
        if not all(corner.uses(lst) for corner in corners):
            continue
        if any(corner.ref[lst] != corners[0].ref[lst] for corner in corners):
            continue
        direction |= 1 << lst
        ref[lst] = corners[0].ref[lst]
        vectors = [corner.mv[lst] for corner in corners]
        if kind == "c012":
            cp[lst] = [vectors[0], vectors[1], vectors[2]]
        elif kind == "c01":
            cp[lst] = [vectors[0], vectors[1], (0, 0)]
        else:
            c0, c2 = vectors
            cp1 = (clip18(c0[0] + c2[1] - c0[1]), clip18(c0[1] - c2[0] + c0[0]))
            cp[lst] = [c0, cp1, (0, 0)]
    if not direction:
        return None
    return Candidate(direction, ref, cp, 1 if kind == "c012" else 0, kind)


def zero_candidate(slice_b):
    return Candidate(3 if slice_b else 1, (0, 0), zero_points(), 0, "zero")


def merge_list(ctx, cu):
    """Affine merge list of a CU in VVC order, LIST_SIZE entries."""
    size = ctx.config.list_size
    entries = []

    def add(candidate):
        if candidate is not None and len(entries) < size:
            entries.append(candidate)

    left = first_affine(ctx, cu, ("A0", "A1"))
    if left is not None:
        add(inherited_candidate(ctx, cu, left[0], left[1]))
    above = first_affine(ctx, cu, ("B0", "B1", "B2"))
    if above is not None:
        add(inherited_candidate(ctx, cu, above[0], above[1]))

    corner0 = corner_motion(ctx, cu, ("B2", "B3", "A2"))
    corner1 = corner_motion(ctx, cu, ("B1", "B0"))
    corner2 = corner_motion(ctx, cu, ("A1", "A0"))
    add(constructed_candidate([corner0, corner1, corner2], "c012"))
    add(constructed_candidate([corner0, corner1], "c01"))
    add(constructed_candidate([corner0, corner2], "c02"))

    while len(entries) < size:
        entries.append(zero_candidate(ctx.header.slice_b))
    return entries


# ----------------------------------------------------------------------------
# Eligibility and duplicates (specification 7.5)
# ----------------------------------------------------------------------------

def effective_points(candidate, lst):
    cp0, cp1, cp2 = candidate.cp[lst]
    if not candidate.six_param:
        cp2 = (cp0[0] - (cp1[1] - cp0[1]), cp0[1] + (cp1[0] - cp0[0]))
    return (cp0, cp1, cp2)


def same_entry(first, second):
    if first.dir != second.dir:
        return False
    for lst in range(2):
        if not first.uses(lst):
            continue
        if first.ref[lst] != second.ref[lst]:
            return False
        if effective_points(first, lst) != effective_points(second, lst):
            return False
    return True


def entry_eligible(ctx, candidate):
    if not ctx.header.slice_b and candidate.uses(1):
        return False
    return all(candidate.ref[lst] == ctx.header.window_ref(lst)
               for lst in range(2) if candidate.uses(lst))


def scored_entries(ctx, entries):
    """Merge indices that are scored: eligible and not a duplicate."""
    scored = []
    for index, candidate in enumerate(entries):
        if not entry_eligible(ctx, candidate):
            continue
        if any(same_entry(earlier, candidate) for earlier in entries[:index]):
            continue
        scored.append(index)
    return scored


# ----------------------------------------------------------------------------
# Slots (specification 8)
# ----------------------------------------------------------------------------

class Slot:
    __slots__ = ("number", "kind", "candidate", "merge_index")

    def __init__(self, number, kind, candidate=None, merge_index=None):
        self.number = number
        self.kind = kind
        self.candidate = candidate
        self.merge_index = merge_index

    def rate_kind(self):
        if self.kind == "hevc":
            return 0
        if self.kind == "fit":
            return 1
        return 2 + self.merge_index


def cu_slots(ctx, cu, entries, fit):
    slots = [Slot(0, "hevc")]
    first_merge = 1 if cu.size == 8 else 2
    if cu.size >= 16 and fit is not None:
        slots.append(Slot(1, "fit", fit))
    number = first_merge
    for index in scored_entries(ctx, entries):
        if number >= CAND_SLOTS:
            break
        slots.append(Slot(number, "merge", entries[index], index))
        number += 1
    return slots


# ----------------------------------------------------------------------------
# Least-squares fit (specification 9)
# ----------------------------------------------------------------------------

def affine_fit(ctx, cu):
    """Fit candidate of a CU of 16x16 or larger, or None."""
    n = cu.n
    if n < 4:
        return None
    reciprocal = FIT_RECIPROCAL[n]
    count_shift = log2(n * n)
    direction = 0
    ref = [0, 0]
    cp = zero_points()
    for lst in ctx.lists():
        window_ref = ctx.header.window_ref(lst)
        motions = [[ctx.unit_motion((cu.x >> 2) + i, (cu.y >> 2) + j) for i in range(n)]
                   for j in range(n)]
        if not all(m.uses(lst) and m.ref[lst] == window_ref for row in motions for m in row):
            continue
        points = [[0, 0], [0, 0], [0, 0]]
        for component in range(2):
            total = 0
            moment_x = 0
            moment_y = 0
            for j in range(n):
                for i in range(n):
                    value = motions[j][i].mv[lst][component]
                    total += value
                    moment_x += (2 * i - n + 1) * value
                    moment_y += (2 * j - n + 1) * value
            mean = (total + n * n // 2) >> count_shift
            slope_x = (6 * moment_x * reciprocal + (1 << 19)) >> 20
            slope_y = (6 * moment_y * reciprocal + (1 << 19)) >> 20
            base = mean - ((slope_x + slope_y + 1) >> 1)
            points[0][component] = clip18(base)
            points[1][component] = clip18(base + slope_x)
            points[2][component] = clip18(base + slope_y)
        cp[lst] = [tuple(point) for point in points]
        direction |= 1 << lst
        ref[lst] = window_ref
    if not direction:
        return None
    return Candidate(direction, ref, cp, 1, "fit")


# ----------------------------------------------------------------------------
# Subblock vectors, weights, fetch and SAD, cost (specification 10)
# ----------------------------------------------------------------------------

def subblock_vectors(candidate, lst, size):
    """Vectors of the subblocks of a CU, indexed [j][i]."""
    cp0, cp1, cp2 = candidate.cp[lst]
    scale, horizontal, vertical = model_gradients(cp0, cp1, cp2, candidate.six_param, log2(size))
    n = size // 4
    return [[affine_point(scale, horizontal, vertical, 4 * i + 2, 4 * j + 2) for i in range(n)]
            for j in range(n)]


def spread_over_limit(horizontal, vertical, direction):
    """fallbackModeTriggered of H.266 clause 8.5.5.9 for one list."""
    hor_x, hor_y = horizontal
    ver_x, ver_y = vertical

    def box(*corners):
        return ((max(0, *corners) - min(0, *corners)) >> 11) + 9

    if direction == 3:
        width = box(4 * (2048 + hor_x), 4 * hor_y, 4 * (2048 + hor_x) + 4 * hor_y)
        height = box(4 * ver_x, 4 * (2048 + ver_y), 4 * ver_x + 4 * (2048 + ver_y))
        return width * height > 225
    across = box(4 * (2048 + hor_x)) * box(4 * ver_x)
    down = box(4 * hor_y) * box(4 * (2048 + ver_y))
    return across > 165 or down > 165


def stored_vector(candidate, lst, size, i, j):
    """Motion a VVC decoder stores for subblock (i, j): the centre vector on a fallback."""
    cp0, cp1, cp2 = candidate.cp[lst]
    scale, horizontal, vertical = model_gradients(cp0, cp1, cp2, candidate.six_param, log2(size))
    if spread_over_limit(horizontal, vertical, candidate.dir):
        return affine_point(scale, horizontal, vertical, size // 2, size // 2)
    return affine_point(scale, horizontal, vertical, 4 * i + 2, 4 * j + 2)


def weight(direction, pass_index):
    if direction == 3:
        return 1
    if direction == 1 << pass_index:
        return 2
    return 0


def fetch_position(cu, i, j, mv):
    rx = clamp(cu.x + 4 * i + 32 + ((mv[0] + 8) >> 4), 0, 124)
    ry = clamp(cu.y + 4 * j + 32 + ((mv[1] + 8) >> 4), 0, 124)
    return rx, ry


def subblock_sad(window, source, cu, i, j, mv):
    rx, ry = fetch_position(cu, i, j, mv)
    sx = cu.x + 4 * i
    sy = cu.y + 4 * j
    total = 0
    for r in range(4):
        window_row = window[ry + r]
        source_row = source[sy + r]
        for c in range(4):
            total += abs(window_row[rx + c] - source_row[sx + c])
    return total


def slot_motion(ctx, cu, slot):
    """Per subblock (direction, vectors of both lists), indexed [j][i]."""
    n = cu.n
    if slot.kind == "hevc":
        return [[(m.dir, m.mv) for m in (ctx.unit_motion((cu.x >> 2) + i, (cu.y >> 2) + j)
                                          for i in range(n))] for j in range(n)]
    candidate = slot.candidate
    vectors = [subblock_vectors(candidate, lst, cu.size) if candidate.uses(lst) else None
               for lst in range(2)]
    rows = []
    for j in range(n):
        row = []
        for i in range(n):
            mv = tuple(vectors[lst][j][i] if vectors[lst] else (0, 0) for lst in range(2))
            row.append((candidate.dir, mv))
        rows.append(row)
    return rows


def pass_sums(ctx, cu, motion):
    """P0 and P1: weight times SAD summed per pass."""
    sums = [0, 0]
    for pass_index in range(2):
        window = ctx.windows[pass_index]
        for j in range(cu.n):
            for i in range(cu.n):
                if not ctx.header.inside(cu.x + 4 * i, cu.y + 4 * j):
                    continue
                direction, mv = motion[j][i]
                factor = weight(direction, pass_index)
                if factor:
                    sums[pass_index] += factor * subblock_sad(window, ctx.source, cu, i, j,
                                                              mv[pass_index])
    return sums


def slot_cost(config, cu, kind, sums):
    distortion = (sums[0] + sums[1] + 1) >> 1
    return min(distortion + config.rate(cu.size_code, kind), COST_MAX)


def reference_mismatch(ctx, cu):
    for j in range(cu.n):
        for i in range(cu.n):
            motion = ctx.unit_motion((cu.x >> 2) + i, (cu.y >> 2) + j)
            for lst in range(2):
                if motion.uses(lst) and motion.ref[lst] != ctx.header.window_ref(lst):
                    return True
    return False


# ----------------------------------------------------------------------------
# Decision and merge rule (specification 11)
# ----------------------------------------------------------------------------

class Decision:
    """Decision of one CU and the figures behind it."""

    def __init__(self, cu):
        self.cu = cu
        self.mode = MODE_INTRA
        self.merge_index = 0
        self.six_param = 0
        self.dir = 0
        self.cost = 0
        self.cp = zero_points()
        self.entries = []
        self.fit = None
        self.slots = []
        self.costs = {}
        self.merge_allowed = True
        self.mismatch = False
        self.chosen = None
        self.edge_units = []

    def word(self):
        cu = self.cu
        word = cu.x >> 3
        word |= (cu.y >> 3) << 3
        word |= cu.size_code << 6
        word |= self.mode << 8
        word |= self.merge_index << 10
        word |= self.six_param << 13
        word |= self.dir << 14
        word |= self.cost << 16
        for lst in range(2):
            for point in range(3):
                x, y = self.cp[lst][point]
                word |= (x & MASK18) << (40 + 108 * lst + 36 * point)
                word |= (y & MASK18) << (58 + 108 * lst + 36 * point)
        return word


def merge_allowed(ctx, cu, left_lost):
    if left_lost and cu.x == 0:
        return False
    for x, y in neighbour_positions(cu).values():
        if 0 <= x <= 63 and 0 <= y <= 63:
            owner = ctx.cu_of_unit[zindex(x >> 2, y >> 2)]
            if owner < cu.index and ctx.modes[owner] in (MODE_FIT, MODE_MERGE):
                return False
    return True


def decide_cu(ctx, cu, left_lost):
    decision = Decision(cu)
    first = ctx.units[cu.first_z]
    if first.dir == 0:
        return decision

    decision.entries = merge_list(ctx, cu)
    decision.fit = affine_fit(ctx, cu)
    decision.slots = cu_slots(ctx, cu, decision.entries, decision.fit)
    for slot in decision.slots:
        sums = pass_sums(ctx, cu, slot_motion(ctx, cu, slot))
        decision.costs[slot.number] = slot_cost(ctx.config, cu, slot.rate_kind(), sums)
    decision.merge_allowed = merge_allowed(ctx, cu, left_lost)
    decision.mismatch = reference_mismatch(ctx, cu)

    chosen = decision.slots[0]
    if not decision.mismatch:
        for slot in decision.slots[1:]:
            if slot.kind == "merge" and not decision.merge_allowed:
                continue
            if decision.costs[slot.number] < decision.costs[chosen.number]:
                chosen = slot
    decision.chosen = chosen
    decision.cost = decision.costs[chosen.number]
    if chosen.kind == "hevc":
        decision.mode = MODE_HEVC
    else:
        decision.mode = MODE_FIT if chosen.kind == "fit" else MODE_MERGE
        decision.merge_index = chosen.merge_index if chosen.kind == "merge" else 0
        candidate = chosen.candidate
        decision.six_param = candidate.six_param
        decision.dir = candidate.dir
        decision.cp = [list(candidate.cp[lst]) if candidate.uses(lst)
                       else [(0, 0), (0, 0), (0, 0)] for lst in range(2)]
    return decision


def update_left_state(ctx, decision, state):
    """Left state of the next CTU from a CU at the CTU's right edge."""
    cu = decision.cu
    n = cu.n
    affine = decision.mode in (MODE_FIT, MODE_MERGE)
    ref = tuple(ctx.header.window_ref(lst) if (decision.dir >> lst) & 1 else 0
                for lst in range(2))
    record = EdgeRecord(affine=1 if affine else 0, six_param=decision.six_param,
                        size=cu.size, y8=cu.y >> 3, direction=decision.dir if affine else 0,
                        ref=ref if affine else (0, 0),
                        cp=[list(points) for points in decision.cp])
    for band in range(cu.y >> 3, (cu.y + cu.size) >> 3):
        state.bands[band] = record

    if decision.mode == MODE_HEVC:
        for j in range(n):
            state.units[(cu.y >> 2) + j] = ctx.unit_motion(15, (cu.y >> 2) + j)
    elif affine:
        candidate = decision.chosen.candidate
        for j in range(n):
            mv = tuple(stored_vector(candidate, lst, cu.size, n - 1, j) if candidate.uses(lst)
                       else (0, 0) for lst in range(2))
            state.units[(cu.y >> 2) + j] = Motion(candidate.dir, mv, ref)


# ----------------------------------------------------------------------------
# Result beats (interface 5)
# ----------------------------------------------------------------------------

def result_header(header, cu_count, left_lost):
    word = header.ctu_x & 0xFF
    word |= (header.ctu_y & 0xFF) << 8
    word |= (header.seq & 0xFFFF) << 16
    word |= (cu_count & 0x7F) << 32
    word |= (1 if left_lost else 0) << 39
    return word


def result_beats(header, decisions, left_lost):
    """List of (data, last) beats of one CTU."""
    beats = [(result_header(header, len(decisions), left_lost), 0)]
    for decision in decisions:
        word = decision.word()
        beats.append((word & MASK128, 0))
        beats.append((word >> 128, 0))
    beats[-1] = (beats[-1][0], 1)
    return beats


def decode_result_beats(beats):
    header = beats[0][0]
    count = field(header, 32, 7)
    words = [beats[1 + 2 * k][0] | beats[2 + 2 * k][0] << 128 for k in range(count)]
    decoded = []
    for word in words:
        cp = [[(signed(field(word, 40 + 108 * lst + 36 * point, 18), 18),
                signed(field(word, 58 + 108 * lst + 36 * point, 18), 18))
               for point in range(3)] for lst in range(2)]
        decoded.append({"x8": field(word, 0, 3), "y8": field(word, 3, 3),
                        "size_code": field(word, 6, 2), "mode": field(word, 8, 2),
                        "merge_index": field(word, 10, 3), "six_param": field(word, 13, 1),
                        "dir": field(word, 14, 2), "cost": field(word, 16, 24), "cp": cp})
    return {"ctu_x": field(header, 0, 8), "ctu_y": field(header, 8, 8),
            "seq": field(header, 16, 16), "cu_count": count,
            "left_lost": field(header, 39, 1), "decisions": decoded}


# ----------------------------------------------------------------------------
# Engine state across CTUs
# ----------------------------------------------------------------------------

class CtuResult:
    def __init__(self, beats, decisions, left_lost, context):
        self.beats = beats
        self.decisions = decisions
        self.left_lost = left_lost
        self.context = context


class Engine:
    """Left state across CTUs and the decisions of each CTU."""

    def __init__(self):
        self.left = None
        self.left_position = None

    def reset(self):
        self.left = None
        self.left_position = None

    def process(self, ctu, config, after_reset=False):
        if after_reset:
            self.reset()
        header = ctu.header
        left_lost = False
        left = None
        if header.left_avail:
            if self.left_position == (header.ctu_x - 1, header.ctu_y):
                left = self.left
            else:
                left_lost = True

        ctx = CtuContext(ctu, config, left)
        next_left = LeftState()
        decisions = []
        for cu in ctx.cus:
            if not header.inside(cu.x, cu.y):
                continue
            decision = decide_cu(ctx, cu, left_lost)
            ctx.modes[cu.index] = decision.mode
            decisions.append(decision)
            if cu.x + cu.size == 64:
                update_left_state(ctx, decision, next_left)

        self.left = next_left
        self.left_position = (header.ctu_x, header.ctu_y)
        beats = result_beats(header, decisions, left_lost)
        return CtuResult(beats, decisions, left_lost, ctx)


# ----------------------------------------------------------------------------
# Motion and pixel streams (interface 3 and 4)
# ----------------------------------------------------------------------------

def motion_beats(ctu):
    """List of (data, first, last) motion beats of one CTU."""
    words = [encode_header(ctu.header)]
    words.extend(encode_line_record(record) for record in ctu.records)
    words.append(ctu.tree)
    words.extend(encode_unit_word(unit) for unit in ctu.units)
    assert len(words) == MOTION_BEATS
    return [(word, 1 if index == 0 else 0, 1 if index == MOTION_BEATS - 1 else 0)
            for index, word in enumerate(words)]


def decode_motion_beats(beats):
    """Header, line records, CU tree and unit words of one CTU."""
    words = [beat[0] for beat in beats]
    header = decode_header(words[0])
    records = [decode_line_record(word) for word in words[1:1 + LINE_RECORDS]]
    tree = words[35]
    units = [decode_unit_word(word) for word in words[36:MOTION_BEATS]]
    return header, records, tree, units


def tile_word(picture, tile_x, tile_y):
    word = 0
    for r in range(4):
        row = picture[4 * tile_y + r]
        for c in range(4):
            word |= row[4 * tile_x + c] << (8 * (4 * r + c))
    return word


def pair_word(picture, tiles_per_row, pair):
    pairs_per_row = tiles_per_row // 2
    tile_y = pair // pairs_per_row
    tile_x = 2 * (pair % pairs_per_row)
    return tile_word(picture, tile_x, tile_y) | tile_word(picture, tile_x + 1, tile_y) << 128


def pixel_beats(ctu):
    """List of (data, first, last) pixel beats of one CTU."""
    beats = [(ctu.header.seq & 0xFFFF, 1, 0)]
    for k in range(1, PIXEL_PART0_BEATS):
        if k <= 256 and k % 2 == 1:
            word = pair_word(ctu.source, 16, (k - 1) // 2)
        elif k <= 256:
            word = pair_word(ctu.windows[0], 32, k // 2 - 1)
        else:
            word = pair_word(ctu.windows[0], 32, k - 129)
        beats.append((word, 0, 1 if k == PIXEL_PART0_BEATS - 1 else 0))
    for k in range(1, PIXEL_PART1_BEATS + 1):
        word = pair_word(ctu.windows[1], 32, k - 1)
        beats.append((word, 0, 1 if k == PIXEL_PART1_BEATS else 0))
    return beats


def store_pair(picture, tiles_per_row, pair, word):
    pairs_per_row = tiles_per_row // 2
    tile_y = pair // pairs_per_row
    tile_x = 2 * (pair % pairs_per_row)
    for half in range(2):
        tile = word >> (128 * half)
        for r in range(4):
            for c in range(4):
                picture[4 * tile_y + r][4 * (tile_x + half) + c] = (tile >> (8 * (4 * r + c))) & 0xFF


def decode_pixel_beats(beats):
    """Sequence number, source and the two windows of one CTU."""
    seq = beats[0][0] & 0xFFFF
    source = [bytearray(64) for _ in range(64)]
    windows = [[bytearray(128) for _ in range(128)] for _ in range(2)]
    for k in range(1, PIXEL_PART0_BEATS):
        word = beats[k][0]
        if k <= 256 and k % 2 == 1:
            store_pair(source, 16, (k - 1) // 2, word)
        elif k <= 256:
            store_pair(windows[0], 32, k // 2 - 1, word)
        else:
            store_pair(windows[0], 32, k - 129, word)
    for k in range(1, PIXEL_PART1_BEATS + 1):
        store_pair(windows[1], 32, k - 1, beats[PIXEL_PART0_BEATS + k - 1][0])
    return seq, source, windows


def ctu_from_streams(motion, pixel):
    header, records, tree, units = decode_motion_beats(motion)
    _, source, windows = decode_pixel_beats(pixel)
    return CtuInput(header, records, tree, units, source, windows)
