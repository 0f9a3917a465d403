# =============================================================================
#  rast_model.py    Bit-exact reference model of the coarse rasterizer
# =============================================================================

import struct
from dataclasses import dataclass, field

TILES_PER_CYCLE = 3
GRID_PIXELS     = 16384
GRID_TILES      = 2048

KIND_WALK       = 0
KIND_REJECTED   = 1
KIND_CULLED     = 2

BEAT_PLANE      = 0
BEAT_TILE       = 1
BEAT_DROP       = 2

CULL_FRONT      = 1
CULL_BACK       = 2


@dataclass(frozen=True)
class Scissor:
    x0: int = 0
    y0: int = 0
    x1: int = GRID_PIXELS - 1
    y1: int = GRID_PIXELS - 1

    def empty(self):
        return self.x0 > self.x1 or self.y0 > self.y1

    def tiles(self):
        return self.x0 >> 3, self.y0 >> 3, self.x1 >> 3, self.y1 >> 3

    def contains(self, px, py):
        return self.x0 <= px <= self.x1 and self.y0 <= py <= self.y1


FULL_SCISSOR = Scissor()


def twos(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = twos(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


# -----------------------------------------------------------------------------
#  Triangle word
# -----------------------------------------------------------------------------

@dataclass
class Triangle:
    words: tuple            # FP32 bits x0 y0 w0 x1 y1 w1 x2 y2 w2
    tag: int = 0
    reserved: int = 0

    def pack(self):
        word = 0
        for index, bits in enumerate(self.words):
            word |= twos(bits, 32) << (32 * index)
        word |= twos(self.tag, 16) << 288
        word |= twos(self.reserved, 16) << 304
        return word

    @classmethod
    def unpack(cls, word):
        words = tuple((word >> (32 * index)) & 0xFFFFFFFF for index in range(9))
        return cls(words, (word >> 288) & 0xFFFF, (word >> 304) & 0xFFFF)


def triangle_from_floats(values, tag=0, reserved=0):
    return Triangle(tuple(fp32_bits(value) for value in values), tag, reserved)


# -----------------------------------------------------------------------------
#  Conversion
# -----------------------------------------------------------------------------

@dataclass
class Conversion:
    invalid: bool
    exponent: int
    values: list            # 18-bit two's complement, as Python ints


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def convert_value(bits, exponent):
    sign = bits >> 31
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0 or biased == 255:
        return 0
    magnitude = round_half_even((1 << 23) | fraction, exponent - biased + 8)
    return -magnitude if sign else magnitude


def convert(words):
    exponents = [(bits >> 23) & 0xFF for bits in words]
    invalid = 255 in exponents
    exponent = max(exponents)
    values = [convert_value(bits, exponent) for bits in words]
    assert all(-(1 << 16) <= value <= (1 << 16) for value in values)
    return Conversion(invalid, exponent, values)


# -----------------------------------------------------------------------------
#  Adjoint and polarity
# -----------------------------------------------------------------------------

def adjoint(values):
    x, y, w = values[0::3], values[1::3], values[2::3]
    a, b, c = [], [], []
    for k in range(3):
        p, q = (k + 1) % 3, (k + 2) % 3
        a.append(y[p] * w[q] - y[q] * w[p])
        b.append(w[p] * x[q] - w[q] * x[p])
        c.append(x[p] * y[q] - x[q] * y[p])
    det = x[0] * a[0] + y[0] * b[0] + w[0] * c[0]
    assert all(-(1 << 35) <= value < (1 << 35) for value in a + b + c)
    assert -(1 << 52) <= det < (1 << 52)
    return a, b, c, det


def apply_polarity(a, b, c, det):
    if det < 0:
        return [-v for v in a], [-v for v in b], [-v for v in c], True
    return list(a), list(b), list(c), False


# -----------------------------------------------------------------------------
#  Viewport mapping
# -----------------------------------------------------------------------------

# Returns (A, B, C) for edges 0..2, then the w function.
def pixel_functions(a, b, c):
    functions = []
    for k in range(3):
        functions.append((2 * a[k], 2 * b[k], 16384 * c[k] - 16383 * (a[k] + b[k])))
    functions.append(tuple(sum(f[i] for f in functions) for i in range(3)))
    return functions


def evaluate(function, px, py):
    return function[0] * px + function[1] * py + function[2]


# F0, F1, F2 and W at the first pixel of the region, as setup hands them on.
def origin_values(setup_result):
    tx0, ty0 = setup_result.region[:2]
    functions = pixel_functions(setup_result.a, setup_result.b, setup_result.c)
    return [evaluate(function, 8 * tx0, 8 * ty0) for function in functions]


# -----------------------------------------------------------------------------
#  Classification
# -----------------------------------------------------------------------------

def project(coordinate, w):
    return min(max((1024 * coordinate) // w + 1024, 0), GRID_TILES - 1)


def region_empty(region, scissor):
    tx0, ty0, tx1, ty1 = region
    return tx0 > tx1 or ty0 > ty1 or scissor.empty()


@dataclass
class Setup:
    kind: int
    tag: int
    exponent: int = 0
    external: bool = False
    flipped: bool = False
    region: tuple = (0, 0, 0, 0)
    det: int = 0
    a: list = field(default_factory=lambda: [0, 0, 0])
    b: list = field(default_factory=lambda: [0, 0, 0])
    c: list = field(default_factory=lambda: [0, 0, 0])


def setup(triangle, scissor, cull):
    conversion = convert(triangle.words)
    values = conversion.values
    x, y, w = values[0::3], values[1::3], values[2::3]
    a, b, c, det = adjoint(values)
    a, b, c, flipped = apply_polarity(a, b, c, det)
    result = Setup(KIND_WALK, triangle.tag, conversion.exponent, False, flipped,
                   (0, 0, 0, 0), det, a, b, c)

    # reject and cull
    if conversion.invalid or all(value <= 0 for value in w) or det == 0:
        result.kind = KIND_REJECTED
        return result
    front = det > 0
    if (front and cull & CULL_FRONT) or (not front and cull & CULL_BACK):
        result.kind = KIND_CULLED
        return result

    # walk region
    sx0, sy0, sx1, sy1 = scissor.tiles()
    if all(value > 0 for value in w):
        tx = [project(x[i], w[i]) for i in range(3)]
        ty = [project(y[i], w[i]) for i in range(3)]
        result.region = (max(min(tx), sx0), max(min(ty), sy0),
                         min(max(tx), sx1), min(max(ty), sy1))
    else:
        result.external = True
        result.region = (sx0, sy0, sx1, sy1)
    return result


# -----------------------------------------------------------------------------
#  Walk
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Tile:
    tx: int
    ty: int
    full: bool
    x_lo: int
    x_hi: int
    y_lo: int
    y_hi: int


def top_left(function):
    return function[0] > 0 or (function[0] == 0 and function[1] > 0)


def passes(value, is_top_left):
    return value > 0 or (value == 0 and is_top_left)


def scissor_span(tx, ty, scissor):
    return (max(scissor.x0, 8 * tx) - 8 * tx, min(scissor.x1, 8 * tx + 7) - 8 * tx,
            max(scissor.y0, 8 * ty) - 8 * ty, min(scissor.y1, 8 * ty + 7) - 8 * ty)


# Exact bounds of F over the 64 samples of tile (tx, ty).
def tile_bounds(function, tx, ty):
    slope_x, slope_y, constant = function
    origin = 8 * slope_x * tx + 8 * slope_y * ty + constant
    high = origin + max(0, 7 * slope_x) + max(0, 7 * slope_y)
    low = origin + min(0, 7 * slope_x) + min(0, 7 * slope_y)
    assert -(1 << 55) <= low <= high < (1 << 55)
    return low, high


def test_tile(functions, edge_top_left, tx, ty):
    touched = True
    full = True
    for k, function in enumerate(functions):
        low, high = tile_bounds(function, tx, ty)
        if k < 3:
            touched = touched and passes(high, edge_top_left[k])
            full = full and passes(low, edge_top_left[k])
        else:
            touched = touched and high > 0
            full = full and low > 0
    return touched, full and touched


def walk(setup_result, scissor):
    tiles = []
    if setup_result.kind != KIND_WALK or region_empty(setup_result.region, scissor):
        return tiles
    functions = pixel_functions(setup_result.a, setup_result.b, setup_result.c)
    edge_top_left = [top_left(function) for function in functions[:3]]
    tx0, ty0, tx1, ty1 = setup_result.region
    for ty in range(ty0, ty1 + 1):
        for tx in range(tx0, tx1 + 1):
            touched, full = test_tile(functions, edge_top_left, tx, ty)
            if not touched:
                continue
            span = scissor_span(tx, ty, scissor)
            cut = span != (0, 7, 0, 7)
            tiles.append(Tile(tx, ty, full and not cut, *span))
    return tiles


# -----------------------------------------------------------------------------
#  Records
# -----------------------------------------------------------------------------

def make_beat(kind, last, index, payload):
    assert payload >> 123 == 0
    return (kind << 126) | (int(last) << 125) | (index << 123) | payload


def beat_kind(beat):
    return beat >> 126


def beat_last(beat):
    return (beat >> 125) & 1


def plane_beats(setup_result):
    beats = []
    for k in range(3):
        payload = (twos(setup_result.a[k], 36)
                   | twos(setup_result.b[k], 36) << 36
                   | twos(setup_result.c[k], 36) << 72)
        beats.append(make_beat(BEAT_PLANE, 0, k, payload))
    tx0, ty0, tx1, ty1 = setup_result.region
    payload = (setup_result.tag
               | setup_result.exponent << 16
               | int(setup_result.external) << 24
               | int(setup_result.flipped) << 25
               | tx0 << 26
               | ty0 << 37
               | tx1 << 48
               | ty1 << 59
               | twos(setup_result.det, 53) << 70)
    beats.append(make_beat(BEAT_PLANE, 0, 3, payload))
    return beats


def tile_entry(tile):
    return (tile.tx
            | tile.ty << 11
            | int(tile.full) << 22
            | tile.x_lo << 23
            | tile.x_hi << 26
            | tile.y_lo << 29
            | tile.y_hi << 32
            | 1 << 35)


def tile_beats(tag, tiles):
    beats = []
    for first in range(0, len(tiles), 2):
        payload = tag | tile_entry(tiles[first]) << 16
        if first + 1 < len(tiles):
            payload |= tile_entry(tiles[first + 1]) << 52
        beats.append(make_beat(BEAT_TILE, 0, 0, payload))
    return beats


def drop_beat(tag, reason):
    return make_beat(BEAT_DROP, 1, 0, tag | reason << 16)


def link_record(setup_result, tiles):
    if setup_result.kind == KIND_REJECTED:
        return [drop_beat(setup_result.tag, 0)]
    if setup_result.kind == KIND_CULLED:
        return [drop_beat(setup_result.tag, 1)]
    beats = plane_beats(setup_result) + tile_beats(setup_result.tag, tiles)
    beats[-1] |= 1 << 125
    return beats


@dataclass
class Result:
    triangle: Triangle
    setup: Setup
    tiles: list
    beats: list             # link beats, drop beat included


def rasterize(triangle, scissor=FULL_SCISSOR, cull=0):
    setup_result = setup(triangle, scissor, cull)
    tiles = walk(setup_result, scissor)
    return Result(triangle, setup_result, tiles, link_record(setup_result, tiles))


# -----------------------------------------------------------------------------
#  Output stream and counters
# -----------------------------------------------------------------------------

def drop_reason(beat):
    return (beat >> 16) & 1


# TRI_CULL is packed above the other four counters, so the low 128 bits
# keep their layout.
@dataclass
class Counters:
    tri_in: int = 0
    tri_out: int = 0
    tri_drop: int = 0
    beat_out: int = 0
    tri_cull: int = 0

    def pack(self):
        return (twos(self.tri_in, 32)
                | twos(self.tri_out, 32) << 32
                | twos(self.tri_drop, 32) << 64
                | twos(self.beat_out, 32) << 96
                | twos(self.tri_cull, 32) << 128)


def output_stream(results):
    beats = []
    counters = Counters()
    for result in results:
        counters.tri_in += 1
        for beat in result.beats:
            if beat_kind(beat) == BEAT_DROP:
                counters.tri_drop += 1
                counters.tri_cull += drop_reason(beat)
                continue
            beats.append(beat)
            counters.beat_out += 1
            if beat_last(beat):
                counters.tri_out += 1
    return beats, counters


def run_case(triangles, scissor=FULL_SCISSOR, cull=0):
    results = [rasterize(triangle, scissor, cull) for triangle in triangles]
    beats, counters = output_stream(results)
    return results, beats, counters


# -----------------------------------------------------------------------------
#  Lane schedule estimate
# -----------------------------------------------------------------------------

# These figures are an estimate from record sizes, not a timing of the RTL.
# Setup of the next triangle is taken to overlap the walk and emit of this
# one, walk and emit to overlap each other, and no row to be skipped. The
# default credit loop of four cycles is assumed, not taken from the RTL.

def walk_cycles(result, scissor, tiles_per_cycle=TILES_PER_CYCLE):
    if result.setup.kind != KIND_WALK or region_empty(result.setup.region, scissor):
        return 0
    tx0, ty0, tx1, ty1 = result.setup.region
    per_row = -(-(tx1 - tx0 + 1) // tiles_per_cycle)
    return per_row * (ty1 - ty0 + 1)


def accept_interval(result, scissor, setup_cycles, credit_loop_cycles=4,
                    tiles_per_cycle=TILES_PER_CYCLE):
    return max(setup_cycles + credit_loop_cycles,
               walk_cycles(result, scissor, tiles_per_cycle),
               len(result.beats))
