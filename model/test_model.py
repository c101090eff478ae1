# ============================================================================
# test_model.py  Unit tests of the ame reference model
# ============================================================================

import random
import unittest

import ame_model as model


# ----------------------------------------------------------------------------
# Fixtures
# ----------------------------------------------------------------------------

def flat_picture(size, value):
    return [bytearray([value] * size) for _ in range(size)]


def make_ctu(tree=0, units=None, records=None, source_value=0, window_values=(0, 0), **header):
    fields = dict(ctu_x=4, ctu_y=4, seq=1, pic_width=1920, pic_height=1080, slice_b=1)
    fields.update(header)
    return model.CtuInput(
        model.Header(**fields),
        records or [model.LineRecord() for _ in range(model.LINE_RECORDS)],
        tree,
        units or [model.Motion(1, ((0, 0), (0, 0))) for _ in range(256)],
        flat_picture(64, source_value),
        [flat_picture(128, window_values[0]), flat_picture(128, window_values[1])])


def make_context(ctu, config=None, left=None):
    return model.CtuContext(ctu, config or model.Config(), left)


def set_cu_units(units, cu, motion_of):
    """motion_of(i, j) gives the quarter-pel motion of unit (i, j) of the CU."""
    for j in range(cu.n):
        for i in range(cu.n):
            units[model.zindex((cu.x >> 2) + i, (cu.y >> 2) + j)] = motion_of(i, j)


def random_motion(rng):
    mv = tuple((rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(2))
    return model.Motion(rng.randrange(4), mv, (rng.randrange(16), rng.randrange(16)))


def random_record(rng):
    mv = tuple((rng.randrange(model.MV_MIN, model.MV_MAX + 1),
                rng.randrange(model.MV_MIN, model.MV_MAX + 1)) for _ in range(2))
    return model.LineRecord(rng.randrange(4), mv, (rng.randrange(16), rng.randrange(16)),
                            rng.randrange(2), rng.randrange(2), rng.randrange(-32, 32),
                            rng.randrange(8))


# ----------------------------------------------------------------------------
# Helpers and CU table
# ----------------------------------------------------------------------------

class HelperTest(unittest.TestCase):

    def test_round7(self):
        self.assertEqual(model.round7(63), 0)
        self.assertEqual(model.round7(64), 0)
        self.assertEqual(model.round7(65), 1)
        self.assertEqual(model.round7(192), 1)
        self.assertEqual(model.round7(-63), 0)
        self.assertEqual(model.round7(-64), 0)
        self.assertEqual(model.round7(-65), -1)
        self.assertEqual(model.round7(-192), -1)
        self.assertEqual(model.round7(-193), -2)
        self.assertEqual(model.round7(-(5 << 7)), -5)

    def test_spread_over_limit(self):
        # one list: (P >> 9) + 9 = 13 and (dVerX >> 9) + 9 = 13 give 169
        self.assertTrue(model.spread_over_limit((0, -2048), (2048, 0), 1))
        self.assertFalse(model.spread_over_limit((0, -1536), (1536, 0), 1))
        # both lists: 15 x 15 is on the limit, 17 x 17 over it
        self.assertFalse(model.spread_over_limit((0, -1024), (1024, 0), 3))
        self.assertTrue(model.spread_over_limit((0, -2048), (2048, 0), 3))
        # both lists, a term's low nine bits counted in its sum: |2548| + |1100|
        # gives 16 (15 with each part shifted alone), so 16 x 15 is over the limit
        self.assertTrue(model.spread_over_limit((500, 1100), (0, 1200), 3))
        self.assertFalse(model.spread_over_limit((500, 1000), (0, 1200), 3))
        # |-800| + |4048| gives 18 (17 alone) beside |1948| + |-200|, 13 (12 alone)
        self.assertTrue(model.spread_over_limit((-100, -200), (-800, 2000), 3))
        self.assertFalse(model.spread_over_limit((-100, -50), (-800, 2000), 3))

    def test_stored_vector_fallback(self):
        candidate = model.Candidate(1, (0, 0), [[(0, -384), (0, 128), (0, 0)],
                                                [(0, 0), (0, 0), (0, 0)]], 0, "B1")
        for j in (0, 7):
            self.assertEqual(model.stored_vector(candidate, 0, 32, 7, j), (-256, -128))
        # dVerX 1,536 gives 13 x 12 = 156, so subblock (7, 0) keeps its own vector
        candidate.cp[0][1] = (0, 0)
        self.assertEqual(model.stored_vector(candidate, 0, 32, 7, 0), (-24, -24))

    def test_clip18(self):
        self.assertEqual(model.clip18(131072), 131071)
        self.assertEqual(model.clip18(-131073), -131072)
        self.assertEqual(model.clip18(-5), -5)

    def test_zindex(self):
        self.assertEqual(model.zindex(1, 0), 1)
        self.assertEqual(model.zindex(0, 1), 2)
        self.assertEqual(model.zindex(2, 0), 4)
        self.assertEqual(model.zindex(15, 15), 255)
        for z in range(256):
            self.assertEqual(model.zindex(*model.unit_of_zindex(z)), z)

    def test_cu_table(self):
        self.assertEqual([(c.x, c.y, c.size) for c in model.cu_table(0)], [(0, 0, 64)])
        small = model.cu_table(0x1FFFFF)
        self.assertEqual(len(small), 64)
        self.assertEqual([c.first_z for c in small], list(range(0, 256, 4)))
        # Quadrant 1 split, its block 2 split; flags under unsplit parents ignored
        tree = 1 | 1 << 2 | 1 << (5 + 4 + 2) | 1 << (5 + 0) | 1 << 30
        cus = model.cu_table(tree)
        self.assertEqual([(c.x, c.y, c.size) for c in cus],
                         [(0, 0, 32), (32, 0, 16), (48, 0, 16), (32, 16, 8), (40, 16, 8),
                          (32, 24, 8), (40, 24, 8), (48, 16, 16), (0, 32, 32), (32, 32, 32)])
        self.assertEqual(model.tree_of_sizes(cus), 1 | 1 << 2 | 1 << (5 + 4 + 2))

    def test_config_clamps(self):
        self.assertEqual(model.Config(list_size=0).list_size, 1)
        self.assertEqual(model.Config(list_size=7).list_size, 5)
        config = model.Config()
        self.assertEqual(config.rate(0, 0), 32)
        self.assertEqual(config.rate(3, 1), 160)


# ----------------------------------------------------------------------------
# Stream formats
# ----------------------------------------------------------------------------

class FormatTest(unittest.TestCase):

    def test_header(self):
        header = model.Header(ctu_x=29, ctu_y=16, seq=0xFFFE, pic_width=1920,
                              pic_height=1080, slice_b=1, left_avail=1, ref0=3, ref1=9)
        word = model.encode_header(header)
        self.assertEqual(word & 0xFF, 29)
        self.assertEqual(word >> 68 & 0xF, 3)
        back = model.decode_header(word | 1 << 66 | 1 << 127)
        self.assertEqual(vars(back) | {"ignored": 0}, vars(header))
        self.assertEqual(back.ignored, 1 << 66 | 1 << 127)

    def test_line_record_and_unit_word(self):
        rng = random.Random(3)
        for _ in range(200):
            record = random_record(rng)
            self.assertEqual(model.decode_line_record(model.encode_line_record(record)).key(),
                             record.key())
            unit = random_motion(rng)
            self.assertEqual(model.decode_unit_word(model.encode_unit_word(unit)), unit)
        record = model.LineRecord(3, ((-1, 2), (3, -4)), (1, 2), 1, 1, -16, 6)
        word = model.encode_line_record(record)
        self.assertEqual(word & model.MASK18, model.MASK18)
        self.assertEqual(word >> 84 & 0x3F, 48)
        self.assertEqual(word >> 90 & 7, 6)

    def test_motion_and_pixel_streams(self):
        rng = random.Random(5)
        ctu = make_ctu(tree=0x1F, units=[random_motion(rng) for _ in range(256)],
                       records=[random_record(rng) for _ in range(model.LINE_RECORDS)])
        ctu.source = [bytearray(rng.randrange(256) for _ in range(64)) for _ in range(64)]
        ctu.windows = [[bytearray(rng.randrange(256) for _ in range(128)) for _ in range(128)]
                       for _ in range(2)]
        motion = model.motion_beats(ctu)
        pixel = model.pixel_beats(ctu)
        self.assertEqual(len(motion), 292)
        self.assertEqual(len(pixel), 1153)
        self.assertEqual([index for index, beat in enumerate(motion) if beat[1]], [0])
        self.assertEqual([index for index, beat in enumerate(motion) if beat[2]], [291])
        self.assertEqual([index for index, beat in enumerate(pixel) if beat[1]], [0])
        self.assertEqual([index for index, beat in enumerate(pixel) if beat[2]], [640, 1152])
        back = model.ctu_from_streams(motion, pixel)
        self.assertEqual(vars(back.header), vars(ctu.header))
        self.assertEqual([r.key() for r in back.records], [r.key() for r in ctu.records])
        self.assertEqual(back.tree, ctu.tree)
        self.assertEqual(back.units, ctu.units)
        self.assertEqual(back.source, ctu.source)
        self.assertEqual(back.windows, ctu.windows)

    def test_pixel_beat_order(self):
        ctu = make_ctu()
        ctu.source[4][2] = 0x5A
        ctu.windows[0][8][36] = 0xA5
        ctu.windows[0][124][127] = 0x77
        pixel = model.pixel_beats(ctu)
        # Source pair 8: tile row 1, tiles 0 and 1, sample (0, 2) of tile 0
        self.assertEqual(pixel[17][0] >> 16 & 0xFF, 0x5A)
        # Window pair 36: tile row 2, tiles 8 and 9, sample (0, 0) of tile 9
        self.assertEqual(pixel[74][0] >> 128 & 0xFF, 0xA5)
        # Last window pair 511 is part 0 beat 640, sample (0, 3) of tile 31
        self.assertEqual(pixel[640][0] >> (128 + 24) & 0xFF, 0x77)

    def test_result_beats(self):
        decision = model.Decision(model.Cu(0, 8, 16, 16))
        decision.mode = model.MODE_MERGE
        decision.merge_index = 4
        decision.six_param = 1
        decision.dir = 3
        decision.cost = model.COST_MAX
        decision.cp = [[(-1, 2), (3, -4), (5, 6)], [(model.MV_MIN, model.MV_MAX), (0, 1), (1, 0)]]
        header = model.Header(ctu_x=7, ctu_y=2, seq=0x1234)
        beats = model.result_beats(header, [decision], True)
        self.assertEqual([beat[1] for beat in beats], [0, 0, 1])
        result = model.decode_result_beats(beats)
        self.assertEqual((result["ctu_x"], result["ctu_y"], result["seq"]), (7, 2, 0x1234))
        self.assertEqual((result["cu_count"], result["left_lost"]), (1, 1))
        word = result["decisions"][0]
        self.assertEqual((word["x8"], word["y8"], word["size_code"]), (1, 2, 1))
        self.assertEqual((word["mode"], word["merge_index"], word["six_param"], word["dir"]),
                         (3, 4, 1, 3))
        self.assertEqual(word["cost"], model.COST_MAX)
        self.assertEqual(word["cp"], decision.cp)
        self.assertEqual(decision.word() >> 58 & model.MASK18, 2)


# ----------------------------------------------------------------------------
# Fit (specification 9)
# ----------------------------------------------------------------------------

class FitTest(unittest.TestCase):

    def fit_of(self, size, motion_of, **header):
        units = [model.Motion(1) for _ in range(256)]
        cu = model.Cu(0, 0, 0, size)
        set_cu_units(units, cu, motion_of)
        ctx = make_context(make_ctu(tree=0, units=units, **header))
        return model.affine_fit(ctx, cu)

    def test_exact_affine_field(self):
        # Unit (i, j) holds 4 (10 + 3 i - 2 j) and 4 (-7 + i + 5 j) in 1/16 pel
        for size in (16, 32, 64):
            def motion_of(i, j):
                return model.Motion(1, ((10 + 3 * i - 2 * j, -7 + i + 5 * j), (0, 0)))
            fit = self.fit_of(size, motion_of)
            n = size // 4
            cp0 = (4 * 10 - 6 + 4, 4 * -7 - 2 - 10)
            expected = [cp0, (cp0[0] + 12 * n, cp0[1] + 4 * n), (cp0[0] - 8 * n, cp0[1] + 20 * n)]
            for point, target in zip(fit.cp[0], expected):
                self.assertLessEqual(abs(point[0] - target[0]), 1, (size, fit.cp[0]))
                self.assertLessEqual(abs(point[1] - target[1]), 1, (size, fit.cp[0]))
            self.assertEqual(fit.dir, 1)
            self.assertEqual(fit.six_param, 1)

    def test_translation_gives_zero_slope(self):
        fit = self.fit_of(32, lambda i, j: model.Motion(3, ((-37, 21), (5, -3))))
        self.assertEqual(fit.dir, 3)
        self.assertEqual(fit.cp[0], [(-148, 84)] * 3)
        self.assertEqual(fit.cp[1], [(20, -12)] * 3)

    def test_fit_needs_every_unit_on_the_window_reference(self):
        def motion_of(i, j):
            return model.Motion(3, ((1, 1), (2, 2)), (0, 1 if (i, j) == (3, 3) else 0))
        fit = self.fit_of(16, motion_of)
        self.assertEqual(fit.dir, 1)
        self.assertEqual(fit.cp[1], [(0, 0)] * 3)
        self.assertIsNone(self.fit_of(16, lambda i, j: model.Motion(2, ((0, 0), (1, 1))),
                                      slice_b=0))

    def test_fit_clips(self):
        fit = self.fit_of(16, lambda i, j: model.Motion(1, ((32767 if i > 1 else -32768, 0),
                                                            (0, 0))))
        self.assertEqual(fit.cp[0][0][0], model.MV_MIN)
        self.assertEqual(fit.cp[0][1][0], model.MV_MAX)


# ----------------------------------------------------------------------------
# Merge list (specification 7)
# ----------------------------------------------------------------------------

class MergeListTest(unittest.TestCase):

    def test_inherited_left_reproduces_neighbour_field(self):
        # Four-parameter left neighbour of size 32 at (-32, 32): slope a = 2, b = 1
        left = model.LeftState()
        cp0 = (160, 32)
        neighbour = [cp0, (cp0[0] + 64, cp0[1] + 32), (0, 0)]
        band = model.EdgeRecord(1, 0, 32, 4, 1, (0, 0), [neighbour, [(0, 0)] * 3])
        for index in range(4, 8):
            left.bands[index] = band
        for row in range(8, 16):
            left.units[row] = model.Motion(1, ((1, 1), (0, 0)))
        ctx = make_context(make_ctu(tree=1, left_avail=1), left=left)
        cu = ctx.cus[2]
        self.assertEqual((cu.x, cu.y, cu.size), (0, 32, 32))
        entries = model.merge_list(ctx, cu)
        self.assertEqual(entries[0].origin, "A1")

        def field(x, y):
            dx = x + 32
            dy = y - 32
            return (cp0[0] + 2 * dx - 1 * dy, cp0[1] + 1 * dx + 2 * dy)

        self.assertEqual(entries[0].cp[0], [field(0, 32), field(32, 32), (0, 0)])
        vectors = model.subblock_vectors(entries[0], 0, 32)
        for j in range(8):
            for i in range(8):
                self.assertEqual(vectors[j][i], field(4 * i + 2, 32 + 4 * j + 2))

    def line_with_above_cu(self, cu_x4, log2_width, six_param, motion_at):
        """Line records of one affine above CU; motion_at(x) is its unit motion."""
        records = [model.LineRecord() for _ in range(model.LINE_RECORDS)]
        width = 1 << log2_width
        x_n = 4 * cu_x4
        for index in range(1, model.LINE_RECORDS):
            x = 4 * (index - 2)
            if x_n <= x < x_n + width:
                records[index] = model.LineRecord(1, (motion_at(x), (0, 0)), (0, 0), 1,
                                                  six_param, cu_x4, log2_width)
        records[0] = model.LineRecord(1, (motion_at(x_n), (0, 0)), (0, 0), 1, six_param,
                                      cu_x4, log2_width)
        return records

    def test_ctu_boundary_rule(self):
        # Above CU of width 16 at x = 16; only its bottom-left and bottom-right units count
        def motion_at(x):
            return {16: (100, 50), 28: (164, 82)}.get(x, (999, 999))
        records = self.line_with_above_cu(4, 4, 1, motion_at)
        ctx = make_context(make_ctu(tree=0x1F, records=records))
        cu = ctx.cus[0]
        self.assertEqual((cu.x, cu.y, cu.size), (0, 0, 16))
        entries = model.merge_list(ctx, cu)
        above = [entry for entry in entries if entry.origin == "B0"]
        self.assertEqual(len(above), 1)
        candidate = above[0]
        # Slope (64, 32) over 16 samples, a four-parameter model kept six-parameter
        self.assertEqual(candidate.six_param, 1)
        self.assertEqual(candidate.cp[0], [(36, 18), (100, 50), (4, 82)])

    def test_above_left_uses_record_zero(self):
        def motion_at(x):
            return {-32: (-64, 0), -4: (-36, 7)}.get(x, (999, 999))
        records = self.line_with_above_cu(-8, 5, 0, motion_at)
        ctx = make_context(make_ctu(tree=0x1F, records=records))
        entries = model.merge_list(ctx, ctx.cus[0])
        self.assertEqual(entries[0].origin, "B2")
        # Base (-64, 0) at x = -32; the unit at x = -4 counts as the right corner
        self.assertEqual(entries[0].cp[0][0], (-36, 7))
        # cp1.y is 1,344 / 128, an exact half, which H.266 rounds toward zero
        self.assertEqual(entries[0].cp[0][1], (-22, 10))

    def test_constructed_zero_two_conversion(self):
        c0 = model.Motion(1, ((10, -20), (0, 0)))
        c2 = model.Motion(1, ((4, 30), (0, 0)))
        candidate = model.constructed_candidate([c0, c2], "c02")
        self.assertEqual(candidate.cp[0], [(10, -20), (10 + 30 + 20, -20 - 4 + 10), (0, 0)])
        self.assertEqual(candidate.six_param, 0)
        low = model.Motion(1, ((0, model.MV_MIN), (0, 0)))
        right = model.Motion(1, ((5, 0), (0, 0)))
        clipped = model.constructed_candidate([low, right], "c02")
        self.assertEqual(clipped.cp[0][1], (model.MV_MAX, model.MV_MIN))

    def test_constructed_lists(self):
        bi = model.Motion(3, ((1, 1), (2, 2)), (0, 0))
        other = model.Motion(3, ((1, 1), (2, 2)), (0, 1))
        candidate = model.constructed_candidate([bi, other, bi], "c012")
        self.assertEqual((candidate.dir, candidate.six_param), (1, 1))
        self.assertEqual(candidate.cp[1], [(0, 0)] * 3)
        self.assertIsNone(model.constructed_candidate([bi, model.Motion(2, ((0, 0), (0, 0)),
                                                                        (0, 1))], "c01"))

    def test_list_order_and_zero_fill(self):
        ctx = make_context(make_ctu(tree=0x1F), model.Config(list_size=3))
        entries = model.merge_list(ctx, ctx.cus[1])
        # CU (16, 0): corner 0 and corner 2 from CU 0, no corner 1 (row above empty)
        self.assertEqual([entry.origin for entry in entries], ["c02", "zero", "zero"])
        self.assertEqual(model.scored_entries(ctx, entries), [0, 1])

    def test_duplicates_use_effective_cp2(self):
        four = model.Candidate(1, (0, 0), [[(5, 6), (9, 8), (0, 0)], [(0, 0)] * 3], 0, "a")
        six = model.Candidate(1, (0, 0), [[(5, 6), (9, 8), (3, 10)], [(0, 0)] * 3], 1, "b")
        unequal = model.Candidate(1, (0, 0), [[(5, 6), (9, 8), (3, 11)], [(0, 0)] * 3], 1, "c")
        self.assertTrue(model.same_entry(four, six))
        self.assertFalse(model.same_entry(four, unequal))
        ctx = make_context(make_ctu())
        self.assertEqual(model.scored_entries(ctx, [four, six, unequal]), [0, 2])

    def test_eligibility(self):
        ctx = make_context(make_ctu(ref0=2, ref1=0))
        right = model.Candidate(3, (2, 0), model.zero_points(), 0, "a")
        wrong = model.Candidate(1, (0, 5), model.zero_points(), 0, "b")
        self.assertTrue(model.entry_eligible(ctx, right))
        self.assertFalse(model.entry_eligible(ctx, wrong))
        p_slice = make_context(make_ctu(slice_b=0))
        self.assertFalse(model.entry_eligible(p_slice, model.zero_candidate(1)))
        self.assertTrue(model.entry_eligible(p_slice, model.zero_candidate(0)))


# ----------------------------------------------------------------------------
# Scoring and decision (specification 10 and 11)
# ----------------------------------------------------------------------------

class ScoringTest(unittest.TestCase):

    def test_saturation(self):
        config = model.Config(0xFFFF, 5, [[0xFFFF] * 7 for _ in range(4)])
        cu = model.Cu(0, 0, 0, 8)
        self.assertEqual(config.rate(0, 0), (0xFFFF * 0xFFFF + 128) >> 8)
        self.assertEqual(model.slot_cost(config, cu, 0, (1022, 0)), model.COST_MAX - 0)
        self.assertEqual(model.slot_cost(config, cu, 0, (1000, 0)), 16776704 + 500)

    def test_bi_mean(self):
        cu = model.Cu(0, 0, 0, 8)
        config = model.Config(0, 5)
        self.assertEqual(model.slot_cost(config, cu, 0, (101, 200)), 151)
        self.assertEqual(model.slot_cost(config, cu, 0, (100, 200)), 150)
        self.assertEqual(model.slot_cost(config, cu, 0, (2 * 77, 0)), 77)

    def test_mixed_direction_slot_zero(self):
        # 16x16 CU: top half bi, bottom half list 0; source 0, windows 10 and 30
        units = [model.Motion(1) for _ in range(256)]
        cu_shape = model.Cu(0, 0, 0, 16)
        set_cu_units(units, cu_shape, lambda i, j: model.Motion(3 if j < 2 else 1))
        ctu = make_ctu(tree=0x1F, units=units, window_values=(10, 30))
        ctx = make_context(ctu, model.Config(0, 5))
        cu = ctx.cus[0]
        sums = model.pass_sums(ctx, cu, model.slot_motion(ctx, cu, model.Slot(0, "hevc")))
        self.assertEqual(sums, [8 * 160 + 8 * 320, 8 * 480])
        decision = model.decide_cu(ctx, cu, False)
        self.assertEqual(decision.costs[0], 3840)
        self.assertEqual(decision.fit.dir, 1)

    def test_subblock_outside_picture_has_no_weight(self):
        ctu = make_ctu(tree=0, window_values=(9, 0), ctu_x=0, ctu_y=0, pic_width=16,
                       pic_height=8)
        ctx = make_context(ctu)
        cu = ctx.cus[0]
        sums = model.pass_sums(ctx, cu, model.slot_motion(ctx, cu, model.Slot(0, "hevc")))
        self.assertEqual(sums, [2 * 16 * 9 * 8, 0])

    def test_fetch_clamp_and_rounding(self):
        cu = model.Cu(0, 56, 0, 8)
        self.assertEqual(model.fetch_position(cu, 1, 0, (-8, -9)), (92, 31))
        self.assertEqual(model.fetch_position(cu, 1, 0, (16 * 40, -16 * 40)), (124, 0))

    def test_subblock_vectors_four_parameter(self):
        candidate = model.Candidate(1, (0, 0), [[(0, 0), (64, 0), (0, 0)], [(0, 0)] * 3],
                                    0, "a")
        vectors = model.subblock_vectors(candidate, 0, 16)
        self.assertEqual(vectors[0][0], (8, 8))
        self.assertEqual(vectors[3][3], (56, 56))

    def test_mismatch_forces_hevc(self):
        units = [model.Motion(1, ((0, 0), (0, 0)), (1, 0)) for _ in range(256)]
        ctu = make_ctu(tree=0, units=units, window_values=(50, 0))
        ctx = make_context(ctu)
        decision = model.decide_cu(ctx, ctx.cus[0], False)
        self.assertTrue(decision.mismatch)
        self.assertEqual(decision.mode, model.MODE_HEVC)
        self.assertIsNone(decision.fit)
        self.assertEqual(decision.cost, decision.costs[0])


class EngineTest(unittest.TestCase):

    def test_merge_blocked_by_affine_neighbour(self):
        ctx = make_context(make_ctu(tree=0x1F))
        ctx.modes[0] = model.MODE_MERGE
        self.assertFalse(model.merge_allowed(ctx, ctx.cus[1], False))
        ctx.modes[0] = model.MODE_HEVC
        self.assertTrue(model.merge_allowed(ctx, ctx.cus[1], False))
        self.assertFalse(model.merge_allowed(ctx, ctx.cus[0], True))

    def test_left_state_and_lost(self):
        engine = model.Engine()
        first = make_ctu(tree=0, ctu_x=4, ctu_y=4, left_avail=1)
        result = engine.process(first, model.Config(), after_reset=True)
        self.assertTrue(result.left_lost)
        self.assertEqual(result.beats[0][0] >> 39 & 1, 1)
        second = make_ctu(tree=0, ctu_x=5, ctu_y=4, left_avail=1)
        result = engine.process(second, model.Config())
        self.assertFalse(result.left_lost)
        self.assertEqual(result.context.left.units[3].dir, 1)
        skipped = make_ctu(tree=0, ctu_x=7, ctu_y=4, left_avail=1)
        self.assertTrue(engine.process(skipped, model.Config()).left_lost)
        no_left = make_ctu(tree=0, ctu_x=8, ctu_y=4, left_avail=0)
        self.assertFalse(engine.process(no_left, model.Config(), after_reset=True).left_lost)

    def test_left_state_of_affine_cu(self):
        ctx = make_context(make_ctu(tree=1))
        decision = model.Decision(ctx.cus[1])
        decision.mode = model.MODE_MERGE
        decision.dir = 1
        candidate = model.Candidate(1, (0, 0), [[(0, 0), (64, 0), (0, 0)], [(0, 0)] * 3],
                                    0, "zero")
        decision.chosen = model.Slot(2, "merge", candidate, 0)
        decision.cp = candidate.cp
        state = model.LeftState()
        model.update_left_state(ctx, decision, state)
        self.assertEqual([band.affine for band in state.bands], [1, 1, 1, 1, 0, 0, 0, 0])
        self.assertEqual(state.bands[3].y8, 0)
        self.assertEqual(state.units[0].mv[0], (60, 4))
        self.assertEqual(state.units[7].mv[0], (60, 60))


if __name__ == "__main__":
    unittest.main()
