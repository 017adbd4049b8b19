#!/usr/bin/env python3
# ============================================================================
# gen_cases.py: test case folders for the Matsu-TFU testbench
# ============================================================================

import argparse
import pathlib
import random
import sys
import time
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import tfu_model as model                                          # noqa: E402
from tfu_model import Footprint, SAMPLES, SLOTS                    # noqa: E402

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
TEXEL_MASK = 2**64 - 1

# ============================================================================
# Encodings
# ============================================================================


def entry(texel_format, trilinear=False, compare=False, func=0):
    return model.SamplerEntry(texel_format, trilinear, compare, func).word


def half(value):
    return model.round_ieee(Fraction(value), model.BINARY16)


def single(value):
    return model.round_ieee(Fraction(value), model.BINARY32)


def pow2(exponent):
    return Fraction(2) ** exponent


def pack_channels(values, bits):
    word = 0
    for channel, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << bits * channel
    return word


def rgba8(codes, filler=0):
    return pack_channels(codes, 8) | (filler & 0xFFFFFFFF) << 32


def rgba16(codes):
    return pack_channels(codes, 16)


def halves(values):
    """RGBA16F texel from four values, or one value for every channel."""
    if not isinstance(values, (list, tuple)):
        values = [values] * 4
    return pack_channels([half(v) for v in values], 16)


def depth(bits, filler=0):
    return (bits & 0xFFFFFFFF) | (filler & 0xFFFFFFFF) << 32


def turn(words, steps):
    """List moved up by steps, so that word 0 lands at index steps."""
    return [words[(channel - steps) % len(words)] for channel in range(len(words))]


# ============================================================================
# Quad building
# ============================================================================


def bilinear_steps(probes):
    return [(0, probe) for probe in range(1 << probes)]


def trilinear_steps(probes):
    return [(level, probe) for probe in range(1 << probes) for level in (0, 1)]


def per_sample(value, sample, level, probe, index):
    if callable(value):
        return value(sample, level, probe, index)
    if isinstance(value, (list, tuple)):
        return value[sample]
    return value


def build_quad(rng, steps, sampler, probes, texels, frac_u=None, frac_v=None, lod=None,
               depth_ref=0, later_fields=None):
    """One quad from (level, probe) steps.

    texels(sample, level, probe, index) returns the four slots of a sample.
    A field given as None is drawn at random, as a list it holds one value
    per sample, and as a callable it is evaluated like texels. later_fields,
    if set, draws sampler and probes of every footprint after the first at
    random, since the macro ignores them.
    """
    footprints = []
    for index, (level, probe) in enumerate(steps):
        fields = {name: [] for name in ("texels", "frac_u", "frac_v", "lod_frac", "probes",
                                        "depth_ref", "sampler")}
        for sample in range(SAMPLES):
            def pick(value):
                if value is None:
                    return rng.randrange(256)
                return per_sample(value, sample, level, probe, index)
            fields["texels"].append(list(texels(sample, level, probe, index)))
            fields["frac_u"].append(pick(frac_u))
            fields["frac_v"].append(pick(frac_v))
            fields["lod_frac"].append(pick(lod))
            fields["depth_ref"].append(pick(depth_ref))
            if index and later_fields:
                fields["sampler"].append(rng.randrange(8))
                fields["probes"].append(rng.randrange(8))
            else:
                fields["sampler"].append(per_sample(sampler, sample, level, probe, index))
                fields["probes"].append(per_sample(probes, sample, level, probe, index))
        footprints.append(Footprint(level=level, probe=probe, last=int(index == len(steps) - 1),
                                    **fields))
    return footprints


def constant_texels(slots):
    """Texel function giving the same four slots to every sample and step."""
    return lambda sample, level, probe, index: slots


def uniform(texel):
    return [texel] * SLOTS


def moved_field(value, shift):
    """A per-sample field in which sample s takes the value of sample s + shift."""
    if isinstance(value, (list, tuple)):
        return [value[(sample + shift) % SAMPLES] for sample in range(SAMPLES)]
    if callable(value):
        return lambda sample, *rest: value((sample + shift) % SAMPLES, *rest)
    return value


def add_sample_rotations(case, rng, label, steps, sampler, probes, texels, **fields):
    """Four quads, in quad shift sample s taking the data of sample s + shift.

    Every lane tile then sees the directed data of each sample once.
    """
    for shift in range(SAMPLES):
        moved = {name: moved_field(value, shift) for name, value in fields.items()}
        case.add(build_quad(rng, steps, moved_field(sampler, shift), moved_field(probes, shift),
                            moved_field(texels, shift), **moved),
                 label if shift == 0 else f"{label}, samples moved by {shift}")


# ============================================================================
# Texture data
# ============================================================================


class TextureData:
    """Plausible texels of one sample, drifting slowly over probes and levels."""

    def __init__(self, rng, texel_format, random_bits=False):
        self.rng = rng
        self.format = texel_format
        self.random_bits = random_bits
        if texel_format == model.RGBA8:
            self.base = [rng.randrange(256) for _ in range(4)]
        elif texel_format == model.RGBA16:
            self.base = [rng.randrange(65536) for _ in range(4)]
        elif texel_format == model.RGBA16F:
            self.base = [rng.randrange(8, 21) for _ in range(4)]
            self.signs = [int(rng.randrange(10) == 0) for _ in range(4)]
        else:
            self.base = rng.randrange(0x3C000000, 0x3F800000)
        self.drift = rng.randrange(-3, 4)

    def slot(self, level, probe):
        rng = self.rng
        if self.random_bits:
            return rng.getrandbits(64)
        shift = self.drift * probe + 2 * level
        if self.format == model.RGBA8:
            codes = [min(255, max(0, b + shift + rng.randrange(-8, 9))) for b in self.base]
            return rgba8(codes, rng.getrandbits(32))
        if self.format == model.RGBA16:
            codes = [min(65535, max(0, b + 256 * shift + rng.randrange(-2048, 2049))) for b in self.base]
            return rgba16(codes)
        if self.format == model.RGBA16F:
            words = []
            for exponent, sign in zip(self.base, self.signs):
                field = min(30, max(1, exponent + (probe * self.drift) // 4 + rng.choice((-1, 0, 0, 1))))
                words.append(sign << 15 | field << 10 | rng.randrange(1024))
            return pack_channels(words, 16)
        bits = self.base + 4096 * shift + rng.randrange(-4096, 4097)
        return depth(min(0x3F800000, max(0, bits)), rng.getrandbits(32))

    def slots(self, level, probe):
        return [self.slot(level, probe) for _ in range(SLOTS)]

    def reference(self):
        rng = self.rng
        if self.random_bits:
            return rng.getrandbits(32)
        if self.format != model.D32F:
            return rng.getrandbits(32)
        return self.base + rng.randrange(-6000, 6001)


def random_fraction(rng):
    return rng.choice((0, 0, 128, 255)) if rng.randrange(8) == 0 else rng.randrange(256)


def random_quad(rng, table, steps, sampler, probes, random_bits=None, data_format=None):
    """Quad of the given steps with plausible or random texels per sample."""
    data = []
    for sample in range(SAMPLES):
        texel_format = table[sampler[sample]] & 3 if data_format is None else data_format[sample]
        bits = rng.randrange(4) == 0 if random_bits is None else random_bits
        data.append(TextureData(rng, texel_format, bits))

    def texels(sample, level, probe, index):
        return data[sample].slots(level, probe)

    return build_quad(rng, steps, sampler, probes, texels,
                      frac_u=lambda *_: random_fraction(rng),
                      frac_v=lambda *_: random_fraction(rng),
                      lod=lambda *_: random_fraction(rng),
                      depth_ref=lambda sample, *_: data[sample].reference())


def weighted_choice(rng, weights):
    pick = rng.randrange(sum(weights))
    for index, weight in enumerate(weights):
        if pick < weight:
            return index
        pick -= weight
    raise AssertionError


# ============================================================================
# Case container
# ============================================================================


class Case:
    def __init__(self, name, table, new_table=None):
        self.name = name
        self.table = list(table)
        self.new_table = list(new_table if new_table is not None else table)
        self.quads = []
        self.labels = []

    def add(self, footprints, label=""):
        assert footprints and footprints[-1].last
        assert not any(f.last for f in footprints[:-1])
        self.quads.append(footprints)
        self.labels.append(label)

    def footprints(self):
        return [f for quad in self.quads for f in quad]

    def write(self, folder):
        changed = [i for i in range(model.ENTRIES) if self.table[i] != self.new_table[i]]
        assert len(changed) <= 1, f"{self.name}: more than one entry changes"
        footprints = self.footprints()
        results = model.filter_quads(self.table, footprints)
        results_new = model.filter_quads(self.new_table, footprints)
        assert len(results) == len(self.quads) == len(results_new)

        folder.mkdir(parents=True, exist_ok=True)
        lines = {
            "table.hex": [f"{word:08x}" for word in self.table + self.new_table],
            "footprints.hex": [f.hex_line() for f in footprints],
            "results.hex": [f"{word:0128x}" for word in results],
            "results_new.hex": [f"{word:0128x}" for word in results_new],
            "count.hex": [f"{len(footprints):08x}", f"{len(self.quads):08x}"],
        }
        for name, text in lines.items():
            (folder / name).write_text("\n".join(text) + "\n")
        return len(footprints), len(self.quads)


# ============================================================================
# Throughput cases
# ============================================================================


def case_bilinear():
    rng = random.Random(0x1B11)
    table = [
        entry(model.RGBA8),
        entry(model.RGBA16),
        entry(model.RGBA16F),
        entry(model.D32F),
        entry(model.D32F, compare=True, func=model.LESS),
        entry(model.RGBA8, compare=True, func=model.ALWAYS),
        entry(model.RGBA16F, func=model.NOTEQUAL),
        entry(model.D32F, compare=True, func=model.GEQUAL),
    ]
    case = Case("bilinear", table)
    for _ in range(400):
        sampler = [rng.randrange(8) for _ in range(SAMPLES)]
        case.add(random_quad(rng, table, bilinear_steps(0), sampler, 0))
    return case


def case_trilinear():
    rng = random.Random(0x3713)
    table = [
        entry(model.RGBA8, trilinear=True),
        entry(model.RGBA16, trilinear=True),
        entry(model.RGBA16F, trilinear=True),
        entry(model.D32F, trilinear=True),
        entry(model.D32F, trilinear=True, compare=True, func=model.LEQUAL),
        entry(model.RGBA16F, trilinear=True, compare=True, func=model.NEVER),
        entry(model.RGBA8, trilinear=True, func=model.EQUAL),
        entry(model.D32F, trilinear=True, compare=True, func=model.NOTEQUAL),
    ]
    case = Case("trilinear", table)
    for _ in range(200):
        sampler = [rng.randrange(8) for _ in range(SAMPLES)]
        case.add(random_quad(rng, table, trilinear_steps(0), sampler, 0))
    return case


# ============================================================================
# Well-formed random cases
# ============================================================================

MIX_TABLE = [
    entry(model.RGBA8),
    entry(model.RGBA16F, trilinear=True),
    entry(model.D32F, compare=True, func=model.LEQUAL),
    entry(model.RGBA16, trilinear=True),
    entry(model.RGBA16F),
    entry(model.D32F),
    entry(model.RGBA8, trilinear=True),
    entry(model.D32F, trilinear=True, compare=True, func=model.GREATER),
]

RESET_TABLE = [
    entry(model.RGBA16F, trilinear=True),
    entry(model.RGBA8),
    entry(model.D32F, trilinear=True, compare=True, func=model.NOTEQUAL),
    entry(model.RGBA16),
    entry(model.D32F, trilinear=True),
    entry(model.RGBA8, trilinear=True),
    entry(model.D32F, compare=True, func=model.LESS),
    entry(model.RGBA16F),
]

PROBE_WEIGHTS = (45, 25, 15, 10, 5)


def well_formed_quad(rng, table):
    """Every sample of the quad shares its probe count and trilinear bit."""
    probes = weighted_choice(rng, PROBE_WEIGHTS)
    trilinear = rng.randrange(2) == 1
    choices = [i for i in range(model.ENTRIES) if bool(table[i] >> 2 & 1) == trilinear]
    sampler = [rng.choice(choices) for _ in range(SAMPLES)]
    steps = trilinear_steps(probes) if trilinear else bilinear_steps(probes)
    return random_quad(rng, table, steps, sampler, probes)


def case_mix():
    rng = random.Random(0x313)
    case = Case("mix", MIX_TABLE)
    for _ in range(300):
        case.add(well_formed_quad(rng, MIX_TABLE))
    return case


def case_reset():
    rng = random.Random(0x5E7)
    case = Case("reset", RESET_TABLE)
    for index in range(330):
        if index % 11 == 5:
            sampler = [rng.randrange(8) for _ in range(SAMPLES)]
            probes = [rng.randrange(5) for _ in range(SAMPLES)]
            case.add(random_quad(rng, RESET_TABLE, [(1, 3)], sampler, probes), "level 1, probe 3, last")
        else:
            case.add(well_formed_quad(rng, RESET_TABLE))
    return case


def symmetric_quad(rng, table):
    """Well-formed quad whose four samples carry the same fields in every footprint."""
    probes = weighted_choice(rng, PROBE_WEIGHTS[:3])
    trilinear = rng.randrange(2) == 1
    sampler = rng.choice([i for i in range(model.ENTRIES) if bool(table[i] >> 2 & 1) == trilinear])
    steps = trilinear_steps(probes) if trilinear else bilinear_steps(probes)
    data = TextureData(rng, table[sampler] & 3, rng.randrange(4) == 0)
    drawn = {}

    def shared(name, draw):
        def value(sample, level, probe, index):
            if (name, index) not in drawn:
                drawn[name, index] = draw(level, probe)
            return drawn[name, index]
        return value

    return build_quad(rng, steps, sampler, probes, shared("texels", data.slots),
                      frac_u=shared("frac_u", lambda *_: random_fraction(rng)),
                      frac_v=shared("frac_v", lambda *_: random_fraction(rng)),
                      lod=shared("lod", lambda *_: random_fraction(rng)),
                      depth_ref=shared("depth_ref", lambda *_: data.reference()))


def case_symmetric():
    rng = random.Random(0x5177)
    case = Case("symmetric", MIX_TABLE)
    for _ in range(160):
        case.add(symmetric_quad(rng, MIX_TABLE))
    return case


def race_sequence(rng):
    """Steps of one to four footprints, well formed for a trilinear or a bilinear entry."""
    return rng.choice((
        bilinear_steps(0),
        trilinear_steps(0),
        bilinear_steps(1),
        trilinear_steps(1),
        bilinear_steps(2),
    ))


def case_race():
    rng = random.Random(0x7ACE)
    table = list(MIX_TABLE)
    table[3] = entry(model.RGBA8, compare=True, func=model.EQUAL)
    new_table = list(table)
    new_table[3] = entry(model.RGBA16F, trilinear=True, func=model.NOTEQUAL)
    case = Case("race", table, new_table)
    for _ in range(200):
        steps = race_sequence(rng)
        probes = max(probe for _, probe in steps).bit_length()
        sampler = [3 if rng.randrange(4) else rng.randrange(8) for _ in range(SAMPLES)]
        data_format = [model.RGBA16F if s == 3 else table[s] & 3 for s in sampler]
        case.add(random_quad(rng, table, steps, sampler, probes, data_format=data_format))
    return case


def case_default():
    rng = random.Random(0xDEF)
    table = [0] * model.ENTRIES
    new_table = list(table)
    new_table[5] = entry(model.D32F, trilinear=True, compare=True, func=model.LEQUAL)
    case = Case("default", table, new_table)
    for _ in range(100):
        steps = rng.choice((bilinear_steps(0), bilinear_steps(0), trilinear_steps(0),
                            trilinear_steps(1), bilinear_steps(2), trilinear_steps(2)))
        probes = max(probe for _, probe in steps).bit_length()
        sampler = [5 if rng.randrange(4) else rng.randrange(8) for _ in range(SAMPLES)]
        case.add(random_quad(rng, table, steps, sampler, probes, data_format=[model.D32F] * SAMPLES))
    return case


# ============================================================================
# Numeric directed case
# ============================================================================

RGBA8_BI     = 0
RGBA16_BI    = 1
RGBA16F_BI   = 2
D32F_BI      = 3
RGBA8_TRI    = 4
RGBA16_TRI   = 5
RGBA16F_TRI  = 6
D32F_TRI     = 7

# compare bits on the colour entries must be ignored
NUMERIC_TABLE = [
    entry(model.RGBA8, compare=True, func=model.NEVER),
    entry(model.RGBA16),
    entry(model.RGBA16F, compare=True, func=model.NEVER),
    entry(model.D32F, func=model.ALWAYS),
    entry(model.RGBA8, trilinear=True, compare=True, func=model.NEVER),
    entry(model.RGBA16, trilinear=True),
    entry(model.RGBA16F, trilinear=True),
    entry(model.D32F, trilinear=True),
]

ONE_HALF     = 0x3C00
PLUS_INF16   = 0x7C00
MINUS_INF16  = 0xFC00
NAN16        = 0x7E00

# every weight of these fractions is non-zero, down to 1
SPREAD_U     = [128, 1, 255, 9]
SPREAD_V     = [128, 255, 1, 200]


def pack_texel(texel_format, words):
    if texel_format == model.D32F:
        return words[0]
    return pack_channels(words, 16)


def quad_ties(case_table, footprints):
    """Rounding direction of every lane whose value is an exact tie."""
    array = model.FilterArray(case_table)
    for footprint in footprints:
        array.accept(footprint)
    ties = {}
    for index, lane in enumerate(array.lanes):
        value = lane.exact_value()
        if lane.cls != model.FINITE or value == 0:
            continue
        around = model.bracket(value)
        if around.distance_low == around.distance_high:
            ties[index] = "down" if around.low % 2 == 0 else "up"
    return ties


def search_ties(rng, table, steps, sampler, probes, lanes, make_slot, attempts=20000):
    """Slots for every listed lane that put its value exactly halfway.

    Lanes alternate between ties that round down and up to the even
    significand. make_slot(rng, lane, level, probe) draws one slot value
    for a lane's channel, and the search keeps the first draw that ties.
    """
    sampler = [sampler] * SAMPLES if isinstance(sampler, int) else sampler

    # odd fractions give odd weights, so every low bit pattern of a sum is reachable
    frac_u = [2 * rng.randrange(128) + 1 for _ in range(SAMPLES)]
    frac_v = [2 * rng.randrange(128) + 1 for _ in range(SAMPLES)]
    lod = [2 * rng.randrange(128) + 1 for _ in range(SAMPLES)]
    found = {}
    for _ in range(attempts):
        draws = {lane: {step: [make_slot(rng, lane, *step) for _ in range(SLOTS)] for step in steps}
                 for lane in lanes if lane not in found}
        if not draws:
            break

        def texels(sample, level, probe, index):
            slots = []
            for slot in range(SLOTS):
                words = [0] * 4
                for channel in range(4):
                    lane = 4 * sample + channel
                    source = found.get(lane) or draws.get(lane)
                    if source:
                        words[channel] = source[(level, probe)][slot]
                slots.append(pack_texel(table[sampler[sample]] & 3, words))
            return slots

        ties = quad_ties(table, build_quad(rng, steps, sampler, probes, texels, frac_u, frac_v, lod))
        for lane in draws:
            if ties.get(lane) == ("down" if lane % 2 == 0 else "up"):
                found[lane] = draws[lane]
    assert len(found) == len(lanes), "tie search did not converge"

    def final(sample, level, probe, index):
        slots = []
        for slot in range(SLOTS):
            words = [found[4 * sample + c][(level, probe)][slot] if 4 * sample + c in found else 0
                     for c in range(4)]
            slots.append(pack_texel(table[sampler[sample]] & 3, words))
        return slots
    return build_quad(rng, steps, sampler, probes, final, frac_u, frac_v, lod)


def numeric_r1(case, rng):
    white = TEXEL_MASK
    orders = (
        ([RGBA8_BI, RGBA16_BI], [RGBA8_TRI, RGBA16_TRI], "RGBA8 in samples 0 and 2"),
        ([RGBA16_BI, RGBA8_BI], [RGBA16_TRI, RGBA8_TRI], "RGBA16 in samples 0 and 2"),
    )
    for bilinear, trilinear, order in orders:
        for probes in (0, 4):
            case.add(build_quad(rng, bilinear_steps(probes), bilinear * 2, probes,
                                constant_texels(uniform(white))),
                     f"R1 white bilinear, {1 << probes} probes, {order}")
            case.add(build_quad(rng, trilinear_steps(probes), trilinear * 2, probes,
                                constant_texels(uniform(white))),
                     f"R1 white trilinear, {1 << probes} probes, {order}")
        case.add(build_quad(rng, bilinear_steps(0), bilinear * 2, 0, constant_texels(uniform(0))),
                 f"R1 black bilinear, {order}")


def probe_series(case, rng, label, probes, exponents, trilinear=False):
    """Probes whose texels are 2^exponents[sample][probe] (times 1.5 in channel 1, negative in channel 2)."""
    def texels(sample, level, probe, index):
        exponent = exponents[sample][probe]
        value = pow2(exponent)
        return uniform(halves([value, value * Fraction(3, 2), -value, value * (1 + Fraction(probe, 16))]))
    sampler = RGBA16F_TRI if trilinear else RGBA16F_BI
    steps = trilinear_steps(probes) if trilinear else bilinear_steps(probes)
    case.add(build_quad(rng, steps, sampler, probes, texels), label)


def numeric_r2(case, rng):
    rising = {
        1: [[p - 8 for p in range(16)], [p - 14 for p in range(16)], [p - 1 for p in range(16)],
            [p - 20 for p in range(16)]],
        3: [[3 * p - 14 for p in range(8)], [3 * p - 10 for p in range(8)], [3 * p - 6 for p in range(8)],
            [3 * p - 24 for p in range(8)]],
        4: [[4 * p - 14 for p in range(8)], [4 * p - 24 for p in range(8)], [4 * p - 18 for p in range(8)],
            [4 * p - 16 for p in range(8)]],
    }
    for step, exponents in rising.items():
        probes = 4 if step == 1 else 3
        probe_series(case, rng, f"R2 rising by {step}", probes, exponents)
        probe_series(case, rng, f"R2 falling by {step}", probes, [list(reversed(e)) for e in exponents])
    probe_series(case, rng, "R2 rising by 3, trilinear", 2,
                 [[3 * p - 4 for p in range(4)]] * 4, trilinear=True)

    # first probe of all zeros
    for probes, later in ((2, [1, 2, Fraction(1, 2)]), (1, [65504]), (3, [2**-14, 1, 4, 16, 256, 4096, 32768])):
        def texels(sample, level, probe, index, later=later):
            if probe == 0:
                return uniform(0)
            value = Fraction(later[probe - 1])
            return uniform(halves([value, -value, value / 3, value * (sample + 1) / 4]))
        case.add(build_quad(rng, bilinear_steps(probes), RGBA16F_BI, probes, texels),
                 f"R2 first probe zero, {1 << probes} probes")


def numeric_r3(case, rng):
    def levels(level0, level1):
        return lambda sample, level, probe, index: uniform(halves(level1 if level else level0))

    case.add(build_quad(rng, trilinear_steps(0), RGBA16F_TRI, 0, levels(1, 2), lod=128),
             "R3 1.0 and 2.0 at lod 128")
    case.add(build_quad(rng, trilinear_steps(0), RGBA16F_TRI, 0,
                        levels([1, 3, -1, Fraction(5, 4)], [2, Fraction(11, 2), -2, Fraction(5, 2)]),
                        lod=[0, 1, 255, 77]),
             "R3 levels one exponent apart, lods 0, 1, 255, 77")
    case.add(build_quad(rng, trilinear_steps(0), RGBA16F_TRI, 0,
                        levels([Fraction(3, 2), 7, -3, 1000], [Fraction(5, 8), 3, -1, 400])),
             "R3 level 0 one exponent above level 1")
    case.add(build_quad(rng, trilinear_steps(0), RGBA16F_TRI, 0,
                        levels([pow2(-14), -pow2(-24), pow2(-24), -pow2(-14)], [65504, pow2(15), -65504, 1])),
             "R3 levels 29 exponents apart")
    case.add(build_quad(rng, trilinear_steps(0), RGBA16F_TRI, 0, levels(0, [1, -1, 65504, pow2(-24)])),
             "R3 level 0 zero, shared exponent 0")
    case.add(build_quad(rng, trilinear_steps(0), RGBA16F_TRI, 0, levels([1, -1, 65504, pow2(-24)], 0)),
             "R3 level 1 zero, shared exponent 0")

    def depths(level0, level1):
        return lambda sample, level, probe, index: uniform(depth(single((level1 if level else level0)[sample])))

    add_sample_rotations(case, rng, "R3 D32F levels 133, 33 and 32 exponents apart", trilinear_steps(0), D32F_TRI, 0,
                         depths([-pow2(-100), pow2(-100), -1, -1], [pow2(33), pow2(33), pow2(33), pow2(32)]),
                         lod=[128, 200, 64, 1])
    add_sample_rotations(case, rng, "R3 D32F levels 31 and 30 exponents apart, level 1 far below",
                         trilinear_steps(0), D32F_TRI, 0,
                         depths([-1, -1, 1, -1], [pow2(31), pow2(30), pow2(31), pow2(-40)]), lod=[3, 128, 250, 128])


def numeric_r4(case, rng):
    for first in range(0, 256, 16):
        def texels(sample, level, probe, index, first=first):
            codes = [first + 4 * sample + channel for channel in range(4)]
            return [rgba8(codes, rng.getrandbits(32))] + [rng.getrandbits(64) for _ in range(3)]
        case.add(build_quad(rng, bilinear_steps(0), RGBA8_BI, 0, texels, frac_u=0, frac_v=0),
                 f"R4 RGBA8 codes {first} to {first + 15}")

    codes = [0, 1, 2, 3, 127, 128, 255, 256, 257, 4095, 32767, 32768, 32769, 65279, 65534, 65535]
    codes += [rng.randrange(65536) for _ in range(48)]
    for first in range(0, len(codes), 16):
        def texels(sample, level, probe, index, first=first):
            values = codes[first + 4 * sample:first + 4 * sample + 4]
            return [rgba16(values)] + [rng.getrandbits(64) for _ in range(3)]
        case.add(build_quad(rng, bilinear_steps(0), RGBA16_BI, 0, texels, frac_u=0, frac_v=0),
                 f"R4 RGBA16 codes {first} to {first + 15} of the spread")


def numeric_hdr(case, rng):
    for order in ((pow2(-10), 1), (1, pow2(-10))):
        def texels(sample, level, probe, index, order=order):
            return uniform(halves(order[probe]))
        case.add(build_quad(rng, bilinear_steps(1), RGBA16F_BI, 1, texels),
                 f"HDR probes {order[0]} then {order[1]}")


def numeric_specials(case, rng):
    # one special a lane, in slot (rotation + sample + channel) mod 4
    def with_special(special, rotation):
        def texels(sample, level, probe, index):
            return [pack_channels([special if (rotation + sample + channel) % SLOTS == slot else ONE_HALF
                                   for channel in range(4)], 16)
                    for slot in range(SLOTS)]
        return texels

    for special, name in ((PLUS_INF16, "+inf"), (MINUS_INF16, "-inf"), (NAN16, "NaN 0x7E00"), (0xFC01, "NaN 0xFC01")):
        for rotation in range(SLOTS):
            frac_u, frac_v = (128, 128) if rotation % 2 == 0 else (SPREAD_U, SPREAD_V)
            case.add(build_quad(rng, bilinear_steps(0), RGBA16F_BI, 0, with_special(special, rotation),
                                frac_u=frac_u, frac_v=frac_v),
                     f"{name} texel among 1.0, slot rotation {rotation}")

    # zero weights: fu = 0 clears slots 1 and 3, fv = 0 clears slots 2 and 3
    def zero_weight(sample, level, probe, index):
        one = pack_channels([ONE_HALF] * 4, 16)
        inf = pack_channels([PLUS_INF16, MINUS_INF16, NAN16, PLUS_INF16], 16)
        return [[one, inf, inf, inf], [one, inf, one, inf], [one, one, inf, inf], [one, inf, inf, inf]][sample]
    add_sample_rotations(case, rng, "infinities and NaN with zero weight", bilinear_steps(0), RGBA16F_BI, 0,
                         zero_weight, frac_u=[0, 0, 77, 0], frac_v=[0, 99, 0, 0])

    def opposite(sample, level, probe, index):
        plus = pack_channels([PLUS_INF16] * 4, 16)
        minus = pack_channels([MINUS_INF16] * 4, 16)
        one = pack_channels([ONE_HALF] * 4, 16)
        return [plus, one, one, minus]
    case.add(build_quad(rng, bilinear_steps(0), RGBA16F_BI, 0, opposite, frac_u=128, frac_v=128),
             "opposite infinities in one footprint")

    def opposite_probes(sample, level, probe, index):
        words = [PLUS_INF16 if probe == 0 else MINUS_INF16, PLUS_INF16, ONE_HALF, MINUS_INF16]
        return uniform(pack_channels(turn(words, sample), 16))
    case.add(build_quad(rng, bilinear_steps(1), RGBA16F_BI, 1, opposite_probes),
             "opposite infinities in two probes, in channel s of sample s")

    # level 1 specials count only with a non-zero lod
    def level1_special(sample, level, probe, index):
        if level == 0:
            return uniform(pack_channels([ONE_HALF] * 4, 16))
        return uniform(pack_channels(turn([PLUS_INF16, NAN16, MINUS_INF16, ONE_HALF], sample), 16))
    add_sample_rotations(case, rng, "specials in level 1 at lods 0, 0, 1, 255, channels turned by sample",
                         trilinear_steps(0), RGBA16F_TRI, 0, level1_special, lod=[0, 0, 1, 255])

    def level0_special(sample, level, probe, index):
        if level == 1:
            return uniform(pack_channels([ONE_HALF] * 4, 16))
        return uniform(pack_channels(turn([PLUS_INF16, NAN16, MINUS_INF16, ONE_HALF], sample), 16))
    case.add(build_quad(rng, trilinear_steps(0), RGBA16F_TRI, 0, level0_special, lod=[255, 0, 128, 255]),
             "specials in level 0, channels turned by sample")

    def opposite_levels(sample, level, probe, index):
        words = [MINUS_INF16 if level else PLUS_INF16, ONE_HALF, ONE_HALF, ONE_HALF]
        return uniform(pack_channels(turn(words, sample), 16))
    case.add(build_quad(rng, trilinear_steps(0), RGBA16F_TRI, 0, opposite_levels, lod=[64, 0, 1, 255]),
             "opposite infinities in two levels, in channel s of sample s")

    # one D32F special a sample, in slot (rotation + sample) mod 4, among finite depths
    for special, name in ((0x7F800000, "+inf"), (0xFF800000, "-inf"), (0x7FC00000, "NaN 0x7FC00000"),
                          (0xFF800001, "NaN 0xFF800001")):
        for rotation in range(SLOTS):
            def depth_special(sample, level, probe, index, special=special, rotation=rotation):
                return [depth(special if (rotation + sample) % SLOTS == slot else single(Fraction(sample + 1, 4)),
                              rng.getrandbits(32))
                        for slot in range(SLOTS)]
            case.add(build_quad(rng, bilinear_steps(0), D32F_BI, 0, depth_special, frac_u=SPREAD_U, frac_v=SPREAD_V),
                     f"D32F {name} among finite depths, slot rotation {rotation}")


def numeric_depth(case, rng):
    def depth_slots(values):
        return lambda sample, level, probe, index: [depth(single(v), rng.getrandbits(32)) for v in values[sample]]

    add_sample_rotations(case, rng, "D32F ordinary values, channels 1 to 3", bilinear_steps(0), D32F_BI, 0,
                         depth_slots([[Fraction(1, 3), Fraction(1, 2), Fraction(3, 4), 1],
                                      [-1, 2, 1000, Fraction(1, 1000)],
                                      [pow2(100), pow2(101), pow2(99), pow2(100)],
                                      [pow2(-120), pow2(-119), 0, pow2(-121)]]))

    # FP32 subnormal range; binary32 fraction bits below bit 8 are dropped by the unpack
    def subnormal_slots(sample, level, probe, index):
        return [[0x00000300, 0x00000300, 0x00000300, 0x00000300],
                [0x007FFFFF, 0x00012345, 0x00800000, 0x00000100],
                [0x00FFFFFF, 0x00800001, 0x01000000, 0x00000000],
                [0x80000300, 0x007FFF00, 0x80400000, 0x00000200]][sample]
    add_sample_rotations(case, rng, "D32F results in the subnormal range", bilinear_steps(0), D32F_BI, 0,
                         subnormal_slots)

    def tiny_slots(sample, level, probe, index):
        return [[0x00000100, 0, 0, 0], [0x00000300, 0, 0, 0], [0x80000100, 0, 0, 0], [0x80000100, 0, 0, 0]][sample]
    add_sample_rotations(case, rng, "D32F ties at 2^-150 and 3 x 2^-150, and negative ones", bilinear_steps(0),
                         D32F_BI, 0, tiny_slots, frac_u=[128, 128, 128, 0], frac_v=[255, 255, 255, 0])

    # saturation: later probes far above the first
    series = (
        (1, [1, pow2(100)], "1 and 2^100"),
        (1, [0, Fraction(3, 2) * pow2(125)], "0 and 1.5 x 2^125"),
        (2, [pow2(-20), pow2(60), -pow2(60), 1], "2^-20, 2^60, -2^60 and 1"),
        (1, [pow2(-4), -pow2(40)], "2^-4 and -2^40"),
    )
    for probes, values, label in series:
        def texels(sample, level, probe, index, values=values):
            value = values[probe] * (1 + Fraction(sample, 8))
            return uniform(depth(single(value), rng.getrandbits(32)))
        case.add(build_quad(rng, bilinear_steps(probes), D32F_BI, probes, texels),
                 f"D32F saturation, probes {label}")


def numeric_negative(case, rng):
    minus_zero = 0x8000
    case.add(build_quad(rng, bilinear_steps(0), RGBA16F_BI, 0,
                        constant_texels([pack_channels([half(-1), half(-2), half(Fraction(1, 2)), minus_zero], 16),
                                         pack_channels([half(-2), half(2), half(-3), minus_zero], 16),
                                         pack_channels([half(Fraction(-1, 4)), half(-4), half(1), minus_zero], 16),
                                         pack_channels([half(-1), half(-2), half(-5), minus_zero], 16)])),
             "negative RGBA16F values, -0 in channel 3")
    case.add(build_quad(rng, bilinear_steps(0), RGBA16F_BI, 0,
                        constant_texels([halves(1), halves(-1), halves(1), halves(-1)]),
                        frac_u=128, frac_v=[0, 128, 255, 7]),
             "RGBA16F values that cancel")
    case.add(build_quad(rng, trilinear_steps(1), RGBA16F_TRI, 1,
                        lambda s, level, probe, i: uniform(halves([-1 - level, -Fraction(3, 2) * (probe + 1),
                                                                   -pow2(-9), 3]))),
             "negative RGBA16F levels and probes")

    # each slot rotates the sample's four halves by one channel
    subnormals = [[0x0001, 0x03FF, 0x0200, 0x0000], [0x0001, 0x0400, 0x0001, 0x8200],
                  [0x8001, 0x03FF, 0x3C00, 0x0010], [0x0155, 0x0155, 0x0155, 0x0155]]

    def rotated(sample, level, probe, index):
        words = subnormals[sample]
        return [pack_channels(words[slot:] + words[:slot], 16) for slot in range(SLOTS)]
    add_sample_rotations(case, rng, "half subnormals", bilinear_steps(0), RGBA16F_BI, 0, rotated)

    def two_probes(sample, level, probe, index):
        return uniform(pack_channels([0x0001, 0x03FF, 0x8155, 0x0400 if probe else 0x0001], 16))
    case.add(build_quad(rng, bilinear_steps(1), RGBA16F_BI, 1, two_probes), "half subnormals over two probes")


def numeric_ties(case, rng):
    def half_slot(rng, lane, level, probe):
        sign = 0x8000 if lane // 4 == 3 else 0
        exponent = rng.randrange(8, 16)
        return sign | exponent << 10 | rng.randrange(1024)

    def depth_slot(rng, lane, level, probe):
        sign = 0x80000000 if lane == 12 else 0
        return sign | rng.randrange(100, 160) << 23 | rng.randrange(1 << 23)

    def subnormal_slot(rng, lane, level, probe):
        sign = 0x80000000 if lane == 4 else 0
        return sign | rng.randrange(1 << 16) << 4

    def probe_slot(rng, lane, level, probe):
        sign = 0x8000 if lane // 4 == 3 else 0
        exponent = rng.randrange(1, 6) if probe == 0 else rng.randrange(20, 29)
        return sign | exponent << 10 | rng.randrange(1024)

    all_lanes = list(range(model.LANES))
    case.add(search_ties(rng, NUMERIC_TABLE, bilinear_steps(0), RGBA16F_BI, 0, all_lanes, half_slot),
             "ties, RGBA16F bilinear")
    case.add(search_ties(rng, NUMERIC_TABLE, trilinear_steps(0), RGBA16F_TRI, 0, all_lanes, half_slot),
             "ties, RGBA16F trilinear")
    case.add(search_ties(rng, NUMERIC_TABLE, bilinear_steps(1), RGBA16F_BI, 1, all_lanes, probe_slot),
             "ties, RGBA16F two probes")
    case.add(search_ties(rng, NUMERIC_TABLE, bilinear_steps(0), D32F_BI, 0, [0, 4, 8, 12], depth_slot),
             "ties, D32F")
    case.add(search_ties(rng, NUMERIC_TABLE, bilinear_steps(0), D32F_BI, 0, [0, 4, 8, 12], subnormal_slot),
             "ties, D32F in the subnormal range")


def case_numeric():
    rng = random.Random(0x4E0)
    case = Case("numeric", NUMERIC_TABLE)
    numeric_r1(case, rng)
    numeric_r2(case, rng)
    numeric_r3(case, rng)
    numeric_r4(case, rng)
    numeric_hdr(case, rng)
    numeric_specials(case, rng)
    numeric_depth(case, rng)
    numeric_negative(case, rng)
    numeric_ties(case, rng)
    return case


# ============================================================================
# Compare directed case
# ============================================================================

COMPARE_GROUPS = [
    ("ordinary", single(Fraction(1, 2)), [single(Fraction(1, 4)), single(Fraction(1, 2)), single(Fraction(3, 4)),
                                          single(Fraction(1, 2))]),
    ("+0 reference", 0x00000000, [0x80000000, 0x00000000, 0x00000001, 0x80000001]),
    ("-0 reference", 0x80000000, [0x00000000, 0x80000000, single(-1), single(1)]),
    ("NaN texels", single(Fraction(1, 2)), [0x7FC00000, single(Fraction(1, 2)), 0xFF800001, single(Fraction(1, 4))]),
    ("NaN reference", 0x7FC00001, [single(Fraction(1, 2)), 0x7FC00000, 0x00000000, 0x7F800000]),
    ("infinite reference", 0x7F800000, [0x7F800000, 0xFF800000, 0x7F7FFFFF, single(1)]),
    ("one ulp apart", single(1), [0x3F800001, 0x3F7FFFFF, single(1), single(-1)]),
    ("subnormals", 0x00000010, [0x0000000F, 0x00000010, 0x00000011, 0x80000010]),
    ("negative values", single(-2), [single(-3), single(-2), single(-1), 0xFF800000]),
]


def case_compare():
    rng = random.Random(0xC0)
    table = [entry(model.D32F, compare=True, func=func) for func in range(8)]
    case = Case("compare", table)

    # weights 46080, 15360, 3072, 1024 tell the four slots apart
    # Sample s turns the depths by s slots, and by two more for functions 4 to 7, so that each
    # compare unit meets half of every group.
    for name, reference, depths in COMPARE_GROUPS:
        for first in (0, 4):
            sampler = [first + s for s in range(SAMPLES)]

            def texels(sample, level, probe, index, depths=depths, first=first):
                return [depth(d, rng.getrandbits(32)) for d in turn(depths, sample + first // 2)]
            case.add(build_quad(rng, bilinear_steps(0), sampler, 0, texels, frac_u=64, frac_v=16, depth_ref=reference),
                     f"compare functions {first} to {first + 3}, {name}")
    for _ in range(24):
        sampler = [rng.randrange(8) for _ in range(SAMPLES)]
        probes = rng.randrange(3)
        case.add(random_quad(rng, table, bilinear_steps(probes), sampler, probes, random_bits=False), "random depths")
    return case


# ============================================================================
# Malformed sequences
# ============================================================================

MALFORMED_TABLE = [
    entry(model.RGBA16F, trilinear=True),
    entry(model.RGBA16F),
    entry(model.RGBA8, trilinear=True),
    entry(model.RGBA8),
    entry(model.D32F),
    entry(model.RGBA16, trilinear=True),
    entry(model.D32F, trilinear=True, compare=True, func=model.LEQUAL),
    entry(model.D32F, trilinear=True),
]


def case_malformed():
    rng = random.Random(0xBAD)
    table = MALFORMED_TABLE
    case = Case("malformed", table)
    mixed = [0, 2, 5, 7]

    def add(steps, sampler, probes, label, random_bits=False):
        case.add(random_quad(rng, table, steps, sampler, probes, random_bits=random_bits), label)

    add([(1, 0)], mixed, 0, "level 1 first, one footprint")
    add([(1, 3)], [0, 2, 5, 7], [2, 1, 3, 7], "level 1, probe 3, last")
    add([(1, 3)], [1, 3, 0, 6], [2, 2, 0, 2], "level 1, probe 3, last, bilinear samplers")
    add([(1, 0), (0, 1), (1, 1)], mixed, 1, "level 1 first, then a probe")
    add([(0, 0), (0, 0), (1, 0)], mixed, 0, "two level-0 footprints in a row")
    add([(0, 0), (1, 0), (0, 1)], mixed, 1, "level 0 left at last")
    add([(0, 0)], [0, 2, 1, 3], 0, "only a level 0, trilinear and bilinear samplers")
    add([(0, 3), (1, 3), (0, 1), (1, 1), (0, 0), (1, 0), (0, 2), (1, 2)], mixed, 2, "probes out of order")
    add([(0, 1), (0, 1), (0, 0), (0, 0)], [1, 3, 4, 1], 1, "probes repeated")
    add([(0, p) for p in range(16)], [1, 3, 4, 1], 5, "probes 5, sixteen probes")
    add([(0, p) for p in range(4)], [1, 3, 4, 1], [6, 6, 7, 7], "probes 6 and 7")
    add([(0, p % 16) for p in range(20)], [1, 3, 4, 2], 7, "probes 7, twenty probes")
    add([(0, 0), (1, 0), (0, 1), (1, 1)], [1, 3, 4, 1], 1, "level 1 for bilinear samplers")
    add([(0, 1), (1, 2), (0, 3)], [1, 3, 0, 4], 0, "no used footprint, probe indices above")
    add([(1, 0), (1, 0)], [1, 3, 4, 1], 0, "no used footprint, level 1 only")

    # wrap: 17 saturated D32F terms, and 17 terms of 65504 after a zero probe
    def huge_depth(sample, level, probe, index):
        if index == 0:
            return uniform(depth(single(pow2(-10))))
        return uniform(depth(single(pow2(120) * (1 - 2 * (sample == 3)))))
    case.add(build_quad(rng, [(0, p % 16) for p in range(18)], 4, 4, huge_depth), "D32F saturated terms wrap")

    def largest_half(sample, level, probe, index):
        return uniform(0 if index == 0 else halves([65504, -65504, 65504, 1]))
    case.add(build_quad(rng, [(0, p % 16) for p in range(18)], 1, [4, 4, 5, 4], largest_half),
             "seventeen terms of 65504 wrap")

    # UNORM wraps after 128 white terms
    case.add(build_quad(rng, [(0, p % 16) for p in range(130)], [3, 3, 4, 5], 7,
                        constant_texels(uniform(TEXEL_MASK)), lod=255),
             "130 white terms wrap")

    # later footprints carry other sampler and probe fields, which are ignored
    for _ in range(90):
        length = rng.randrange(1, 13)
        steps = [(rng.randrange(2), rng.randrange(16) if rng.randrange(3) == 0 else rng.randrange(4))
                 for _ in range(length)]
        sampler = [rng.randrange(8) for _ in range(SAMPLES)]
        probes = [rng.randrange(8) for _ in range(SAMPLES)]
        data = [TextureData(rng, table[s] & 3, rng.randrange(3) == 0) for s in sampler]
        case.add(build_quad(rng, steps, sampler, probes,
                            lambda sample, level, probe, index, data=data: data[sample].slots(level, probe),
                            depth_ref=lambda sample, *_, data=data: data[sample].reference(),
                            later_fields=True),
                 "random")

    # Probe 0 repeated after a footprint whose X alone sets XA. With X = 0 the
    # second term lands 4 places up (D32F) or 113 (RGBA16F) and saturates.
    # Sample 2 holds one D32F texel with g = 64 in slot 2, so X = 1 and its
    # term fits, except at fractions 0 and 0, which give slot 2 no weight.
    def saturation_after_zero(sample, level, probe, index):
        if sample % 2:
            return uniform(0 if index == 0 else halves(pow2(-24) * (sample + 2)))
        if index == 0:
            return [depth(0x00000040 if sample == 2 and slot == 2 else 0, 0x8000_0000 * slot)
                    for slot in range(SLOTS)]
        return uniform(depth(single(Fraction(3, 2) * pow2(-123)), 0xFFFF_FFFF))
    for frac_u, frac_v in ((0, 0), (37, 200), (255, 255)):
        case.add(build_quad(rng, [(0, 0), (0, 0)], [4, 1, 4, 1], 0, saturation_after_zero,
                            frac_u=frac_u, frac_v=frac_v, lod=0),
                 f"probe 0 repeated after a footprint that sets XA, fractions {frac_u} and {frac_v}")
    return case


# ============================================================================
# Zero weights and lod 0
# ============================================================================

ZERO_WEIGHT_TABLE = [
    entry(model.RGBA16F),
    entry(model.RGBA16F, trilinear=True),
    entry(model.D32F),
    entry(model.D32F, trilinear=True),
    entry(model.RGBA8),
    entry(model.RGBA16, trilinear=True),
    entry(model.D32F, compare=True, func=model.LEQUAL),
    entry(model.RGBA16),
]

# fu = 0 clears the weights of slots 1 and 3, fv = 0 those of slots 2 and 3
LINE_U = [0, 77, 0, 255]
LINE_V = [128, 0, 255, 0]


def beside_zero_weights(weighted, unweighted):
    """Slots of a sample at LINE_U and LINE_V: weighted(sample) where the weight is
    non-zero, unweighted(sample) where it is zero."""
    def texels(sample, level, probe, index):
        weights = model.bilinear_weights(LINE_U[sample], LINE_V[sample])
        return [weighted(sample) if weight else unweighted(sample) for weight in weights]
    return texels


def case_zero_weight():
    rng = random.Random(0x2E0)
    case = Case("zero_weight", ZERO_WEIGHT_TABLE)
    half_bi, half_tri, depth_bi, depth_tri, rgba8_bi, rgba16_tri, compare_bi, rgba16_bi = range(model.ENTRIES)

    def same(word):
        return pack_channels([word] * 4, 16)

    # texel centre: slot 0 takes the whole weight
    for weighted, unweighted, name in ((0x3E00, 0x7BFF, "1.5 beside 65504"),
                                       (0x2E66, 0x6E00, "0.09998 beside 6144"),
                                       (0x3E00, PLUS_INF16, "1.5 beside +inf")):
        case.add(build_quad(rng, bilinear_steps(0), half_bi, 0,
                            constant_texels([same(weighted)] + [same(unweighted)] * 3), frac_u=0, frac_v=0, lod=0),
                 f"texel centre, {name}")

    # Texel rows and columns. The neighbours of zero weight lie 6, 5, 16 and
    # 14 exponents above in channels 0 to 3, and a gap of 5 keeps every bit.
    weighted = pack_channels([0x3BFF, 0x3BFF, 0xBBFF, 0x0001], 16)
    unweighted = pack_channels([0x53FF, 0x4FFF, 0x7BFF, 0x3C00], 16)
    add_sample_rotations(case, rng, "texel rows and columns, neighbours 6, 5, 16 and 14 exponents above",
                         bilinear_steps(0), half_bi, 0,
                         beside_zero_weights(lambda _: weighted, lambda _: unweighted),
                         frac_u=LINE_U, frac_v=LINE_V, lod=0)

    # lod 0: level 1 takes no weight
    case.add(build_quad(rng, trilinear_steps(0), half_tri, 0,
                        lambda sample, level, probe, index: uniform(same(0x7BFF if level else 0x1419)),
                        frac_u=0, frac_v=0, lod=0),
             "lod 0, 0.0010004 in level 0 and 65504 in level 1")
    level0 = pack_channels([0x1419, 0x3BFF, 0x8001, 0x3C00], 16)
    level1 = pack_channels([0x7BFF, 0x7BFF, 0x3C00, 0x0001], 16)
    add_sample_rotations(case, rng, "lods 0, 0, 1 and 255, level 1 above and below level 0",
                         trilinear_steps(0), half_tri, 0,
                         lambda sample, level, probe, index: uniform(level1 if level else level0),
                         lod=[0, 0, 1, 255])

    # A level 1 at lod 0 with no level 0 held makes T = 0 with XT = 0, which sets XA.
    case.add(build_quad(rng, [(1, 0), (0, 1), (1, 1)], half_tri, 1,
                        lambda sample, level, probe, index: uniform(same(0x7BFF if index == 0 else 0x3E00)),
                        lod=lambda sample, level, probe, index: 0 if index == 0 else 128),
             "level 1 first at lod 0, then a probe")

    # D32F
    case.add(build_quad(rng, bilinear_steps(0), depth_bi, 0,
                        lambda *_: [depth(single(Fraction(3, 2)), rng.getrandbits(32))]
                        + [depth(single(pow2(100)), rng.getrandbits(32)) for _ in range(3)],
                        frac_u=0, frac_v=0, lod=0),
             "D32F texel centre, 1.5 beside 2^100")
    small = [single(Fraction(1, 3)), single(-Fraction(5, 7)), 0x00012345, single(pow2(-100))]
    large = [single(pow2(60)), single(-pow2(20)), single(1), 0x7F7FFFFF]
    add_sample_rotations(case, rng, "D32F texel rows and columns", bilinear_steps(0), depth_bi, 0,
                         beside_zero_weights(lambda sample: depth(small[sample], rng.getrandbits(32)),
                                             lambda sample: depth(large[sample], rng.getrandbits(32))),
                         frac_u=LINE_U, frac_v=LINE_V, lod=0)
    case.add(build_quad(rng, trilinear_steps(0), depth_tri, 0,
                        lambda sample, level, probe, index: uniform(
                            depth(single(pow2(100) if level else Fraction(5, 4) * pow2(-100)))),
                        lod=0),
             "D32F lod 0, 1.25 x 2^-100 in level 0 and 2^100 in level 1")

    # UNORM and compare lanes, whose X is 0
    case.add(build_quad(rng, bilinear_steps(0), rgba8_bi, 0,
                        constant_texels([rgba8([1, 2, 254, 128])] + [TEXEL_MASK] * 3), frac_u=0, frac_v=0),
             "RGBA8 texel centre beside white")
    case.add(build_quad(rng, bilinear_steps(0), rgba16_bi, 0,
                        beside_zero_weights(lambda _: rgba16([1, 2, 3, 65534]), lambda _: TEXEL_MASK),
                        frac_u=LINE_U, frac_v=LINE_V),
             "RGBA16 texel rows and columns beside white")
    case.add(build_quad(rng, trilinear_steps(0), rgba16_tri, 0,
                        lambda sample, level, probe, index: uniform(TEXEL_MASK if level else rgba16([1, 2, 3, 65534])),
                        lod=0),
             "RGBA16 lod 0 beside white in level 1")
    case.add(build_quad(rng, bilinear_steps(0), compare_bi, 0,
                        constant_texels([depth(single(Fraction(3, 4)))] + [depth(single(Fraction(1, 4)))] * 3),
                        frac_u=0, frac_v=0, depth_ref=single(Fraction(1, 2))),
             "D32F compare texel centre, only slot 0 passes")
    return case


# ============================================================================
# Main
# ============================================================================

BUILDERS = {
    "bilinear":    case_bilinear,
    "trilinear":   case_trilinear,
    "mix":         case_mix,
    "numeric":     case_numeric,
    "compare":     case_compare,
    "malformed":   case_malformed,
    "race":        case_race,
    "default":     case_default,
    "reset":       case_reset,
    "symmetric":   case_symmetric,
    "zero_weight": case_zero_weight,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test case folders under tests/cases.")
    parser.add_argument("--list", metavar="CASE", help="print the quads of one case with their labels")
    parser.add_argument("--output", type=pathlib.Path, default=CASES_DIR, help="folder of the case folders")
    arguments = parser.parse_args()

    if arguments.list:
        case = BUILDERS[arguments.list]()
        first = 0
        for index, (quad, label) in enumerate(zip(case.quads, case.labels)):
            print(f"quad {index:4d}  footprints {first:5d} to {first + len(quad) - 1:5d}  {label}")
            first += len(quad)
        return 0

    start = time.monotonic()
    for name, builder in BUILDERS.items():
        footprints, quads = builder().write(arguments.output / name)
        print(f"{name:11s} {footprints:6d} footprints {quads:5d} quads")
    print(f"written in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
