#!/usr/bin/env python3
# ============================================================================
# generate.py : stimulus and expected records of the bench runs
# ============================================================================
"""Write the stimulus and expected files of every bench run.

Usage: python3 tests/cases/generate.py [--out DIR] [CASE ...]

Each case NAME gives NAME_stim.hex (one intake beat or bench command per
line) and NAME_expect.hex (frames with their keys, from the reference model).
A slice case, named slice/NAME, gives the same two files in slice/ for the
bench of vba_slice. The measuring case stamps is written only when named.
"""

import argparse
import math
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import vba_model as vm  # noqa: E402

GENERATOR = "tests/cases/generate.py"
LANES = 1

# ----------------------------------------------------------------------------
# Line formats
# ----------------------------------------------------------------------------

STIM_BEAT = 0x0
STIM_WAIT = 0x1
STIM_RESET = 0x2
STIM_PROBE = 0x3
STIM_END = 0xF

EXPECT_FRAME = 0x1
EXPECT_TOTALS = 0x2
EXPECT_KEY = 0x3
EXPECT_FIGURE = 0x4
EXPECT_END = 0xF

FIGURE_PIXELS = 0
FIGURE_WALKED_KEYS = 1
FIGURE_BANDS = 2
FIGURE_LISTED = 3
FIGURE_SENT_L1 = 4
FIGURE_SENT_L2 = 5
FIGURE_SENT_L3 = 6


def stim_line(kind, tuser=0, tlast=0, data=0):
    return f"{(kind << 140) | (tuser << 129) | (tlast << 128) | data:036x}"


def expect_line(value):
    return f"{value:032x}"


# ----------------------------------------------------------------------------
# Cameras and scenes
# ----------------------------------------------------------------------------

def rotation(yaw_deg, pitch_deg):
    """Columns: image right, image down, optical axis (world z is up)."""
    yaw = math.radians(yaw_deg)
    pitch = math.radians(pitch_deg)
    forward = (math.cos(yaw) * math.cos(pitch), math.sin(yaw) * math.cos(pitch), -math.sin(pitch))
    right = (math.sin(yaw), -math.cos(yaw), 0.0)
    down = (forward[1] * right[2] - forward[2] * right[1],
            forward[2] * right[0] - forward[0] * right[2],
            forward[0] * right[1] - forward[1] * right[0])
    return [[right[c], down[c], forward[c]] for c in range(3)]


class Camera:
    def __init__(self, width, height, focal, yaw, pitch, centre_blocks, du_per_block, mu,
                 principal=None, focal_field=None):
        self.width = width
        self.height = height
        self.focal = focal
        self.rot = rotation(yaw, pitch)
        self.centre = centre_blocks
        self.du_per_block = du_per_block
        self.mu = mu
        cx, cy = principal if principal else (width / 2, height / 2)
        self.cx_field = round(cx * 16)
        self.cy_field = round(cy * 16)
        self.f_field = focal_field if focal_field is not None else round(focal * 16)

    def words(self, frame_number, clear=False):
        scale = (1 << 32) / self.du_per_block
        rs = [[round(self.rot[c][j] * scale) for j in range(3)] for c in range(3)]
        origin = [round(p * 65536) for p in self.centre]
        return vm.encode_config(frame_number, clear, self.width, self.height, self.mu,
                                self.f_field, self.f_field, self.cx_field, self.cy_field, rs, origin)

    def config(self, frame_number=0):
        return vm.decode_config(self.words(frame_number))

    def ray(self, u, v):
        """World direction per depth unit, in depth units."""
        f = self.f_field / 16
        a = (u - self.cx_field / 16) / f
        b = (v - self.cy_field / 16) / f
        return [self.rot[c][0] * a + self.rot[c][1] * b + self.rot[c][2] for c in range(3)]


def render_box(camera, low, high, noise=0, rng=None):
    """Depth image (row-major) of the inside of a box given in blocks."""
    origin = [p * camera.du_per_block for p in camera.centre]
    lo = [p * camera.du_per_block for p in low]
    hi = [p * camera.du_per_block for p in high]
    image = []
    for v in range(camera.height):
        for u in range(camera.width):
            ray = camera.ray(u, v)
            best = None
            for c in range(3):
                if ray[c] > 1e-9:
                    t = (hi[c] - origin[c]) / ray[c]
                elif ray[c] < -1e-9:
                    t = (lo[c] - origin[c]) / ray[c]
                else:
                    continue
                if t > 0 and (best is None or t < best):
                    best = t
            depth = 0 if best is None else int(round(best))
            if noise and depth:
                depth += rng.randint(-noise, noise)
            image.append(depth if 0 < depth <= 0xFFFF else 0)
    return image


def depth_beats(image):
    beats = []
    for k in range(len(image) // 8):
        data = 0
        for i in range(8):
            data |= (image[8 * k + i] & 0xFFFF) << (16 * i)
        beats.append(data)
    return beats


# ----------------------------------------------------------------------------
# Hash-directed images
# ----------------------------------------------------------------------------

def bucket_id(key):
    return vm.key_hash(key) >> 20


def centre_block(camera, u, v, depth, cfg):
    direction = vm.ray_direction(cfg, u, v)
    return [(cfg.origin[c] + ((depth * direction[c]) >> 16)) >> 16 for c in range(3)]


def find_depth(camera, cfg, u, v, targets, taken, rng, dmin, dmax, step):
    """A depth whose band reaches a new key of one of the target buckets."""
    start = rng.randrange(dmin, dmax)
    for depth in list(range(start, dmax, step)) + list(range(dmin, start, step)):
        block = centre_block(camera, u, v, depth, cfg)
        if any(not vm.COORD_MIN <= b <= vm.COORD_MAX for b in block):
            continue
        if bucket_id(vm.pack_key(*block)) not in targets:
            continue
        for trial in range(depth - step, depth + step + 1):
            band = vm.band_of_pixel(cfg, u, v, trial, strict=True)
            if band.dropped:
                continue
            fresh = [k for k in band.keys if bucket_id(k) in targets and k not in taken]
            if fresh:
                return trial, fresh
    return None, []


def bucket_target(slice_index, subbank, bucket):
    return (slice_index << 10) | (subbank << 8) | bucket


# ----------------------------------------------------------------------------
# Stream builder
# ----------------------------------------------------------------------------

class Stream:
    """Events of one run: sent beats, model-only beats and bench commands."""

    def __init__(self, strict=True):
        self.events = []
        self.strict = strict
        self.arrivals = {}
        self.budgeted = {}
        self.rotation = set()

    def packet(self, beats, tuser, send=True):
        for i, data in enumerate(beats):
            kind = "beat" if send else "ghost"
            self.events.append((kind, tuser if i == 0 else 0, int(i == len(beats) - 1), data))

    def configuration(self, camera, frame_number, clear=False, beats=None):
        words = camera.words(frame_number, clear)
        self.raw_configuration(words, beats)

    def raw_configuration(self, words, beats=None):
        packet = vm.beats_of_words(words)
        if beats is not None:
            packet = (packet + [0] * beats)[:beats]
        self.packet(packet, 1)

    def depth(self, image, beats=None, send_first=None):
        packet = depth_beats(image)
        if beats is not None:
            packet = (packet + [0] * beats)[:beats]
        if send_first is None:
            self.packet(packet, 0)
            return
        for i, data in enumerate(packet):
            kind = "beat" if i < send_first else "ghost"
            self.events.append((kind, 0, int(i == len(packet) - 1), data))

    def wait(self, idle=0, frames=None):
        """Idle cycles after the given number of frames (default: all so far) has ended."""
        self.events.append(("wait", idle, frames))

    def reset(self, cycles, at_release=False):
        self.events.append(("reset", cycles, at_release))

    def probe(self):
        self.events.append(("probe",))


def run_model(stream):
    """Stimulus lines, expected frames and model figures of a stream."""
    frames = []
    stim = []
    model = vm.Allocator(strict=stream.strict)
    closed = 0
    for event in stream.events:
        kind = event[0]
        if kind in ("beat", "ghost"):
            _, tuser, tlast, data = event
            if kind == "beat":
                stim.append(stim_line(STIM_BEAT, tuser, tlast, data))
            model.beat(tuser, tlast, data)
            frames.extend(model.frames[closed:])
            closed = len(model.frames)
        elif kind == "wait":
            count = len(frames) if event[2] is None else event[2]
            stim.append(stim_line(STIM_WAIT, data=(count << 32) | event[1]))
        elif kind == "reset":
            model.reset()
            closed = 0
            stim.append(stim_line(STIM_RESET, data=(int(event[2]) << 64) | (len(frames) << 32)
                                  | event[1]))
        elif kind == "probe":
            stim.append(stim_line(STIM_PROBE))
    stim.append(stim_line(STIM_END))

    figures = {
        FIGURE_PIXELS: sum(f.pixels for f in frames),
        FIGURE_WALKED_KEYS: sum(f.walked_keys for f in frames),
        FIGURE_BANDS: sum(f.bands_walked for f in frames),
        FIGURE_LISTED: sum(f.listed for f in frames),
    }
    for ident, lanes in ((FIGURE_SENT_L1, 4), (FIGURE_SENT_L2, 8), (FIGURE_SENT_L3, 12)):
        figures[ident] = sum(vm.lane_filter_survivors(f.beat_keys, lanes) for f in frames)
    return frames, stim, figures


def walk_budget(frame, percent, lanes=4):
    """Cycles allowed from the previous end-of-frame record to this one.

    A lane walks at most one key per cycle. The design needs about 1.3
    cycles per key and lane on the frames of repeated bands, and more than
    1.5 when the loaded sub-bank's filter stops dropping repeats, so the
    budget is 1.45 (percent = 145). The 400 cycles cover the configuration
    and the drain.
    """
    return 400 + (percent * frame.walked_keys + 100 * lanes - 1) // (100 * lanes)


def expect_lines(frames, figures, stream):
    """Arrivals, budgets and rotation frames are looked up by frame number,
    so a case that sets them uses each of those numbers once."""
    lines = []
    for ident, value in sorted(figures.items()):
        lines.append(expect_line((EXPECT_FIGURE << 124) | (ident << 116) | value))
    for frame in frames:
        keys = sorted(frame.outcome)
        arrivals = stream.arrivals.get(frame.number, {})
        percent = stream.budgeted.get(frame.number)
        budget = walk_budget(frame, percent) if percent else 0
        groups = {}
        lead = 0
        if frame.number in stream.rotation:
            if set(frame.outcome.values()) != {vm.INSERT}:
                raise SystemExit(f"frame {frame.number}: the lane rule needs new keys only")
            groups = vm.rotation_groups(frame.beat_keys, 4 * LANES)
            lead = vm.ROTATION_LEAD
        header = ((EXPECT_FRAME << 124) | (frame.exhausted << 120) | (int(frame.clear) << 119)
                  | (lead << 112) | (len(keys) << 96) | (budget << 64) | frame.end_record())
        lines.append(expect_line(header))
        totals = EXPECT_TOTALS << 124
        for s in range(vm.SLICES):
            totals |= frame.inserts[s] << (16 * s)
            totals |= frame.pool_after[s] << (64 + 10 * s)
        lines.append(expect_line(totals))
        for key in keys:
            group = groups[key] + 1 if key in groups else 0
            lines.append(expect_line((EXPECT_KEY << 124) | (group << 64) | (arrivals.get(key, 0) << 48)
                                     | (frame.outcome[key] << 36) | key))
    lines.append(expect_line((EXPECT_END << 124) | len(frames)))
    return lines


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def plane_camera(step, width=128, height=32, mu=40):
    return Camera(width, height, focal=200, yaw=4.0 * step, pitch=24.0,
                  centre_blocks=[0.6 * step, 0.25 * step, 0.0], du_per_block=80, mu=mu)


# Walls off the block grid, so that a band does not always straddle a boundary
PLANE_BOX = ([-20.37, -40.41, -15.63], [39.71, 40.29, 30.45])


def case_workload(rng):
    stream = Stream()
    for step in range(6):
        camera = plane_camera(step)
        stream.configuration(camera, 100 + step)
        stream.depth(render_box(camera, *PLANE_BOX))
    return stream


def case_backpressure(rng):
    stream = Stream()
    for step in range(4):
        camera = plane_camera(step, width=64, height=16)
        stream.configuration(camera, 200 + step)
        stream.depth(render_box(camera, *PLANE_BOX, noise=30, rng=rng))
    return stream


ROOM_BOX = ([-28.37, -28.37, -12.29], [28.37, 28.37, 12.29])


def case_origin(rng):
    stream = Stream()
    views = [(yaw, 0) for yaw in range(0, 360, 90)] + [(30, 65), (210, -65)]
    for number, (yaw, pitch) in enumerate(views):
        camera = Camera(64, 16, focal=40, yaw=yaw, pitch=pitch, centre_blocks=[0.0, 0.0, 0.0],
                        du_per_block=80, mu=60)
        stream.configuration(camera, 300 + number)
        stream.depth(render_box(camera, *ROOM_BOX))
    return stream


def small_plane(step=0, width=64, height=8, mu=30, focal=120):
    return Camera(width, height, focal=focal, yaw=10.0 + 7 * step, pitch=30.0,
                  centre_blocks=[1.0 + step, -2.0, 3.5], du_per_block=80, mu=mu)


def holes(image, rng, fraction):
    return [0 if rng.random() < fraction else d for d in image]


def case_packets(rng):
    stream = Stream()
    camera = small_plane()
    image = holes(render_box(camera, *PLANE_BOX), rng, 0.15)

    # depth packet without configuration
    stream.depth(image)

    # normal frame, then a dropped image
    stream.configuration(camera, 10)
    stream.depth(image)
    stream.configuration(camera, 11)
    stream.configuration(camera, 12)
    stream.depth(image)

    # repeated frame number without clear
    stream.configuration(camera, 12)
    stream.depth(image)

    # short and long depth packets
    moved = small_plane(1)
    moved_image = holes(render_box(moved, *PLANE_BOX), rng, 0.1)
    stream.configuration(moved, 13)
    stream.depth(moved_image, beats=40)
    stream.configuration(moved, 14)
    stream.depth(moved_image, beats=len(moved_image) // 8 + 5)

    # configurations of the wrong length
    third = small_plane(2)
    stream.configuration(third, 15, beats=6)
    stream.depth(render_box(third, *PLANE_BOX))
    stream.configuration(third, 16, beats=3)
    stream.configuration(third, 17)
    stream.depth(render_box(third, *PLANE_BOX))

    # two depth packets with no open frame
    stream.configuration(camera, 18)
    stream.depth(image)
    stream.depth(image)
    stream.depth(moved_image)

    # holes and bands out of range
    far = Camera(64, 8, focal=40, yaw=-20.0, pitch=5.0, centre_blocks=[1500.0, 0.0, 0.0],
                 du_per_block=40, mu=40)
    far_image = []
    for index in range(64 * 8):
        if index % 5 == 0:
            far_image.append(0)
        elif index % 3 == 0:
            far_image.append(60000 + index)
        else:
            far_image.append(200 + 3 * index)
    stream.configuration(far, 19)
    stream.depth(far_image)

    # span rule and saturation of the dropped count
    wide = small_plane(3, mu=40000)
    stream.configuration(wide, 20)
    stream.depth(render_box(wide, *PLANE_BOX))

    # focal length below one pixel and fractional principal point
    blunt = Camera(16, 4, focal=1, yaw=45.0, pitch=-10.0, centre_blocks=[-3.25, 7.5, 0.125],
                   du_per_block=400, mu=3, principal=(7.3125, 1.5625), focal_field=5)
    blunt_image = [0 if i % 7 == 0 else 150 + (i * 37) % 900 for i in range(16 * 4)]
    stream.configuration(blunt, 21)
    stream.depth(blunt_image)

    # lone beat after the pipeline has drained
    lone = Camera(8, 1, focal=8, yaw=0.0, pitch=0.0, centre_blocks=[0.5, 0.5, 0.5],
                  du_per_block=80, mu=10)
    stream.configuration(lone, 22)
    stream.wait(400)
    stream.probe()
    stream.depth([0, 0, 0, 400, 0, 0, 0, 0])
    stream.wait(0)

    # an empty row, then a clear with a known image
    stream.configuration(lone, 23)
    stream.depth([0] * 8)
    stream.configuration(camera, 24, clear=True)
    stream.depth(image)

    # saturation of the discarded count
    for index in range(258):
        stream.depth([index + 1] * 8)
    stream.configuration(lone, 25)
    stream.depth([0, 0, 0, 400, 0, 0, 0, 0])
    return stream


def case_reset(rng):
    stream = Stream()
    camera = small_plane(0)
    image = render_box(camera, *PLANE_BOX)
    other = small_plane(2)
    other_image = render_box(other, *PLANE_BOX)

    # pulse of one cycle in the middle of a depth packet
    stream.configuration(camera, 40)
    stream.depth(image)
    stream.wait(0)
    stream.configuration(other, 41)
    stream.depth(other_image, send_first=30)
    stream.reset(1, at_release=True)

    # map must be empty: the image of frame 40 inserts again
    stream.configuration(camera, 42)
    stream.depth(image)

    # Pulse of two cycles while the records of frame 43 drain. Its
    # configuration takes about 320 cycles, so 420 idle cycles after the end
    # of frame 42 fall among its records.
    stream.configuration(other, 43)
    stream.depth(other_image)
    stream.wait(420, frames=3)
    stream.reset(2, at_release=True)

    # pulse of twenty cycles inside a configuration packet
    stream.configuration(camera, 44)
    stream.depth(image)
    stream.wait(0)
    words = vm.beats_of_words(other.words(45))
    for i, data in enumerate(words):
        kind = "beat" if i < 2 else "ghost"
        stream.events.append((kind, int(i == 0), int(i == len(words) - 1), data))
    stream.reset(20)

    # the image of frame 44 inserts again
    stream.configuration(camera, 46)
    stream.depth(image)
    stream.configuration(other, 47)
    stream.depth(other_image)
    stream.wait(0)

    # pulse during the clear that follows a reset, with a frame already taken
    stream.reset(2, at_release=True)
    stream.configuration(other, 48)
    stream.depth(other_image, send_first=4)
    stream.reset(3)
    stream.configuration(other, 49)
    stream.depth(other_image)
    return stream


def search_image(camera, cfg, targets, rng, taken, per_beat, order=None, dmin=200, dmax=52000,
                 step=12, budget=None):
    image = [0] * (camera.width * camera.height)
    found = []
    beats = camera.width * camera.height // 8
    for k in range(beats):
        wanted = targets(k) if callable(targets) else targets
        placed = 0
        for i in (order or range(8)):
            if placed >= per_beat or (budget is not None and len(found) >= budget):
                break
            index = 8 * k + i
            u = index % camera.width
            v = index // camera.width
            depth, fresh = find_depth(camera, cfg, u, v, wanted, taken, rng, dmin, dmax, step)
            if depth is None:
                continue
            image[index] = depth
            taken.update(fresh)
            found.extend(fresh)
            placed += 1
    return image, found


def counted_frame(stream, refused, number):
    """The refused key once in every beat, followed by at least eight keys
    that no other pixel walks. The lane has then sent it out of its
    recent-key filter before its next beat, so every beat gives one full
    record."""
    x, y, z = vm.unpack_key(refused)
    counted = Camera(128, 1, focal=40, yaw=0.0, pitch=0.0, centre_blocks=[x + 0.5, y + 0.5, z + 0.5],
                     du_per_block=40, mu=3)
    counted_cfg = counted.config()
    counted_image = []
    seen = set()
    for k in range(16):
        pixels = [3]
        fresh = 0
        for i in range(1, 8):
            for depth in range(300 + 37 * k + 5 * i, 9000, 23):
                band = vm.band_of_pixel(counted_cfg, 8 * k + i, 0, depth, strict=True)
                if band.dropped or refused in band.keys or seen & set(band.keys):
                    continue
                if len(band.keys) < 2 or len(set(band.keys)) != len(band.keys):
                    continue
                seen.update(band.keys)
                fresh += len(band.keys)
                pixels.append(depth)
                break
        if fresh < 8 or len(pixels) != 8:
            raise SystemExit(f"pool case: beat {k} has only {fresh} keys after the refused key")
        counted_image.extend(pixels)
    if any(vm.band_of_pixel(counted_cfg, 8 * k, 0, 3).keys != [refused] for k in range(16)):
        raise SystemExit("pool case: the counted pixel leaves the refused block")
    stream.configuration(counted, number)
    stream.depth(counted_image)
    stream.arrivals[number] = {refused: 16}


def refused_key(targets, taken, y=-37, z=11):
    for x in range(100, 2000):
        key = vm.pack_key(x, y, z)
        if bucket_id(key) in targets and key not in taken:
            return key
    raise SystemExit("pool case: no refused key")


def case_pool(rng):
    stream = Stream()
    wide = Camera(64, 16, focal=40, yaw=30.0, pitch=8.0, centre_blocks=[0.0, 0.0, 0.0],
                  du_per_block=40, mu=2)
    cfg = wide.config()
    targets = {bucket_target(1, subbank, 0x2A + 0x35 * subbank + 0x11 * row)
               for subbank in range(4) for row in range(4)}
    taken = set()
    wanted = vm.POOL_ENTRIES + len(targets) * vm.WAYS + 40
    image, found = search_image(wide, cfg, targets, rng, taken, per_beat=8, budget=wanted)
    if len(found) < wanted:
        raise SystemExit(f"pool case found only {len(found)} keys")

    # exhaustion, then the same keys again
    stream.configuration(wide, 60)
    stream.depth(image)
    stream.configuration(wide, 61)
    stream.depth(image)

    # one refused key from every pixel
    refused = refused_key(targets, taken)
    x, y, z = vm.unpack_key(refused)
    inside = Camera(64, 16, focal=40, yaw=0.0, pitch=0.0, centre_blocks=[x + 0.5, y + 0.5, z + 0.5],
                    du_per_block=40, mu=1)
    inside_image = [0 if i % 11 == 3 else 1 + i % 3 for i in range(64 * 16)]
    stream.configuration(inside, 62)
    stream.depth(inside_image)

    counted_frame(stream, refused, 65)

    # clear, then exhaustion from an empty map
    stream.configuration(inside, 63, clear=True)
    stream.depth(inside_image)
    stream.configuration(wide, 64)
    stream.depth(image)

    # the same in slice 0, with the refused key in sub-bank 1
    targets = {bucket_target(0, subbank, 0x61 + 0x2B * subbank + 0x13 * row)
               for subbank in range(4) for row in range(4)}
    taken = set()
    image, found = search_image(wide, cfg, targets, rng, taken, per_beat=8, budget=wanted)
    if len(found) < wanted:
        raise SystemExit(f"pool case found only {len(found)} keys in slice 0")
    stream.configuration(wide, 66, clear=True)
    stream.depth(image)
    sub_targets = {t for t in targets if (t >> 8) & 3 == 1}
    counted_frame(stream, refused_key(sub_targets, taken), 67)
    return stream


def case_bucket(rng):
    stream = Stream()
    camera = Camera(64, 16, focal=36, yaw=-50.0, pitch=12.0, centre_blocks=[-200.0, 150.0, 20.0],
                    du_per_block=40, mu=2)
    cfg = camera.config()
    groups = [{bucket_target(0, 2, 0x11)}, {bucket_target(2, 1, 0x80)}, {bucket_target(3, 3, 0xF0)}]
    taken = set()
    image, found = search_image(camera, cfg, lambda k: groups[(k // 8) % 3], rng, taken, per_beat=2)
    stream.configuration(camera, 80)
    stream.depth(image)
    stream.configuration(camera, 81)
    stream.depth(image)
    return stream


# ----------------------------------------------------------------------------
# Clear, holes, repeats, contention, drain and the sub-bank filter
# ----------------------------------------------------------------------------

def case_clear(rng):
    stream = Stream()
    first = small_plane(0)
    first_image = render_box(first, *PLANE_BOX)
    second = small_plane(1)
    second_image = render_box(second, *PLANE_BOX)

    # fill the map, then clear it with the same image queued behind
    stream.configuration(first, 1)
    stream.depth(first_image)
    stream.configuration(second, 2)
    stream.depth(second_image)
    stream.configuration(first, 3, clear=True)
    stream.depth(first_image)
    stream.configuration(second, 4)
    stream.depth(second_image)

    # a cleared frame with no image still clears
    stream.configuration(second, 5, clear=True)
    stream.configuration(first, 6)
    stream.depth(first_image)

    # a clear of the wrong length is ignored
    stream.configuration(second, 7, clear=True, beats=4)
    stream.configuration(second, 8)
    stream.depth(second_image)

    # two clears in a row, the second behind an idle gap
    stream.configuration(first, 9, clear=True)
    stream.depth(first_image)
    stream.wait(40)
    stream.configuration(first, 10, clear=True)
    stream.depth(first_image)
    return stream


def pattern_holes(image, width, rng):
    """Hole patterns by row: lone pixels, alternation, whole beats and rows."""
    out = list(image)
    beats = width // 8
    for index in range(len(out)):
        u = index % width
        v = index // width
        i = u % 8
        k = u // 8
        row = v % 8
        if row == 0:
            hole = i != 0
        elif row == 1:
            hole = i != 7
        elif row == 2:
            hole = i % 2 == 1
        elif row == 3:
            hole = k % 2 == 0
        elif row == 4:
            hole = True
        elif row == 5:
            hole = rng.random() < 0.5
        elif row == 6:
            hole = False
        else:
            hole = i != (k + v) % 8 or k == beats - 1
        if hole:
            out[index] = 0
    return out


def zero_depth_keys(cfg, width, height, image):
    """Keys that holes would give if d = 0 were walked as a band."""
    keys = set()
    for index, depth in enumerate(image):
        if depth:
            continue
        u, v = index % width, index // width
        direction = vm.ray_direction(cfg, u, v)
        near = [cfg.origin[c] + ((-cfg.mu * direction[c]) >> 16) for c in range(3)]
        far = [cfg.origin[c] + ((cfg.mu * direction[c]) >> 16) for c in range(3)]
        band = vm.walk(near, far)
        keys.update(band.keys)
    return keys


def wrap_words(frame_number, mu=1):
    """Raw configuration with M = Rs, whose x and y directions wrap within a beat."""
    base = 1 << 28
    rs = [[base, -base, (1 << 31) - base - base // 2],
          [-base, base, -(1 << 31) + 2 * base - base // 2],
          [1 << 24, 1 << 24, 1 << 25]]
    origin = [round(0.3 * 65536), round(-0.7 * 65536), round(0.2 * 65536)]
    return vm.encode_config(frame_number, False, 16, 8, mu, 16, 16, 0, 0, rs, origin)


def case_holes(rng):
    stream = Stream(strict=False)
    camera = Camera(64, 16, focal=60, yaw=15.0, pitch=20.0, centre_blocks=[-5.5, 3.25, 8.75],
                    du_per_block=40, mu=120)
    cfg = camera.config()
    solid = render_box(camera, *PLANE_BOX)
    image = pattern_holes(solid, camera.width, rng)

    # the blocks around the camera centre must not appear
    walked = set()
    for index, depth in enumerate(image):
        band = vm.band_of_pixel(cfg, index % camera.width, index // camera.width, depth)
        if band is not None and not band.dropped:
            walked.update(band.keys)
    if not zero_depth_keys(cfg, camera.width, camera.height, image) - walked:
        raise SystemExit("holes case: the holes would add no block")

    stream.configuration(camera, 30)
    stream.depth(image)

    # the complement, then the whole image
    complement = [d if h == 0 else 0 for d, h in zip(solid, image)]
    stream.configuration(camera, 31)
    stream.depth(complement)
    stream.configuration(camera, 32)
    stream.depth(solid)

    # an image of holes only
    stream.configuration(camera, 33)
    stream.depth([0] * len(image))

    # directions that wrap inside a beat, with holes across the wrap
    wrap_image = []
    for v in range(8):
        for u in range(16):
            hole = v % 2 == 1 and v <= u <= v + 2
            wrap_image.append(0 if hole else 2 + rng.randrange(60))
    stream.raw_configuration(wrap_words(34))
    stream.depth(wrap_image)
    stream.raw_configuration(wrap_words(35, mu=3))
    stream.depth([0 if (i // 16) % 3 == 0 and i % 2 else d for i, d in enumerate(wrap_image)])
    return stream


def case_repeat(rng):
    stream = Stream()
    camera = small_plane(1)
    image = render_box(camera, *PLANE_BOX)
    moved = small_plane(2)
    moved_image = render_box(moved, *PLANE_BOX)

    # the same number three times: inserts, then hits listed again
    stream.configuration(camera, 7)
    stream.depth(image)
    stream.configuration(camera, 7)
    stream.depth(image)
    stream.configuration(moved, 7)
    stream.depth(moved_image)

    # equal low byte, other high byte
    stream.configuration(camera, 0x107)
    stream.depth(image)

    # a truncated frame, then the same number again
    stream.configuration(camera, 9)
    stream.configuration(camera, 9)
    stream.depth(image)

    # a configuration of the wrong length between two equal numbers
    stream.configuration(moved, 9, beats=2)
    stream.configuration(moved, 9)
    stream.depth(moved_image)

    # the same number with a clear, then without
    stream.configuration(camera, 9, clear=True)
    stream.depth(image)
    stream.configuration(camera, 9)
    stream.depth(image)
    return stream


def lone_depth(cfg, u, lane_slice, taken, dmin=120, dmax=4000):
    """Depth of a lone pixel whose band gives two new keys homed away from a lane."""
    for depth in range(dmin, dmax, 3):
        band = vm.band_of_pixel(cfg, u, 0, depth, strict=True)
        if band.dropped or len(band.keys) != 2:
            continue
        if any(vm.home(k).slice == lane_slice or k in taken for k in band.keys):
            continue
        taken.update(band.keys)
        return depth
    raise SystemExit(f"no lone pixel homed away from slice {lane_slice}")


def case_collide(rng):
    stream = Stream()

    # Lone beats. Beat j goes to lane j mod 4 and its two keys to other
    # slices. Beats 4 to 7 repeat beats 0 to 3 on the same lanes, so a key
    # kept in a lane's recent-key filter from an earlier frame would be lost.
    # The configuration takes about 320 cycles, so each beat follows 400 idle
    # cycles.
    lone = Camera(8, 1, focal=8, yaw=20.0, pitch=-5.0, centre_blocks=[0.5, 0.5, 0.5],
                  du_per_block=80, mu=20)
    lone_cfg = lone.config()
    taken = set()
    lone_beats = []
    for j in range(8):
        if j < 4:
            pixels = [0] * 8
            pixels[(3 * j) % 8] = lone_depth(lone_cfg, (3 * j) % 8, j, taken)
            lone_beats.append(pixels)
        stream.configuration(lone, 500 + j)
        stream.wait(400)
        stream.probe()
        stream.depth(lone_beats[j % 4])

    # four lanes at once on one bucket, then two sub-banks of one slice
    camera = Camera(64, 8, focal=36, yaw=70.0, pitch=-12.0, centre_blocks=[120.0, -310.0, 44.0],
                    du_per_block=40, mu=2)
    cfg = camera.config()
    groups = [{bucket_target(2, 1, 0x3C)},
              {bucket_target(0, 0, 0x91), bucket_target(0, 3, 0x17)},
              {bucket_target(3, 2, 0xC4)},
              {bucket_target(1, 0, 0x05), bucket_target(1, 1, 0x05)}]
    image, found = search_image(camera, cfg, lambda k: groups[(k // 4) % 4], rng, taken,
                                per_beat=8)
    if len(found) < 120:
        raise SystemExit(f"collide case found only {len(found)} keys")
    stream.configuration(camera, 520)
    stream.depth(image)
    stream.configuration(camera, 521)
    stream.depth(image)

    # Every lane streams new keys into one sub-bank, one frame for each
    # sub-bank. A pixel gives one key, so each lane offers a key per cycle
    # and the crossbar's rotation alone decides how the lanes keep pace.
    wide = Camera(64, 1, focal=30, yaw=-110.0, pitch=15.0, centre_blocks=[-60.0, 80.0, -25.0],
                  du_per_block=40, mu=2)
    wide_cfg = wide.config()
    for target in range(vm.SLICES * vm.SUBBANKS):
        image = [one_key_depth(wide_cfg, u, target, taken, rng) for u in range(wide.width)]
        stream.configuration(wide, 540 + target)
        stream.depth(image)
        stream.rotation.add(540 + target)
    return stream


def one_key_depth(cfg, u, home, taken, rng, dmin=200, dmax=30000):
    """Depth of a pixel whose band is one new key homed in one sub-bank."""
    start = rng.randrange(dmin, dmax)
    for depth in list(range(start, dmax, 7)) + list(range(dmin, start, 7)):
        band = vm.band_of_pixel(cfg, u, 0, depth, strict=True)
        if band.dropped or len(band.keys) != 1 or band.keys[0] in taken:
            continue
        if vm.key_hash(band.keys[0]) >> 28 == home:
            taken.add(band.keys[0])
            return depth
    raise SystemExit(f"collide case: no key of sub-bank {home} for pixel {u}")


def parallel_camera(rng, slice_index, subbank, mu=320, depth=2000, homed_min=6):
    """A camera of nearly parallel rays whose band is rich in one sub-bank."""
    while True:
        camera = Camera(64, 8, focal=4000, yaw=rng.uniform(0, 360), pitch=rng.uniform(-60, 60),
                        centre_blocks=[rng.uniform(-300, 300) for _ in range(3)],
                        du_per_block=40, mu=mu)
        cfg = camera.config()
        band = vm.band_of_pixel(cfg, 32, 4, depth, strict=True)
        if band.dropped:
            continue
        homed = [k for k in band.keys if vm.home(k).slice == slice_index
                 and vm.home(k).subbank == subbank]
        if len(homed) >= homed_min and sum(vm.home(k).filter_row % 2 == 0 for k in homed) >= 3:
            return camera, homed


def case_filter(rng):
    stream = Stream()
    empty = Camera(8, 1, focal=8, yaw=0.0, pitch=0.0, centre_blocks=[0.5, 0.5, 0.5],
                   du_per_block=80, mu=10)

    # Scrub. Frame S rewrites row S - 1 of every table, which must leave its
    # stamps alone. The image is listed with stamps 1, 5, 13 and 15, so a
    # scrubbed stamp that gained bit 2, 3 or 1 would equal the stamp of its
    # next listing and hide it.
    camera = Camera(64, 16, focal=60, yaw=15.0, pitch=20.0, centre_blocks=[-5.5, 3.25, 8.75],
                    du_per_block=40, mu=120)
    image = render_box(camera, *PLANE_BOX)
    for stamp in range(1, 16):
        if stamp in (1, 5, 13, 15):
            stream.configuration(camera, 600 + stamp)
            stream.depth(image)
        else:
            stream.configuration(empty, 600 + stamp)
            stream.depth([0] * 8)

    # Repeats. Every pixel walks nearly the same band of about sixteen keys,
    # more than a lane's recent-key filter holds, so the repeats reach the
    # sub-banks, where only the filter drops them at one key per cycle. Each
    # camera loads one sub-bank with several of the band's keys.
    for number, (slice_index, subbank) in enumerate([(1, 0), (2, 2), (2, 3), (0, 3), (0, 0)]):
        camera, _ = parallel_camera(rng, slice_index, subbank)
        stream.configuration(camera, 620 + number)
        stream.depth([2000] * (64 * 8))
        stream.budgeted[620 + number] = 145

    # Short bands, so that every lane takes close to one pixel per cycle. The
    # beat set-up of a lane must then be ready as its stream ends.
    wall = Camera(128, 32, focal=200, yaw=10.0, pitch=24.0, centre_blocks=[2.0, 1.0, 0.0],
                  du_per_block=80, mu=20)
    stream.configuration(wall, 650)
    stream.depth(render_box(wall, *PLANE_BOX))
    stream.budgeted[650] = 100

    # Repeats of keys that live in the pool. Their buckets are filled first,
    # so the band's keys of the loaded sub-bank are inserted through the
    # chain and then hit through it, and every later copy in the frame must
    # still be dropped by the filter. The chain adds to these frames, so
    # their budget allows 1.6 cycles per key.
    for number, (slice_index, subbank) in enumerate([(3, 2), (1, 0), (2, 3)]):
        camera, homed = parallel_camera(rng, slice_index, subbank, homed_min=5)
        band = vm.band_of_pixel(camera.config(), 32, 4, 2000, strict=True)
        if number == 0:
            first_band = band
        wide = Camera(64, 16, focal=40, yaw=-30.0 + 40 * number, pitch=10.0,
                      centre_blocks=[-40.0, 25.0, 0.0], du_per_block=40, mu=2)
        taken = set(band.keys)
        targets = {bucket_id(k) for k in homed}
        fill, found = search_image(wide, wide.config(), targets, rng, taken, per_beat=8,
                                   budget=4 * len(targets))
        if len(found) < 4 * len(targets):
            raise SystemExit(f"filter case found only {len(found)} keys to fill the buckets")
        stream.configuration(wide, 630 + 3 * number)
        stream.depth(fill)
        for step in (1, 2):
            stream.configuration(camera, 630 + 3 * number + step)
            stream.depth([2000] * (64 * 8))
            stream.budgeted[630 + 3 * number + step] = 160
            if number == 0 and step == 1:
                exhaust_at = len(stream.events)

    # Slice 3's pool runs out between the two listings of its pair, so the
    # loaded sub-bank's last pool allocation before the hits is refused. The
    # hits must still write the filter row, or every repeat walks the chain.
    exhaust = Stream()
    camera = Camera(64, 16, focal=40, yaw=140.0, pitch=8.0, centre_blocks=[30.0, -20.0, 5.0],
                    du_per_block=40, mu=2)
    targets = {bucket_target(3, subbank, 0x19 + 0x3B * subbank + 0x17 * row)
               for subbank in range(4) for row in range(4)}
    taken = set(first_band.keys)
    wanted = vm.POOL_ENTRIES + len(targets) * vm.WAYS + 40
    image, found = search_image(camera, camera.config(), targets, rng, taken, per_beat=8,
                                budget=wanted)
    if len(found) < wanted:
        raise SystemExit(f"filter case found only {len(found)} keys to exhaust slice 3")
    exhaust.configuration(camera, 639)
    exhaust.depth(image)
    stream.events[exhaust_at:exhaust_at] = exhaust.events
    return stream


def case_stamps(rng):
    """Configuration packets back to back, each advancing the stamp by one.

    Not a bench run: it measures the cycles per stamp, which sets the length
    of a run that reaches the scrub's age of 32,768.
    """
    empty = Camera(8, 1, focal=8, yaw=0.0, pitch=0.0, centre_blocks=[0.5, 0.5, 0.5],
                   du_per_block=80, mu=10)
    stream = Stream()
    for number in range(250):
        stream.configuration(empty, number)
    return stream


CASES = {
    "workload": case_workload,
    "reset": case_reset,
    "backpressure": case_backpressure,
    "packets": case_packets,
    "pool": case_pool,
    "bucket": case_bucket,
    "origin": case_origin,
    "clear": case_clear,
    "holes": case_holes,
    "repeat": case_repeat,
    "collide": case_collide,
    "filter": case_filter,
}

# Written only when named, into a folder given with --out
MEASURES = {
    "stamps": case_stamps,
}


# ----------------------------------------------------------------------------
# Slice cases
# ----------------------------------------------------------------------------

SLICE_INDEX = 0
SLICE_LANES = vm.SLICES * LANES
LATENCY_FLAG = 1 << 150

SL_JOB = 0x0
SL_CFG = 0x1
SL_KEY = 0x2
SL_WAIT = 0x3
SL_CLOSE = 0x4
SL_RESET = 0x5
SL_STAMPS = 0x6
SL_ROUND = 0x7
SL_QUIET = 0x8
SL_HOLD = 0x9
SL_END = 0xF

SX_FRAME = 0x1
SX_OWN = 0x2
SX_KEY = 0x3
SX_END = 0xF

HOLD_KOUT = 1
HOLD_REC = 2

# Cycles that the top takes to apply a configuration, less the 15 writes
CONFIG_GAP = 305


def slice_line(kind, value=0):
    return f"{(kind << 156) | value:040x}"


def home_field(key):
    return vm.key_hash(key) >> 28


def in_slice(key):
    return vm.home(key).slice == SLICE_INDEX


def slice_registers(cfg, stamp, clear):
    values = [m & 0xFFFFFFFF for row in cfg.matrix for m in row]
    values += [o & 0xFFFFFFFF for o in cfg.origin]
    values += [cfg.mu, cfg.width | (cfg.height << 16), stamp | (int(clear) << 16)]
    return values


def lane_walk(cfg, beats, strict):
    """Sent keys and dropped bands of each lane, beat k dealt to lane k mod 4L."""
    sent = [[] for _ in range(SLICE_LANES)]
    drops = [0] * SLICE_LANES
    first = []
    recent = [[] for _ in range(SLICE_LANES)]
    per_row = cfg.width // 8
    for k, data in enumerate(beats):
        lane = k % SLICE_LANES
        v = k // per_row
        u0 = 8 * (k % per_row)
        count = len(sent[lane])
        lead = None
        for i in range(8):
            band = vm.band_of_pixel(cfg, u0 + i, v, (data >> (16 * i)) & 0xFFFF, strict)
            if band is None:
                continue
            if band.dropped:
                drops[lane] += 1
                continue
            for key in band.keys:
                if key in recent[lane]:
                    if lead is None:
                        lead = False
                    continue
                if lead is None:
                    lead = i == 0
                sent[lane].append(key)
                recent[lane].append(key)
                if len(recent[lane]) > vm.FILTER_DEPTH:
                    recent[lane].pop(0)
        first.append(bool(lead) and len(sent[lane]) > count)
    return sent, drops, first


def slice_budget(walked, percent):
    """Cycles allowed from the write of register 14 to the close, like the
    top's walk_budget with 100 cycles for the drain instead of 400."""
    return 100 + (percent * walked + 100 * SLICE_LANES - 1) // (100 * SLICE_LANES)


class SliceRun:
    """Commands of one slice run and the expected outcome of each frame."""

    def __init__(self, gap=CONFIG_GAP, strict=True):
        self.gap = gap
        self.strict = strict
        self.tables = vm.Tables()
        self.counter = 0
        self.config = None
        self.early_at = None
        self.stim = []
        self.frames = []
        self.open = None

    # Frames
    def _start(self):
        self.open = {"outcome": {}, "own": [], "drops": 0, "slots": {}, "cut": False, "inserts": 0}

    def _end(self, cut=False):
        frame = self.open
        frame["cut"] = cut
        frame["exhausted"] = self.tables.refused[SLICE_INDEX]
        frame["pool"] = self.tables.pool[SLICE_INDEX]
        self.frames.append(frame)
        self.open = None

    def close(self, budget=0):
        self._end()
        self.stim.append(slice_line(SL_CLOSE, (budget << 32) | (len(self.frames) - 1)))

    def _probe(self, key):
        frame = self.open
        if key in frame["outcome"]:
            return None
        kind, slot = self.tables.probe(key)
        frame["outcome"][key] = kind
        if kind == vm.INSERT:
            frame["inserts"] += 1
        return slot

    def configure(self, words, gap=None, first=0, early_key=None):
        """Registers of a configuration from the first given, after the open
        frame closes. An early key and the frame's first job go out with
        register 0, before the frame starts."""
        if self.open is not None:
            self.close()
        cfg = vm.decode_config(words)
        self.counter = (self.counter + 1) & 0xFFFF
        if cfg.clear:
            self.tables.clear()
        self.config = cfg
        self.stim.append(slice_line(SL_WAIT, self.gap if gap is None else gap))
        if early_key is not None:
            self.early_at = len(self.stim)
            self.stim.append(slice_line(SL_KEY, (vm.home(early_key).subbank << 36) | early_key))
        for address, value in enumerate(slice_registers(cfg, self.counter, cfg.clear)):
            if address >= first:
                early = int(early_key is not None) << 40
                self.stim.append(slice_line(SL_CFG, early | (address << 32) | value))
        self._start()
        if early_key is not None:
            self._probe(early_key)

    def depth(self, image=None, beats=None, holds=(), jobs=None, close=True, settle=0, percent=0):
        """The slice's share of a depth packet, with the keys of the other lanes."""
        cfg = self.config
        if beats is None:
            beats = depth_beats(image)
        per_row = cfg.width // 8
        beats = beats[:per_row * cfg.height]
        for k, data in enumerate(beats):
            for i in range(8):
                band = vm.band_of_pixel(cfg, 8 * (k % per_row) + i, k // per_row,
                                        (data >> (16 * i)) & 0xFFFF, self.strict)
                if band is None or band.dropped:
                    continue
                for key in band.keys:
                    if in_slice(key):
                        self._probe(key)
        walked = 0
        for k, data in enumerate(beats):
            for i in range(8):
                band = vm.band_of_pixel(cfg, 8 * (k % per_row) + i, k // per_row,
                                        (data >> (16 * i)) & 0xFFFF, self.strict)
                if band is not None and not band.dropped:
                    walked += len(band.keys)
        sent, drops, first = lane_walk(cfg, beats, self.strict)
        own = SLICE_INDEX * LANES
        self.open["own"].extend(sent[own])
        self.open["drops"] += drops[own]
        for lane in range(SLICE_LANES):
            if lane == own:
                continue
            for index, key in enumerate(sent[lane]):
                if in_slice(key):
                    self.stim.append(slice_line(SL_KEY, ((index + 1) << 48) | (lane << 40)
                                                | (vm.home(key).subbank << 36) | key))
        for mask, cycles in holds:
            self.stim.append(slice_line(SL_HOLD, (cycles << 16) | mask))
        if settle:
            self.quiet(settle)
        for k in list(range(own, len(beats), SLICE_LANES))[:jobs]:
            job = ((k // per_row) << 139) | ((8 * (k % per_row)) << 128) | beats[k]
            if first[k]:
                job |= LATENCY_FLAG
            if self.early_at is not None:
                self.stim.insert(self.early_at, slice_line(SL_JOB, job))
                self.early_at = None
            else:
                self.stim.append(slice_line(SL_JOB, job))
        if close:
            self.close(slice_budget(walked, percent) if percent else 0)

    def keys(self, keys, release=0):
        """Keys of other lanes offered on kin within the open frame."""
        for key in keys:
            if not in_slice(key):
                raise SystemExit(f"key {key:#x} is not homed in slice {SLICE_INDEX}")
            self._probe(key)
            self.stim.append(slice_line(SL_KEY, (release << 48) | (vm.home(key).subbank << 36) | key))

    def round(self, keys, last):
        """Keys offered in one cycle to their sub-banks. The pool grants them
        in cyclic order after the sub-bank granted last."""
        by_subbank = {vm.home(key).subbank: key for key in keys}
        value = 0
        for subbank, key in by_subbank.items():
            value |= (1 << subbank) | (key << (8 + 36 * subbank))
        self.stim.append(slice_line(SL_ROUND, value))
        order = [(last + step) % vm.SUBBANKS for step in range(1, vm.SUBBANKS + 1)]
        for subbank in order:
            if subbank in by_subbank:
                key = by_subbank[subbank]
                self.open["slots"][key] = self._probe(key)
                last = subbank
        return last

    def quiet(self, cycles=4):
        self.stim.append(slice_line(SL_QUIET, cycles))

    def stamps(self, count):
        """Writes of register 14 alone, each after the scrub of the one before."""
        if self.open is not None:
            self.close()
        first = (self.counter + 1) & 0xFFFF
        self.counter = (self.counter + count) & 0xFFFF
        self.stim.append(slice_line(SL_STAMPS, (count << 16) | first))

    def reset(self, cycles):
        """rst_n low for the given cycles. The open frame is abandoned."""
        if self.open is not None:
            self._end(cut=True)
        self.tables.clear()
        self.counter = 0
        self.stim.append(slice_line(SL_RESET, (len(self.frames) << 32) | cycles))

    def raw(self, kind, value=0):
        self.stim.append(slice_line(kind, value))

    def lines(self):
        stim = self.stim + [slice_line(SL_END)]
        expect = []
        for index, frame in enumerate(self.frames):
            records = sorted(frame["outcome"])
            header = ((SX_FRAME << 124) | (int(frame["cut"]) << 122)
                      | (int(frame["exhausted"]) << 120) | (len(records) << 96)
                      | (len(frame["own"]) << 80) | (frame["drops"] << 64)
                      | (frame["inserts"] << 48) | (frame["pool"] << 32) | index)
            expect.append(expect_line(header))
            for key in frame["own"]:
                expect.append(expect_line((SX_OWN << 124) | (home_field(key) << 36) | key))
            for key in records:
                slot = frame["slots"].get(key)
                checked = (1 << 38) | (slot << 40) if slot is not None else 0
                expect.append(expect_line((SX_KEY << 124) | checked | (frame["outcome"][key] << 36)
                                          | key))
        expect.append(expect_line((SX_END << 124) | len(self.frames)))
        return stim, expect


def slice_of_stream(stream, gap=CONFIG_GAP, holds=()):
    """The slice's view of a top-level case: configurations, its beats and keys."""
    run = SliceRun(gap, stream.strict)
    packet = []
    for event in stream.events:
        kind = event[0]
        if kind == "ghost":
            raise SystemExit("slice cases take no model-only beats")
        if kind == "wait":
            run.raw(SL_WAIT, event[1])
        if kind != "beat":
            continue
        _, tuser, tlast, data = event
        packet.append((tuser, data))
        if not tlast:
            continue
        beats = [d for _, d in packet]
        is_config = packet[0][0]
        packet = []
        if is_config and len(beats) == vm.CONFIG_BEATS:
            words = vm.words_of_beats(beats)
            percent = stream.budgeted.get(words[0] & 0xFFFF, 0)
            run.configure(words)
        elif run.open is not None:
            if is_config:
                run.close()
            else:
                run.depth(beats=beats, holds=holds, percent=percent)
    if run.open is not None:
        run.close()
    return run


def joined(*streams):
    stream = Stream(strict=all(s.strict for s in streams))
    for part in streams:
        stream.events.extend(part.events)
        stream.budgeted.update(part.budgeted)
    return stream


def slice_workload(rng):
    return slice_of_stream(case_workload(rng))


def slice_backpressure(rng):
    """Key and record credits held back in every frame. The pool image gives
    more records than the record credits while they are held."""
    stream = case_backpressure(rng)
    wide, image, _ = slice_pool_image(rng)
    stream.configuration(wide, 210)
    stream.depth(image)
    stream.configuration(wide, 211)
    stream.depth(image)
    return slice_of_stream(stream, gap=40, holds=((HOLD_KOUT, 900), (HOLD_REC, 3000)))


def slice_bucket(rng):
    return slice_of_stream(joined(case_bucket(rng), case_filter(rng)), gap=40)


def slice_clear(rng):
    return slice_of_stream(case_clear(rng), gap=40)


def slice_holes(rng):
    return slice_of_stream(joined(case_holes(rng), case_repeat(rng), case_origin(rng)), gap=40)


def slice_packets(rng):
    return slice_of_stream(joined(case_packets(rng), case_collide(rng)), gap=40)


def slice_pool_image(rng):
    """An image whose keys fill sixteen buckets of the slice and run out its pool."""
    wide = Camera(64, 16, focal=40, yaw=30.0, pitch=8.0, centre_blocks=[0.0, 0.0, 0.0],
                  du_per_block=40, mu=2)
    targets = {bucket_target(SLICE_INDEX, subbank, 0x61 + 0x2B * subbank + 0x13 * row)
               for subbank in range(4) for row in range(4)}
    taken = set()
    wanted = vm.POOL_ENTRIES + len(targets) * vm.WAYS + 40
    image, found = search_image(wide, wide.config(), targets, rng, taken, per_beat=8, budget=wanted)
    if len(found) < wanted:
        raise SystemExit(f"slice pool image has only {len(found)} keys")
    refused = refused_key({t for t in targets if (t >> 8) & 3 == 1}, taken)
    return wide, image, refused


def slice_pool(rng):
    """Slice 0's pool runs out, the same keys hit through their chains, a
    refused key in every beat, then a clear and exhaustion again."""
    stream = Stream()
    wide, image, refused = slice_pool_image(rng)
    stream.configuration(wide, 70)
    stream.depth(image)
    stream.configuration(wide, 71)
    stream.depth(image)
    counted_frame(stream, refused, 72)
    stream.configuration(wide, 73, clear=True)
    stream.depth(image)
    stream.configuration(wide, 74)
    stream.depth(image)
    return slice_of_stream(stream, gap=40)


SLICE_KEY_INDEX = {}


def slice_keys(subbank, bucket, count=1):
    """New keys homed in one bucket of a sub-bank of the slice."""
    if not SLICE_KEY_INDEX:
        for y in range(-20, 20):
            for x in range(-2048, 2048):
                key = vm.pack_key(x, y, 9)
                h = vm.home(key)
                if h.slice == SLICE_INDEX:
                    SLICE_KEY_INDEX.setdefault((h.subbank, h.bucket), []).append(key)
    keys = SLICE_KEY_INDEX.get((subbank, bucket), [])
    if len(keys) < count:
        raise SystemExit(f"only {len(keys)} keys in sub-bank {subbank} bucket {bucket}")
    return keys[:count]


def quiet_words(clear=False):
    camera = Camera(8, 1, focal=8, yaw=0.0, pitch=0.0, centre_blocks=[0.5, 0.5, 0.5],
                    du_per_block=80, mu=10)
    return camera.words(0, clear)


def slice_poolorder(rng):
    """Rounds of keys offered in one cycle to idle sub-banks whose home
    buckets are full with no chain. Each round's pool indices follow the
    cyclic order after the sub-bank granted last."""
    rounds = [[1], [0, 2], [2], [0, 1, 3], [3], [0, 1, 2, 3], [0], [0, 1, 2, 3], [2], [1, 3],
              [1], [0, 3], [0, 2, 3]]
    run = SliceRun(gap=20)
    run.configure(quiet_words())
    used = {subbank: set() for subbank in range(4)}
    plan = []
    for members in rounds:
        keys = []
        for subbank in members:
            bucket = 0x10 + 0x1D * len(plan) + 0x07 * subbank
            while bucket % 256 in used[subbank]:
                bucket += 1
            bucket %= 256
            used[subbank].add(bucket)
            fill = slice_keys(subbank, bucket=bucket, count=vm.WAYS + 1)
            run.keys(fill[:vm.WAYS])
            keys.append(fill[vm.WAYS])
        plan.append(keys)
    last = vm.SUBBANKS - 1
    for keys in plan:
        run.quiet(8)
        last = run.round(keys, last)
    run.close()
    return run


def slice_stamps(rng):
    """Keys in every way of bucket row 0 and in pool entries 0 to 3, in
    every sub-bank, listed at stamp 1 must hit once at stamp 32,769, the
    first frame in which the scrub's aged stamp has bit 15 set. The stamps then
    wrap from 65,535 to 0 before the keys are offered again."""
    run = SliceRun(gap=20)
    row_zero = [key for subbank in range(vm.SUBBANKS)
                for key in slice_keys(subbank, bucket=0, count=vm.WAYS)]
    other = slice_keys(1, bucket=0x9C)
    late = slice_keys(0, bucket=0x37)
    chained = [slice_keys(subbank, bucket=0x21 + subbank, count=vm.WAYS + 1)
               for subbank in range(vm.SUBBANKS)]
    pooled = [keys[vm.WAYS] for keys in chained]
    run.configure(quiet_words())
    run.keys(row_zero + other + [key for keys in chained for key in keys])
    run.close()
    run.stamps(32767)
    run.configure(quiet_words())
    run.keys(row_zero + other + pooled)
    run.close()
    run.stamps(65534 - run.counter)
    run.configure(quiet_words())
    run.keys(late)
    run.close()
    run.stamps(2)
    run.configure(quiet_words())
    if run.counter != 2:
        raise SystemExit(f"stamps case: the last frame has stamp {run.counter}")
    run.keys(row_zero + other + late + pooled)
    run.close()
    return run


def slice_reset(rng):
    """Resets in mid-traffic, each followed by accesses in the first cycle
    after it ends."""
    run = SliceRun(gap=40)
    camera = small_plane(0)
    image = render_box(camera, *PLANE_BOX)
    other = small_plane(2)
    other_image = render_box(other, *PLANE_BOX)

    # three cycles low after 20 jobs of the second frame
    run.configure(camera.words(1))
    run.depth(image)
    run.configure(other.words(2))
    run.depth(other_image, jobs=20, close=False)
    run.reset(3)

    # register 0 written in the first cycle after reset, the rest in turn
    run.configure(camera.words(3), gap=0)
    run.depth(image)

    # one cycle low while records drain
    run.configure(other.words(4))
    run.depth(other_image, close=False)
    run.raw(SL_WAIT, 150)
    run.reset(1)

    # A job, a key and register 0 in the first cycle. The lane holds the job
    # until the frame starts, and the key waits for the table clear.
    run.configure(other.words(5), gap=0, early_key=slice_keys(3, bucket=0x44)[0])
    run.depth(other_image)
    return run


def slice_latency(rng):
    """Lone jobs at an idle lane, each with a band at pixel 0."""
    run = SliceRun(gap=20)
    for number in range(48):
        camera = Camera(8, 1, focal=8 + number, yaw=15.0 * number, pitch=-40.0 + 2 * number,
                        centre_blocks=[0.5 + number, 0.5, 0.5 - number], du_per_block=80,
                        mu=10 + 5 * number)
        run.configure(camera.words(number))
        pixels = [0] * 8
        pixels[0] = 150 + 97 * number
        pixels[number % 8] = pixels[0]
        run.depth(pixels, settle=24)
    return run


def slice_filter(rng):
    """Repeated bands that load each sub-bank of the slice, then repeats of
    keys that live in the pool, with a cycle budget on every such frame."""
    stream = Stream()
    for subbank in range(vm.SUBBANKS):
        camera, _ = parallel_camera(rng, SLICE_INDEX, subbank)
        stream.configuration(camera, 700 + subbank)
        stream.depth([2000] * (64 * 8))
        stream.budgeted[700 + subbank] = 120

    # Pool pairs. The buckets of the loaded sub-bank are filled first, so the
    # band's keys are inserted through the chain and then hit through it.
    # Before the hits of sub-bank 2 the slice's pool runs out, so that its
    # last allocation is refused.
    taken = set()
    for number, subbank in enumerate((0, 2)):
        camera, homed = parallel_camera(rng, SLICE_INDEX, subbank, homed_min=5)
        band = vm.band_of_pixel(camera.config(), 32, 4, 2000, strict=True)
        taken.update(band.keys)
        wide = Camera(64, 16, focal=40, yaw=-30.0 + 40 * number, pitch=10.0,
                      centre_blocks=[-40.0, 25.0, 0.0], du_per_block=40, mu=2)
        targets = {bucket_id(k) for k in homed}
        fill, found = search_image(wide, wide.config(), targets, rng, taken, per_beat=8,
                                   budget=4 * len(targets))
        if len(found) < 4 * len(targets):
            raise SystemExit(f"slice filter case found only {len(found)} keys to fill")
        base = 710 + 4 * number
        stream.configuration(wide, base)
        stream.depth(fill)
        stream.configuration(camera, base + 1)
        stream.depth([2000] * (64 * 8))
        stream.budgeted[base + 1] = 125
        if subbank == 2:
            exhaust = Camera(64, 16, focal=40, yaw=140.0, pitch=8.0,
                             centre_blocks=[30.0, -20.0, 5.0], du_per_block=40, mu=2)
            sinks = {bucket_target(SLICE_INDEX, j, 0x19 + 0x3B * j + 0x17 * row)
                     for j in range(4) for row in range(4)}
            wanted = vm.POOL_ENTRIES + len(sinks) * vm.WAYS + 40
            image, found = search_image(exhaust, exhaust.config(), sinks, rng, taken, per_beat=8,
                                        budget=wanted)
            if len(found) < wanted:
                raise SystemExit(f"slice filter case found only {len(found)} keys to exhaust")
            stream.configuration(exhaust, base + 2)
            stream.depth(image)
        stream.configuration(camera, base + 3)
        stream.depth([2000] * (64 * 8))
        stream.budgeted[base + 3] = 125
    return slice_of_stream(stream, gap=40)


SLICE_CASES = {
    "filter": slice_filter,
    "latency": slice_latency,
    "workload": slice_workload,
    "reset": slice_reset,
    "backpressure": slice_backpressure,
    "pool": slice_pool,
    "bucket": slice_bucket,
    "clear": slice_clear,
    "poolorder": slice_poolorder,
    "stamps": slice_stamps,
    "holes": slice_holes,
    "packets": slice_packets,
}


def write_slice_case(name, out, seed):
    rng = random.Random(f"slice-{name}-{seed}")
    run = SLICE_CASES[name](rng)
    stim, expect = run.lines()
    header = f"// generated by {GENERATOR} from the reference model; do not edit"
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{name}_stim.hex").write_text("\n".join([header] + stim) + "\n")
    (out / f"{name}_expect.hex").write_text("\n".join([header] + expect) + "\n")
    keys = sum(len(f["outcome"]) for f in run.frames)
    own = sum(len(f["own"]) for f in run.frames)
    print(f"slice/{name}: {len(stim)} stimulus lines, {len(run.frames)} frames, {keys} keys, "
          f"{own} lane keys")


def write_case(name, out, seed):
    rng = random.Random(f"{name}-{seed}")
    stream = {**CASES, **MEASURES}[name](rng)
    frames, stim, figures = run_model(stream)
    header = f"// generated by {GENERATOR} from the reference model; do not edit"
    (out / f"{name}_stim.hex").write_text("\n".join([header] + stim) + "\n")
    (out / f"{name}_expect.hex").write_text("\n".join([header] + expect_lines(frames, figures, stream)) + "\n")
    keys = sum(len(f.outcome) for f in frames)
    print(f"{name}: {len(stim)} stimulus lines, {len(frames)} frames, {keys} keys")
    return frames, figures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*",
                        default=list(CASES) + [f"slice/{name}" for name in SLICE_CASES])
    parser.add_argument("--out", type=pathlib.Path, default=HERE)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    for name in args.cases:
        if name.startswith("slice/") and name[6:] in SLICE_CASES:
            write_slice_case(name[6:], args.out / "slice", args.seed)
            continue
        if name not in CASES and name not in MEASURES:
            parser.error(f"unknown case {name}")
        write_case(name, args.out, args.seed)


if __name__ == "__main__":
    main()
