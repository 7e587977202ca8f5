# ============================================================================
# test_vba_model.py : unit tests of the reference model
# ============================================================================
import math
import random
import unittest

import vba_model as vm


def identity_config(mu=16, origin=(0, 0, 0), scale=1 << 24, fx=256, fy=256, cx=0, cy=0):
    rs = [[scale if c == j else 0 for j in range(3)] for c in range(3)]
    words = vm.encode_config(1, False, 8, 1, mu, fx, fy, cx, cy, rs, list(origin))
    return vm.decode_config(words)


def room_keys(half_x, half_y, half_z):
    keys = []
    for x in range(-half_x, half_x + 1):
        for y in range(-half_y, half_y + 1):
            for z in range(-half_z, half_z + 1):
                if abs(x) == half_x or abs(y) == half_y or abs(z) == half_z:
                    keys.append(vm.pack_key(x, y, z))
    return keys


# ----------------------------------------------------------------------------
# Integers, keys and hash
# ----------------------------------------------------------------------------

class IntegerTest(unittest.TestCase):
    def test_wrap32(self):
        self.assertEqual(vm.wrap32(0x7FFFFFFF), 0x7FFFFFFF)
        self.assertEqual(vm.wrap32(0x80000000), -0x80000000)
        self.assertEqual(vm.wrap32(-1), -1)
        self.assertEqual(vm.wrap32(0x1_0000_0005), 5)

    def test_arithmetic_shift_rounds_down(self):
        self.assertEqual(-3 >> 1, -2)
        self.assertEqual(vm.walk([-1, 0, 0], [-1, 0, 0]).keys, [vm.pack_key(-1, 0, 0)])


class KeyTest(unittest.TestCase):
    def test_pack_round_trip(self):
        for coords in [(0, 0, 0), (-2048, 2047, -1), (5, -7, 1234)]:
            self.assertEqual(vm.unpack_key(vm.pack_key(*coords)), coords)
        self.assertEqual(vm.pack_key(-1, 0, 1), 0xFFF000001)

    def test_bad_keys(self):
        with self.assertRaises(vm.ModelError):
            vm.pack_key(2048, 0, 0)
        with self.assertRaises(vm.ModelError):
            vm.pack_key(0, -2049, 0)
        with self.assertRaises(vm.ModelError):
            vm.unpack_key(1 << 36)
        with self.assertRaises(vm.ModelError):
            vm.key_hash(-1)


class HashTest(unittest.TestCase):
    def test_known_values(self):
        self.assertEqual(vm.key_hash(vm.pack_key(0, 0, 0)), 0x70EFD800)
        self.assertEqual(vm.key_hash(vm.pack_key(1, -2, 3)), 0xD5F0D014)
        self.assertEqual(vm.key_hash(vm.pack_key(-1, 2, -3)), 0x3AE49FE8)

    def test_home_fields(self):
        h = vm.home_of_hash(0xD5F0D014)
        self.assertEqual((h.slice, h.subbank, h.bucket, h.filter_row), (3, 1, 0x5F, 0x0D))

    def test_room_at_origin_never_fills_a_pool(self):
        keys = room_keys(28, 28, 12)
        tables = vm.Tables()
        outcomes = [tables.probe(k)[0] for k in keys]
        self.assertNotIn(vm.FULL, outcomes)
        self.assertEqual(outcomes.count(vm.INSERT), len(keys))
        self.assertLess(max(tables.pool), vm.POOL_ENTRIES)

    def test_room_check_fails_with_signed_hash(self):
        keys = room_keys(28, 28, 12)
        self.assertLess(len({vm.key_hash(k, offset=False) for k in keys}), len(keys) * 3 // 4)
        tables = vm.Tables(offset=False)
        outcomes = [tables.probe(k)[0] for k in keys]
        self.assertIn(vm.FULL, outcomes)


# ----------------------------------------------------------------------------
# Camera set-up
# ----------------------------------------------------------------------------

class ConfigTest(unittest.TestCase):
    def test_round_trip(self):
        rs = [[1, -2, 3], [-4, 5, -6], [7, -8, 2**31 - 1]]
        words = vm.encode_config(0xBEEF, True, 2040, 2047, 300, 16, 0xFFFF, 17, 19, rs, [-1, 0, 65536])
        cfg = vm.decode_config(words)
        self.assertEqual((cfg.frame_number, cfg.clear, cfg.width, cfg.height, cfg.mu),
                         (0xBEEF, True, 2040, 2047, 300))
        self.assertEqual((cfg.fx, cfg.fy, cfg.cx, cfg.cy), (16, 0xFFFF, 17, 19))
        self.assertEqual(cfg.rs, rs)
        self.assertEqual(cfg.origin, [-1, 0, 65536])
        self.assertEqual(vm.words_of_beats(vm.beats_of_words(words)), words)

    def test_reserved_and_unused_bits_ignored(self):
        words = vm.encode_config(3, False, 8, 1, 4, 16, 16, 0, 0, [[1, 0, 0], [0, 1, 0], [0, 0, 1]],
                                 [0, 0, 0])
        noisy = list(words)
        noisy[0] |= 0xFFFE0000
        noisy[1] |= 0xF800F800
        noisy[2] |= 0xFFFF0000
        noisy[17:20] = [0xFFFFFFFF] * 3
        a = vm.decode_config(words)
        b = vm.decode_config(noisy)
        self.assertEqual((a.frame_number, a.width, a.height, a.mu, a.matrix),
                         (b.frame_number, b.width, b.height, b.mu, b.matrix))

    def test_matrix_arithmetic(self):
        # inv_fx = 2^28 / 32 = 2^23; (-3 * 2^23) >>> 24 = floor(-1.5) = -2
        m = vm.camera_matrix([[-3, 0, 0], [0, 0, 0], [0, 0, 0]], 32, 32, 0, 0)
        self.assertEqual(m[0][0], -2)
        # M[c][2] = Rs[c][2] - (M0*cx >>> 4) - (M1*cy >>> 4)
        m = vm.camera_matrix([[1 << 20, 1 << 21, 1000], [0, 0, 0], [0, 0, 0]], 16, 16, 24, 40)
        self.assertEqual(m[0][0], 1 << 20)
        self.assertEqual(m[0][1], 1 << 21)
        self.assertEqual(m[0][2], 1000 - ((1 << 20) * 24 >> 4) - ((1 << 21) * 40 >> 4))

    def test_focal_below_one_pixel_is_clamped(self):
        rs = [[1 << 26, 3 << 24, 5], [0, -(1 << 25), 0], [7, 0, 1 << 27]]
        self.assertEqual(vm.camera_matrix(rs, 5, 0, 8, 8), vm.camera_matrix(rs, 16, 16, 8, 8))
        self.assertNotEqual(vm.camera_matrix(rs, 17, 16, 8, 8), vm.camera_matrix(rs, 16, 16, 8, 8))

    def test_matrix_wraps_to_32_bits(self):
        m = vm.camera_matrix([[2**31 - 1, 0, -(2**31)], [0, 0, 0], [0, 0, 0]], 16, 16, 16, 0)
        self.assertEqual(m[0][0], 2**31 - 1)
        self.assertEqual(m[0][2], vm.wrap32(-(2**31) - (2**31 - 1)))

    def test_matrix_against_real_arithmetic(self):
        rng = random.Random(7)
        for _ in range(50):
            fx, fy = rng.randint(200, 20000), rng.randint(200, 20000)
            cx, cy = rng.randint(0, 4000), rng.randint(0, 4000)
            rs = [[rng.randint(-2**24, 2**24) for _ in range(3)] for _ in range(3)]
            m = vm.camera_matrix(rs, fx, fy, cx, cy)
            # floor(2^28 / f) loses up to one part in 2^28 / f
            error_x = fx / 2**28 + 1e-9
            error_y = fy / 2**28 + 1e-9
            for c in range(3):
                a = rs[c][0] * 16 / fx
                b = rs[c][1] * 16 / fy
                k = rs[c][2] - a * cx / 16 - b * cy / 16
                self.assertAlmostEqual(m[c][0], a, delta=abs(a) * error_x + 1)
                self.assertAlmostEqual(m[c][1], b, delta=abs(b) * error_y + 1)
                self.assertAlmostEqual(m[c][2], k, delta=abs(a * cx / 16) * error_x
                                       + abs(b * cy / 16) * error_y + (cx + cy) / 16 + 4)

    def test_bad_fields(self):
        rs = [[0] * 3 for _ in range(3)]
        with self.assertRaises(vm.ModelError):
            vm.encode_config(1 << 16, False, 8, 1, 0, 16, 16, 0, 0, rs, [0, 0, 0])
        with self.assertRaises(vm.ModelError):
            vm.encode_config(0, False, 2048, 1, 0, 16, 16, 0, 0, rs, [0, 0, 0])
        with self.assertRaises(vm.ModelError):
            vm.encode_config(0, False, 8, 1, 0, 16, 16, 0, 0, [[2**31, 0, 0]] + rs[1:], [0, 0, 0])
        with self.assertRaises(vm.ModelError):
            vm.decode_config([1 << 32])
        with self.assertRaises(vm.ModelError):
            vm.beats_of_words([0] * 5)

    def test_short_packet_reads_zero_words(self):
        cfg = vm.decode_config([0x10007, 8 | (1 << 16)])
        self.assertEqual((cfg.frame_number, cfg.clear, cfg.width, cfg.height, cfg.mu), (7, True, 8, 1, 0))


# ----------------------------------------------------------------------------
# Walker and DDA
# ----------------------------------------------------------------------------

def blocks_of_segment(qn, qf, samples=4000):
    seen = set()
    for i in range(samples + 1):
        t = i / samples
        seen.add(tuple(math.floor((qn[c] + (qf[c] - qn[c]) * t) / 256) for c in range(3)))
    return {vm.pack_key(*b) for b in seen}


class WalkTest(unittest.TestCase):
    def test_zero_depth_gives_nothing(self):
        self.assertIsNone(vm.band_of_pixel(identity_config(), 3, 0, 0))

    def test_depth_must_fit(self):
        with self.assertRaises(vm.ModelError):
            vm.band_of_pixel(identity_config(), 0, 0, 1 << 16)

    def test_band_end_points(self):
        # dir = (2^24 * u, 0, 2^24) for fx = 256, so one depth unit is 2^-8 block along z
        cfg = identity_config(mu=256, scale=1 << 24, fx=256, fy=256)
        self.assertEqual(vm.ray_direction(cfg, 0, 0), [0, 0, 1 << 24])
        band = vm.band_of_pixel(cfg, 0, 0, 512)
        self.assertEqual(band.keys, [vm.pack_key(0, 0, z) for z in (1, 2, 3)])

    def test_behind_the_camera(self):
        cfg = identity_config(mu=300, scale=1 << 24)
        band = vm.band_of_pixel(cfg, 0, 0, 100)
        self.assertEqual(band.keys, [vm.pack_key(0, 0, -1), vm.pack_key(0, 0, 0), vm.pack_key(0, 0, 1)])

    def test_tie_takes_x_then_y_then_z(self):
        band = vm.walk([0, 0, 0], [256 << 8, 256 << 8, 256 << 8])
        self.assertEqual(band.keys, [vm.pack_key(*b) for b in
                                     [(0, 0, 0), (1, 0, 0), (1, 1, 0), (1, 1, 1)]])

    def test_negative_step_from_a_boundary(self):
        band = vm.walk([0, 100 << 8, 0], [-(1 << 8), 100 << 8, 0])
        self.assertEqual(band.keys, [vm.pack_key(0, 0, 0), vm.pack_key(-1, 0, 0)])

    def test_out_of_range_rules(self):
        self.assertTrue(vm.walk([2048 << 16, 0, 0], [2048 << 16, 0, 0]).dropped)
        self.assertTrue(vm.walk([0, 0, -(2049 << 16)], [0, 0, 0]).dropped)
        self.assertFalse(vm.walk([-(2048 << 16), 0, 0], [-(2048 << 16), 0, 0]).dropped)
        span = (1 << 15) << 8
        self.assertTrue(vm.walk([0, 0, 0], [0, span, 0]).dropped)
        self.assertFalse(vm.walk([0, 0, 0], [0, span - 256, 0]).dropped)
        self.assertTrue(vm.walk([0, span, 0], [0, 0, 0]).dropped)

    def test_dda_against_sampled_segment(self):
        rng = random.Random(11)
        for _ in range(300):
            near = [rng.randint(-40 << 16, 40 << 16) for _ in range(3)]
            far = [p + rng.randint(-6 << 16, 6 << 16) for p in near]
            band = vm.walk(near, far)
            qn = [p >> 8 for p in near]
            qf = [p >> 8 for p in far]
            bn = [q >> 8 for q in qn]
            bf = [q >> 8 for q in qf]
            self.assertEqual(len(band.keys), 1 + sum(abs(bf[c] - bn[c]) for c in range(3)))
            self.assertEqual(band.keys[0], vm.pack_key(*bn))
            self.assertEqual(band.keys[-1], vm.pack_key(*bf))
            self.assertEqual(len(set(band.keys)), len(band.keys))
            self.assertLessEqual(blocks_of_segment(qn, qf), set(band.keys))

    def test_dda_detects_a_wrong_tie_rule(self):
        band = vm.walk([0, 0, 0], [256 << 8, 256 << 8, 0])
        reversed_tie = [vm.pack_key(0, 0, 0), vm.pack_key(0, 1, 0), vm.pack_key(1, 1, 0)]
        self.assertNotEqual(band.keys, reversed_tie)

    def test_strict_mode_flags_a_wrapping_direction(self):
        rs = [[2**31 - 1, 0, 2**31 - 1], [0, 0, 0], [0, 0, 0]]
        words = vm.encode_config(0, False, 8, 1, 0, 16, 16, 0, 0, rs, [0, 0, 0])
        cfg = vm.decode_config(words)
        with self.assertRaises(vm.ModelError):
            vm.band_of_pixel(cfg, 7, 0, 1, strict=True)
        vm.band_of_pixel(cfg, 7, 0, 1)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def keys_of_bucket(target, count, offset=True):
    found = []
    for x in range(-2048, 2048):
        for y in range(-8, 8):
            key = vm.pack_key(x, y, 17)
            if vm.key_hash(key, offset) >> 20 == target:
                found.append(key)
                if len(found) == count:
                    return found
    raise AssertionError("not enough keys")


class TableTest(unittest.TestCase):
    def test_ways_then_pool_then_full(self):
        tables = vm.Tables()
        target = (1 << 10) | (2 << 8) | 0x33
        keys = keys_of_bucket(target, 7)
        slots = [tables.probe(k) for k in keys]
        self.assertEqual([s for s in slots[:4]], [(vm.INSERT, (1 << 12) | (2 << 10) | (0x33 << 2) | w)
                                                   for w in range(4)])
        self.assertEqual(slots[4], (vm.INSERT, 0x8000 | (1 << 12) | 0))
        self.assertEqual(slots[6], (vm.INSERT, 0x8000 | (1 << 12) | 2))
        self.assertEqual(tables.probe(keys[5]), (vm.HIT, 0x8000 | (1 << 12) | 1))

    def test_pool_runs_out(self):
        tables = vm.Tables()
        tables.pool[1] = vm.POOL_ENTRIES - 1
        keys = keys_of_bucket((1 << 10) | 0x44, 6)
        outcomes = [tables.probe(k)[0] for k in keys]
        self.assertEqual(outcomes, [vm.INSERT] * 5 + [vm.FULL])
        self.assertEqual(tables.probe(keys[5]), (vm.FULL, 0))
        self.assertTrue(tables.refused[1])
        tables.clear()
        self.assertEqual(tables.probe(keys[5])[0], vm.INSERT)


# ----------------------------------------------------------------------------
# Frame sequence
# ----------------------------------------------------------------------------

def config_beats(frame_number, clear=False, width=8, height=2, mu=0, origin=(0, 0, 0)):
    rs = [[1 << 24 if c == j else 0 for j in range(3)] for c in range(3)]
    words = vm.encode_config(frame_number, clear, width, height, mu, 4096, 4096, 0, 0, rs,
                             [o << 16 for o in origin])
    return vm.beats_of_words(words)


def depth_beat(depths):
    data = 0
    for i, d in enumerate(depths):
        data |= d << (16 * i)
    return data


def send(model, beats, tuser):
    for i, data in enumerate(beats):
        model.beat(tuser if i == 0 else 0, i == len(beats) - 1, data)


class SequenceTest(unittest.TestCase):
    def setUp(self):
        self.model = vm.Allocator()
        self.image = [depth_beat([256, 0, 512, 0, 0, 0, 0, 768]), depth_beat([0] * 8)]

    def test_frame_records(self):
        send(self.model, config_beats(5), 1)
        send(self.model, self.image, 0)
        frame = self.model.frames[0]
        self.assertEqual(frame.stamp, 1)
        self.assertEqual(set(frame.outcome.values()), {vm.INSERT})
        self.assertEqual(frame.listed, len(frame.outcome))
        record = frame.end_record()
        self.assertEqual(record >> 62, 3)
        self.assertEqual((record >> 44) & 0xFFFF, 5)
        self.assertEqual((record >> 28) & 0xFFFF, frame.listed)

    def test_repeated_frame_number_lists_hits(self):
        for _ in range(2):
            send(self.model, config_beats(9), 1)
            send(self.model, self.image, 0)
        first, second = self.model.frames
        self.assertEqual(second.stamp, 2)
        self.assertEqual(set(second.outcome), set(first.outcome))
        self.assertEqual(set(second.outcome.values()), {vm.HIT})

    def test_dropped_image_and_discarded_packets(self):
        send(self.model, self.image, 0)
        send(self.model, self.image, 0)
        send(self.model, config_beats(1), 1)
        send(self.model, config_beats(2), 1)
        send(self.model, self.image, 0)
        truncated, normal = self.model.frames
        self.assertTrue(truncated.truncated)
        self.assertEqual(truncated.discarded, 2)
        self.assertEqual(truncated.listed, 0)
        self.assertFalse(normal.truncated)
        self.assertEqual(normal.discarded, 0)
        self.assertEqual(normal.stamp, 2)

    def test_length_errors(self):
        send(self.model, config_beats(1), 1)
        send(self.model, self.image[:1], 0)
        send(self.model, config_beats(2), 1)
        send(self.model, self.image + [depth_beat([0] * 8)], 0)
        send(self.model, config_beats(3), 1)
        send(self.model, config_beats(4) + [0], 1)
        send(self.model, self.image, 0)
        send(self.model, config_beats(5)[:2], 1)
        send(self.model, config_beats(6), 1)
        send(self.model, self.image, 0)
        send(self.model, config_beats(7), 1)
        send(self.model, self.image, 0)
        flags = [(f.number, f.truncated, f.length_error) for f in self.model.frames]
        self.assertEqual(flags, [(1, False, True), (2, False, True), (3, True, False),
                                 (6, False, True), (7, False, False)])
        self.assertEqual([f.stamp for f in self.model.frames], [1, 2, 3, 4, 5])
        self.assertEqual([f.discarded for f in self.model.frames], [0, 0, 0, 1, 0])

    def test_bad_configuration_applies_nothing(self):
        send(self.model, config_beats(1), 1)
        send(self.model, self.image, 0)
        send(self.model, config_beats(2, clear=True) + [0], 1)
        send(self.model, config_beats(3), 1)
        send(self.model, self.image, 0)
        second = self.model.frames[1]
        self.assertEqual(second.number, 3)
        self.assertFalse(second.clear)
        self.assertEqual(set(second.outcome.values()), {vm.HIT})

    def test_clear_empties_the_map(self):
        send(self.model, config_beats(1), 1)
        send(self.model, self.image, 0)
        send(self.model, config_beats(2, clear=True), 1)
        send(self.model, self.image, 0)
        self.assertEqual(set(self.model.frames[1].outcome.values()), {vm.INSERT})
        self.assertTrue(self.model.frames[1].clear)

    def test_counts_saturate(self):
        for _ in range(300):
            send(self.model, self.image, 0)
        send(self.model, config_beats(1, width=2040, height=1, mu=0, origin=(2047, 0, 0)), 1)
        row = [depth_beat([4096] * 8)] * (2040 // 8)
        send(self.model, row, 0)
        frame = self.model.frames[0]
        self.assertGreater(frame.bands_dropped, 255)
        self.assertEqual(frame.end_record() & 0xFF, 255)
        self.assertEqual((frame.end_record() >> 8) & 0xFF, 255)

    def test_reset_starts_again(self):
        send(self.model, config_beats(1), 1)
        send(self.model, self.image, 0)
        self.model.reset()
        send(self.model, config_beats(1), 1)
        send(self.model, self.image, 0)
        self.assertEqual(self.model.frames[0].stamp, 1)
        self.assertEqual(set(self.model.frames[0].outcome.values()), {vm.INSERT})

    def test_bad_stream_input(self):
        with self.assertRaises(vm.ModelError):
            self.model.beat(0, 1, 1 << 128)
        send(self.model, config_beats(1, width=12), 1)
        with self.assertRaises(vm.ModelError):
            send(self.model, self.image, 0)

    def test_lane_filter(self):
        a, b, c = (vm.pack_key(i, 0, 0) for i in range(3))
        self.assertEqual(vm.lane_filter_survivors([[a, b, a, c, a]], 1), 3)
        self.assertEqual(vm.lane_filter_survivors([[a], [a], [a]], 2), 2)
        many = [vm.pack_key(i, 1, 1) for i in range(9)]
        self.assertEqual(vm.lane_filter_survivors([many + [many[0]]], 1), 10)



# ----------------------------------------------------------------------------
# Lanes on one sub-bank
# ----------------------------------------------------------------------------

def rotation_order(lanes, per_lane, starts):
    """Keys in the order a round-robin arbiter grants them, one per cycle.

    Lane i offers its keys from cycle starts[i] on and always has the next
    one waiting.
    """
    keys = [[vm.pack_key(lane, index, 0) for index in range(per_lane)] for lane in range(lanes)]
    sent = [0] * lanes
    last = lanes - 1
    order = []
    cycle = 0
    while len(order) < lanes * per_lane:
        for step in range(1, lanes + 1):
            lane = (last + step) % lanes
            if cycle >= starts[lane] and sent[lane] < per_lane:
                order.append(keys[lane][sent[lane]])
                sent[lane] += 1
                last = lane
                break
        cycle += 1
    return order, {key: lane for lane in range(lanes) for key in keys[lane]}


class RotationTest(unittest.TestCase):
    def test_groups_follow_the_beats(self):
        beats = [[vm.pack_key(beat, i, 0) for i in range(8)] for beat in range(8)]
        group = vm.rotation_groups(beats, 4)
        self.assertEqual(group[vm.pack_key(5, 3, 0)], 1)
        self.assertEqual(group[vm.pack_key(3, 0, 0)], 3)
        self.assertEqual(len(group), 64)

    def test_groups_refuse_what_the_rule_does_not_cover(self):
        with self.assertRaises(vm.ModelError):
            vm.rotation_groups([[vm.pack_key(beat, 0, 0)] for beat in range(9)], 4)
        shared = vm.pack_key(1, 1, 1)
        with self.assertRaises(vm.ModelError):
            vm.rotation_groups([[shared], [shared]], 4)
        self.assertEqual(vm.rotation_groups([[shared], [], [], [], [shared]], 4), {shared: 0})

    def test_round_robin_keeps_the_bound(self):
        for starts in ([0, 1, 2, 3], [0, 2, 4, 6], [3, 0, 5, 1]):
            order, group = rotation_order(4, 16, starts)
            self.assertLessEqual(vm.rotation_lead(order, group), vm.ROTATION_LEAD, starts)
        order, group = rotation_order(4, 16, [0, 0, 0, 0])
        self.assertEqual(vm.rotation_lead(order, group), 1)

    def test_fixed_priority_breaks_the_bound(self):
        order, group = rotation_order(4, 16, [0, 0, 0, 0])
        by_lane = sorted(order, key=lambda key: group[key])
        self.assertEqual(vm.rotation_lead(by_lane, group), 16)
        self.assertGreater(vm.rotation_lead(by_lane, group), vm.ROTATION_LEAD)

    def test_finished_lane_is_not_compared(self):
        short = [vm.pack_key(9, 0, 0)]
        long = [vm.pack_key(9, i, 1) for i in range(10)]
        group = {short[0]: 1, **{key: 0 for key in long}}
        self.assertEqual(vm.rotation_lead(short + long, group), 1)
        self.assertEqual(vm.rotation_lead(long[:5] + short + long[5:], group), 5)


if __name__ == "__main__":
    unittest.main()
