"""Six-wide BVH: build from boxes, place in clustered lines, quantize and encode."""

import math
from fractions import Fraction

from node import Child, Node, encode_node, f32_down, f32_exact, INTERNAL, LEAF, EMPTY, EMPTY3

KIND_NONE, KIND_NODE, KIND_LEAF = 0, 1, 2


def union(boxes):
    boxes = list(boxes)
    return (tuple(min(box[0][a] for box in boxes) for a in range(3)),
            tuple(max(box[1][a] for box in boxes) for a in range(3)))


def area(box):
    size = [box[1][a] - box[0][a] for a in range(3)]
    return size[0] * size[1] + size[1] * size[2] + size[2] * size[0]


class Leaf:
    def __init__(self, prims, count=None, box=None):
        self.prims = list(prims)
        self.count = count if count is not None else len(self.prims)
        self.box = box
        self.line = None
        assert 1 <= self.count <= 15


class Pair:
    def __init__(self, left, right, box):
        self.left, self.right, self.box = left, right, box


class Wide:
    def __init__(self, children):
        self.children = list(children)
        self.box = None
        self.line = None
        self.slots = None
        self.cluster = None
        self.parent_line = 0
        self.filler = None


# binary build, then widen

def _build_binary(boxes, indices, leaf_size):
    if len(indices) <= leaf_size:
        leaf = Leaf(indices)
        leaf.box = union(boxes[i] for i in indices)
        return leaf
    centers = {i: [boxes[i][0][a] + boxes[i][1][a] for a in range(3)] for i in indices}
    bound = union(((centers[i][0], centers[i][1], centers[i][2]),) * 2 for i in indices)
    axis = max(range(3), key=lambda a: bound[1][a] - bound[0][a])
    order = sorted(indices, key=lambda i: (centers[i][axis], i))

    # SAH over eight candidate cuts
    count = len(order)
    left_area, running = [0.0] * count, None
    for k, i in enumerate(order):
        running = boxes[i] if running is None else union((running, boxes[i]))
        left_area[k] = area(running)
    best, best_cut, running = None, count // 2, None
    right_area = [0.0] * count
    for k in range(count - 1, -1, -1):
        running = boxes[order[k]] if running is None else union((running, boxes[order[k]]))
        right_area[k] = area(running)
    for step in range(1, 8):
        cut = max(1, min(count - 1, count * step // 8))
        cost = left_area[cut - 1] * cut + right_area[cut] * (count - cut)
        if best is None or cost < best:
            best, best_cut = cost, cut
    left = _build_binary(boxes, order[:best_cut], leaf_size)
    right = _build_binary(boxes, order[best_cut:], leaf_size)
    return Pair(left, right, union((left.box, right.box)))


def _widen(pair, rng):
    children = [pair.left, pair.right]
    while len(children) < 6:
        inner = [c for c in children if isinstance(c, Pair)]
        if not inner:
            break
        biggest = max(inner, key=lambda c: area(c.box))
        children.remove(biggest)
        children.extend((biggest.left, biggest.right))
    rng.shuffle(children)
    return Wide(c if isinstance(c, Leaf) else _widen(c, rng) for c in children)


def build(boxes, leaf_size, rng):
    tree = _build_binary(boxes, list(range(len(boxes))), leaf_size)
    root = Wide([tree]) if isinstance(tree, Leaf) else _widen(tree, rng)
    refit(root, boxes)
    return root


def refit(item, boxes):
    """Recompute every box bottom-up from the primitive boxes."""
    if isinstance(item, Leaf):
        if item.prims:
            item.box = union(boxes[i] for i in item.prims)
        return item.box
    item.box = union(refit(child, boxes) for child in item.children)
    return item.box


def walk(root):
    queue = [root]
    while queue:
        item = queue.pop(0)
        yield item
        queue.extend(c for c in item.children if isinstance(c, Wide))


# line placement

def place(root, base_line, rng, gap_share=0.0):
    """Give every node and leaf a line, breadth first, each node's children in
    one cluster. Some clusters get empty slots between children."""
    root.line = base_line
    free = base_line + 1
    kinds = {base_line: KIND_NODE}
    for item in walk(root):
        count = len(item.children)
        if count < 6 and rng.random() < gap_share:
            item.slots = sorted(rng.sample(range(6), count))
        else:
            item.slots = list(range(count))
        item.cluster = free
        for child, slot in zip(item.children, item.slots):
            child.line = free + slot
            kinds[child.line] = KIND_NODE if isinstance(child, Wide) else KIND_LEAF
            if isinstance(child, Wide):
                child.parent_line = item.line
        free += item.slots[-1] + 1
        item.filler = _filler(rng)
    return kinds


def _filler(rng):
    """Don't-care content: empty slot types and boxes, counts of internal children,
    reserved bits. Kept per node so that a refit writes the same values."""
    empties = []
    for _ in range(6):
        style = rng.randrange(3)
        if style == 0:
            planes = (0,) * 6
        elif style == 1:
            planes = (0, 255) * 3
        else:
            planes = tuple(rng.randrange(256) for _ in range(6))
        empties.append((rng.choice((EMPTY, EMPTY3)), rng.randrange(16), planes))
    counts = [rng.randrange(16) for _ in range(6)]
    return empties, counts, rng.randrange(16)


# quantization and encoding

def frame(lo, hi):
    """fp32 origin at or below lo, and the smallest exponent that spans hi."""
    origin = f32_down(Fraction(lo))
    extent = Fraction(hi) - f32_exact(origin)
    if extent <= 0:
        magnitude = max(abs(Fraction(lo)), Fraction(1))
        return origin, math.floor(math.log2(magnitude)) - 8
    exponent = math.floor(math.log2(extent / 255)) - 1
    while extent > 255 * Fraction(2) ** exponent:
        exponent += 1
    assert -128 <= exponent <= 127
    return origin, exponent


def quantize(node, axis, lo, hi, inward=False):
    scale = Fraction(2) ** node.exponents[axis]
    low = (Fraction(lo) - f32_exact(node.origin[axis])) / scale
    high = (Fraction(hi) - f32_exact(node.origin[axis])) / scale
    if inward:
        low, high = math.ceil(low), math.floor(high)
        low, high = min(low, high), max(low, high)
    else:
        low, high = math.floor(low), math.ceil(high)
    assert 0 <= low <= high <= 255
    return low, high


def encode_tree(root, inward=False):
    """Node words by line for a placed tree with current boxes."""
    words = {}
    for item in walk(root):
        frames = [frame(item.box[0][a], item.box[1][a]) for a in range(3)]
        node = Node(origin=tuple(f[0] for f in frames), exponents=tuple(f[1] for f in frames))
        empties, counts, reserved = item.filler
        for slot in range(6):
            kind, count, planes = empties[slot]
            node.children[slot] = Child(kind, count, planes)
        for child, slot in zip(item.children, item.slots):
            planes = []
            for axis in range(3):
                planes.extend(quantize(node, axis, child.box[0][axis], child.box[1][axis], inward))
            if isinstance(child, Wide):
                node.children[slot] = Child(INTERNAL, counts[slot], tuple(planes))
            else:
                node.children[slot] = Child(LEAF, child.count, tuple(planes))
        node.base = item.cluster << 6
        node.parent = item.parent_line << 6
        node.reserved = reserved
        words[item.line] = encode_node(node)
    return words


def statistics(root):
    nodes = leaves = prims = depth = 0
    stack = [(root, 0)]
    while stack:
        item, level = stack.pop()
        nodes += 1
        depth = max(depth, level)
        for child in item.children:
            if isinstance(child, Wide):
                stack.append((child, level + 1))
            else:
                leaves += 1
                prims += child.count
    return {"nodes": nodes, "leaves": leaves, "prims": prims, "depth": depth}
