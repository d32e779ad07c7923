"""The primitive unit's answer for each leaf reference: hit or not, and where."""

import random

from node import decode_ray, f32_down, f32_exact, f32_next_down, f32_next_up
from traverse import path_interval


def table_hit(image, ray_word, path, line, share, seed):
    """(hit, distance bits) for one leaf of one ray. A hit lies strictly inside the
    exact interval in which the ray is within the leaf's box and every ancestor's,
    so the exact traversal at the final distance still reaches this leaf."""
    ray = decode_ray(ray_word)
    rng = random.Random(seed << 64 | ray.ray_id << 32 | line)
    if rng.random() >= share:
        return False, 0
    span = path_interval(image, ray, path)
    if span is None:
        return False, 0
    low, high = span
    first = f32_next_up(f32_down(low))
    last = f32_down(high)
    if f32_exact(last) >= high:
        last = f32_next_down(last)
    if f32_exact(first) >= high or f32_exact(last) <= low:
        return False, 0
    target = low + (high - low) * rng.randrange(15, 86) / 100
    bits = f32_down(target)
    if f32_exact(bits) <= low:
        bits = first
    if f32_exact(bits) >= high:
        bits = last
    assert low < f32_exact(bits) < high
    return True, bits
