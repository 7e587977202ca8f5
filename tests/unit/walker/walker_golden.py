#!/usr/bin/env python3
# ============================================================================
# walker_golden.py : walker lane reference, stimulus and checker
# ============================================================================
"""Reference of the walker arithmetic, stimulus generator and log checker.

  walker_golden.py gen SEED STIMULUS      write a stimulus file
  walker_golden.py gen-directed STIMULUS  write the directed cases of the speed-grade review
  walker_golden.py check STIMULUS LOG     compare a bench log with the reference
"""

import random
import sys

RECENT = 8
HASH_P1 = 0x9E3779B1
HASH_P2 = 0x85EBCA77
HASH_P3 = 0xC2B2AE3D
CFG_START = 14


# ============================================================================
# Reference arithmetic
# ============================================================================
def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def signed32(word):
    return wrap32(word)


def sign(value):
    return (value > 0) - (value < 0)


def walk_band(origin, direction, depth, mu):
    """Keys of one band, or None when the band is out of range."""
    near = [origin[c] + ((depth * direction[c] - mu * direction[c]) >> 16) for c in range(3)]
    far = [origin[c] + ((depth * direction[c] + mu * direction[c]) >> 16) for c in range(3)]
    q_near = [n >> 8 for n in near]
    q_far = [f >> 8 for f in far]
    b_near = [q >> 8 for q in q_near]
    b_far = [q >> 8 for q in q_far]
    for c in range(3):
        if not -2048 <= b_near[c] <= 2047 or not -2048 <= b_far[c] <= 2047:
            return None
        if abs(q_far[c] - q_near[c]) >= 1 << 15:
            return None
    delta = [q_far[c] - q_near[c] for c in range(3)]
    step = [sign(x) for x in delta]
    extent = [abs(x) if x != 0 else 1 for x in delta]
    first = []
    for c in range(3):
        if step[c] > 0:
            first.append(256 - (q_near[c] % 256))
        elif step[c] < 0:
            first.append(q_near[c] % 256)
        else:
            first.append(0)
    others = [(1, 2), (0, 2), (0, 1)]
    error = [first[c] * extent[others[c][0]] * extent[others[c][1]] for c in range(3)]
    increment = [256 * extent[others[c][0]] * extent[others[c][1]] for c in range(3)]
    current = list(b_near)
    keys = [tuple(current)]
    while current != b_far:
        axes = [c for c in range(3) if current[c] != b_far[c]]
        pick = min(axes, key=lambda c: (error[c], c))
        current[pick] += step[pick]
        error[pick] += increment[pick]
        assert error[pick] < 1 << 46
        keys.append(tuple(current))
    return keys


def pack_key(block):
    x, y, z = block
    return ((x & 0xFFF) << 24) | ((y & 0xFFF) << 12) | (z & 0xFFF)


def home_of(key):
    ux = ((key >> 24) & 0xFFF) ^ 0x800
    uy = ((key >> 12) & 0xFFF) ^ 0x800
    uz = (key & 0xFFF) ^ 0x800
    value = ((ux * HASH_P1) ^ (uy * HASH_P2) ^ (uz * HASH_P3)) & 0xFFFFFFFF
    return value >> 28


class Lane:
    """Registers, filter and outputs of one lane over a run."""

    def __init__(self):
        self.register = [0] * 16
        self.recent = []
        self.frames = []

    def configure(self, address, data):
        self.register[address] = data
        if address == CFG_START:
            self.recent = []
            self.frames.append({"bands": [], "sent": [], "drops": 0, "pixels": 0,
                                "zero": 0, "flags": set()})

    def beat(self, job):
        frame = self.frames[-1]
        pixels = job & ((1 << 128) - 1)
        u0 = (job >> 128) & 0x7FF
        row = (job >> 139) & 0x7FF
        reg = self.register
        matrix = [[signed32(reg[3 * c + j]) for j in range(3)] for c in range(3)]
        origin = [signed32(reg[9 + c]) for c in range(3)]
        mu = reg[12] & 0xFFFF
        for i in range(8):
            depth = (pixels >> (16 * i)) & 0xFFFF
            frame["pixels"] += 1
            if depth == 0:
                frame["zero"] += 1
                continue
            column = u0 + i
            direction = [wrap32(matrix[c][0] * column + matrix[c][1] * row + matrix[c][2])
                         for c in range(3)]
            keys = walk_band(origin, direction, depth, mu)
            if keys is None:
                frame["drops"] += 1
                continue
            packed = [pack_key(k) for k in keys]
            frame.setdefault("lead", i)
            frame["bands"].append(packed)
            for key in packed:
                if key in self.recent:
                    continue
                frame["sent"].append((home_of(key) << 36) | key)
                self.recent.append(key)
                if len(self.recent) > RECENT:
                    self.recent.pop(0)


# ============================================================================
# Stimulus
# ============================================================================
BLOCK = 40              # depth units per block along a ray of unit slope
SCALE = (1 << 32) // BLOCK


class Writer:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []

    def mode(self, key_min, key_max, job_delay, gap_percent):
        self.lines.append("W")
        self.lines.append(f"M {key_min} {key_max} {job_delay} {gap_percent}")

    def frame(self, matrix, origin, mu, flags=()):
        self.lines.append("W")
        for c in range(3):
            for j in range(3):
                self.lines.append(f"C {3 * c + j} {matrix[c][j] & 0xFFFFFFFF:08x}")
        for c in range(3):
            self.lines.append(f"C {9 + c} {origin[c] & 0xFFFFFFFF:08x}")
        self.lines.append(f"C 12 {mu & 0xFFFF:08x}")
        self.lines.append(f"C 13 {(240 << 16) | 320:08x}")
        for flag in flags:
            self.lines.append(f"T {flag}")
        self.lines.append(f"C 14 {len(self.lines) & 0xFFFF:08x}")

    def beat(self, row, u0, depths):
        pixels = 0
        for i, depth in enumerate(depths):
            pixels |= (depth & 0xFFFF) << (16 * i)
        job = (row << 139) | (u0 << 128) | pixels
        self.lines.append(f"J {job:038x}")

    def image(self, rows, columns, depth_of, shuffle=True):
        beats = [(v, u0) for v in range(rows) for u0 in range(0, columns, 8)]
        if shuffle:
            self.rng.shuffle(beats)
        for v, u0 in beats:
            self.beat(v, u0, [depth_of(u0 + i, v) for i in range(8)])


def camera(rng, slope=1.0):
    matrix = []
    for _ in range(3):
        per_pixel = int(SCALE * slope / 600)
        matrix.append([rng.randint(-per_pixel, per_pixel), rng.randint(-per_pixel, per_pixel),
                       rng.randint(-SCALE, SCALE)])
    return matrix


def generate(seed):
    rng = random.Random(seed)
    out = Writer(rng)

    # Random scenes, some depths zero
    out.mode(1, 1, 4, 0)
    for _ in range(3):
        matrix = camera(rng)
        origin = [rng.randint(-300 << 16, 300 << 16) for _ in range(3)]
        out.frame(matrix, origin, rng.randint(20, 300))
        out.image(4, 64, lambda u, v: 0 if rng.random() < 0.2 else rng.randint(1, 40000))

    # Single-block bands at full rate
    out.mode(0, 0, 4, 0)
    out.frame(camera(rng), [rng.randint(-100 << 16, 100 << 16) for _ in range(3)], 1,
              flags=["rate"])
    out.image(8, 64, lambda u, v: rng.randint(1000, 30000), shuffle=False)

    # Mixed bands at full rate with the filter busy
    out.frame(camera(rng), [0, 0, 0], 60, flags=["rate"])
    out.image(6, 40, lambda u, v: rng.randint(1, 20000))

    # Out-of-range bands: far blocks, and extents of 2^15 or more
    out.mode(1, 3, 5, 10)
    out.frame(camera(rng), [1900 << 16, -1900 << 16, 0], 100)
    out.image(2, 64, lambda u, v: rng.randint(1, 65535))
    out.frame(camera(rng), [0, 0, 0], 2600)
    out.image(2, 64, lambda u, v: rng.choice([rng.randint(1, 3000), rng.randint(30000, 65535)]))

    # Long bands
    out.frame(camera(rng), [rng.randint(-50 << 16, 50 << 16) for _ in range(3)], 2400)
    out.image(1, 32, lambda u, v: rng.randint(3000, 9000))

    # Extents just under 2^15 on every axis
    matrix = [[0, 7, SCALE], [0, -5, SCALE - 3 * 7919], [0, 3, -SCALE + 5 * 7919]]
    out.frame(matrix, [0, 0, 0], 2555)
    out.image(1, 16, lambda u, v: rng.randint(5000, 60000))

    # Bands along each axis
    for axis in range(3):
        matrix = [[0, 0, 0] for _ in range(3)]
        matrix[axis] = [rng.randint(-2000, 2000), rng.randint(-2000, 2000), SCALE * rng.choice([-1, 1])]
        origin = [rng.randint(-20 << 16, 20 << 16) for _ in range(3)]
        out.frame(matrix, origin, 400)
        out.image(1, 32, lambda u, v: 0 if rng.random() < 0.1 else rng.randint(1, 20000))

    # Diagonal bands with exact ties on every axis
    for direction in (1, -1):
        value = direction * SCALE
        matrix = [[0, 0, value] for _ in range(3)]
        start = rng.randint(-10, 10) << 16
        out.frame(matrix, [start, start, start], 300)
        out.image(1, 16, lambda u, v: rng.randint(1, 20000) & ~0xFF)
    matrix = [[0, 0, SCALE], [0, 0, -SCALE], [0, 0, SCALE]]
    out.frame(matrix, [0, 0, 0], 200)
    out.image(1, 16, lambda u, v: rng.randint(1, 20000))

    # Direction wraps at 32 bits within a beat
    matrix = [[1 << 28, 3, (1 << 31) - (1 << 28) + 5],
              [-(1 << 28), 5, -(1 << 31) + (1 << 28) - 5],
              [1 << 27, 0, 0]]
    out.frame(matrix, [0, 0, 0], 30)
    out.image(2, 32, lambda u, v: rng.randint(1, 1500))
    matrix = [[rng.randint(-(1 << 31), (1 << 31) - 1) for _ in range(3)] for _ in range(3)]
    out.frame(matrix, [0, 0, 0], 30)
    out.image(4, 64, lambda u, v: rng.randint(1, 3000))

    # Repeats across bands, then the same frame again
    matrix = [[0, 0, SCALE // 3], [0, 0, SCALE // 5], [0, 0, -SCALE // 4]]
    for _ in range(2):
        out.frame(matrix, [5 << 16, 7 << 16, 9 << 16], 90)
        out.image(2, 16, lambda u, v: 2000 + 10 * ((u * 7 + v) % 9), shuffle=False)

    # Key back-pressure
    out.mode(1, 40, 9, 30)
    out.frame(camera(rng), [rng.randint(-100 << 16, 100 << 16) for _ in range(3)], 150)
    out.image(4, 48, lambda u, v: 0 if rng.random() < 0.1 else rng.randint(1, 30000))
    out.mode(0, 0, 3, 0)
    out.frame(camera(rng), [0, 0, 0], 120)
    out.image(2, 48, lambda u, v: rng.randint(1, 30000))

    out.lines.append("W")
    out.lines.append("E")
    return out.lines


# ============================================================================
# Directed cases of the speed-grade review (findings V1 to V10)
# ============================================================================
# The bench writes M, not Rs. The review assumes fx = fy = 16 and
# cx = cy = 0, so inv_fx = inv_fy = 2^24 and M = Rs (spec section 4): its
# Rs values are written here as M unchanged. Origins are Q15.16 words.
# Adapted: the review's record set and bands dropped field of a frame are the
# lane's walked and sent keys and its band_drop count here, and its 38 + i
# record latency at the top is the lane's own latency below.
# Lone-beat latency at the lane's job input (spec 5.2 gives cycles 16 and 18
# at the slice's pin, whose input register the lane bench does not have)
LONE_WALK = 15          # job to first DDA key, pixel 0
LONE_PORT = 2           # DDA key to kout_valid


def column(x=(0, 0, 0), y=(0, 0, 0), z=(0, 0, 0)):
    """M rows per axis as (M[c][0], M[c][1], M[c][2])."""
    return [list(x), list(y), list(z)]


def band_of(matrix, origin, mu, u, v, depth):
    """Reference band of one pixel, or None when it is dropped."""
    direction = [wrap32(matrix[c][0] * u + matrix[c][1] * v + matrix[c][2]) for c in range(3)]
    return walk_band([wrap32(o) for o in origin], direction, depth, mu)


def agree(label, matrix, origin, mu, u, v, depth, stated):
    """Check a result stated in the review against the reference."""
    got = band_of(matrix, origin, mu, u, v, depth)
    if got != stated:
        raise SystemExit(f"{label}: the reference gives {got}, the review states {stated}")


def run_x(first, last):
    step = 1 if last >= first else -1
    return [(x, 0, 0) for x in range(first, last + step, step)]


def generate_directed():
    out = Writer(random.Random(92))

    def case(label, matrix, origin, mu, beats, flags=(), settle=False):
        out.frame(matrix, origin, mu, flags=[f"case={label}"] + list(flags))
        if settle:
            # Lane idle with mu * M[c][0] formed; the first W passes before idle falls
            out.lines += ["W", "W"]
        for row, u0, depths in beats:
            out.beat(row, u0, depths)

    # F1, F10: lone beat, only pixel i has a band (x = 0 to 8i)
    out.mode(1, 1, 4, 0)
    lone = column(x=(1 << 20, 0, 0))
    for i in range(8):
        agree(f"F1 pixel {i}", lone, [0, 0, 0], 0x4000, i, 0, 0x4000, run_x(0, 8 * i))
        depths = [0x4000 if k == i else 0 for k in range(8)]
        case(f"F1.F10.lone.pixel{i}", lone, [0, 0, 0], 0x4000, [(0, 0, depths)],
             flags=["lone"], settle=True)

    # F2: base and sum widths, band dropped
    wide = column(x=(0, 0, 0x7FFFFFFF))
    agree("F2", wide, [0x7FFF0000, 0, 0], 0xFFFF, 0, 0, 1, None)
    case("F2.width.review", wide, [0x7FFF0000, 0, 0], 0xFFFF, [(0, 0, [1, 0, 0, 0, 0, 0, 0, 0])])
    for o_x in (0x7FFFFFFF, 0x80000000):
        for d_x in (0x7FFFFFFF, 0x80000000):
            extreme = column(x=(0, 0, d_x))
            for depth in (0xFFFF, 1, 0x8000):
                agree("F2 extremes", extreme, [o_x, 0, 0], 0xFFFF, 0, 0, depth, None)
            case(f"F2.width.o{o_x:08x}.dir{d_x:08x}", extreme, [o_x, 0, 0], 0xFFFF,
                 [(0, 0, [0xFFFF, 1, 0x8000, 0xFFFF, 0xFFFF, 1, 0x8000, 0xFFFF])])
    # F2, F4: terms near 2^47 that cancel back into range (added case)
    case("F2.F4.cancel.up", column(x=(0, 0, 0x7FFFFFFF)), [0x80000000, 0, 0], 1,
         [(0, 0, [0xFFFF, 0xFFFE, 0xFFF0, 0xFF00, 0xFFFF, 0xFFFF, 0xFFFE, 0xFFFF])])
    case("F2.F4.cancel.down", column(x=(0, 0, 0x80000000)), [0x7FFFFFFF, 0, 0], 1,
         [(0, 0, [0xFFFF, 0xFFFE, 0xFFF0, 0xFF00, 0xFFFF, 0xFFFF, 0xFFFE, 0xFFFF])])

    # F3: carry from sum bits [23:0] into q (q = 256, x = 1)
    carry = column(x=(0, 0, 0x00FFFFFF))
    agree("F3", carry, [0xEF01, 0, 0], 0, 0, 0, 0x11, [(1, 0, 0)])
    case("F3.carry.review", carry, [0xEF01, 0, 0], 0,
         [(0, 0, [0x11, 0x10, 0x12, 0x11, 0xFFFF, 0x8000, 0x01, 0x11])])
    case("F3.carry.axes", column(x=(0, 0, 0x00FFFFFF), y=(0, 0, 0x00FFFFFF), z=(0, 0, -0x00FFFFFF)),
         [0xEF01, 0xEF00, -0xEF01], 0, [(0, 0, [0x11, 0x10, 0x12, 0x11, 0xFFFF, 0x8000, 0x01, 0x11])])
    rng = random.Random(92)
    for _ in range(2):
        matrix = [[rng.randint(-(1 << 16), 1 << 16), rng.randint(-(1 << 16), 1 << 16),
                   rng.randint(-(1 << 23), 1 << 23)] for _ in range(3)]
        origin = [rng.randint(-(100 << 16), 100 << 16) for _ in range(3)]
        case("F3.F4.random", matrix, origin, rng.randint(0, 0x3FF),
             [(v, u0, [rng.randint(1, 0xFFFF) for _ in range(8)]) for v in range(2) for u0 in (0, 8, 16, 24)])

    # F4: unsigned depth slices, signed dir
    agree("F4 d[15]", column(x=(0, 0, 0x10000)), [0, 0, 0], 0, 0, 0, 0xF000, [(0, 0, 0)])
    agree("F4 dir < 0", column(x=(0, 0, 0xFFFF0000)), [0, 0, 0], 0, 0, 0, 0x10, [(-1, 0, 0)])
    case("F4.slice.review.high", column(x=(0, 0, 0x10000)), [0, 0, 0], 0,
         [(0, 0, [0xF000, 0, 0, 0, 0, 0, 0, 0])])
    case("F4.slice.review.negative", column(x=(0, 0, 0xFFFF0000)), [0, 0, 0], 0,
         [(0, 0, [0x10, 0, 0, 0, 0, 0, 0, 0])])
    # Full 16-bit depth range, dir of both signs: x = d >> 8, y mirrored
    slices = [0x8000, 0xFFFF, 0xF000, 0x7FFF, 0x8001, 0x0FFF, 0xC3A5, 0x1000]
    both = column(x=(0, 0, 1 << 24), y=(0, 0, -(1 << 24)), z=(0, 0, 0x10000))
    case("F4.slice.range", both, [0, 0, 0], 0, [(0, 0, slices)])
    case("F4.slice.range.mu", both, [0, 0, 0], 0x0123, [(0, 0, slices), (0, 0, slices[::-1])])
    # dir = -2^31 against o = 32767.5 blocks: bands at x = 0 up to 2047, then dropped
    edge = [0xFFFF, 0xFFF0, 0xFF00, 0xF800, 0xF001, 0xF000, 0xEFFF, 0x8000]
    case("F4.slice.dir-min", column(x=(0, 0, 0x80000000)), [0x7FFF8000, 0, 0], 0, [(0, 0, edge)])
    case("F4.slice.dir-max", column(x=(0, 0, 0x7FFFFFFF)), [0x80000000, 0, 0], 0, [(0, 0, edge)])

    # F5, F10: dir wraps at 32 bits inside the beat, upwards and downwards
    up = column(x=(0x40, 0, 0x7FFFFF00))
    down = column(x=(-0x40, 0, 0x80000100))
    for u in range(8):
        agree(f"F5 pixel {u}", up, [0, 0, 0], 4, u, 0, 4, run_x(0, 3) if u < 4 else run_x(0, -4))
    gaps = [[0, 4] * 4, [4, 0] * 4] + [[0 if k == j else 4 for k in range(8)] for j in range(1, 8)]
    case("F5.F10.wrap.up", up, [0, 0, 0], 4, [(0, 0, [4] * 8)] + [(0, 0, g) for g in gaps])
    case("F5.F10.wrap.down", down, [0, 0, 0], 4, [(0, 0, [4] * 8)] + [(0, 0, g) for g in gaps])
    # x wraps upwards at u + v = 8, y downwards at u + v = 9: rows 0 to 9 put
    # both wraps at every pixel boundary of the beat, pixel 0 to 1 included
    sweep = column(x=(0x40, 0x40, 0x7FFFFE00), y=(-0x40, -0x40, 0x80000200))
    case("F5.wrap.sweep", sweep, [0, 0, 0], 4, [(v, 0, [4] * 8) for v in range(10)])
    case("F5.wrap.sweep.mu100", sweep, [0, 0, 0], 100, [(v, 0, [100] * 8) for v in range(10)])

    # F6: three-way tie at every step
    tie = column(x=(0, 0, 1 << 24), y=(0, 0, 1 << 24), z=(0, 0, 1 << 24))
    agree("F6", tie, [5 << 16, 7 << 16, -3 << 16], 256, 0, 0, 256,
          [(5, 7, -3), (6, 7, -3), (6, 8, -3), (6, 8, -2), (7, 8, -2), (7, 9, -2), (7, 9, -1)])
    case("F6.tie.review", tie, [5 << 16, 7 << 16, -3 << 16], 256, [(0, 0, [256, 0, 0, 0, 0, 0, 0, 0])])
    # Ties with f[3:0] != 0: x and y share fraction and D, z differs
    part = column(x=(0, 0, 1 << 24), y=(0, 0, 1 << 24), z=(0, 0, 1 << 23))
    spread = [256, 300, 517, 1000, 77, 2049, 4000, 333]
    case("F6.tie.fraction", part, [(5 << 16) + 0x0500, (7 << 16) + 0x0500, (-3 << 16) + 0x0A00], 256,
         [(0, 0, spread)])
    case("F6.tie.fraction.down", [[-m for m in row] for row in part],
         [(5 << 16) + 0x0530, (7 << 16) + 0x0530, (-3 << 16) + 0x0A00], 256, [(0, 0, spread)])

    # F7: f = 256 needs f[8]
    agree("F7", tie, [0, 0x8000, 0], 256, 0, 0, 256,
          [(0, 0, 0), (0, 1, 0), (1, 1, 0), (1, 1, 1), (1, 2, 1), (2, 2, 1), (2, 2, 2)])
    case("F7.f256.review", tie, [0, 0x8000, 0], 256, [(0, 0, [256, 0, 0, 0, 0, 0, 0, 0])])
    # D = 32,767 on x with f = 256 on y (pixel 0), |qf - qn| = 32,768 dropped (pixel 1 on)
    widest = column(x=(0x8000, 0, 0x3FFF8000), y=(0, 0, 1 << 24))
    kept = band_of(widest, [0, 0, 0], 0x100, 0, 0, 0x100)
    if kept is None or kept[-1] != (127, 2, 0):
        raise SystemExit(f"F7 D = 32767: the reference ends at {kept and kept[-1]}, not at (127, 2, 0)")
    agree("F7 2^15", widest, [0, 0, 0], 0x100, 1, 0, 0x100, None)
    case("F7.f256.widest", widest, [0, 0, 0], 0x100, [(0, 0, [0x100] * 8)])
    case("F7.f256.widest.down", [[-m for m in row] for row in widest], [0, 0, 0], 0x100,
         [(0, 0, [0x100] * 8)])

    # F8, F9: multi-key bands on every pixel, two beats to the one lane
    # Adapted: the bench has one lane, so beats k and k + 4 of the review are
    # two beats sent back to back; the second waits in the job buffer. F8 is
    # a timing finding: only one key per cycle across the bands is checked.
    out.mode(0, 0, 1, 0)
    for i in range(8):
        agree(f"F9 pixel {i}", lone, [0, 0, 0], 0x4000, i, 0, 0x4000, run_x(0, 8 * i))
    case("F8.F9.stall.rate", lone, [0, 0, 0], 0x4000,
         [(0, 0, [0x4000] * 8), (0, 8, [0x4000] * 8)], flags=["rate"], settle=True)
    skew = column(x=(1 << 20, 0, 0), y=(-(1 << 19), 0, 1 << 22))
    out.mode(1, 40, 9, 30)
    case("F9.stall.backpressure", skew, [0, 0, 0], 0x4000,
         [(0, 0, [0x4000] * 8), (0, 8, [0x4000] * 8), (1, 0, [0x4000] * 8)])
    out.mode(0, 0, 1, 0)
    case("F9.F10.stall.mixed", skew, [0, 0, 0], 0x4000,
         [(0, 0, [0x4000, 1, 0x4000, 0x2000, 1, 0x6000, 0, 0x4000]),
          (0, 8, [0x6000, 0, 0x4000, 1, 0x4000, 0x2000, 0x4000, 1])])

    out.lines.append("W")
    out.lines.append("E")
    return out.lines


# ============================================================================
# Checker
# ============================================================================
def reference(lines):
    lane = Lane()
    flags = set()
    for line in lines:
        word = line.split()
        if word[0] == "C":
            lane.configure(int(word[1]), int(word[2], 16))
            if int(word[1]) == CFG_START:
                lane.frames[-1]["flags"] = flags
                flags = set()
        elif word[0] == "T":
            flags.add(word[1])
        elif word[0] == "J":
            lane.beat(int(word[1], 16))
    return lane.frames


def parse_log(lines):
    frames = []
    errors = []
    finished = False
    for line in lines:
        word = line.split()
        if not word:
            continue
        if word[0] == "F":
            frames.append({"raw": [], "sent": [], "drops": 0, "jobs": []})
        elif word[0] == "R":
            frames[-1]["raw"].append((int(word[1]), int(word[2], 16), int(word[3])))
        elif word[0] == "K":
            frames[-1]["sent"].append((int(word[1]), int(word[2], 16)))
        elif word[0] == "D":
            frames[-1]["drops"] += 1
        elif word[0] == "J":
            frames[-1]["jobs"].append(int(word[1]))
        elif word[0] == "X":
            errors.append(line.strip())
        elif word[0] == "END":
            finished = True
        else:
            raise SystemExit(f"unparsed log line: {line.strip()}")
    return frames, errors, finished


def check(stimulus_path, log_path):
    with open(stimulus_path) as handle:
        expected = reference([ln for ln in handle.read().splitlines() if ln.strip()])
    with open(log_path) as handle:
        observed, errors, finished = parse_log(handle.read().splitlines())

    failures = list(errors)
    if not finished:
        failures.append("the bench did not reach the end of the stimulus")
    if len(observed) != len(expected):
        failures.append(f"{len(observed)} frames seen, {len(expected)} expected")

    totals = {"bands": 0, "keys": 0, "sent": 0, "drops": 0}
    latencies = []
    cases = []
    for number, (want, got) in enumerate(zip(expected, observed)):
        before = len(failures)
        bands = []
        current = []
        for _, key, last in got["raw"]:
            current.append(key)
            if last:
                bands.append(current)
                current = []
        if current:
            failures.append(f"frame {number}: walk ended inside a band")
        if bands != want["bands"]:
            for index, (a, b) in enumerate(zip(bands, want["bands"])):
                if a != b:
                    failures.append(f"frame {number} band {index}: walked {[hex(k) for k in a[:6]]}, "
                                    f"expected {[hex(k) for k in b[:6]]}")
                    break
            else:
                failures.append(f"frame {number}: {len(bands)} bands walked, {len(want['bands'])} expected")
        sent = [data for _, data in got["sent"]]
        if sent != want["sent"]:
            failures.append(f"frame {number}: sent keys differ ({len(sent)} seen, {len(want['sent'])} expected)")
        if {d & ((1 << 36) - 1) for d in sent} != {k for b in want["bands"] for k in b}:
            failures.append(f"frame {number}: set of sent keys differs from the set walked")
        if got["drops"] != want["drops"]:
            failures.append(f"frame {number}: {got['drops']} bands dropped, {want['drops']} expected")
        if "rate" in want["flags"]:
            if want["zero"] or want["drops"]:
                failures.append(f"frame {number}: rate frame has empty or dropped pixels")
            cycles = [c for c, _, _ in got["raw"]]
            if cycles and cycles[-1] - cycles[0] + 1 != len(cycles):
                gaps = sum(1 for a, b in zip(cycles, cycles[1:]) if b != a + 1)
                failures.append(f"frame {number}: {len(cycles)} keys took {cycles[-1] - cycles[0] + 1} "
                                f"cycles ({gaps} gaps)")
            if cycles:
                print(f"rate frame {number}: {want['pixels']} pixels, {len(cycles)} keys walked in "
                      f"{cycles[-1] - cycles[0] + 1} cycles")
        if got["jobs"] and got["raw"] and got["sent"]:
            latencies.append((got["raw"][0][0] - got["jobs"][0], got["sent"][0][0] - got["jobs"][0]))
        if "lone" in want["flags"]:
            if len(got["jobs"]) != 1 or not got["raw"] or not got["sent"] or "lead" not in want:
                failures.append(f"frame {number}: lone beat without a job, a band or a key")
            else:
                walked = got["raw"][0][0] - got["jobs"][0]
                sent = got["sent"][0][0] - got["jobs"][0]
                if (walked, sent) != (LONE_WALK + want["lead"], LONE_WALK + LONE_PORT + want["lead"]):
                    failures.append(f"frame {number}: lone beat at pixel {want['lead']} took {walked} cycles "
                                    f"to the walk and {sent} to the key port, expected "
                                    f"{LONE_WALK + want['lead']} and {LONE_WALK + LONE_PORT + want['lead']}")
        totals["bands"] += len(want["bands"])
        totals["keys"] += sum(len(b) for b in want["bands"])
        totals["sent"] += len(want["sent"])
        totals["drops"] += want["drops"]
        longest = max((len(b) for b in want["bands"]), default=0)
        ties = sum(1 for b in want["bands"] if len(b) > 3)
        print(f"frame {number:2d}: {len(want['bands']):4d} bands, {sum(len(b) for b in want['bands']):5d} "
              f"keys walked, {len(want['sent']):5d} sent, {want['drops']:3d} dropped, "
              f"longest band {longest}, bands over 3 blocks {ties}")
        label = [flag[5:] for flag in sorted(want["flags"]) if flag.startswith("case=")]
        if label:
            cases.append((number, label[0], len(failures) == before))

    print(f"total: {totals['bands']} bands, {totals['keys']} keys walked, {totals['sent']} sent, "
          f"{totals['drops']} dropped")
    if latencies:
        walked, sent = min(latencies)
        print(f"first job to first key: {walked} cycles to the walk, {sent} cycles to the key port")
    for number, label, passed in cases:
        print(f"case frame {number:2d} {label:40s} {'pass' if passed else 'FAIL'}")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    print("PASS" if not failures else f"FAILED ({len(failures)} failures)")
    return 0 if not failures else 1


def main(argv):
    if len(argv) == 4 and argv[1] == "gen":
        lines = generate(int(argv[2]))
        with open(argv[3], "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return 0
    if len(argv) == 3 and argv[1] == "gen-directed":
        lines = generate_directed()
        with open(argv[2], "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return 0
    if len(argv) == 4 and argv[1] == "check":
        return check(argv[2], argv[3])
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
