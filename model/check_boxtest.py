#!/usr/bin/env python3
"""Checks that the reduced box test never misses a box that the exact test hits."""

import argparse
import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import boxtest  # noqa: E402
from boxtest import f32_value, order, POS_INF  # noqa: E402


def f32(value):
    """binary32 pattern of a float, saturating to infinity."""
    value = float(value)
    try:
        return struct.unpack('<I', struct.pack('<f', value))[0]
    except OverflowError:
        return 0xFF800000 if value < 0 else 0x7F800000


def recip(value):
    """binary32 pattern of 1/value, +-inf for a zero component."""
    if value == 0.0:
        return f32(math.copysign(math.inf, value))
    return f32(1.0 / value)


def pack_node(frame, scale, boxes, types, base=0, parent=0, counts=None):
    counts = counts or [0] * 6
    word = 0
    for axis in range(3):
        word |= frame[axis] << (32 * axis)
        word |= (scale[axis] & 0xFF) << (96 + 8 * axis)
    for child in range(6):
        for axis in range(3):
            lo, hi = boxes[child][axis]
            word |= lo << (120 + 48 * child + 16 * axis)
            word |= hi << (128 + 48 * child + 16 * axis)
        word |= (types[child] | counts[child] << 2) << (472 + 6 * child)
    word |= base << 408
    word |= parent << 440
    return word


def pack_ray(origin, rdir, tmin, ray_id=0, flags=0):
    word = ray_id | flags << 24 | tmin << 224
    for axis in range(3):
        word |= origin[axis] << (32 + 32 * axis)
        word |= rdir[axis] << (128 + 32 * axis)
    return word


# case generation

SPECIAL_RDIR = [0x7F800000, 0xFF800000, 0x00000000, 0x80000000, 0x00000001,
                0x80400000, 0x7FC00000, 0x7F7FFFFF, 0x00800000]


def random_box(rng):
    box = []
    for _ in range(3):
        lo, hi = sorted(rng.choice([rng.randrange(256), 0, 255]) for _ in range(2))
        if rng.random() < 0.03:
            lo, hi = hi, lo
        box.append((lo, hi))
    return box


def aimed_case(rng):
    """A node in a random frame and a ray aimed at a point of one child box."""
    scale = [rng.choice([rng.randint(-20, 10), rng.randint(-128, 127)]) for _ in range(3)]
    if rng.random() < 0.7:
        scale = [scale[0]] * 3
    frame_values = [rng.choice([0.0, rng.uniform(-1e3, 1e3), rng.uniform(-1e6, 1e6),
                                rng.uniform(-1, 1) * 2.0 ** rng.randint(-30, 30)])
                    for _ in range(3)]
    frame = [f32(v) for v in frame_values]
    boxes = [random_box(rng) for _ in range(6)]
    types = [rng.choice([0, 1, 2, 1, 2, 3]) for _ in range(6)]
    target_child = rng.randrange(6)
    point = []
    for axis in range(3):
        lo, hi = boxes[target_child][axis]
        q = rng.uniform(min(lo, hi), max(lo, hi))
        if rng.random() < 0.2:
            q = rng.choice([lo, hi])
        point.append(float(f32_value(frame[axis])) + q * 2.0 ** scale[axis])
    direction = [rng.gauss(0, 1) for _ in range(3)]
    for axis in range(3):
        if rng.random() < 0.12:
            direction[axis] = rng.choice([0.0, -0.0])
        elif rng.random() < 0.05:
            direction[axis] *= 2.0 ** rng.randint(-40, 40)
    size = 2.0 ** max(min(scale), -60) * 256
    distance = rng.choice([0.0, rng.uniform(0, 2) * size, rng.uniform(0, 1e3) * size,
                           rng.uniform(0, 1e6) * size, -rng.uniform(0, 2) * size])
    origin = [point[a] - direction[a] * distance for a in range(3)]
    origin_bits = [f32(v) for v in origin]
    rdir = [recip(d) for d in direction]
    for axis in range(3):
        if rng.random() < 0.02:
            rdir[axis] = rng.choice(SPECIAL_RDIR)
    tmin = rng.choice([0, 0, f32(-rng.uniform(0, 1e3) * size), f32(rng.uniform(0, 2) * abs(distance)),
                       0x80000000, 0x00000003, 0x80000003, 0xFF800000, 0x7FC00000])
    tmax = rng.choice([0x7F800000, 0x7F800000, f32(rng.uniform(0, 4) * abs(distance) + 1e-30),
                       f32(abs(distance)), 0x00000005, 0x80000005, 0x7FC00000, 0xFF800000])
    return pack_node(frame, scale, boxes, types), pack_ray(origin_bits, rdir, tmin), tmax


def range_case(rng):
    """Distances near the ends of the binary32 range, where bounds saturate."""
    target = rng.choice([rng.randint(-132, -120), rng.randint(122, 131)])
    scale = [rng.randint(-128, 127) for _ in range(3)]
    frame = [0, 0, 0]
    rdir = []
    for axis in range(3):
        exponent = max(-126, min(127, target - scale[axis] - rng.randint(0, 9)))
        value = rng.uniform(1, 2) * 2.0 ** exponent * rng.choice([1, -1])
        rdir.append(f32(value))
    origin = [f32(rng.uniform(-300, 300) * 2.0 ** scale[a]) for a in range(3)]
    boxes = [random_box(rng) for _ in range(6)]
    types = [rng.choice([1, 2]) for _ in range(6)]
    tmin = rng.choice([0, 0xFF800000, f32(-2.0 ** 127)])
    return pack_node(frame, scale, boxes, types), pack_ray(origin, rdir, tmin), POS_INF


def raw_case(rng):
    """Uniformly random bits, with a bias towards usable exponents."""
    node = rng.getrandbits(512)
    ray = rng.getrandbits(256)
    tmax = rng.getrandbits(32)
    return node, ray, tmax


def trap_cases():
    """The two origins of the specification that one rounded origin gets wrong."""
    frame = [0, 0, 0]
    scale = [0, 0, 0]
    full = (0, 255)
    empty = [[(0, 0), (0, 0), (0, 0)]] * 5
    exit_side = ([f32(9.999), 0, f32(5.0)], [f32(10000.0), f32(1.0), 0x7F800000],
                 [[(5, 10), (5, 60), full]] + empty)
    entry_side = ([f32(9.4), 0, f32(5.0)], [f32(10000.0), f32(100.0), 0x7F800000],
                  [[(10, 15), (0, 80), full]] + empty)
    cases = []
    for origin, rdir, boxes in (exit_side, entry_side):
        node = pack_node(frame, scale, boxes, [1, 0, 0, 0, 0, 0])
        cases.append((node, pack_ray(origin, rdir, 0), POS_INF))
    return cases


def directed_cases(rng):
    cases = trap_cases()
    full = [(0, 255)] * 3
    frame = [f32(-3.0), f32(100.0), f32(1e5)]
    # ray starting inside every box, all planes at the extremes
    boxes = [full, [(0, 0), (0, 255), (255, 255)], [(255, 255)] * 3,
             [(0, 0)] * 3, [(128, 128)] * 3, [(0, 255), (0, 0), (0, 255)]]
    for scale in ([0, 0, 0], [-10, -10, -10], [127, 127, 127], [-128, -128, -128], [5, -7, 60]):
        node = pack_node(frame, scale, boxes, [1, 2, 1, 2, 1, 2])
        for origin in ([f32(-3.0), f32(100.0), f32(1e5)], [0, 0, 0], [f32(1e30), f32(-1e30), f32(1.0)]):
            for rdir in ([f32(1.0), f32(-1.0), f32(0.5)], [0x7F800000, 0xFF800000, f32(3.0)],
                         [0, 0x80000000, 0x7F800000], [0x00000001, 0x80400000, f32(1e-30)],
                         [0x7FC00000, f32(2.0), f32(-2.0)], [f32(1e30), f32(-1e-30), f32(7.0)]):
                for tmin, tmax in ((0, POS_INF), (f32(-1.0), f32(1.0)), (0x7FC00000, 0x7FC00000),
                                   (0x80000001, 0x00000001), (f32(2.0), f32(1.0))):
                    cases.append((node, pack_ray(origin, rdir, tmin), tmax))
    cases += [range_case(rng) for _ in range(300)]
    # axis-parallel rays grazing planes
    for _ in range(200):
        node, ray, tmax = aimed_case(rng)
        rdir_axis = rng.randrange(3)
        ray &= ~(0xFFFFFFFF << (128 + 32 * rdir_axis))
        ray |= rng.choice([0x7F800000, 0xFF800000]) << (128 + 32 * rdir_axis)
        cases.append((node, ray, tmax))
    return cases


def check_case(node, ray, tmax):
    """Returns a list of faults: exact hits missed, or bounds on the wrong side."""
    faults = []
    exact_mask, exact_entries = boxtest.box_test_exact(node, ray, tmax)
    mask, keys = boxtest.box_test(node, ray, tmax)
    if exact_mask & ~mask:
        faults.append('missed children %s' % bin(exact_mask & ~mask))
    spans = boxtest.box_bounds(node, ray, tmax)
    for child in range(6):
        if not exact_mask >> child & 1:
            continue
        entry = spans[child][0]
        value = f32_value(entry)
        if value > exact_entries[child]:
            faults.append('child %d entry %r above exact %r' % (child, value, exact_entries[child]))
        if keys[child] != boxtest.entry_key(entry):
            faults.append('child %d key mismatch' % child)
    return faults


def key_order(node, ray, tmax):
    """Keys must not decrease as the conservative entry grows."""
    _, keys = boxtest.box_test(node, ray, tmax)
    entries = [order(entry) for entry, _ in boxtest.box_bounds(node, ray, tmax)]
    for a in range(6):
        for b in range(6):
            if entries[a] < entries[b] and keys[a] > keys[b]:
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cases', type=int, default=20000)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    cases = directed_cases(rng)
    cases += [aimed_case(rng) for _ in range(args.cases)]
    cases += [raw_case(rng) for _ in range(args.cases // 10)]

    failures = 0
    exact_hits = reduced_hits = 0
    for number, (node, ray, tmax) in enumerate(cases):
        faults = check_case(node, ray, tmax)
        if faults:
            failures += 1
            if failures <= 5:
                print('case %d: node=%#x ray=%#x tmax=%#x' % (number, node, ray, tmax))
                for fault in faults:
                    print('  ' + fault)
        elif not key_order(node, ray, tmax):
            failures += 1
            print('case %d: keys out of order with the entry bounds' % number)
        exact_hits += bin(boxtest.box_test_exact(node, ray, tmax)[0]).count('1')
        reduced_hits += bin(boxtest.box_test(node, ray, tmax)[0]).count('1')

    variant = ' (one rounded origin)' if boxtest.ONE_ORIGIN else ''
    print('%d cases%s, %d exact child hits, %d reduced child hits' %
          (len(cases), variant, exact_hits, reduced_hits))
    if failures:
        print('FAIL: %d cases miss an exact hit or break a bound' % failures)
        return 1
    print('PASS: no exact hit missed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
