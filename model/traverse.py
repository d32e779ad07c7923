"""Traversal as child select does it, and the upper and lower leaf sets of a ray."""

from dataclasses import dataclass, field
from fractions import Fraction

from boxtest import box_test, box_test_exact
from node import (decode_node, decode_ray, f32_exact, INTERNAL, LEAF,
                  END_FINISHED, END_OVERFLOW, END_REJECTED)

MAX_DEPTH = 20


class Image:
    """Node lines by line address, decoded on first use."""

    def __init__(self, words, root_line):
        self.words = dict(words)
        self.root_line = root_line
        self._nodes = {}

    def node(self, line):
        if line not in self._nodes:
            self._nodes[line] = decode_node(self.words[line])
        return self._nodes[line]


@dataclass
class Trace:
    end_code: int = END_FINISHED
    leaves: list = field(default_factory=list)  # (line, count)
    paths: list = field(default_factory=list)  # per leaf: [(node line, child)]
    node_tests: int = 0
    deepest: int = 0


def used_mask(node):
    return sum(1 << i for i, child in enumerate(node.children) if child.kind in (INTERNAL, LEAF))


def bit_exact_tester(node_word, ray_word, tmax):
    return box_test(node_word, ray_word, tmax)


def exact_tester(node_word, ray_word, tmax):
    """Exact hit mask with exact entries as keys; only the visited set is used."""
    mask, entries = box_test_exact(node_word, ray_word, tmax)
    keys = [entries[i] if mask >> i & 1 else 0 for i in range(6)]
    return mask, keys


def traverse(image, ray_word, tmax=None, tester=None):
    tester = tester or bit_exact_tester
    ray = decode_ray(ray_word)
    trace = Trace()
    if ray.rejected:
        trace.end_code = END_REJECTED
        return trace
    if tmax is None:
        tmax = ray.t_max

    line, depth, back = image.root_line, 0, False
    trail = [0] * (MAX_DEPTH + 1)
    path = []
    tested = {}
    while True:
        node = image.node(line)
        trace.node_tests += 1
        trace.deepest = max(trace.deepest, depth)

        # one box test per node is enough while the distance is fixed
        if line not in tested:
            tested[line] = tester(image.words[line], ray_word, tmax)
        mask, keys = tested[line]
        hits = mask & used_mask(node)
        unvisited = (trail[depth] if back else 0x3F) & hits

        if not unvisited:
            if node.parent == 0:
                trace.end_code = END_FINISHED
                return trace
            line, depth, back = node.parent >> 6, depth - 1, True
            path.pop()
            continue

        pick = min((i for i in range(6) if unvisited >> i & 1), key=lambda i: (keys[i], i))
        trail[depth] = unvisited & ~(1 << pick)
        child = node.children[pick]
        target = (node.base >> 6) + pick
        if child.kind == INTERNAL:
            if depth == MAX_DEPTH:
                trace.end_code = END_OVERFLOW
                return trace
            path.append((line, pick))
            line, depth, back = target, depth + 1, False
        else:
            trace.leaves.append((target, child.count))
            trace.paths.append(path + [(line, pick)])
            back = True


def slab_interval(node, child, ray):
    """Exact (entry, exit) of the ray through one child box, or None."""
    entry, leave = float("-inf"), float("inf")
    for axis in range(3):
        lo = node.plane(axis, child.planes[2 * axis])
        hi = node.plane(axis, child.planes[2 * axis + 1])
        start = f32_exact(ray.origin[axis])
        inverse = f32_exact(ray.inverse[axis])
        if isinstance(inverse, float):
            if not lo <= start <= hi:
                return None
            continue
        if inverse == 0:
            raise ValueError("zero reciprocal direction")
        one, two = (lo - start) * inverse, (hi - start) * inverse
        entry, leave = max(entry, min(one, two)), min(leave, max(one, two))
    return entry, leave


def path_interval(image, ray, path):
    """Exact distances at which the ray is inside every box of a leaf's path,
    within [t_min, t_max), as (low, high), or None."""
    low, high = f32_exact(ray.t_min), f32_exact(ray.t_max)
    for line, pick in path:
        node = image.node(line)
        span = slab_interval(node, node.children[pick], ray)
        if span is None:
            return None
        low, high = max(low, span[0]), min(high, span[1])
    if isinstance(low, float) or isinstance(high, float) or low >= high:
        return None
    return Fraction(low), Fraction(high)


def lower_lines(image, ray_word, tmax):
    return {line for line, _ in traverse(image, ray_word, tmax, exact_tester).leaves}
