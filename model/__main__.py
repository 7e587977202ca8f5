# ============================================================================
# __main__.py : command line of the reference model
# ============================================================================
"""Reference model of Hendaye-VBA.

  python3 -m model hash X Y Z             hash and home of a block
  python3 -m model frames STIM            frames of a stimulus file
  python3 -m model key STIM FRAME KEY     pixels of a frame that walk a key
"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import vba_model as vm  # noqa: E402

STIM_BEAT = 0x0
STIM_RESET = 0x2


def read_stimulus(path):
    """(tuser, tlast, data) beats, with None where the bench pulses reset."""
    events = []
    for text in pathlib.Path(path).read_text().splitlines():
        text = text.strip()
        if not text or text.startswith("//"):
            continue
        value = int(text, 16)
        kind = value >> 140
        if kind == STIM_BEAT:
            events.append(((value >> 129) & 1, (value >> 128) & 1, value & ((1 << 128) - 1)))
        elif kind == STIM_RESET:
            events.append(None)
    return events


class Recorder(vm.Allocator):
    """Allocator that keeps each frame's configuration and depth beats."""

    def __init__(self):
        super().__init__()
        self.inputs = []

    def _depth(self, beats):
        if self.current is not None:
            self.inputs.append((self.config, beats))
        super()._depth(beats)


def replay(path):
    frames = []
    inputs = []
    model = Recorder()
    for event in read_stimulus(path):
        if event is None:
            frames.extend(model.frames)
            inputs.extend(model.inputs)
            model = Recorder()
        else:
            model.beat(*event)
    return frames + model.frames, inputs + model.inputs


def command_hash(args):
    key = vm.pack_key(args.x, args.y, args.z)
    h = vm.key_hash(key)
    home = vm.home_of_hash(h)
    print(f"key {key:09x} hash {h:08x} slice {home.slice} sub-bank {home.subbank} "
          f"bucket {home.bucket} filter row {home.filter_row}")


def command_frames(args):
    frames, _ = replay(args.stim)
    for index, f in enumerate(frames):
        print(f"{index:3d} number {f.number:5d} stamp {f.stamp:5d} keys {len(f.outcome):5d} "
              f"listed {f.listed:5d} full {f.full:4d} dropped {f.bands_dropped:4d} "
              f"discarded {f.discarded} truncated {int(f.truncated)} length {int(f.length_error)} "
              f"pool {f.pool_after} end {f.end_record():016x}")


def command_key(args):
    frames, inputs = replay(args.stim)
    key = int(args.key, 16)
    walked = [f for f in frames if f.pixels]
    if not 0 <= args.frame < len(frames):
        raise SystemExit(f"frame index {args.frame} outside 0 to {len(frames) - 1}")
    frame = frames[args.frame]
    if frame not in walked:
        raise SystemExit(f"frame {args.frame} walks no depth packet")
    cfg, beats = inputs[walked.index(frame)]
    target = vm.unpack_key(key)
    print(f"key {key:09x} = {target}, model type {vm.TYPE_NAMES.get(frame.outcome.get(key), 'absent')}")
    per_row = cfg.width // 8
    for k, data in enumerate(beats[:per_row * cfg.height]):
        for i in range(8):
            u, v = 8 * (k % per_row) + i, k // per_row
            depth = (data >> (16 * i)) & 0xFFFF
            band = vm.band_of_pixel(cfg, u, v, depth)
            if band is None or band.dropped:
                continue
            close = [vm.unpack_key(b) for b in band.keys
                     if max(abs(a - t) for a, t in zip(vm.unpack_key(b), target)) <= 1]
            if close:
                print(f"pixel ({u}, {v}) depth {depth} walks {close}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model", description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    hash_parser = commands.add_parser("hash", help="hash and home of a block")
    for name in ("x", "y", "z"):
        hash_parser.add_argument(name, type=int)
    hash_parser.set_defaults(run=command_hash)
    frames_parser = commands.add_parser("frames", help="frames of a stimulus file")
    frames_parser.add_argument("stim")
    frames_parser.set_defaults(run=command_frames)
    key_parser = commands.add_parser("key", help="pixels of a frame that walk near a key")
    key_parser.add_argument("stim")
    key_parser.add_argument("frame", type=int)
    key_parser.add_argument("key")
    key_parser.set_defaults(run=command_key)
    args = parser.parse_args(argv)
    try:
        args.run(args)
    except vm.ModelError as error:
        raise SystemExit(f"error: {error}")


if __name__ == "__main__":
    main()
