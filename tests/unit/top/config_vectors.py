#!/usr/bin/env python3
"""Camera set-up vectors for the configuration unit testbench.

Writes one line per configuration: the five packet beats, then the fifteen
slice register values that the broadcast must carry, all in hexadecimal.
"""
import random
import sys


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def setup(words):
    fx = max(words[3] & 0xFFFF, 16)
    fy = max(words[3] >> 16, 16)
    cx = words[4] & 0xFFFF
    cy = words[4] >> 16
    inv_fx = (1 << 28) // fx
    inv_fy = (1 << 28) // fy
    rs = [wrap32(w) for w in words[5:14]]
    m = [0] * 9
    for c in range(3):
        m0 = wrap32((rs[3 * c] * inv_fx) >> 24)
        m1 = wrap32((rs[3 * c + 1] * inv_fy) >> 24)
        m2 = wrap32(rs[3 * c + 2] - ((m0 * cx) >> 4) - ((m1 * cy) >> 4))
        m[3 * c:3 * c + 3] = [m0, m1, m2]
    return m


def registers(words, stamp):
    m = setup(words)
    regs = [x & 0xFFFFFFFF for x in m]
    regs += [words[14], words[15], words[16]]
    regs.append(words[2] & 0xFFFF)
    regs.append(words[1] & 0x07FF07FF)
    regs.append(((words[0] >> 16) & 1) << 16 | stamp)
    return regs


def random_words(rng, case):
    words = [rng.getrandbits(32) for _ in range(20)]
    if case % 4 == 0:
        words[3] = rng.randrange(0, 16) | rng.randrange(0, 16) << 16
    elif case % 4 == 1:
        words[3] = rng.randrange(200, 2000) << 4 | rng.randrange(200, 2000) << 20
        words[4] = rng.randrange(0, 640 << 4) | rng.randrange(0, 480 << 4) << 16
    elif case % 4 == 2:
        words[3] = 0xFFFF | 0xFFFF << 16
        words[4] = 0xFFFF | 0xFFFF << 16
        for i in range(5, 14):
            words[i] = rng.choice([0x80000000, 0x7FFFFFFF, 0xFFFFFFFF, 0x00000001])
    return words


def main():
    count = int(sys.argv[1])
    seed = int(sys.argv[2])
    rng = random.Random(seed)
    for case in range(count):
        words = random_words(rng, case)
        beats = []
        for b in range(5):
            beat = 0
            for j in range(4):
                beat |= words[4 * b + j] << (32 * j)
            beats.append(beat)
        stamp = (case + 1) & 0xFFFF
        regs = registers(words, stamp)
        line = [f"{b:032x}" for b in beats] + [f"{r:08x}" for r in regs]
        print(" ".join(line))


if __name__ == "__main__":
    main()
