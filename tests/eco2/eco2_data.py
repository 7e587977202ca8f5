#!/usr/bin/env python3
# ============================================================================
# eco2_data.py : cameras, depth images and walked keys of the ECO 2 bench
# ============================================================================
"""Write the data file that the ECO 2 bench reads with $readmemh.

Usage: python3 tests/eco2/eco2_data.py OUT_FILE [--drop-key CAMERA]

The bench holds the packet sequences and their expected end-of-frame fields
itself. This script gives it only what it cannot work out alone: for each
camera the twenty configuration words (frame number and clear left at 0),
the depth packet, and the set of keys that the packet walks, taken from the
project's reference model. Every camera has a small image, no band out of
range and a key set disjoint from every other camera's, so the bench can
expect all inserts after a reset and all hits when an image is repeated.

--drop-key CAMERA leaves one key out of that camera's set. It makes a bad
data file on which the bench's key checks must fail.

File layout, one 128-bit word a line:
  line 0               32'hEC020001 in [127:96], camera count in [7:0]
  line 1 + c           camera c: [23:0] line of its configuration beats,
                       [47:24] line of its depth beats, [71:48] depth beat
                       count, [95:72] line of its keys, [119:96] key count
  then                 the configuration beats, depth beats and keys
                       (key in [35:0]) of each camera in turn
"""

import argparse
import math
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

sys.dont_write_bytecode = True
import vba_model as vm  # noqa: E402

MAGIC = 0xEC020001

# Width, height, focal length in pixels, camera centre in blocks (far apart, so that the key sets
# are disjoint), and the pixels that carry a depth: (u, v) -> True
CAMERAS = [
    # 0: base image of every sequence, 32x4 pixels (16 beats)
    dict(width=32, height=4, focal=24, centre=(0.37, -0.21, 0.45),
         lit=lambda u, v: (u + 3 * v) % 5 != 0),
    # 1: smallest image, 8x1 (1 beat)
    dict(width=8, height=1, focal=8, centre=(200.61, 100.13, -50.29),
         lit=lambda u, v: u % 2 == 0),
    # 2: widest image, 2040x1 (255 beats)
    dict(width=2040, height=1, focal=200, centre=(-300.43, 250.77, 120.11),
         lit=lambda u, v: u % 16 == 5),
    # 3: tallest image at the narrowest width, 8x2047 (2047 beats)
    dict(width=8, height=2047, focal=200, centre=(600.19, -400.57, -300.83),
         lit=lambda u, v: v % 64 == 7 and u == (v // 64) % 8),
]

DU_PER_BLOCK = 80    # depth units per block
MU = 40              # half a block


def camera_words(cam):
    """Twenty configuration words of a camera looking along +z."""
    scale = (1 << 32) / DU_PER_BLOCK
    # Columns: image right (+x), image down (+y), optical axis (+z)
    rot = [[1.0, 0.0, 0.0], [0.0, 1.0, 0.0], [0.0, 0.0, 1.0]]
    rs = [[round(rot[c][j] * scale) for j in range(3)] for c in range(3)]
    origin = [round(p * 65536) for p in cam["centre"]]
    f_field = cam["focal"] * 16
    cx_field = round(cam["width"] / 2 * 16)
    cy_field = round(cam["height"] / 2 * 16)
    return vm.encode_config(0, False, cam["width"], cam["height"], MU, f_field, f_field,
                            cx_field, cy_field, rs, origin)


def depth_image(cam):
    image = []
    for v in range(cam["height"]):
        for u in range(cam["width"]):
            if cam["lit"](u, v):
                # Depths of 4 to 7 blocks, varied so that bands differ
                image.append(320 + (37 * u + 53 * v) % 240)
            else:
                image.append(0)
    return image


def walked_keys(cfg, image):
    """Keys of every band of the image; fails on a band out of range."""
    keys = set()
    for index, depth in enumerate(image):
        v, u = divmod(index, cfg.width)
        band = vm.band_of_pixel(cfg, u, v, depth, strict=True)
        if band is None:
            continue
        if band.dropped:
            raise SystemExit(f"pixel ({u}, {v}) of a {cfg.width}x{cfg.height} camera drops its band")
        keys.update(band.keys)
    return keys


def beats_of_image(image):
    beats = []
    for k in range(len(image) // 8):
        data = 0
        for i in range(8):
            data |= (image[8 * k + i] & 0xFFFF) << (16 * i)
        beats.append(data)
    return beats


def build(drop_key=None):
    sections = []
    seen = set()
    for index, cam in enumerate(CAMERAS):
        words = camera_words(cam)
        cfg = vm.decode_config(words)
        if not vm.image_is_legal(cfg):
            raise SystemExit(f"camera {index} has an illegal image size")
        image = depth_image(cam)
        beats = beats_of_image(image)
        if len(beats) != cfg.width * cfg.height // 8:
            raise SystemExit(f"camera {index}: {len(beats)} beats")
        keys = sorted(walked_keys(cfg, image))
        if not keys:
            raise SystemExit(f"camera {index} walks no key")
        if seen & set(keys):
            raise SystemExit(f"camera {index} shares keys with an earlier camera")
        seen |= set(keys)
        # A small image must not come near a full bucket or pool
        if len(keys) > 2000:
            raise SystemExit(f"camera {index} walks {len(keys)} keys")
        if drop_key == index:
            keys = keys[1:]
        sections.append((vm.beats_of_words(words), beats, keys))

    lines = [(MAGIC << 96) | len(sections)]
    at = 1 + len(sections)
    index_lines = []
    body = []
    for config, beats, keys in sections:
        cfg_at = at
        depth_at = cfg_at + len(config)
        key_at = depth_at + len(beats)
        at = key_at + len(keys)
        index_lines.append(cfg_at | (depth_at << 24) | (len(beats) << 48) | (key_at << 72)
                           | (len(keys) << 96))
        body += config + beats + keys
    lines += index_lines + body
    if at >= 1 << 24:
        raise SystemExit("data file too long")
    return lines, [len(s[2]) for s in sections]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--drop-key", type=int, default=None, metavar="CAMERA")
    args = parser.parse_args(argv)
    lines, counts = build(args.drop_key)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(f"{value:032x}\n" for value in lines))
    summary = ", ".join(f"camera {i}: {n} keys" for i, n in enumerate(counts))
    print(f"eco2_data: {len(lines)} lines to {args.out} ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
