# ============================================================================
# test_model.py: known-answer tests of the reference model
# ============================================================================

import filecmp
import pathlib
import random
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases as gen                                            # noqa: E402
import tfu_model as model                                          # noqa: E402
from tfu_model import Footprint, LevelSum, SamplerEntry            # noqa: E402

ONE      = 0x3F800000
ONE_HALF = 0x3FC00000
HDR_PAIR = 0x3F002000
WHITE    = 2**64 - 1

CASE_NAMES = ("bilinear", "trilinear", "mix", "numeric", "compare", "malformed", "race", "default", "reset",
              "symmetric", "zero_weight")

# ============================================================================
# Helpers
# ============================================================================


def lanes_of(table, footprints):
    words = model.filter_quads(table, footprints)
    assert len(words) == 1
    return model.lane_words(words[0])


def single_quad(table, steps, sampler, probes, texels, seed=1, **fields):
    return lanes_of(table, gen.build_quad(random.Random(seed), steps, sampler, probes, texels, **fields))


def slots(*texels):
    return lambda sample, level, probe, index: list(texels)


def uniform(texel):
    return slots(texel, texel, texel, texel)


def search_value(bits):
    """Value of a positive pattern, counting the infinity pattern as 2^128."""
    if bits == 0x7F800000:
        return Fraction(2) ** 128
    return model.ieee_value(bits)


def nearest_by_search(value):
    """binary32 nearest to value by bisection over bit patterns, ties to an even pattern."""
    if value == 0:
        return 0
    magnitude = abs(value)
    low, high = 0, 0x7F800000
    while low < high:
        middle = (low + high + 1) // 2
        if search_value(middle) <= magnitude:
            low = middle
        else:
            high = middle - 1
    if low == 0x7F800000:
        chosen = low
    else:
        below = magnitude - search_value(low)
        above = search_value(low + 1) - magnitude
        if below < above or (below == above and low % 2 == 0):
            chosen = low
        else:
            chosen = low + 1
    return chosen | (0x80000000 if value < 0 else 0)


def rounds_to_nearest(bits, value):
    """round(toNearest, R, V) of the formal IEEE specification, on magnitudes."""
    pattern = bits & 0x7FFFFFFF
    magnitude = abs(value)
    if value != 0 and (bits >> 31) != (value < 0):
        return False
    result = search_value(pattern)
    ulp_below = result - search_value(pattern - 1) if pattern else search_value(1)
    if pattern == 0x7F800000:
        return magnitude >= result - ulp_below / 2
    ulp_above = search_value(pattern + 1) - result
    if not result - ulp_below / 2 <= magnitude <= result + ulp_above / 2:
        return False
    if magnitude in (result - ulp_below / 2, result + ulp_above / 2):
        return pattern % 2 == 0
    return True


# ============================================================================
# Rounding to binary32
# ============================================================================


class RoundingTest(unittest.TestCase):
    def test_exact_values(self):
        cases = {
            Fraction(1): ONE,
            Fraction(3, 2): ONE_HALF,
            Fraction(-2): 0xC0000000,
            Fraction(2) ** -149: 0x00000001,
            Fraction(2) ** -126: 0x00800000,
            (2 - Fraction(2) ** -23) * Fraction(2) ** 127: 0x7F7FFFFF,
            Fraction(0): 0x00000000,
        }
        for value, bits in cases.items():
            self.assertEqual(model.round_binary32(value), bits, value)

    def test_ties_to_even(self):
        two = Fraction(2)
        cases = {
            two ** 24 + 1: 0x4B800000,
            two ** 24 + 3: 0x4B800002,
            -(two ** 24 + 1): 0xCB800000,
            1 + two ** -24: ONE,
            1 + 3 * two ** -24: 0x3F800002,
            two ** -150: 0x00000000,
            3 * two ** -150: 0x00000002,
            -two ** -150: 0x80000000,
            (two ** 24 - Fraction(1, 2)) * two ** 104: 0x7F800000,
            (two ** 24 - Fraction(1, 2)) * two ** 104 - two ** 80: 0x7F7FFFFF,
            (two ** 23 - Fraction(1, 2)) * two ** -149: 0x00800000,
            (two ** 22 + Fraction(1, 2)) * two ** -149: 0x00400000,
        }
        for value, bits in cases.items():
            self.assertEqual(model.round_binary32(value), bits, value)

    def test_overflow_and_underflow(self):
        self.assertEqual(model.round_binary32(Fraction(2) ** 128), 0x7F800000)
        self.assertEqual(model.round_binary32(-Fraction(2) ** 200), 0xFF800000)
        self.assertEqual(model.round_binary32(Fraction(2) ** -151), 0x00000000)
        self.assertEqual(model.round_binary32(-Fraction(2) ** -151), 0x80000000)

    def test_matches_search_and_formal_definition(self):
        rng = random.Random(7)
        for _ in range(3000):
            numerator = rng.getrandbits(rng.randrange(1, 45)) * rng.choice((1, -1))
            if numerator == 0:
                continue
            value = Fraction(numerator, rng.choice((1, 3, 255, 65535, 1 << 20))) * Fraction(2) ** rng.randrange(-200, 140)
            bits = model.round_binary32(value)
            self.assertEqual(bits, nearest_by_search(value), value)
            self.assertTrue(rounds_to_nearest(bits, value), value)

    def test_binary16_encoder(self):
        self.assertEqual(gen.half(1), 0x3C00)
        self.assertEqual(gen.half(65504), 0x7BFF)
        self.assertEqual(gen.half(Fraction(2) ** -24), 0x0001)
        self.assertEqual(gen.half(Fraction(2) ** -10), 0x1400)


# ============================================================================
# Figures of the numeric specification
# ============================================================================


class SpecificationTest(unittest.TestCase):
    def test_weights_sum_to_65536(self):
        for frac_u in range(256):
            for frac_v in range(256):
                weights = model.bilinear_weights(frac_u, frac_v)
                self.assertEqual(sum(weights), 65536)
                self.assertTrue(all(0 <= w < 1 << 17 for w in weights))
        self.assertEqual(model.bilinear_weights(0, 0), [65536, 0, 0, 0])
        self.assertEqual(model.bilinear_weights(255, 255), [1, 255, 255, 65025])

    def test_float_decode_table(self):
        half = model.BINARY16
        single = model.BINARY32
        self.assertEqual(model.decode_float(0x0001, half), (0, model.FINITE, 113, 1 << 13))
        self.assertEqual(model.decode_float(0x3C00, half), (0, model.FINITE, 127, 1 << 23))
        self.assertEqual(model.decode_float(0xFBFF, half), (1, model.FINITE, 142, 2047 << 13))
        self.assertEqual(model.decode_float(0x7C00, half)[1], model.PLUS_INF)
        self.assertEqual(model.decode_float(0xFC00, half)[1], model.MINUS_INF)
        self.assertEqual(model.decode_float(0x7C01, half)[1], model.NAN)
        self.assertEqual(model.decode_float(0x00000001, single), (0, model.FINITE, 1, 1))
        self.assertEqual(model.decode_float(0x3F800000, single), (0, model.FINITE, 127, 1 << 23))
        self.assertEqual(model.decode_float(0x7F7FFFFF, single), (0, model.FINITE, 254, (1 << 24) - 1))
        self.assertEqual(model.decode_float(0xFF800000, single)[1], model.MINUS_INF)
        self.assertEqual(model.decode_float(0x7FC00000, single)[1], model.NAN)

    def test_unpack_shared_exponent(self):
        entry = SamplerEntry(model.RGBA16F)
        weights = model.bilinear_weights(128, 128)
        texels = [0x3C00, 0x4000, 0x0001, 0x7C00]                     # 1.0, 2.0, 2^-24, +inf
        unpacked = model.unpack_texels(entry, 0, texels, 0, weights)
        self.assertEqual(unpacked.exponent, 128)
        self.assertEqual(unpacked.mantissas, (1 << 14, 1 << 15, 0, 0))
        self.assertEqual(unpacked.classes, (model.FINITE,) * 3 + (model.PLUS_INF,))
        zeros = model.unpack_texels(entry, 0, [0, 0x8000, 0, 0], 0, weights)
        self.assertEqual((zeros.exponent, zeros.mantissas), (0, (0, 0, 0, 0)))
        rgba8 = model.unpack_texels(SamplerEntry(model.RGBA8), 2, [255, 1, 0, 128], 0, weights)
        self.assertEqual(rgba8.mantissas, (65535, 257, 0, 128 * 257))

    def test_depth_channels(self):
        entry = SamplerEntry(model.D32F, compare=True, compare_func=model.ALWAYS)
        weights = model.bilinear_weights(128, 128)
        self.assertEqual(model.unpack_texels(entry, 0, [0x7FC00000] * 4, 0, weights).mantissas, (65535,) * 4)
        self.assertEqual(model.unpack_texels(entry, 1, [0x3F800000] * 4, 0, weights).mantissas, (0,) * 4)
        self.assertEqual(model.unpack_texels(entry, 3, [0x3F800000] * 4, 0, weights).mantissas, (65535,) * 4)
        self.assertEqual(model.lane_kind(entry, 0), model.UNORM)
        self.assertEqual(model.lane_kind(SamplerEntry(model.D32F), 0), model.FLOAT)
        self.assertEqual(model.lane_kind(SamplerEntry(model.D32F), 3), model.UNORM)
        self.assertEqual(model.lane_kind(SamplerEntry(model.RGBA16F, compare=True), 1), model.FLOAT)

    def test_compare_rules(self):
        plus_zero, minus_zero, nan, half, one = 0x00000000, 0x80000000, 0x7FC00000, 0x3F000000, ONE
        truth = {
            model.NEVER:    (False, False, False, False),
            model.LESS:     (False, True, False, False),
            model.EQUAL:    (True, False, False, False),
            model.LEQUAL:   (True, True, False, False),
            model.GREATER:  (False, False, False, False),
            model.NOTEQUAL: (False, True, True, True),
            model.GEQUAL:   (True, False, False, False),
            model.ALWAYS:   (True, True, True, True),
        }
        for func, expected in truth.items():
            observed = (model.depth_compare(func, plus_zero, minus_zero),
                        model.depth_compare(func, half, one),
                        model.depth_compare(func, half, nan),
                        model.depth_compare(func, nan, half))
            self.assertEqual(observed, expected, func)

    def test_placement_table(self):
        lane = model.Lane(0, 0)
        for texel_format, probes, lower, floor in ((model.RGBA16F, 1, 16, 123), (model.RGBA16F, 7, 16, 123),
                                                   (model.RGBA16F, 0, 0, 0), (model.RGBA8, 4, 0, 0),
                                                   (model.D32F, 2, 16, 123)):
            lane.start_quad(SamplerEntry(texel_format), probes)
            self.assertEqual((lane.lower, lane.floor), (lower, floor))
        lane.start_quad(SamplerEntry(model.D32F, compare=True), 2)
        self.assertEqual((lane.lower, lane.floor), (0, 0))

    def test_blend_shift_of_33_or_more(self):
        lane = model.Lane(0, 0)
        lane.start_quad(SamplerEntry(model.D32F, trilinear=True), 0)
        lane.held = LevelSum(-(1 << 31), 27, model.FINITE)
        term = lane.blend(LevelSum(1 << 31, 160, model.FINITE), 1, 128)
        self.assertEqual(term, LevelSum(((128 * -1) + (128 << 31)) >> 8, 160, model.FINITE))
        self.assertIsNone(lane.held)
        lane.held = LevelSum(1 << 31, 27, model.FINITE)
        self.assertEqual(lane.blend(LevelSum(0, 160, model.FINITE), 1, 1).total, 0)

    def test_blend_class_ignores_level_1_at_lod_0(self):
        lane = model.Lane(0, 0)
        lane.start_quad(SamplerEntry(model.RGBA16F, trilinear=True), 0)
        lane.held = LevelSum(1 << 31, 127, model.FINITE)
        self.assertEqual(lane.blend(LevelSum(0, 0, model.NAN), 1, 0).cls, model.FINITE)
        lane.held = LevelSum(1 << 31, 127, model.PLUS_INF)
        self.assertEqual(lane.blend(LevelSum(0, 0, model.MINUS_INF), 1, 1).cls, model.NAN)

    def test_saturation_and_wrap(self):
        lane = model.Lane(0, 0)
        lane.start_quad(SamplerEntry(model.D32F), 1)
        lane.accumulate(LevelSum(1 << 31, 117, model.FINITE))
        self.assertEqual((lane.exponent, lane.total), (123, 1 << 9))
        lane.accumulate(LevelSum(1 << 31, 247, model.FINITE))
        self.assertEqual(lane.total, (1 << 9) + (1 << 35) - 1)
        lane.accumulate(LevelSum(-(1 << 31), 247, model.FINITE))
        self.assertEqual(lane.total, (1 << 9) - 1)
        for _ in range(17):
            lane.accumulate(LevelSum(1 << 31, 247, model.FINITE))
        self.assertEqual(lane.total, (1 << 9) - 1 + 17 * ((1 << 35) - 1) - (1 << 40))

    def test_special_words(self):
        lane = model.Lane(0, 0)
        for cls, word in ((model.NAN, 0x7FC00000), (model.PLUS_INF, 0x7F800000), (model.MINUS_INF, 0xFF800000)):
            lane.cls = cls
            self.assertEqual(lane.result(), word)

    def test_footprint_packing(self):
        rng = random.Random(3)
        footprint = gen.build_quad(rng, [(1, 9)], [1, 2, 3, 4], [5, 6, 7, 0],
                                   lambda *_: [rng.getrandbits(64) for _ in range(4)],
                                   depth_ref=lambda *_: rng.getrandbits(32))[0]
        word = footprint.pack()
        self.assertEqual(word >> 1277, 1)
        self.assertEqual(word >> 1272 & 0x3F, 1 << 5 | 9 << 1 | 1)
        self.assertEqual(word & (2**64 - 1), footprint.texels[0][0])
        self.assertEqual(word >> 1024 & 0xFF, footprint.frac_u[0])
        self.assertEqual(word >> 1260 & 0xFFF, 1 | 2 << 3 | 3 << 6 | 4 << 9)
        self.assertEqual(word >> 1120 & 0xFFF, 5 | 6 << 3 | 7 << 6)
        self.assertEqual(len(footprint.hex_line()), 320)
        self.assertEqual(Footprint.from_hex(footprint.hex_line()), footprint)


# ============================================================================
# Review cases
# ============================================================================


class ReviewTest(unittest.TestCase):
    table = gen.NUMERIC_TABLE

    def test_white_is_exactly_one(self):
        for probes in (0, 4):
            for steps, sampler in ((gen.bilinear_steps(probes), [gen.RGBA8_BI, gen.RGBA16_BI] * 2),
                                   (gen.trilinear_steps(probes), [gen.RGBA8_TRI, gen.RGBA16_TRI] * 2)):
                for seed in range(3):
                    lanes = single_quad(self.table, steps, sampler, probes, uniform(WHITE), seed=seed)
                    self.assertEqual(lanes, [ONE] * 16, (probes, sampler, seed))

    def test_levels_one_and_two_at_lod_128(self):
        texels = lambda s, level, p, i: [gen.halves(2 if level else 1)] * 4
        lanes = single_quad(self.table, gen.trilinear_steps(0), gen.RGBA16F_TRI, 0, texels, lod=128)
        self.assertEqual(lanes, [ONE_HALF] * 16)

    def test_hdr_pair_in_both_orders(self):
        for order in ((Fraction(1, 1024), 1), (1, Fraction(1, 1024))):
            texels = lambda s, l, probe, i, order=order: [gen.halves(order[probe])] * 4
            lanes = single_quad(self.table, gen.bilinear_steps(1), gen.RGBA16F_BI, 1, texels)
            self.assertEqual(lanes, [HDR_PAIR] * 16)
        self.assertEqual(model.ieee_value(HDR_PAIR), Fraction(50048828125, 10**11))

    def test_every_rgba8_code(self):
        for first in range(0, 256, 16):
            texels = lambda sample, l, p, i, first=first: [
                gen.rgba8([first + 4 * sample + c for c in range(4)], 0xDEADBEEF), WHITE, WHITE, WHITE]
            lanes = single_quad(self.table, gen.bilinear_steps(0), gen.RGBA8_BI, 0, texels, frac_u=0, frac_v=0)
            for lane, bits in enumerate(lanes):
                self.assertEqual(bits, nearest_by_search(Fraction(first + lane, 255)), first + lane)

    def test_rgba16_codes(self):
        rng = random.Random(11)
        codes = [0, 1, 2, 32767, 32768, 65534, 65535] + [rng.randrange(65536) for _ in range(9)]
        texels = lambda sample, l, p, i: [gen.rgba16(codes[4 * sample:4 * sample + 4]), 0, 0, 0]
        lanes = single_quad(self.table, gen.bilinear_steps(0), gen.RGBA16_BI, 0, texels, frac_u=0, frac_v=0)
        self.assertEqual(lanes, [nearest_by_search(Fraction(code, 65535)) for code in codes])

    def test_infinities_and_nans(self):
        one = gen.halves(1)
        inf = gen.pack_channels([gen.PLUS_INF16] * 4, 16)
        minus = gen.pack_channels([gen.MINUS_INF16] * 4, 16)
        nan = gen.pack_channels([gen.NAN16] * 4, 16)
        bilinear = (self.table, gen.bilinear_steps(0), gen.RGBA16F_BI, 0)
        self.assertEqual(single_quad(*bilinear, slots(one, inf, one, one), frac_u=128, frac_v=128),
                         [0x7F800000] * 16)
        self.assertEqual(single_quad(*bilinear, slots(one, one, nan, one), frac_u=128, frac_v=128),
                         [0x7FC00000] * 16)
        self.assertEqual(single_quad(*bilinear, slots(one, inf, minus, nan), frac_u=0, frac_v=0), [ONE] * 16)
        self.assertEqual(single_quad(*bilinear, slots(inf, one, one, minus), frac_u=128, frac_v=128),
                         [0x7FC00000] * 16)
        self.assertEqual(single_quad(*bilinear, slots(minus, one, one, one), frac_u=128, frac_v=128),
                         [0xFF800000] * 16)
        level1 = lambda s, level, p, i: [inf if level else one] * 4
        self.assertEqual(single_quad(self.table, gen.trilinear_steps(0), gen.RGBA16F_TRI, 0, level1, lod=0),
                         [ONE] * 16)
        self.assertEqual(single_quad(self.table, gen.trilinear_steps(0), gen.RGBA16F_TRI, 0, level1, lod=1),
                         [0x7F800000] * 16)

    def test_rounding_ties_through_a_lane(self):
        # 1.0 weighted 65025 and m3 = 64 or 192 weighted 1 land halfway between two results
        for small, expected, sign in ((0x3B000000, 16646400, 0), (0x3BC00000, 16646402, 0),
                                      (0xBB000000, 16646400, 1)):
            lanes = single_quad(self.table, gen.bilinear_steps(0), gen.D32F_BI, 0,
                                slots(sign << 31 | ONE, 0, 0, small), frac_u=1, frac_v=1)
            self.assertEqual(lanes[0::4], [sign << 31 | 126 << 23 | (expected - (1 << 23))] * 4)

    def test_subnormal_results(self):
        cases = (
            (slots(0x00000300, 0, 0, 0), 0, 0, 0x00000300),
            (slots(0x00000300, 0, 0, 0), 128, 0, 0x00000180),
            (slots(0x00000100, 0, 0, 0), 128, 255, 0x00000000),
            (slots(0x00000300, 0, 0, 0), 128, 255, 0x00000002),
            (slots(0x80000100, 0, 0, 0), 128, 255, 0x80000000),
            (slots(0x007FFFFF, 0x00800000, 0, 0), 128, 0, 0x007FFF80),
        )
        for texels, frac_u, frac_v, bits in cases:
            lanes = single_quad(self.table, gen.bilinear_steps(0), gen.D32F_BI, 0, texels,
                                frac_u=frac_u, frac_v=frac_v)
            self.assertEqual(lanes[0::4], [bits] * 4)
            self.assertEqual(lanes[1::4] + lanes[2::4] + lanes[3::4], [0] * 8 + [ONE] * 4)


# ============================================================================
# Zero weights and lod 0
# ============================================================================


class ZeroWeightTest(unittest.TestCase):
    table = gen.ZERO_WEIGHT_TABLE

    def centre(self, weighted, unweighted, sampler=0, **fields):
        return single_quad(self.table, gen.bilinear_steps(0), sampler, 0,
                           slots(weighted, unweighted, unweighted, unweighted), frac_u=0, frac_v=0, lod=0, **fields)

    def test_unpack_leaves_out_zero_weights(self):
        entry = SamplerEntry(model.RGBA16F)
        texels = [0x3E00, 0x7BFF, 0x7BFF, 0x7BFF]                     # 1.5, then 65504
        centre = model.unpack_texels(entry, 0, texels, 0, [65536, 0, 0, 0])
        self.assertEqual((centre.exponent, centre.mantissas), (127, (0xC000, 0, 0, 0)))
        spread = model.unpack_texels(entry, 0, texels, 0, [1, 255, 255, 65025])
        self.assertEqual((spread.exponent, spread.mantissas), (142, (1, 0xFFE0, 0xFFE0, 0xFFE0)))
        row = model.unpack_texels(SamplerEntry(model.D32F), 0, [0x3FC00000, 0x7F7FFFFF] * 2, 0, [32768, 0, 32768, 0])
        self.assertEqual((row.exponent, row.mantissas), (127, (0xC000, 0, 0xC000, 0)))
        alone = model.unpack_texels(entry, 0, [0, 0x7BFF, 0x7BFF, 0x7BFF], 0, [65536, 0, 0, 0])
        self.assertEqual((alone.exponent, alone.mantissas), (0, (0, 0, 0, 0)))

    def test_texel_centre(self):
        self.assertEqual(self.centre(gen.halves(Fraction(3, 2)), gen.halves(65504)), [ONE_HALF] * 16)
        self.assertEqual(gen.halves(Fraction(3, 2)), 0x3E003E003E003E00)
        self.assertEqual(self.centre(0x2E662E662E662E66, 0x6E006E006E006E00), [0x3DCCC000] * 16)
        self.assertEqual(self.centre(0x3E003E003E003E00, 0x7C007C007C007C00), [ONE_HALF] * 16)
        depth = self.centre(gen.depth(0x3FC00000), gen.depth(gen.single(gen.pow2(100))), sampler=2)
        self.assertEqual(depth[0::4], [ONE_HALF] * 4)

    def test_texel_rows_and_columns(self):
        # 0.99951 with a zero-weight neighbour 6 exponents above, and 5
        weighted = gen.pack_channels([0x3BFF] * 4, 16)
        for unweighted in (gen.pack_channels([0x53FF] * 4, 16), gen.pack_channels([0x4FFF] * 4, 16)):
            for frac_u, frac_v in ((0, 128), (0, 255), (77, 0), (255, 0)):
                texels = [weighted if w else unweighted for w in model.bilinear_weights(frac_u, frac_v)]
                lanes = single_quad(self.table, gen.bilinear_steps(0), 0, 0, slots(*texels),
                                    frac_u=frac_u, frac_v=frac_v)
                self.assertEqual(lanes, [0x3F7FE000] * 16, (hex(unweighted), frac_u, frac_v))

    def test_lod_0_takes_level_0_alone(self):
        texels = lambda s, level, p, i: [gen.pack_channels([0x7BFF if level else 0x1419] * 4, 16)] * 4
        lanes = single_quad(self.table, gen.trilinear_steps(0), 1, 0, texels, lod=0)
        self.assertEqual(lanes, [0x3A832000] * 16)
        lanes = single_quad(self.table, gen.trilinear_steps(0), 3, 0,
                            lambda s, level, p, i: [gen.depth(gen.single(gen.pow2(100) if level else 1))] * 4, lod=0)
        self.assertEqual(lanes[0::4], [ONE] * 4)

    def test_blend_at_lod_0_keeps_x0(self):
        lane = model.Lane(0, 0)
        lane.start_quad(SamplerEntry(model.RGBA16F, trilinear=True), 0)
        lane.held = LevelSum(-12345, 127, model.PLUS_INF)
        self.assertEqual(lane.blend(LevelSum(1 << 31, 142, model.NAN), 1, 0), LevelSum(-12345, 127, model.PLUS_INF))
        self.assertEqual(lane.blend(LevelSum(1 << 31, 142, model.NAN), 1, 0), LevelSum(0, 0, model.FINITE))
        lane.held = LevelSum(1 << 16, 127, model.FINITE)
        self.assertEqual(lane.blend(LevelSum(1 << 16, 142, model.FINITE), 1, 1),
                         LevelSum((255 * (1 << 1) + (1 << 16)) >> 8, 142, model.FINITE))


# ============================================================================
# Malformed sequences
# ============================================================================


class MalformedTest(unittest.TestCase):
    table = gen.MALFORMED_TABLE
    one = gen.halves(1)
    two = gen.halves(2)

    def run_steps(self, steps, sampler, probes, texels, lod=128, later_fields=None):
        return single_quad(self.table, steps, sampler, probes, texels, lod=lod, later_fields=later_fields)

    def levels(self, values):
        return lambda s, level, p, index: [gen.halves(values[index])] * 4

    def test_level_1_first_blends_with_zero(self):
        lanes = self.run_steps([(1, 3)], 0, 2, self.levels([2]))
        self.assertEqual(lanes, [0x3E800000] * 16)

    def test_second_level_0_replaces_the_first(self):
        lanes = self.run_steps([(0, 0), (0, 0), (1, 0)], 0, 0, self.levels([8, 1, 2]))
        self.assertEqual(lanes, [ONE_HALF] * 16)

    def test_level_0_left_at_last_is_dropped(self):
        lanes = self.run_steps([(0, 0), (1, 0), (0, 1)], 0, 1, self.levels([1, 2, 64]))
        self.assertEqual(lanes, [0x3F400000] * 16)

    def test_held_level_does_not_reach_the_next_quad(self):
        rng = random.Random(2)
        first = gen.build_quad(rng, [(0, 0)], 0, 0, uniform(gen.halves(64)))
        second = gen.build_quad(rng, [(1, 0)], 0, 0, uniform(gen.halves(2)), lod=128)
        words = model.filter_quads(self.table, first + second)
        self.assertEqual([model.lane_words(w) for w in words], [[0] * 16, [ONE] * 16])

    def test_repeated_probes_and_probe_indices_above(self):
        white = uniform(WHITE)
        self.assertEqual(self.run_steps([(0, 0), (0, 0), (0, 1), (0, 1)], 3, 1, white), [0x40000000] * 16)
        self.assertEqual(self.run_steps([(0, 0), (0, 1), (0, 5)], 3, 0, white), [ONE] * 16)

    def test_probes_5_to_7_divide_by_2_to_the_p(self):
        steps = [(0, p) for p in range(16)]
        for probes, bits in ((5, 0x3F000000), (6, 0x3E800000), (7, 0x3E000000)):
            self.assertEqual(self.run_steps(steps, 3, probes, uniform(WHITE)), [bits] * 16)

    def test_more_than_16_terms_wrap(self):
        lanes = self.run_steps([(0, p % 16) for p in range(130)], 3, 7, uniform(WHITE))
        total = 130 * 65535 * 65536 - (1 << 40)
        self.assertEqual(lanes, [model.round_binary32(Fraction(total, 65535 << 23))] * 16)
        self.assertEqual(lanes[0], nearest_by_search(Fraction(total, 65535 << 23)))

    def test_level_1_for_bilinear_samplers_is_not_used(self):
        lanes = self.run_steps([(0, 0), (1, 0)], 1, 0, self.levels([1, 64]))
        self.assertEqual(lanes, [ONE] * 16)

    def test_quad_with_no_used_footprint(self):
        self.assertEqual(self.run_steps([(1, 0), (1, 0)], 1, 0, self.levels([1, 2])), [0] * 16)
        self.assertEqual(self.run_steps([(0, 1), (0, 2)], 1, 0, self.levels([1, 2])), [0] * 16)

    def test_later_sampler_and_probes_fields_are_ignored(self):
        steps = [(0, 0), (1, 0), (0, 1), (1, 1)]
        base = self.run_steps(steps, 0, 1, self.levels([1, 2, 1, 2]))
        mixed = self.run_steps(steps, 0, 1, self.levels([1, 2, 1, 2]), later_fields=True)
        self.assertEqual(base, mixed)
        self.assertEqual(base, [ONE_HALF] * 16)


# ============================================================================
# Generated case folders
# ============================================================================


class CaseFilesTest(unittest.TestCase):
    def test_case_folders_match_the_model(self):
        total = 0
        for name in CASE_NAMES:
            folder = gen.CASES_DIR / name
            self.assertTrue(folder.is_dir(), f"{folder} is missing; run model/gen_cases.py")
            table = [line for line in (folder / "table.hex").read_text().split()]
            self.assertEqual(len(table), 16)
            self.assertTrue(all(len(line) == 8 for line in table))
            self.assertLessEqual(sum(a != b for a, b in zip(table[:8], table[8:])), 1, name)

            lines = (folder / "footprints.hex").read_text().split()
            self.assertTrue(all(len(line) == 320 and int(line, 16) >> 1278 == 0 for line in lines), name)
            footprints = [Footprint.from_hex(line) for line in lines]
            self.assertEqual(footprints[-1].last, 1, name)
            count = [int(line, 16) for line in (folder / "count.hex").read_text().split()]
            quads = sum(f.last for f in footprints)
            self.assertEqual(count, [len(footprints), quads], name)

            old_table = [int(word, 16) for word in table[:8]]
            new_table = [int(word, 16) for word in table[8:]]
            for file_name, words in (("results.hex", model.filter_quads(old_table, footprints)),
                                     ("results_new.hex", model.filter_quads(new_table, footprints))):
                expected = [f"{word:0128x}" for word in words]
                self.assertEqual((folder / file_name).read_text().split(), expected, f"{name} {file_name}")
            total += sum(path.stat().st_size for path in folder.iterdir())
        self.assertLess(total, 5_000_000)

    def test_generator_is_deterministic(self):
        with tempfile.TemporaryDirectory() as scratch:
            for name in CASE_NAMES:
                gen.BUILDERS[name]().write(pathlib.Path(scratch) / name)
                comparison = filecmp.dircmp(pathlib.Path(scratch) / name, gen.CASES_DIR / name)
                self.assertEqual((comparison.left_only, comparison.right_only), ([], []), name)
                _, mismatch, errors = filecmp.cmpfiles(pathlib.Path(scratch) / name, gen.CASES_DIR / name,
                                                       comparison.common_files, shallow=False)
                self.assertEqual(mismatch + errors, [], name)


if __name__ == "__main__":
    unittest.main()
