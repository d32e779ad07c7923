"""Node lines, rays, results and leaf references as integers, with fp32 helpers."""

import struct
from dataclasses import dataclass, field
from fractions import Fraction

# fp32 helpers

def f32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_f32(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def f32_exact(bits):
    """Exact value of a finite fp32, or a float infinity."""
    value = bits_f32(bits)
    if value != value:
        raise ValueError("NaN has no value")
    if value in (float("inf"), float("-inf")):
        return value
    return Fraction(value)


def f32_next_up(bits):
    if bits == 0x80000000:
        return 0x00000001
    if bits >> 31:
        return bits - 1
    return bits + 1


def f32_next_down(bits):
    if bits == 0:
        return 0x80000001
    if bits >> 31:
        return bits + 1
    return bits - 1


def f32_down(value):
    """Largest fp32 at or below an exact value."""
    bits = f32_bits(float(value))
    while f32_exact(bits) > value:
        bits = f32_next_down(bits)
    while f32_exact(f32_next_up(bits)) <= value:
        bits = f32_next_up(bits)
    return bits


def f32_up(value):
    """Smallest fp32 at or above an exact value."""
    bits = f32_bits(float(value))
    while f32_exact(bits) < value:
        bits = f32_next_up(bits)
    while f32_exact(f32_next_down(bits)) >= value:
        bits = f32_next_down(bits)
    return bits


def field_get(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# node line

EMPTY, INTERNAL, LEAF, EMPTY3 = 0, 1, 2, 3


@dataclass
class Child:
    kind: int = EMPTY
    count: int = 0
    planes: tuple = (0, 0, 0, 0, 0, 0)  # lo x, hi x, lo y, hi y, lo z, hi z

    @property
    def used(self):
        return self.kind in (INTERNAL, LEAF)


@dataclass
class Node:
    origin: tuple = (0, 0, 0)  # fp32 bits
    exponents: tuple = (0, 0, 0)  # signed
    children: list = field(default_factory=lambda: [Child() for _ in range(6)])
    base: int = 0  # byte address
    parent: int = 0  # byte address
    reserved: int = 0

    def plane(self, axis, q):
        """Exact position of plane q on an axis."""
        return f32_exact(self.origin[axis]) + q * Fraction(2) ** self.exponents[axis]


def encode_node(node):
    word = 0
    for axis in range(3):
        word |= node.origin[axis] << (32 * axis)
        word |= (node.exponents[axis] & 0xFF) << (96 + 8 * axis)
    for i, child in enumerate(node.children):
        for j, q in enumerate(child.planes):
            assert 0 <= q <= 255
            word |= q << (120 + 48 * i + 8 * j)
        assert 0 <= child.kind <= 3 and 0 <= child.count <= 15
        word |= (child.kind | child.count << 2) << (472 + 6 * i)
    word |= node.base << 408
    word |= node.parent << 440
    word |= node.reserved << 508
    return word


def decode_node(word):
    origin = tuple(field_get(word, 32 * axis, 32) for axis in range(3))
    exponents = []
    for axis in range(3):
        raw = field_get(word, 96 + 8 * axis, 8)
        exponents.append(raw - 256 if raw & 0x80 else raw)
    children = []
    for i in range(6):
        planes = tuple(field_get(word, 120 + 48 * i + 8 * j, 8) for j in range(6))
        info = field_get(word, 472 + 6 * i, 6)
        children.append(Child(info & 3, info >> 2, planes))
    return Node(origin, tuple(exponents), children,
                field_get(word, 408, 32), field_get(word, 440, 32), field_get(word, 508, 4))


# ray

FLAG_FIRST_HIT = 0x01
FLAG_RESERVED = 0x0E


@dataclass
class Ray:
    ray_id: int
    flags: int
    origin: tuple  # fp32 bits
    inverse: tuple  # reciprocal direction, fp32 bits
    t_min: int
    t_max: int

    @property
    def first_hit(self):
        return self.flags & FLAG_FIRST_HIT

    @property
    def rejected(self):
        return bool(self.flags & FLAG_RESERVED)


def encode_ray(ray):
    word = ray.ray_id | ray.flags << 24
    for axis in range(3):
        word |= ray.origin[axis] << (32 + 32 * axis)
        word |= ray.inverse[axis] << (128 + 32 * axis)
    return word | ray.t_min << 224 | ray.t_max << 256


def decode_ray(word):
    return Ray(field_get(word, 0, 24), field_get(word, 24, 8),
               tuple(field_get(word, 32 + 32 * axis, 32) for axis in range(3)),
               tuple(field_get(word, 128 + 32 * axis, 32) for axis in range(3)),
               field_get(word, 224, 32), field_get(word, 256, 32))


# result and leaf reference

END_FINISHED, END_FIRST_HIT, END_UPDATE, END_FILL_ERROR, END_OVERFLOW, END_REJECTED = range(6)


def encode_result(ray, end_code, hit):
    return ray.ray_id | end_code << 24 | int(hit) << 27 | (ray.flags >> 4) << 28


def encode_leaf(ray, line, count, slot=0):
    return ray.ray_id | slot << 24 | line << 33 | count << 59 | (ray.flags & 1) << 63
