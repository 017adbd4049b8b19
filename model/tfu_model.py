#!/usr/bin/env python3
# ============================================================================
# tfu_model.py: bit-exact transaction model of Matsu-TFU
# ============================================================================

import argparse
import pathlib
import struct
import sys
from dataclasses import dataclass
from fractions import Fraction

# ============================================================================
# Constants
# ============================================================================

LANES            = 16
SAMPLES          = 4
CHANNELS         = 4
SLOTS            = 4
ENTRIES          = 8

RGBA8            = 0
RGBA16           = 1
RGBA16F          = 2
D32F             = 3

UNORM            = 0
FLOAT            = 1

FINITE           = 0
PLUS_INF         = 1
MINUS_INF        = 2
NAN              = 3

NEVER            = 0
LESS             = 1
EQUAL            = 2
LEQUAL           = 3
GREATER          = 4
NOTEQUAL         = 5
GEQUAL           = 6
ALWAYS           = 7

UNORM_ONE        = 65535
WEIGHT_ONE       = 256
ACCUMULATOR_BITS = 40
SATURATION       = 1 << 35
FLOAT_LOWER      = 16
FLOAT_FLOOR      = 123
FLOAT_BIAS       = 158

RESULT_NAN       = 0x7FC00000
RESULT_PLUS_INF  = 0x7F800000
RESULT_MINUS_INF = 0xFF800000

FOOTPRINT_BITS   = 1280

# field name, lsb, bits of one sample
FOOTPRINT_FIELDS = (
    ("frac_u",    1024, 8),
    ("frac_v",    1056, 8),
    ("lod_frac",  1088, 8),
    ("probes",    1120, 3),
    ("depth_ref", 1132, 32),
    ("sampler",   1260, 3),
)
LEVEL_LSB        = 1272
PROBE_LSB        = 1273
LAST_LSB         = 1277

# ============================================================================
# IEEE formats
# ============================================================================


@dataclass(frozen=True)
class Format:
    exponent_bits: int
    fraction_bits: int

    @property
    def bias(self):
        return (1 << (self.exponent_bits - 1)) - 1

    @property
    def exponent_mask(self):
        return (1 << self.exponent_bits) - 1

    @property
    def sign_bit(self):
        return 1 << (self.exponent_bits + self.fraction_bits)

    @property
    def infinity(self):
        return self.exponent_mask << self.fraction_bits


BINARY16 = Format(5, 10)
BINARY32 = Format(8, 23)


def ieee_value(bits, fmt=BINARY32):
    """Exact value of a finite encoding, as a Fraction."""
    fraction = bits & ((1 << fmt.fraction_bits) - 1)
    field = (bits >> fmt.fraction_bits) & fmt.exponent_mask
    if field == fmt.exponent_mask:
        raise ValueError(f"{bits:#x} is not finite")
    if field == 0:
        significand = fraction
        field = 1
    else:
        significand = fraction | (1 << fmt.fraction_bits)
    value = Fraction(significand) * Fraction(2) ** (field - fmt.bias - fmt.fraction_bits)
    return -value if bits & fmt.sign_bit else value


def ieee_is_nan(bits, fmt=BINARY32):
    magnitude = bits & (fmt.sign_bit - 1)
    return magnitude > fmt.infinity


@dataclass(frozen=True)
class Bracket:
    sign: int
    low: int
    step: int
    distance_low: int
    distance_high: int


def bracket(value, fmt=BINARY32):
    """The two candidate magnitudes low * 2^step and (low + 1) * 2^step
    around |value|, with their distances from it in units of a common
    integer denominator."""
    numerator = abs(value.numerator)
    denominator = value.denominator

    # binade: 2^exponent <= |value| < 2^(exponent + 1)
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below_binade = numerator < denominator << exponent
    else:
        below_binade = numerator << -exponent < denominator
    if below_binade:
        exponent -= 1

    # quantum of the binade, or of the subnormal range
    step = max(exponent, 1 - fmt.bias) - fmt.fraction_bits
    if step >= 0:
        denominator <<= step
    else:
        numerator <<= -step
    low, remainder = divmod(numerator, denominator)
    return Bracket(fmt.sign_bit if value < 0 else 0, low, step, remainder, denominator - remainder)


def round_ieee(value, fmt=BINARY32):
    """Encoding nearest to value, ties to the even significand.

    The candidate above the largest finite value is 2^(emax + 1), which
    encodes as infinity, as IEEE 754 rounds an overflow to nearest.
    """
    value = Fraction(value)
    if value == 0:
        return 0
    around = bracket(value, fmt)
    if around.distance_low < around.distance_high:
        significand = around.low
    elif around.distance_high < around.distance_low:
        significand = around.low + 1
    else:
        significand = around.low if around.low % 2 == 0 else around.low + 1

    # encoding
    step = around.step
    if significand == 1 << (fmt.fraction_bits + 1):
        significand >>= 1
        step += 1
    field = step + fmt.fraction_bits + fmt.bias
    if field >= fmt.exponent_mask:
        return around.sign | fmt.infinity

    # A negative value that rounds to zero keeps its sign (-0), as IEEE 754 rounds.
    if significand < 1 << fmt.fraction_bits:
        return around.sign | significand
    return around.sign | field << fmt.fraction_bits | (significand - (1 << fmt.fraction_bits))


def round_binary32(value):
    return round_ieee(value, BINARY32)


def binary32_text(bits):
    return repr(struct.unpack(">f", struct.pack(">I", bits))[0])


# ============================================================================
# Sampler table
# ============================================================================


@dataclass(frozen=True)
class SamplerEntry:
    format: int = RGBA8
    trilinear: bool = False
    compare: bool = False
    compare_func: int = NEVER

    @classmethod
    def from_word(cls, word):
        return cls(word & 3, bool(word >> 2 & 1), bool(word >> 3 & 1), word >> 4 & 7)

    @property
    def word(self):
        return self.format | self.trilinear << 2 | self.compare << 3 | self.compare_func << 4


# ============================================================================
# Footprint
# ============================================================================


@dataclass
class Footprint:
    texels: list                 # [sample][slot], 64 bits each
    frac_u: list                 # [sample]
    frac_v: list
    lod_frac: list
    probes: list
    depth_ref: list
    sampler: list
    level: int = 0
    probe: int = 0
    last: int = 1

    def pack(self):
        word = 0
        for sample in range(SAMPLES):
            for slot in range(SLOTS):
                word |= (self.texels[sample][slot] & (2**64 - 1)) << 64 * (4 * sample + slot)
        for name, lsb, bits in FOOTPRINT_FIELDS:
            values = getattr(self, name)
            for sample in range(SAMPLES):
                word |= (values[sample] & ((1 << bits) - 1)) << (lsb + bits * sample)
        word |= (self.level & 1) << LEVEL_LSB
        word |= (self.probe & 15) << PROBE_LSB
        word |= (self.last & 1) << LAST_LSB
        return word

    @classmethod
    def unpack(cls, word):
        texels = [[word >> 64 * (4 * sample + slot) & (2**64 - 1) for slot in range(SLOTS)]
                  for sample in range(SAMPLES)]
        fields = {}
        for name, lsb, bits in FOOTPRINT_FIELDS:
            fields[name] = [word >> (lsb + bits * sample) & ((1 << bits) - 1) for sample in range(SAMPLES)]
        return cls(texels=texels, level=word >> LEVEL_LSB & 1, probe=word >> PROBE_LSB & 15,
                   last=word >> LAST_LSB & 1, **fields)

    def hex_line(self):
        return f"{self.pack():0{FOOTPRINT_BITS // 4}x}"

    @classmethod
    def from_hex(cls, line):
        return cls.unpack(int(line, 16))


# ============================================================================
# Lane arithmetic
# ============================================================================


@dataclass(frozen=True)
class LevelSum:
    total: int
    exponent: int
    cls: int


def combine_classes(first, second):
    if NAN in (first, second) or {first, second} == {PLUS_INF, MINUS_INF}:
        return NAN
    if PLUS_INF in (first, second):
        return PLUS_INF
    if MINUS_INF in (first, second):
        return MINUS_INF
    return FINITE


def lane_kind(entry, channel):
    if entry.format == RGBA16F:
        return FLOAT
    if entry.format == D32F and channel == 0 and not entry.compare:
        return FLOAT
    return UNORM


def bilinear_weights(frac_u, frac_v):
    return [
        (WEIGHT_ONE - frac_u) * (WEIGHT_ONE - frac_v),
        frac_u * (WEIGHT_ONE - frac_v),
        (WEIGHT_ONE - frac_u) * frac_v,
        frac_u * frac_v,
    ]


def channel_slice(texel, texel_format, channel):
    if texel_format == RGBA8:
        return texel >> 8 * channel & 0xFF
    if texel_format == D32F:
        return texel & 0xFFFFFFFF
    return texel >> 16 * channel & 0xFFFF


def decode_float(bits, fmt):
    """Sign, class, biased exponent e and 24-bit significand g."""
    sign = bits >> (fmt.exponent_bits + fmt.fraction_bits) & 1
    field = bits >> fmt.fraction_bits & fmt.exponent_mask
    fraction = bits & ((1 << fmt.fraction_bits) - 1)
    if field == fmt.exponent_mask:
        if fraction:
            return sign, NAN, 0, 0
        return sign, MINUS_INF if sign else PLUS_INF, 0, 0
    if fmt == BINARY16:
        if field == 0:
            return sign, FINITE, 113, fraction << 13
        return sign, FINITE, field + 112, (1024 + fraction) << 13
    if field == 0:
        return sign, FINITE, 1, fraction
    return sign, FINITE, field, (1 << 23) + fraction


def depth_order(bits):
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if bits >> 31 else magnitude


def depth_compare(func, reference, depth):
    if func == NEVER:
        return False
    if func == ALWAYS:
        return True
    if ieee_is_nan(reference) or ieee_is_nan(depth):
        return func == NOTEQUAL
    left = depth_order(reference)
    right = depth_order(depth)
    return {
        LESS:     left < right,
        EQUAL:    left == right,
        LEQUAL:   left <= right,
        GREATER:  left > right,
        NOTEQUAL: left != right,
        GEQUAL:   left >= right,
    }[func]


@dataclass(frozen=True)
class Unpacked:
    signs: tuple
    mantissas: tuple
    classes: tuple
    exponent: int


def unpack_texels(entry, channel, slices, depth_ref, weights):
    finite = (FINITE,) * SLOTS
    positive = (0,) * SLOTS

    # UNORM formats
    if entry.format == RGBA8:
        return Unpacked(positive, tuple(v * 257 for v in slices), finite, 0)
    if entry.format == RGBA16:
        return Unpacked(positive, tuple(slices), finite, 0)
    if entry.format == D32F and channel in (1, 2):
        return Unpacked(positive, (0,) * SLOTS, finite, 0)
    if entry.format == D32F and channel == 3:
        return Unpacked(positive, (UNORM_ONE,) * SLOTS, finite, 0)
    if entry.format == D32F and entry.compare:
        passes = [depth_compare(entry.compare_func, depth_ref, d) for d in slices]
        return Unpacked(positive, tuple(UNORM_ONE if p else 0 for p in passes), finite, 0)

    # float formats with a shared exponent over the weighted texels
    fmt = BINARY16 if entry.format == RGBA16F else BINARY32
    decoded = [decode_float(v, fmt) for v in slices]
    live = [cls == FINITE and g != 0 and weight != 0 for (_, cls, _, g), weight in zip(decoded, weights)]
    shared = max((e for (_, _, e, _), counted in zip(decoded, live) if counted), default=0)
    mantissas = []
    for (_, _, e, g), counted in zip(decoded, live):

        # A zero half has e = 113, above an X of 0, so its shift is skipped.
        shift = 8 + shared - e
        if not counted or shift >= 24:
            mantissas.append(0)
        else:
            mantissas.append(g >> shift)
    return Unpacked(tuple(d[0] for d in decoded), tuple(mantissas), tuple(d[1] for d in decoded), shared)


def weighted_sum(unpacked, weights):
    total = 0
    for sign, mantissa, weight in zip(unpacked.signs, unpacked.mantissas, weights):
        total += -weight * mantissa if sign else weight * mantissa

    # class of the weighted texels only
    cls = FINITE
    for texel_class, weight in zip(unpacked.classes, weights):
        if weight:
            cls = combine_classes(cls, texel_class)
    return LevelSum(total, unpacked.exponent, cls)


def wrap_accumulator(value):
    value &= (1 << ACCUMULATOR_BITS) - 1
    if value >> (ACCUMULATOR_BITS - 1):
        value -= 1 << ACCUMULATOR_BITS
    return value


class Lane:
    def __init__(self, sample, channel):
        self.sample = sample
        self.channel = channel
        self.reset()

    def reset(self):
        self.held = None
        self.start_quad(SamplerEntry(), 0)

    def start_quad(self, entry, probes):
        self.entry = entry
        self.probes = probes
        self.kind = lane_kind(entry, self.channel)
        multi_probe_float = self.kind == FLOAT and probes >= 1
        self.lower = FLOAT_LOWER if multi_probe_float else 0
        self.floor = FLOAT_FLOOR if multi_probe_float else 0
        self.total = 0
        self.exponent = 0
        self.exponent_set = False
        self.cls = FINITE

    def uses(self, footprint):
        if footprint.probe >= 1 << self.probes:
            return False
        return footprint.level == 0 or self.entry.trilinear

    def level_sum(self, footprint):
        s = self.sample
        slices = [channel_slice(t, self.entry.format, self.channel) for t in footprint.texels[s]]
        weights = bilinear_weights(footprint.frac_u[s], footprint.frac_v[s])
        unpacked = unpack_texels(self.entry, self.channel, slices, footprint.depth_ref[s], weights)
        return weighted_sum(unpacked, weights)

    def blend(self, current, level, lod):
        if not self.entry.trilinear:
            return current
        if level == 0:
            self.held = current
            return None
        held = self.held or LevelSum(0, 0, FINITE)
        self.held = None

        # At lod 0 level 1 has no weight, and its exponent does not count.
        top = max(held.exponent, current.exponent) if lod else held.exponent
        level_one = lod * (current.total >> (top - current.exponent)) if lod else 0
        total = ((WEIGHT_ONE - lod) * (held.total >> (top - held.exponent)) + level_one) >> 8
        cls = combine_classes(held.cls, current.cls if lod else FINITE)
        return LevelSum(total, top, cls)

    def accumulate(self, term):
        if not self.exponent_set:
            self.exponent = max(term.exponent, self.floor)
            self.exponent_set = True
        shift = term.exponent - self.exponent - self.lower
        if shift >= 0:
            aligned = min(max(term.total << shift, -SATURATION), SATURATION - 1)
        else:
            aligned = term.total >> -shift
        self.total = wrap_accumulator(self.total + aligned)
        self.cls = combine_classes(self.cls, term.cls)

    def step(self, footprint):
        current = self.level_sum(footprint)
        term = self.blend(current, footprint.level, footprint.lod_frac[self.sample])
        if term is not None:
            self.accumulate(term)

    def exact_value(self):
        if self.kind == UNORM:
            return Fraction(self.total, UNORM_ONE << (16 + self.probes))
        scale = self.exponent - FLOAT_BIAS + self.lower - self.probes
        return self.total * Fraction(2) ** scale

    def result(self):
        if self.cls == NAN:
            return RESULT_NAN
        if self.cls == PLUS_INF:
            return RESULT_PLUS_INF
        if self.cls == MINUS_INF:
            return RESULT_MINUS_INF
        return round_binary32(self.exact_value())

    def end_quad(self):
        self.held = None


# ============================================================================
# Filter array
# ============================================================================


class FilterArray:
    def __init__(self, table=(0,) * ENTRIES):
        self.table = [SamplerEntry.from_word(word) for word in table]
        self.lanes = [Lane(lane // CHANNELS, lane % CHANNELS) for lane in range(LANES)]
        self.reset()

    def reset(self):
        self.quad_open = False
        for lane in self.lanes:
            lane.reset()

    def write_entry(self, index, word):
        self.table[index] = SamplerEntry.from_word(word)

    def accept(self, footprint):
        """Take one footprint; return the result word when it ends a quad."""
        if not self.quad_open:
            for lane in self.lanes:
                s = lane.sample
                lane.start_quad(self.table[footprint.sampler[s] & 7], footprint.probes[s] & 7)
            self.quad_open = True

        for lane in self.lanes:
            if lane.uses(footprint):
                lane.step(footprint)
        if not footprint.last:
            return None

        # the held flag is cleared in every lane, used or not
        word = 0
        for index, lane in enumerate(self.lanes):
            word |= lane.result() << 32 * index
            lane.end_quad()
        self.quad_open = False
        return word


def filter_quads(table, footprints):
    array = FilterArray(table)
    words = []
    for footprint in footprints:
        word = array.accept(footprint)
        if word is not None:
            words.append(word)
    return words


def split_quads(footprints):
    quads = []
    current = []
    for footprint in footprints:
        current.append(footprint)
        if footprint.last:
            quads.append(current)
            current = []
    return quads, current


def lane_words(word):
    return [word >> 32 * lane & 0xFFFFFFFF for lane in range(LANES)]


# ============================================================================
# Case files
# ============================================================================


def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def read_case(folder):
    folder = pathlib.Path(folder)
    table = read_hex(folder / "table.hex")
    footprints = [Footprint.unpack(word) for word in read_hex(folder / "footprints.hex")]
    return table[:ENTRIES], table[ENTRIES:], footprints


def main():
    parser = argparse.ArgumentParser(description="Filter the footprints of a case folder and print each quad's lanes.")
    parser.add_argument("case", help="case folder holding table.hex and footprints.hex")
    parser.add_argument("--new-table", action="store_true", help="use table lines 8-15")
    parser.add_argument("--quads", default=None, help="first and last quad to print, as FIRST:LAST")
    arguments = parser.parse_args()

    old_table, new_table, footprints = read_case(arguments.case)
    words = filter_quads(new_table if arguments.new_table else old_table, footprints)
    first, last = 0, len(words) - 1
    if arguments.quads:
        first, last = (int(part) for part in arguments.quads.split(":"))
    for index in range(first, min(last, len(words) - 1) + 1):
        print(f"quad {index} {words[index]:0128x}")
        for lane, bits in enumerate(lane_words(words[index])):
            print(f"  lane {lane:2d} {bits:08x} {binary32_text(bits)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
