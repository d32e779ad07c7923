"""Box test of the traversal partition, bit-exact to rt_box_tester.

box_test(node, ray, tmax) returns (hit mask, six 16-bit entry keys) as the RTL
does. box_test_exact(node, ray, tmax) returns (hit mask, six entry distances)
from the real-number slab test with the same rules for types, NaN and infinite
inputs, so that the reduced test can be checked for conservativeness against it.
node is the 512-bit node line, ray the static ray bits (ray_data[255:0]) and tmax
the binary32 pattern of the current hit distance, all as integers.

Setting RT_BOXTEST_ONE_ORIGIN=1 in the environment rounds the transformed origin
to one nearest value instead of a lower and an upper bound. That variant is not
conservative and exists only to show that the self-check catches it.
"""

import os
from fractions import Fraction
import math
import struct

INF = math.inf


def f32_value(bits):
    """binary32 pattern to Fraction, or +-inf, or None for NaN."""
    sign = -1 if (bits >> 31) & 1 else 1
    exp = (bits >> 23) & 0xFF
    frac = bits & 0x7FFFFF
    if exp == 0xFF:
        return None if frac else sign * INF
    if exp == 0:
        return sign * Fraction(frac, 1 << 149)
    return sign * Fraction((1 << 23) | frac) * Fraction(2) ** (exp - 150)


def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def _int8(value):
    return value - 256 if value & 0x80 else value


def decode_node(node):
    origin = [_field(node, 32 * axis, 32) for axis in range(3)]
    scale = [_int8(_field(node, 96 + 8 * axis, 8)) for axis in range(3)]
    boxes = []
    for child in range(6):
        planes = [_field(node, 120 + 48 * child + 8 * k, 8) for k in range(6)]
        boxes.append([(planes[2 * axis], planes[2 * axis + 1]) for axis in range(3)])
    types = [_field(node, 472 + 6 * child, 2) for child in range(6)]
    return origin, scale, boxes, types


def decode_ray(ray):
    origin = [_field(ray, 32 + 32 * axis, 32) for axis in range(3)]
    rdir = [_field(ray, 128 + 32 * axis, 32) for axis in range(3)]
    tmin = _field(ray, 224, 32)
    return origin, rdir, tmin


def _bound_inputs(ray, tmax):
    tmin_value = f32_value(decode_ray(ray)[2])
    tmax_value = f32_value(tmax)
    if tmin_value is None:
        tmin_value = -INF
    if tmax_value is None:
        tmax_value = INF
    return tmin_value, tmax_value


def _hit_rule(kind, entry, exit_):
    return kind in (1, 2) and entry <= exit_ and entry != INF and exit_ != -INF


def box_test_exact(node, ray, tmax):
    """Real-number slab test. Returns (hit mask, six entry distances)."""
    frame, scale, boxes, types = decode_node(node)
    ray_origin, rdir, _ = decode_ray(ray)
    tmin_value, tmax_value = _bound_inputs(ray, tmax)
    mask = 0
    entries = []
    for child in range(6):
        entry = tmin_value
        exit_ = tmax_value
        for axis in range(3):
            o = f32_value(ray_origin[axis])
            f = f32_value(frame[axis])
            r = f32_value(rdir[axis])
            if o is None or f is None or r is None or abs(o) == INF or abs(f) == INF:
                continue
            lo, hi = boxes[child][axis]
            unit = Fraction(2) ** scale[axis]
            plane_lo = f + lo * unit
            plane_hi = f + hi * unit
            if abs(r) == INF:
                if not plane_lo <= o <= plane_hi:
                    entry = INF
                    exit_ = -INF
                continue
            t_lo = (plane_lo - o) * r
            t_hi = (plane_hi - o) * r
            if rdir[axis] >> 31:
                t_lo, t_hi = t_hi, t_lo
            entry = max(entry, t_lo)
            exit_ = min(exit_, t_hi)
        entries.append(entry)
        if _hit_rule(types[child], entry, exit_):
            mask |= 1 << child
    return mask, entries


# binary32 patterns; every bound keeps 9 fraction bits, so bits 13:0 are zero
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
POS_MAX = 0x7F7FC000
NEG_MAX = 0xFF7FC000
POS_MIN = 0x00800000
NEG_MIN = 0x80800000
LOW_BITS = 0x3FFF

MANT_BITS = 9
MAG_BITS = 9
ONE_ORIGIN = os.environ.get('RT_BOXTEST_ONE_ORIGIN', '') not in ('', '0')


def floor_log2(value):
    """floor(log2(value)) for a positive Fraction."""
    num, den = value.numerator, value.denominator
    k = num.bit_length() - den.bit_length()
    if k >= 0:
        if num < den << k:
            k -= 1
    elif num << -k < den:
        k -= 1
    return k


def pow2(exponent):
    return Fraction(2) ** exponent


def is_special(bits):
    return (bits >> 23) & 0xFF == 0xFF


def is_nan(bits):
    return is_special(bits) and bits & 0x7FFFFF != 0


class Axis:
    """Per-axis result of the frame transform."""

    def __init__(self, o_bits, f_bits, r_bits, scale):
        self.free = is_special(o_bits) or is_special(f_bits) or is_nan(r_bits)
        self.sign = r_bits >> 31
        r_exp = (r_bits >> 23) & 0xFF
        r_frac = r_bits & 0x7FFFFF
        self.zero = r_exp == 0 and r_frac == 0
        self.inf = r_exp == 0xFF
        self.s = 0
        self.o_lo = 0
        self.o_hi = 0
        self.a_mant = self.b_mant = 0
        self.a_exp = self.b_exp = 0
        if self.free:
            return

        # origin in frame units, then its bounds in units of 2^s
        shifted = (f32_value(o_bits) - f32_value(f_bits)) * pow2(-scale)
        if shifted != 0:
            self.s = max(0, floor_log2(abs(shifted)) - 7)
        scaled = shifted * pow2(-self.s)
        if ONE_ORIGIN:
            self.o_lo = self.o_hi = round(scaled)
        else:
            self.o_lo = math.floor(scaled)
            self.o_hi = math.ceil(scaled)
        assert -256 <= self.o_lo <= self.o_hi <= 256

        # |d'| = |r| 2^e between A and B, 9-bit significands, value mant * 2^(exp-8)
        drop = 24 - MANT_BITS
        if r_exp == 0:
            self.a_mant, self.a_exp = 0, -126 + scale
            self.b_mant, self.b_exp = 1 << (MANT_BITS - 1), -126 + scale
        elif not self.inf:
            full = (1 << 23) | r_frac
            exp = r_exp - 127 + scale
            inexact = full & ((1 << drop) - 1) != 0
            self.a_mant, self.a_exp = full >> drop, exp
            self.b_mant, self.b_exp = (full >> drop) + inexact, exp
            if self.b_mant == 1 << MANT_BITS:
                self.b_mant, self.b_exp = 1 << (MANT_BITS - 1), exp + 1

    def plane_bounds(self, q):
        """Bounds of q - o' in units of 2^s: (lower, upper)."""
        scaled = Fraction(q) * pow2(-self.s)
        low, high = math.floor(scaled) - self.o_hi, math.ceil(scaled) - self.o_lo
        assert -511 <= low <= high <= 511
        return low, high

    def t_bound(self, q, upper):
        """Lower (entry) or upper (exit) bound of t at plane q, as a binary32 pattern."""
        if self.free:
            return POS_INF if upper else NEG_INF
        if self.zero:
            return 0
        low, high = self.plane_bounds(q)
        if upper:
            x = -low if self.sign else high
        else:
            x = -high if self.sign else low
        if self.inf:
            if upper:
                return POS_INF if x >= 0 else NEG_INF
            return POS_INF if x > 0 else NEG_INF

        # magnitude rounded up where the bound moves outward with it
        round_up = (x >= 0) == upper
        mant, exp = (self.b_mant, self.b_exp) if round_up else (self.a_mant, self.a_exp)
        magnitude = abs(x)
        if magnitude == 0 or mant == 0:
            return 0
        lead_zeros = MAG_BITS - magnitude.bit_length()
        product = (magnitude << lead_zeros) * mant
        rounded = -(-product >> 8) if round_up else product >> 8
        value = rounded * pow2(exp + self.s - lead_zeros)
        return to_binary32(-value if x < 0 else value, upper)


def to_binary32(value, upper):
    """Value of at most 10 significant bits to binary32 without subnormals,
    saturating toward -inf (lower bound) or +inf (upper bound)."""
    if value == 0:
        return 0
    negative = value < 0
    magnitude = -value if negative else value
    if magnitude >= pow2(128):
        if negative:
            return NEG_MAX if upper else NEG_INF
        return POS_INF if upper else POS_MAX
    if magnitude < pow2(-126):
        if negative:
            return 0 if upper else NEG_MIN
        return POS_MIN if upper else 0
    exp = floor_log2(magnitude)
    significand = magnitude * pow2(23 - exp)
    assert significand.denominator == 1 and int(significand) & LOW_BITS == 0
    bits = ((exp + 127) << 23) | (int(significand) & 0x7FFFFF)
    return bits | (0x80000000 if negative else 0)


def round_short(bits, upper):
    """Rounds a binary32 pattern (not NaN) to 9 fraction bits, down or up."""
    if bits & LOW_BITS == 0:
        return bits
    away = (bits >> 31 == 0) == upper
    return (bits & ~LOW_BITS) + (LOW_BITS + 1 if away else 0)


def tmin_bound(bits):
    if is_nan(bits):
        return NEG_INF
    if (bits >> 23) & 0xFF == 0:
        return NEG_MIN if bits >> 31 and bits & 0x7FFFFF else 0
    return round_short(bits, upper=False)


def tmax_bound(bits):
    if is_nan(bits):
        return POS_INF
    if (bits >> 23) & 0xFF == 0:
        return POS_MIN if not bits >> 31 and bits & 0x7FFFFF else 0
    return round_short(bits, upper=True)


def order(bits):
    """Unsigned integer that orders binary32 patterns by value (no -0, no NaN)."""
    return (~bits & 0xFFFFFFFF) if bits >> 31 else bits | 0x80000000


def entry_key(entry):
    if entry >> 31 or entry == 0:
        return 0
    return (entry >> 15) & 0xFFFF


def transform(node, ray):
    frame, scale, _, _ = decode_node(node)
    ray_origin, rdir, _ = decode_ray(ray)
    return [Axis(ray_origin[a], frame[a], rdir[a], scale[a]) for a in range(3)]


def child_bounds(axes, box):
    """Entry and exit bounds of one box on each axis: ([near x, y, z], [far x, y, z])."""
    nears, fars = [], []
    for axis, (lo, hi) in zip(axes, box):
        near_plane, far_plane = (hi, lo) if axis.sign else (lo, hi)
        nears.append(axis.t_bound(near_plane, upper=False))
        fars.append(axis.t_bound(far_plane, upper=True))
    return nears, fars


def box_bounds(node, ray, tmax):
    """Reduced entry and exit bounds of the six children, as binary32 patterns."""
    _, _, boxes, _ = decode_node(node)
    axes = transform(node, ray)
    low = tmin_bound(decode_ray(ray)[2])
    high = tmax_bound(tmax)
    spans = []
    for child in range(6):
        nears, fars = child_bounds(axes, boxes[child])
        spans.append((max(nears + [low], key=order), min(fars + [high], key=order)))
    return spans


def box_test(node, ray, tmax):
    """Reduced-precision conservative box test: (hit mask, six keys)."""
    types = decode_node(node)[3]
    mask = 0
    keys = []
    for child, (entry, exit_) in enumerate(box_bounds(node, ray, tmax)):
        keys.append(entry_key(entry))
        if (types[child] in (1, 2) and order(entry) <= order(exit_)
                and entry != POS_INF and exit_ != NEG_INF):
            mask |= 1 << child
    return mask, keys
