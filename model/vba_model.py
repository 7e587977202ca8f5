# ============================================================================
# vba_model.py : reference model of the voxel-block allocator
# ============================================================================
"""Bit-exact reference model of Hendaye-VBA.

The model takes the intake stream as (tuser, tlast, data) beats and returns
the expected outcome of every frame. Record order inside a frame is free in
the design, so a frame's outcome is a set of (type, key) pairs with the
counts that do not depend on arrival order.
"""

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SLICES = 4
SUBBANKS = 4
BUCKETS = 256
WAYS = 4
POOL_ENTRIES = 512
CONFIG_BEATS = 5
FILTER_DEPTH = 8

HASH_P1 = 0x9E3779B1
HASH_P2 = 0x85EBCA77
HASH_P3 = 0xC2B2AE3D

HIT = 0
INSERT = 1
FULL = 2
END_OF_FRAME = 3
TYPE_NAMES = {HIT: "hit", INSERT: "insert", FULL: "full", END_OF_FRAME: "eof"}

COORD_MIN = -2048
COORD_MAX = 2047
SPAN_LIMIT = 1 << 15


class ModelError(ValueError):
    """Input that the specification does not define."""


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap32(value):
    return wrap(value, 32)


def sign(value):
    return (value > 0) - (value < 0)


# ----------------------------------------------------------------------------
# Keys and hash
# ----------------------------------------------------------------------------

def pack_key(x, y, z):
    for coord in (x, y, z):
        if not COORD_MIN <= coord <= COORD_MAX:
            raise ModelError(f"block coordinate {coord} outside 12 bits")
    return ((x & 0xFFF) << 24) | ((y & 0xFFF) << 12) | (z & 0xFFF)


def unpack_key(key):
    if not 0 <= key < (1 << 36):
        raise ModelError(f"key {key:#x} is not 36 bits")
    return (wrap(key >> 24, 12), wrap(key >> 12, 12), wrap(key, 12))


def key_hash(key, offset=True):
    """Hash of a key; offset=False hashes the signed coordinates instead."""
    if not 0 <= key < (1 << 36):
        raise ModelError(f"key {key:#x} is not 36 bits")
    if offset:
        ux = ((key >> 24) & 0xFFF) ^ 0x800
        uy = ((key >> 12) & 0xFFF) ^ 0x800
        uz = (key & 0xFFF) ^ 0x800
    else:
        ux, uy, uz = unpack_key(key)
    return ((ux * HASH_P1) ^ (uy * HASH_P2) ^ (uz * HASH_P3)) & 0xFFFFFFFF


@dataclass(frozen=True)
class Home:
    slice: int
    subbank: int
    bucket: int
    filter_row: int


def home_of_hash(h):
    return Home(h >> 30, (h >> 28) & 3, (h >> 20) & 0xFF, (h >> 12) & 0xFF)


def home(key, offset=True):
    return home_of_hash(key_hash(key, offset))


# ----------------------------------------------------------------------------
# Camera set-up
# ----------------------------------------------------------------------------

@dataclass
class Config:
    frame_number: int
    clear: bool
    width: int
    height: int
    mu: int
    fx: int
    fy: int
    cx: int
    cy: int
    rs: list
    origin: list
    matrix: list = field(default_factory=list)


def words_of_beats(beats):
    words = []
    for data in beats:
        for i in range(4):
            words.append((data >> (32 * i)) & 0xFFFFFFFF)
    return words


def camera_matrix(rs, fx, fy, cx, cy):
    fx = max(fx, 16)
    fy = max(fy, 16)
    inv_fx = (1 << 28) // fx
    inv_fy = (1 << 28) // fy
    matrix = []
    for c in range(3):
        m0 = wrap32((rs[c][0] * inv_fx) >> 24)
        m1 = wrap32((rs[c][1] * inv_fy) >> 24)
        m2 = wrap32(rs[c][2] - ((m0 * cx) >> 4) - ((m1 * cy) >> 4))
        matrix.append([m0, m1, m2])
    return matrix


def decode_config(words):
    """Decode twenty configuration words; missing words read as zero."""
    words = list(words[:20]) + [0] * max(0, 20 - len(words))
    for w in words:
        if not 0 <= w <= 0xFFFFFFFF:
            raise ModelError(f"configuration word {w:#x} is not 32 bits")
    rs = [[wrap32(words[5 + 3 * c + j]) for j in range(3)] for c in range(3)]
    origin = [wrap32(words[14 + c]) for c in range(3)]
    cfg = Config(
        frame_number=words[0] & 0xFFFF,
        clear=bool((words[0] >> 16) & 1),
        width=words[1] & 0x7FF,
        height=(words[1] >> 16) & 0x7FF,
        mu=words[2] & 0xFFFF,
        fx=words[3] & 0xFFFF,
        fy=(words[3] >> 16) & 0xFFFF,
        cx=words[4] & 0xFFFF,
        cy=(words[4] >> 16) & 0xFFFF,
        rs=rs,
        origin=origin,
    )
    cfg.matrix = camera_matrix(rs, cfg.fx, cfg.fy, cfg.cx, cfg.cy)
    return cfg


def image_is_legal(cfg):
    return cfg.width % 8 == 0 and 8 <= cfg.width <= 2040 and 1 <= cfg.height <= 2047


def encode_config(frame_number, clear, width, height, mu, fx, fy, cx, cy, rs, origin):
    """Twenty configuration words from field values (inverse of decode)."""
    fields = [(frame_number, 16), (width, 11), (height, 11), (mu, 16),
              (fx, 16), (fy, 16), (cx, 16), (cy, 16)]
    for value, bits in fields:
        if not 0 <= value < (1 << bits):
            raise ModelError(f"field value {value} does not fit {bits} bits")
    words = [0] * 20
    words[0] = frame_number | (int(bool(clear)) << 16)
    words[1] = width | (height << 16)
    words[2] = mu
    words[3] = fx | (fy << 16)
    words[4] = cx | (cy << 16)
    for c in range(3):
        for j in range(3):
            if not -(1 << 31) <= rs[c][j] < (1 << 31):
                raise ModelError("Rs entry does not fit 32 bits")
            words[5 + 3 * c + j] = rs[c][j] & 0xFFFFFFFF
        if not -(1 << 31) <= origin[c] < (1 << 31):
            raise ModelError("camera centre does not fit 32 bits")
        words[14 + c] = origin[c] & 0xFFFFFFFF
    return words


def beats_of_words(words):
    if len(words) % 4:
        raise ModelError("word count is not a multiple of four")
    beats = []
    for b in range(len(words) // 4):
        data = 0
        for i in range(4):
            data |= (words[4 * b + i] & 0xFFFFFFFF) << (32 * i)
        beats.append(data)
    return beats


# ----------------------------------------------------------------------------
# Walker arithmetic and DDA
# ----------------------------------------------------------------------------

@dataclass
class Band:
    dropped: bool
    keys: list


def ray_direction(cfg, u, v, strict=False):
    direction = []
    for c in range(3):
        m0, m1, m2 = cfg.matrix[c]
        raw = m0 * u + m1 * v + m2
        if strict and wrap32(raw) != raw:
            raise ModelError(f"ray direction of pixel ({u}, {v}) wraps")
        direction.append(wrap32(raw))
    return direction


def band_of_pixel(cfg, u, v, depth, strict=False):
    """Keys walked for one pixel, or None for d = 0."""
    if not 0 <= depth <= 0xFFFF:
        raise ModelError(f"depth {depth} is not 16 bits")
    if depth == 0:
        return None
    direction = ray_direction(cfg, u, v, strict)
    near = [cfg.origin[c] + (((depth - cfg.mu) * direction[c]) >> 16) for c in range(3)]
    far = [cfg.origin[c] + (((depth + cfg.mu) * direction[c]) >> 16) for c in range(3)]
    return walk(near, far)


def walk(near, far):
    qn = [p >> 8 for p in near]
    qf = [p >> 8 for p in far]
    bn = [q >> 8 for q in qn]
    bf = [q >> 8 for q in qf]
    for c in range(3):
        if not (COORD_MIN <= bn[c] <= COORD_MAX and COORD_MIN <= bf[c] <= COORD_MAX):
            return Band(True, [])
        if abs(qf[c] - qn[c]) >= SPAN_LIMIT:
            return Band(True, [])

    delta = [qf[c] - qn[c] for c in range(3)]
    step = [sign(d) for d in delta]
    span = [abs(d) if d != 0 else 1 for d in delta]
    first = []
    for c in range(3):
        if step[c] > 0:
            first.append(256 - (qn[c] % 256))
        elif step[c] < 0:
            first.append(qn[c] % 256)
        else:
            first.append(0)
    error = []
    increment = []
    for c in range(3):
        others = span[(c + 1) % 3] * span[(c + 2) % 3]
        error.append(first[c] * others)
        increment.append(256 * others)

    cur = list(bn)
    keys = [pack_key(*cur)]
    while cur != bf:
        best = None
        for c in range(3):
            if cur[c] != bf[c] and (best is None or error[c] < error[best]):
                best = c
        cur[best] += step[best]
        error[best] += increment[best]
        keys.append(pack_key(*cur))
    return Band(False, keys)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def bucket_slot(h):
    return (h.slice << 12) | (h.subbank << 10) | (h.bucket << 2)


class Tables:
    """Buckets and pools of the four slices, filled in arrival order."""

    def __init__(self, offset=True):
        self.offset = offset
        self.clear()

    def clear(self):
        self.ways = {}
        self.pool = [0] * SLICES
        self.slot = {}
        self.refused = [False] * SLICES

    def probe(self, key):
        """Type and slot of a key; the key is allocated when new."""
        if key in self.slot:
            return HIT, self.slot[key]
        h = home(key, self.offset)
        bucket = (h.slice, h.subbank, h.bucket)
        used = self.ways.setdefault(bucket, [])
        if len(used) < WAYS:
            slot = bucket_slot(h) | len(used)
            used.append(key)
        elif self.pool[h.slice] < POOL_ENTRIES:
            slot = 0x8000 | (h.slice << 12) | self.pool[h.slice]
            self.pool[h.slice] += 1
        else:
            self.refused[h.slice] = True
            return FULL, 0
        self.slot[key] = slot
        return INSERT, slot


# ----------------------------------------------------------------------------
# Frame sequence
# ----------------------------------------------------------------------------

@dataclass
class Frame:
    number: int
    stamp: int
    clear: bool
    truncated: bool = False
    length_error: bool = False
    discarded: int = 0
    bands_dropped: int = 0
    bands_walked: int = 0
    pixels: int = 0
    walked_keys: int = 0
    outcome: dict = field(default_factory=dict)
    inserts: list = field(default_factory=lambda: [0] * SLICES)
    pool_after: list = field(default_factory=lambda: [0] * SLICES)
    exhausted: int = 0
    beat_keys: list = field(default_factory=list)

    @property
    def listed(self):
        return sum(1 for t in self.outcome.values() if t != FULL)

    @property
    def full(self):
        return sum(1 for t in self.outcome.values() if t == FULL)

    def end_record(self):
        return ((END_OF_FRAME << 62)
                | (int(self.truncated) << 61)
                | (int(self.length_error) << 60)
                | ((self.number & 0xFFFF) << 44)
                | (min(self.listed, 65535) << 28)
                | (min(self.full, 4095) << 16)
                | (min(self.bands_dropped, 255) << 8)
                | min(self.discarded, 255))


def record_word(kind, frame_number, slot, key):
    return (kind << 62) | ((frame_number & 0xFF) << 52) | (slot << 36) | key


class Allocator:
    """The whole design at the level of packets and frames."""

    def __init__(self, offset=True, strict=False):
        self.tables = Tables(offset)
        self.strict = strict
        self.reset()

    def reset(self):
        self.tables.clear()
        self.frames = []
        self.counter = 0
        self.current = None
        self.config = None
        self.discarded = 0
        self.config_error = False
        self.packet = []

    def beat(self, tuser, tlast, data):
        if not 0 <= data < (1 << 128):
            raise ModelError("beat data is not 128 bits")
        self.packet.append((bool(tuser), data))
        if tlast:
            packet, self.packet = self.packet, []
            if packet[0][0]:
                self._configuration([d for _, d in packet])
            else:
                self._depth([d for _, d in packet])

    def _close(self):
        frame = self.current
        frame.pool_after = list(self.tables.pool)
        frame.exhausted = sum(1 << s for s in range(SLICES) if self.tables.refused[s])
        self.frames.append(frame)
        self.current = None

    def _configuration(self, beats):
        if self.current is not None:
            self.current.truncated = True
            self._close()

        # A packet of the wrong length opens nothing and marks the next frame
        if len(beats) != CONFIG_BEATS:
            self.config_error = True
            return

        cfg = decode_config(words_of_beats(beats))
        self.counter = (self.counter + 1) & 0xFFFF
        if cfg.clear:
            self.tables.clear()
        self.config = cfg
        self.current = Frame(number=cfg.frame_number, stamp=self.counter, clear=cfg.clear,
                             length_error=self.config_error, discarded=self.discarded)
        self.config_error = False
        self.discarded = 0

    def _depth(self, beats):
        if self.current is None:
            self.discarded += 1
            return
        cfg = self.config
        frame = self.current
        if not image_is_legal(cfg):
            raise ModelError(f"image {cfg.width}x{cfg.height} is outside the specification")
        per_row = cfg.width // 8
        expected = per_row * cfg.height
        if len(beats) != expected:
            frame.length_error = True
        frame.pixels += 8 * len(beats)
        for k, data in enumerate(beats[:expected]):
            v = k // per_row
            u0 = 8 * (k % per_row)
            walked = []
            frame.beat_keys.append(walked)
            for i in range(8):
                depth = (data >> (16 * i)) & 0xFFFF
                band = band_of_pixel(cfg, u0 + i, v, depth, self.strict)
                if band is None:
                    continue
                if band.dropped:
                    frame.bands_dropped += 1
                    continue
                frame.bands_walked += 1
                frame.walked_keys += len(band.keys)
                walked.extend(band.keys)
                for key in band.keys:
                    if key in frame.outcome:
                        continue
                    kind, _ = self.tables.probe(key)
                    frame.outcome[key] = kind
                    if kind == INSERT:
                        frame.inserts[home(key, self.tables.offset).slice] += 1
        self._close()


def lane_filter_survivors(keys_by_beat, lanes, depth=FILTER_DEPTH):
    """Keys sent after the recent-key filter, beats dealt round-robin to lanes."""
    recent = [[] for _ in range(lanes)]
    sent = 0
    for index, keys in enumerate(keys_by_beat):
        lane = recent[index % lanes]
        for key in keys:
            if key in lane:
                continue
            sent += 1
            lane.append(key)
            if len(lane) > depth:
                lane.pop(0)
    return sent


# ----------------------------------------------------------------------------
# Lanes on one sub-bank
# ----------------------------------------------------------------------------

# Largest lead in records of one lane over another on one sub-bank, while
# every lane streams new keys into it (Hendaye-VBA Interface, section 9.1)
ROTATION_LEAD = 4


def rotation_groups(beat_keys, lanes):
    """Lane group of every key walked in the first 2 * lanes beats of a frame.

    lanes is the lane count 4L. Beats k and k + lanes go to one lane, and
    beats 0 to lanes - 1 to different lanes, so beat k has group k mod lanes.
    """
    if len(beat_keys) > 2 * lanes:
        raise ModelError(f"{len(beat_keys)} beats, the rule covers {2 * lanes}")
    group = {}
    for beat, keys in enumerate(beat_keys):
        for key in keys:
            if group.setdefault(key, beat % lanes) != beat % lanes:
                raise ModelError(f"key {key:#x} is walked by two lanes")
    return group


def rotation_lead(order, group):
    """Largest lead of one group's records over a group with records to come.

    order lists the keys of one sub-bank's records as they leave the design.
    """
    total = {}
    for key in order:
        total[group[key]] = total.get(group[key], 0) + 1
    seen = dict.fromkeys(total, 0)
    lead = 0
    for key in order:
        seen[group[key]] += 1
        for other in total:
            if seen[other] < total[other]:
                lead = max(lead, seen[group[key]] - seen[other])
    return lead
