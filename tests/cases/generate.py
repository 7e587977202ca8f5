#!/usr/bin/env python3
# ============================================================================
# generate.py : stimulus and expected records of the bench runs
# ============================================================================
"""Write the stimulus and expected files of every bench run.

Usage: python3 tests/cases/generate.py [--out DIR] [CASE ...]

Each case NAME gives NAME_stim.hex (one intake beat or bench command per
line) and NAME_expect.hex (frames with their keys, from the reference model).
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

    def __init__(self):
        self.events = []

    def packet(self, beats, tuser, send=True):
        for i, data in enumerate(beats):
            kind = "beat" if send else "ghost"
            self.events.append((kind, tuser if i == 0 else 0, int(i == len(beats) - 1), data))

    def configuration(self, camera, frame_number, clear=False, beats=None):
        words = camera.words(frame_number, clear)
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

    def wait(self, idle=0):
        self.events.append(("wait", idle))

    def reset(self, cycles):
        self.events.append(("reset", cycles))

    def probe(self):
        self.events.append(("probe",))


def run_model(stream):
    """Stimulus lines, expected frames and model figures of a stream."""
    frames = []
    stim = []
    model = vm.Allocator(strict=True)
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
            stim.append(stim_line(STIM_WAIT, data=(len(frames) << 32) | event[1]))
        elif kind == "reset":
            model.reset()
            closed = 0
            stim.append(stim_line(STIM_RESET, data=(len(frames) << 32) | event[1]))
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


def expect_lines(frames, figures):
    lines = []
    for ident, value in sorted(figures.items()):
        lines.append(expect_line((EXPECT_FIGURE << 124) | (ident << 116) | value))
    for frame in frames:
        keys = sorted(frame.outcome)
        header = ((EXPECT_FRAME << 124) | (frame.exhausted << 120) | (int(frame.clear) << 119)
                  | (len(keys) << 96) | frame.end_record())
        lines.append(expect_line(header))
        totals = EXPECT_TOTALS << 124
        for s in range(vm.SLICES):
            totals |= frame.inserts[s] << (16 * s)
            totals |= frame.pool_after[s] << (64 + 10 * s)
        lines.append(expect_line(totals))
        for key in keys:
            lines.append(expect_line((EXPECT_KEY << 124) | (frame.outcome[key] << 36) | key))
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


def case_stall(rng):
    stream = Stream()
    for step in range(4):
        camera = plane_camera(step, width=64, height=16)
        stream.configuration(camera, 200 + step)
        stream.depth(render_box(camera, *PLANE_BOX, noise=30, rng=rng))
    return stream


ROOM_BOX = ([-28.37, -28.37, -12.29], [28.37, 28.37, 12.29])


def case_room(rng):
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
    stream.wait(64)
    stream.probe()
    stream.depth([0, 0, 0, 400, 0, 0, 0, 0])
    stream.wait(0)

    # an empty row, then a clear with a known image
    stream.configuration(lone, 23)
    stream.depth([0] * 8)
    stream.configuration(camera, 24, clear=True)
    stream.depth(image)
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
    stream.reset(1)

    # map must be empty: the same image inserts again
    stream.configuration(camera, 42)
    stream.depth(image)
    stream.configuration(other, 43)
    stream.depth(other_image)
    stream.reset(2)

    # pulse of twenty cycles inside a configuration packet
    stream.configuration(camera, 44)
    stream.depth(image)
    stream.wait(0)
    words = vm.beats_of_words(other.words(45))
    for i, data in enumerate(words):
        kind = "beat" if i < 2 else "ghost"
        stream.events.append((kind, int(i == 0), int(i == len(words) - 1), data))
    stream.reset(20)

    stream.configuration(other, 46)
    stream.depth(other_image)
    stream.configuration(other, 47)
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
    refused = None
    for x in range(100, 2000):
        key = vm.pack_key(x, -37, 11)
        if bucket_id(key) in targets and key not in taken:
            refused = key
            break
    x, y, z = vm.unpack_key(refused)
    inside = Camera(64, 16, focal=40, yaw=0.0, pitch=0.0, centre_blocks=[x + 0.5, y + 0.5, z + 0.5],
                    du_per_block=40, mu=1)
    inside_image = [0 if i % 11 == 3 else 1 + i % 3 for i in range(64 * 16)]
    stream.configuration(inside, 62)
    stream.depth(inside_image)

    # clear, then exhaustion from an empty map
    stream.configuration(inside, 63, clear=True)
    stream.depth(inside_image)
    stream.configuration(wide, 64)
    stream.depth(image)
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


CASES = {
    "workload": case_workload,
    "reset": case_reset,
    "stall": case_stall,
    "packets": case_packets,
    "pool": case_pool,
    "bucket": case_bucket,
    "room": case_room,
}


def write_case(name, out, seed):
    rng = random.Random(f"{name}-{seed}")
    stream = CASES[name](rng)
    frames, stim, figures = run_model(stream)
    header = f"// generated by {GENERATOR} from the reference model; do not edit"
    (out / f"{name}_stim.hex").write_text("\n".join([header] + stim) + "\n")
    (out / f"{name}_expect.hex").write_text("\n".join([header] + expect_lines(frames, figures)) + "\n")
    keys = sum(len(f.outcome) for f in frames)
    print(f"{name}: {len(stim)} stimulus lines, {len(frames)} frames, {keys} keys")
    return frames, figures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", type=pathlib.Path, default=HERE)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    for name in args.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}")
        write_case(name, args.out, args.seed)


if __name__ == "__main__":
    main()
