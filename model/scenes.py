"""Scenes and ray sets of the test cases. Every choice comes from a fixed seed."""

import math
import random

import bvh
from node import Ray, f32_bits

INFINITY_BITS, MINUS_INFINITY_BITS = 0x7F800000, 0xFF800000


# geometry

def unit(rng):
    while True:
        v = [rng.uniform(-1, 1) for _ in range(3)]
        length = math.sqrt(sum(c * c for c in v))
        if 0.1 < length <= 1:
            return [c / length for c in v]


def speck(center, rng, low, high):
    """Box of a small primitive around a point."""
    half = [rng.uniform(low, high) for _ in range(3)]
    return (tuple(center[a] - half[a] for a in range(3)),
            tuple(center[a] + half[a] for a in range(3)))


def cloud(rng, count, extent, size):
    return [speck([rng.uniform(-extent, extent) for _ in range(3)], rng, size * 0.3, size)
            for _ in range(count)]


def slab(rng, count, half, size):
    """Like a cloud, in a box of half sizes half (x, y, z)."""
    return [speck([rng.uniform(-h, h) for h in half], rng, size * 0.3, size)
            for _ in range(count)]


# rays

def make_ray(ray_id, flags, origin, direction, t_min=0.0, t_max=1000.0):
    inverse = []
    for component in direction:
        if component == 0.0:
            inverse.append(MINUS_INFINITY_BITS if math.copysign(1, component) < 0 else INFINITY_BITS)
        else:
            inverse.append(f32_bits(1.0 / component))
    return Ray(ray_id, flags, tuple(f32_bits(c) for c in origin), tuple(inverse),
               f32_bits(t_min), f32_bits(t_max))


def clean(direction):
    """Normalize, then snap tiny components to zero so that the reciprocal stays
    in fp32 range."""
    length = math.sqrt(sum(c * c for c in direction))
    return [0.0 if abs(c / length) < 1e-4 else c / length for c in direction]


def camera_rays(rng, number, first, eye, target, width, height, fov, shuffle=True):
    forward = [target[a] - eye[a] for a in range(3)]
    length = math.sqrt(sum(c * c for c in forward))
    forward = [c / length for c in forward]
    right = [forward[2], 0.0, -forward[0]]
    norm = math.sqrt(sum(c * c for c in right))
    right = [c / norm for c in right]
    up = [right[1] * forward[2] - right[2] * forward[1],
          right[2] * forward[0] - right[0] * forward[2],
          right[0] * forward[1] - right[1] * forward[0]]
    rays = []
    for row in range(height):
        for column in range(width):
            u = ((column + rng.random()) / width * 2 - 1) * fov
            v = ((row + rng.random()) / height * 2 - 1) * fov * height / width
            direction = clean([forward[a] + u * right[a] + v * up[a] for a in range(3)])
            flags = rng.randrange(16) << 4
            rays.append(make_ray(first + len(rays), flags, eye, direction))
    if shuffle:
        rng.shuffle(rays)
    return rays[:number]


# scenes

class Scene:
    def __init__(self, name, number, root, base_line, rng, gap_share):
        self.name, self.number, self.root = name, number, root
        self.base_line = base_line
        self.kinds = bvh.place(root, base_line, rng, gap_share)
        self.words = bvh.encode_tree(root)


def workload():
    rng = random.Random(101)

    # a wall facing the camera, 329 node lines, more than a node cache holds
    boxes = slab(rng, 2200, (7.0, 6.0, 3.0), 0.16)
    root = bvh.build(boxes, 3, rng)
    scene = Scene("workload", 1, root, 1 << 16, rng, 0.2)

    # Rays go out row by row, as a dispatcher sends primary rays. The lines in use move
    # across the wall with the rows, so every partition keeps missing at about the same
    # rate while the upper levels of the tree stay cached.
    rays = camera_rays(rng, 1280, 1 << 16, (0.0, 1.0, -30.0), (0.0, 0.0, 0.0), 40, 32, 0.2,
                       shuffle=False)
    return scene, rays


def misses():
    rng = random.Random(202)
    boxes = cloud(rng, 20000, 64.0, 0.9)
    root = bvh.build(boxes, 3, rng)
    scene = Scene("misses", 2, root, 2 << 16, rng, 0.1)
    first = 2 << 16
    rays = []
    for index in range(256):
        origin = [rng.uniform(-70, 70) for _ in range(3)]
        target = [rng.uniform(-40, 40) for _ in range(3)]
        direction = clean([target[a] - origin[a] for a in range(3)])
        rays.append(make_ray(first + index, rng.randrange(16) << 4, origin, direction))
    return scene, rays


def deep():
    rng = random.Random(303)
    levels = 28

    # nested cubes shrinking toward the centre, a few leaves on each
    def level(depth):
        half = 8.0 * 0.8 ** depth
        children = []
        for _ in range(rng.choice((2, 3))):
            direction = unit(rng)
            reach = max(abs(c) for c in direction)
            point = [0.9 * half * c / reach for c in direction]
            children.append(bvh.Leaf([], rng.randint(1, 15), speck(point, rng, 0.05 * half, 0.1 * half)))
        if depth + 1 < levels:
            children.append(level(depth + 1))
        else:
            children.append(bvh.Leaf([], 1, speck([0.0, 0.0, 0.0], rng, 0.2 * half, 0.3 * half)))
        rng.shuffle(children)
        return bvh.Wide(children)

    root = level(0)
    bvh.refit(root, [])
    scene = Scene("deep", 3, root, 3 << 16, rng, 0.3)
    return scene, rng


def deep_candidates(rng, first, count):
    """Rays from outside toward points at a spread of distances from the centre."""
    rays = []
    for index in range(count):
        start = [30.0 * c for c in unit(rng)]
        offset = 8.0 * 0.8 ** rng.uniform(0, 30) * rng.uniform(0.5, 1.5)
        side = unit(rng)
        target = [offset * c for c in side]
        direction = clean([target[a] - start[a] for a in range(3)])
        rays.append(make_ray(first + index, rng.randrange(16) << 4, start, direction))
    return rays


def refit_pair():
    rng = random.Random(404)
    boxes = cloud(rng, 400, 8.0, 0.15)
    root = bvh.build(boxes, 3, rng)
    before = Scene("refit_a", 4, root, 4 << 16, rng, 0.2)

    # every primitive moves; the tree and its lines stay
    moved = []
    for lo, hi in boxes:
        shift = (1.5 * math.sin(lo[1] / 3), 1.0 * math.cos(lo[0] / 4), 0.8 + 0.1 * lo[2])
        moved.append((tuple(lo[a] + shift[a] for a in range(3)), tuple(hi[a] + shift[a] for a in range(3))))
    bvh.refit(root, moved)
    after = Scene.__new__(Scene)
    after.name, after.number, after.root = "refit_b", 5, root
    after.base_line, after.kinds = before.base_line, before.kinds
    after.words = bvh.encode_tree(root)

    shapes = camera_rays(rng, 256, 0, (2.0, 3.0, -24.0), (0.0, 0.0, 0.0), 16, 16, 0.35)
    return before, after, shapes


def small(name, number):
    rng = random.Random(505)
    boxes = cloud(rng, 250, 4.0, 0.5)
    root = bvh.build(boxes, 3, rng)
    return Scene(name, number, root, number << 16, rng, 0.3)


def directed_rays(rng, first, count, flags_of):
    """Rays into the small scene, with axis-parallel rays, rays that start inside,
    a raised t_min and short t_max mixed in."""
    rays = []
    for index in range(count):
        style = index % 8
        flags = flags_of(index) | rng.randrange(16) << 4
        if style == 0:
            axis = rng.randrange(3)
            direction = [0.0, 0.0, 0.0]
            direction[axis] = rng.choice((1.0, -1.0))
            origin = [rng.uniform(-3.5, 3.5) for _ in range(3)]
            origin[axis] = -10.0 * direction[axis]
            if rng.random() < 0.5:
                direction = [-0.0 if c == 0.0 and rng.random() < 0.5 else c for c in direction]
        elif style == 1:
            origin = [rng.uniform(-2.0, 2.0) for _ in range(3)]
            direction = clean(unit(rng))
        else:
            origin = [12.0 * c for c in unit(rng)]
            target = [rng.uniform(-3.0, 3.0) for _ in range(3)]
            direction = clean([target[a] - origin[a] for a in range(3)])
        t_min, t_max = 0.0, 1000.0
        if style == 3:
            t_min = rng.uniform(8.0, 12.0)
        if style == 4:
            t_max = rng.uniform(10.0, 13.0)
        rays.append(make_ray(first + index, flags, origin, direction, t_min, t_max))
    return rays
