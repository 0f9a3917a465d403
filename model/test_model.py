#!/usr/bin/env python3
# =============================================================================
#  test_model.py    Self-checks of the rasterizer reference model
# =============================================================================

import os
import random
import sys
from fractions import Fraction

# no bytecode in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rast_model as rm                                    # noqa: E402

failures = []


def check(name, condition, detail=""):
    if not condition:
        failures.append(f"{name}: {detail}" if detail else name)


def clip(u, v, w):
    return (u / 8192 - 1) * w, (v / 8192 - 1) * w, w


def pixel_triangle(points, tag=0):
    values = []
    for u, v, w in points:
        values.extend(clip(u, v, w))
    return rm.triangle_from_floats(values, tag)


def convert_one(bits, reference=0x3F800000):
    conversion = rm.convert([reference, bits] + [0] * 7)
    return conversion.values[1]


# -----------------------------------------------------------------------------
#  Conversion cases
# -----------------------------------------------------------------------------

conversion_cases = [
    ("tie rounds down to even",      0x3F800080, 32768),
    ("tie rounds up to even",        0x3F800180, 32770),
    ("above half rounds up",         0x3F800081, 32769),
    ("negative tie",                 0xBF800180, -32770),
    ("headroom value",               0x3FFFFFFF, 65536),
    ("negative headroom value",      0xBFFFFFFF, -65536),
    ("shift 23 tie",                 0x38400000, 2),
    ("shift 24 tie to zero",         0x37800000, 0),
    ("shift 24 above half",          0x37800001, 1),
    ("shift 25 flushes",             0x377FFFFF, 0),
    ("denormal",                     0x00000001, 0),
    ("negative denormal",            0x807FFFFF, 0),
    ("negative zero",                0x80000000, 0),
    ("positive zero",                0x00000000, 0),
]
for name, bits, expected in conversion_cases:
    got = convert_one(bits)
    check(f"conversion {name}", got == expected, f"{bits:08x} gave {got}, expected {expected}")

check("18-bit headroom", rm.signed(rm.twos(-65536, 18), 18) == -65536)

conversion = rm.convert([0x80000000, 0x00000001, 0x807FFFFF] * 3)
check("flushed values give exponent 0", conversion.exponent == 0 and not conversion.invalid)

conversion = rm.convert([rm.fp32_bits(1.0), rm.fp32_bits(4.0e5)] + [0] * 7)
check("largest exponent", conversion.exponent == 145, str(conversion.exponent))

for bits in (0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF):
    for position in (0, 4, 8):
        words = [0x3F800000] * 9
        words[position] = bits
        check(f"exponent 255 ({bits:08x} at {position})", rm.convert(words).invalid)
        result = rm.rasterize(rm.Triangle(tuple(words), 0x1234))
        check("exponent 255 drop beat", result.beats == [(2 << 126) | (1 << 125) | 0x1234])


# -----------------------------------------------------------------------------
#  Review cases
# -----------------------------------------------------------------------------

# One w rounds to zero under the largest exponent
small_box = rm.Scissor(8000, 8000, 8040, 8030)
triangle = rm.triangle_from_floats([50.0, 30.0, 0.1, 4.0e5, 10.0, 100.0, -30.0, 40.0, 100.0])
conversion = rm.convert(triangle.words)
check("w0 rounds to zero", conversion.values[2] == 0, str(conversion.values))
check("w = 100 ties to 12", conversion.values[5] == 12 and conversion.values[8] == 12)
setup = rm.setup(triangle, rm.FULL_SCISSOR, 0)
check("0.1/100 triangle external", setup.kind == rm.KIND_WALK and setup.external)
check("external region is the scissor box", setup.region == (0, 0, 2047, 2047))
result = rm.rasterize(triangle, small_box)
check("0.1/100 triangle walks", result.setup.region == small_box.tiles())

# Zero, negative zero and denormal w
base = [0.1, -0.2, 1.0, 0.3, 0.05, 1.0, -0.1, 0.4, 1.0]
for name, bits in [("+0", 0x00000000), ("-0", 0x80000000),
                   ("denormal", 0x00000005), ("negative denormal", 0x80000005)]:
    triangle = rm.triangle_from_floats(base)
    words = list(triangle.words)
    words[2] = bits
    setup = rm.setup(rm.Triangle(tuple(words)), rm.FULL_SCISSOR, 0)
    check(f"w0 {name} external", setup.kind == rm.KIND_WALK and setup.external)
    result = rm.rasterize(rm.Triangle(tuple(words)), small_box)
    check(f"w0 {name} walks", result.setup.kind == rm.KIND_WALK)
    for other in (0x80000000, 0x00000000, 0x00000003):
        words[5] = words[8] = other
        setup = rm.setup(rm.Triangle(tuple(words)), rm.FULL_SCISSOR, 0)
        check(f"all w {name} rejected", setup.kind == rm.KIND_REJECTED)

# Tiny w with large x saturates the projection
check("projection saturates high", rm.project(65536, 1) == 2047)
check("projection saturates low", rm.project(-65536, 1) == 0)
check("projection at the left edge", rm.project(-65536, 65536) == 0)
check("projection below the right edge", rm.project(65535, 65536) == 2047)
check("projection floors below the centre", rm.project(0, 3) == 1024 and rm.project(-1, 2048) == 1023)
for sign, expected in ((1.0, (2047, 2047)), (-1.0, (0, 0))):
    triangle = rm.triangle_from_floats([sign, sign * 0.5, 1.0e-3,
                                        -0.2, 0.1, 1.0, 0.1, -0.3, 1.0])
    conversion = rm.convert(triangle.words)
    check("tiny w survives conversion", conversion.values[2] > 0)
    setup = rm.setup(triangle, rm.FULL_SCISSOR, 0)
    tx0, ty0, tx1, ty1 = setup.region
    check("tiny w bounded", setup.kind == rm.KIND_WALK and not setup.external)
    check("tiny w region saturates", (tx1, ty1) == expected if sign > 0 else (tx0, ty0) == expected,
          str(setup.region))

# Scissor edges off tile boundaries
cut_box = rm.Scissor(100, 4995, 1365, 5030)
triangle = pixel_triangle([(40, 4990, 1.0), (3000, 4990, 1.0), (40, 5400, 1.0)])
result = rm.rasterize(triangle, cut_box)
column_170 = [tile for tile in result.tiles if tile.tx == 170]
column_12 = [tile for tile in result.tiles if tile.tx == 12]
check("column 170 walked", len(column_170) == 5, str(len(column_170)))
check("column 170 partial, x_hi 5",
      all(not tile.full and tile.x_lo == 0 and tile.x_hi == 5 for tile in column_170))
check("column 12 partial, x_lo 4",
      len(column_12) == 5 and all(not tile.full and tile.x_lo == 4 and tile.x_hi == 7
                                  for tile in column_12))
check("scissor rows", result.tiles[0].y_lo == 3 and result.tiles[-1].y_hi == 6)
uncut = rm.rasterize(triangle, rm.Scissor(0, 4995, 16383, 5030))
check("column 170 full without the cut",
      any(tile.tx == 170 and tile.ty == 626 and tile.full for tile in uncut.tiles))


# -----------------------------------------------------------------------------
#  Records
# -----------------------------------------------------------------------------

triangle = rm.Triangle(tuple(range(1, 10)), 0xBEEF, 0x1234)
word = triangle.pack()
check("triangle word layout", [(word >> shift) & 0xFFFFFFFF for shift in (0, 96, 160, 256)]
      == [1, 4, 6, 9] and (word >> 288) & 0xFFFF == 0xBEEF and word >> 304 == 0x1234)
check("triangle word round trip", rm.Triangle.unpack(word) == triangle)


def check_record(result, name):
    beats = result.beats
    setup = result.setup
    if setup.kind != rm.KIND_WALK:
        reason = 0 if setup.kind == rm.KIND_REJECTED else 1
        check(f"{name} drop", beats == [(2 << 126) | (1 << 125) | (reason << 16) | setup.tag])
        return
    tiles = result.tiles
    check(f"{name} beat count", len(beats) == 4 + (len(tiles) + 1) // 2)
    check(f"{name} last flag", [rm.beat_last(beat) for beat in beats] == [0] * (len(beats) - 1) + [1])
    for k in range(4):
        last = int(k == 3 and not tiles)
        check(f"{name} plane beat header", beats[k] >> 123 == (last << 2) | k)
    for k in range(3):
        payload = beats[k] & ((1 << 123) - 1)
        check(f"{name} plane fields",
              (rm.signed(payload, 36), rm.signed(payload >> 36, 36), rm.signed(payload >> 72, 36),
               payload >> 108) == (setup.a[k], setup.b[k], setup.c[k], 0))
    payload = beats[3] & ((1 << 123) - 1)
    region = tuple((payload >> shift) & 0x7FF for shift in (26, 37, 48, 59))
    check(f"{name} plane beat 3",
          payload & 0xFFFF == setup.tag and (payload >> 16) & 0xFF == setup.exponent
          and (payload >> 24) & 1 == setup.external and (payload >> 25) & 1 == setup.flipped
          and region == setup.region and rm.signed(payload >> 70, 53) == setup.det)
    for index, beat in enumerate(beats[4:]):
        check(f"{name} tile beat header", (beat >> 126) == 1 and (beat >> 123) & 3 == 0)
        payload = beat & ((1 << 123) - 1)
        check(f"{name} tile tag", payload & 0xFFFF == setup.tag and payload >> 88 == 0)
        for slot in range(2):
            entry = (payload >> (16 + 36 * slot)) & ((1 << 36) - 1)
            number = 2 * index + slot
            if number < len(tiles):
                check(f"{name} tile entry", entry == rm.tile_entry(tiles[number]))
            else:
                check(f"{name} absent tile zero", entry == 0)


triangle = pixel_triangle([(496.0, 16.0, 1.0), (496.25, 16.0, 1.0), (496.0, 16.25, 1.0)], 0x55)
result = rm.rasterize(triangle)
check("sliver walks one tile", result.setup.region == (62, 2, 62, 2) and not result.tiles)
check("plane record without tiles", len(result.beats) == 4 and rm.beat_last(result.beats[3]) == 1)
check_record(result, "sliver")

result = rm.rasterize(triangle, cull=rm.CULL_BACK if result.setup.det < 0 else rm.CULL_FRONT)
check("culled drop beat", result.beats == [(2 << 126) | (1 << 125) | (1 << 16) | 0x55])

triangles = [pixel_triangle([(500.5, 500.5, 1.0), (500.5, 540.5, 1.0), (520.5, 500.5, 1.0)], 1),
             rm.Triangle((0x7FC00000,) * 9, 2),
             triangle]
results, beats, counters = rm.run_case(triangles)
check("output stream", beats == results[0].beats + results[2].beats)
check("counters", (counters.tri_in, counters.tri_out, counters.tri_drop, counters.beat_out)
      == (3, 2, 1, len(beats)))
check("counter packing", counters.pack() == 3 | 2 << 32 | 1 << 64 | len(beats) << 96)

# TRI_CULL counts culled drop beats of either facing. A rejected triangle
# whose facing the cull mode matches stays rejected.
front = pixel_triangle([(500.5, 500.5, 1.0), (520.5, 500.5, 1.0), (500.5, 540.5, 1.0)], 1)
front_det = rm.setup(front, rm.FULL_SCISSOR, 0).det
back = rm.Triangle((front.words[0:3] + front.words[6:9] + front.words[3:6]), 2)
behind = rm.Triangle(tuple(bits ^ 0x80000000 for bits in front.words), 3)
nan = rm.Triangle((0x7FC00000,) * 9, 4)
check("facings of the cull triangles", front_det > 0 and rm.setup(back, rm.FULL_SCISSOR, 0).det < 0
      and rm.setup(behind, rm.FULL_SCISSOR, 0).det < 0)
mix = [front, back, behind, nan, front, back, back]
for cull, culled, rejected in ((0, 0, 2), (rm.CULL_FRONT, 2, 2), (rm.CULL_BACK, 3, 2),
                               (rm.CULL_FRONT | rm.CULL_BACK, 5, 2)):
    results, beats, counters = rm.run_case(mix, cull=cull)
    check(f"TRI_CULL with cull {cull}", counters.tri_cull == culled
          and counters.tri_drop - counters.tri_cull == rejected
          and sum(r.setup.kind == rm.KIND_CULLED for r in results) == culled,
          f"TRI_CULL {counters.tri_cull} TRI_DROP {counters.tri_drop}")
    check(f"TRI_CULL packing with cull {cull}",
          counters.pack() >> 128 == culled
          and counters.pack() & ((1 << 128) - 1) == (7 | (7 - counters.tri_drop) << 32
                                                     | counters.tri_drop << 64 | len(beats) << 96))
counters = rm.Counters(tri_cull=0x1_0000_0000)
check("TRI_CULL packing wraps", counters.pack() == 0)


# -----------------------------------------------------------------------------
#  Pixel check
# -----------------------------------------------------------------------------

def pixel_inside(functions, px, py):
    for slope_x, slope_y, constant in functions[:3]:
        value = slope_x * px + slope_y * py + constant
        if value < 0:
            return False
        if value == 0 and not (slope_x > 0 or (slope_x == 0 and slope_y > 0)):
            return False
    slope_x, slope_y, constant = functions[3]
    return slope_x * px + slope_y * py + constant > 0


def exact_edge(setup, k, px, py):
    x = Fraction(2 * px + 1, 16384) - 1
    y = Fraction(2 * py + 1, 16384) - 1
    return 16384 * (setup.a[k] * x + setup.b[k] * y + setup.c[k])


def pixel_check(result, scissor, window, name):
    setup = result.setup
    functions = rm.pixel_functions(setup.a, setup.b, setup.c)
    tx0, ty0 = setup.region[:2]
    check(f"{name} origin", rm.origin_values(setup)
          == [exact_edge(setup, k, 8 * tx0, 8 * ty0) for k in range(3)]
          + [sum(exact_edge(setup, k, 8 * tx0, 8 * ty0) for k in range(3))])
    emitted = {(tile.tx, tile.ty): tile for tile in result.tiles}
    check(f"{name} walk order", [(t.ty, t.tx) for t in result.tiles]
          == sorted((t.ty, t.tx) for t in result.tiles))
    check(f"{name} unique tiles", len(emitted) == len(result.tiles))

    # mapping against exact arithmetic
    for px, py in ((8 * window[0], 8 * window[1]), (8 * window[2] + 7, 8 * window[3] + 5)):
        for k in range(3):
            check(f"{name} edge function", exact_edge(setup, k, px, py)
                  == rm.evaluate(functions[k], px, py))

    # every inside pixel touched, every full tile inside
    tx0, ty0, tx1, ty1 = window
    for ty in range(ty0, ty1 + 1):
        for tx in range(tx0, tx1 + 1):
            inside = 0
            inside_box = 0
            in_box = 0
            for py in range(8 * ty, 8 * ty + 8):
                for px in range(8 * tx, 8 * tx + 8):
                    hit = pixel_inside(functions, px, py)
                    box = scissor.contains(px, py)
                    inside += hit
                    in_box += box
                    inside_box += hit and box
            tile = emitted.get((tx, ty))
            if inside_box and tile is None:
                check(f"{name} tile ({tx},{ty}) missed", False, f"{inside_box} pixels inside")
            if tile is not None and tile.full and (inside != 64 or in_box != 64):
                check(f"{name} tile ({tx},{ty}) full", False, f"{inside} inside, {in_box} in box")

    # spans stay inside the box
    for tile in result.tiles:
        left, right = 8 * tile.tx + tile.x_lo, 8 * tile.tx + tile.x_hi
        top, bottom = 8 * tile.ty + tile.y_lo, 8 * tile.ty + tile.y_hi
        check(f"{name} span", scissor.x0 <= left <= right <= scissor.x1
              and scissor.y0 <= top <= bottom <= scissor.y1, str(tile))
        check(f"{name} span exact", (max(scissor.x0, 8 * tile.tx), min(scissor.x1, 8 * tile.tx + 7))
              == (left, right) and (max(scissor.y0, 8 * tile.ty), min(scissor.y1, 8 * tile.ty + 7))
              == (top, bottom))
        check(f"{name} full span", not tile.full or (tile.x_lo, tile.x_hi, tile.y_lo, tile.y_hi)
              == (0, 7, 0, 7))


def random_box(rng, u, v):
    width = rng.randrange(6, 48)
    height = rng.randrange(6, 48)
    x0 = min(max(int(u) - rng.randrange(0, width), 0), 16383 - width)
    y0 = min(max(int(v) - rng.randrange(0, height), 0), 16383 - height)
    return rm.Scissor(x0, y0, x0 + width, y0 + height)


def random_bounded(rng):
    u = rng.uniform(-20, 16404)
    v = rng.uniform(-20, 16404)
    size = 48 if rng.random() < 0.05 else rng.choice((2, 4, 8, 16, 24))
    if rng.random() < 0.5:
        # on pixel centres or quarter pixels with one power-of-two w, so edges
        # pass exactly through samples and the fill rule decides
        u = min(max(round(u), 30), 16350) + 0.5
        v = min(max(round(v), 30), 16350) + 0.5
        w = 2.0 ** rng.randrange(-1, 7)
        step = rng.choice((1.0, 0.25))
        shape = rng.randrange(3)
        du = rng.choice((-1, 1)) * rng.randrange(1, size + 1) * step
        dv = rng.choice((-1, 1)) * rng.randrange(1, size + 1) * step
        if rng.random() < 0.5:
            # vertices on the first or last sample of a tile
            u = 8 * (u // 8) + rng.choice((0, 7)) + 0.5
            v = 8 * (v // 8) + rng.choice((0, 7)) + 0.5
            du = rng.choice((-1, 1)) * (8 * rng.randrange(1, 4) + rng.choice((-1, 0, 1)))
            dv = rng.choice((-1, 1)) * (8 * rng.randrange(1, 4) + rng.choice((-1, 0, 1)))
        if shape == 0:
            offsets = [(0, 0), (du, 0), (0, dv)]
        elif shape == 1:
            offsets = [(0, 0), (du, 0), (du, du)]
        else:
            offsets = [(0, 0), (rng.randrange(-size, size + 1) * step, rng.randrange(-size, size + 1) * step),
                       (rng.randrange(-size, size + 1) * step, rng.randrange(-size, size + 1) * step)]
        points = [(u + offset_u, v + offset_v, w) for offset_u, offset_v in offsets]
    else:
        w = 0.5 * 200.0 ** rng.random()
        points = [(u + rng.uniform(-size, size), v + rng.uniform(-size, size),
                   w * rng.uniform(0.9, 1.1)) for _ in range(3)]
    if rng.random() < 0.5:
        scissor = rm.FULL_SCISSOR
    else:
        scissor = random_box(rng, u, v)
    return pixel_triangle(points), scissor


def random_external(rng):
    u = rng.uniform(40, 16340)
    v = rng.uniform(40, 16340)
    while True:
        signs = [rng.choice((1, -1, 0, 1)) for _ in range(3)]
        if any(sign > 0 for sign in signs) and any(sign <= 0 for sign in signs):
            break
    values = []
    for sign in signs:
        w = sign * 0.5 * 200.0 ** rng.random()
        pu, pv = u + rng.uniform(-30, 30), v + rng.uniform(-30, 30)
        if sign == 0:
            values.extend((rng.uniform(-1, 1), rng.uniform(-1, 1), 0.0))
        else:
            values.extend(clip(pu, pv, w))
    return rm.triangle_from_floats(values), random_box(rng, u, v)


def bounded_window(result, scissor):
    conversion = rm.convert(result.triangle.words)
    x, y, w = conversion.values[0::3], conversion.values[1::3], conversion.values[2::3]
    columns, rows = [], []
    for i in range(3):
        columns.append(int((Fraction(x[i], w[i]) + 1) * 1024 // 1))
        rows.append(int((Fraction(y[i], w[i]) + 1) * 1024 // 1))
    sx0, sy0, sx1, sy1 = scissor.tiles()
    return (max(min(columns) - 1, sx0, 0), max(min(rows) - 1, sy0, 0),
            min(max(columns) + 1, sx1, 2047), min(max(rows) + 1, sy1, 2047))


rng = random.Random(7)
counts = {"bounded": 0, "external": 0, "tiles": 0, "full": 0, "ties": 0}
for number in range(900):
    triangle, scissor = random_bounded(rng)
    result = rm.rasterize(triangle, scissor)
    check_record(result, f"random {number}")
    if result.setup.kind != rm.KIND_WALK:
        continue
    setup = result.setup
    values = rm.convert(triangle.words).values
    for k in range(3):
        check(f"random {number} polarity", setup.a[k] * values[3 * k] + setup.b[k] * values[3 * k + 1]
              + setup.c[k] * values[3 * k + 2] == abs(setup.det))
    counts["bounded"] += 1
    counts["tiles"] += len(result.tiles)
    counts["full"] += sum(tile.full for tile in result.tiles)
    functions = rm.pixel_functions(setup.a, setup.b, setup.c)
    counts["ties"] += any(function[0] == 0 or function[1] == 0 for function in functions[:3])
    pixel_check(result, scissor, bounded_window(result, scissor), f"random {number}")

for number in range(160):
    triangle, scissor = random_external(rng)
    result = rm.rasterize(triangle, scissor)
    check_record(result, f"external {number}")
    if result.setup.kind != rm.KIND_WALK:
        continue
    check(f"external {number} class", result.setup.external)
    counts["external"] += 1
    counts["tiles"] += len(result.tiles)
    pixel_check(result, scissor, scissor.tiles(), f"external {number}")

check("enough bounded triangles", counts["bounded"] > 700, str(counts))
check("enough external triangles", counts["external"] > 100, str(counts))


# -----------------------------------------------------------------------------
#  Lane estimate
# -----------------------------------------------------------------------------

triangle = pixel_triangle([(16001.0, 16001.0, 40.0), (16006.0, 16002.0, 40.0),
                           (16002.0, 16006.0, 40.0)])
result = rm.rasterize(triangle)
check("far corner one tile", len(result.tiles) == 1 and result.setup.region == (2000, 2000, 2000, 2000))
check("far corner walk cycles", rm.walk_cycles(result, rm.FULL_SCISSOR) == 1)
check("far corner accept interval", rm.accept_interval(result, rm.FULL_SCISSOR, 30) == 34)


# -----------------------------------------------------------------------------
#  Result
# -----------------------------------------------------------------------------

print(f"pixel check: {counts['bounded']} bounded and {counts['external']} external triangles, "
      f"{counts['tiles']} tiles ({counts['full']} full), {counts['ties']} with axis-aligned edges")
if failures:
    for line in failures[:20]:
        print("FAIL", line)
    print(f"model self-test FAILED ({len(failures)} failures)")
    sys.exit(1)
print("model self-test passed")
