#!/usr/bin/env python3
"""Self-check of the reference model, the BVH builder and the case files."""

import argparse
import os
import random
import sys
from fractions import Fraction

import bvh
import scenes
from boxtest import box_test, box_test_exact
from make_cases import CASES, NAMES, Image, evaluate, build_case, box_fingerprint
from node import (decode_node, encode_node, decode_ray, encode_ray, f32_exact,
                  INTERNAL, LEAF, END_FINISHED, END_OVERFLOW)
import traverse as traverse_module
from traverse import MAX_DEPTH, slab_interval, traverse

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        if len(failures) <= 20:
            print("FAIL:", text)
    return condition


# encoding

def check_encoding(rng):
    for _ in range(2000):
        word = rng.getrandbits(512)
        check(encode_node(decode_node(word)) == word, f"node word {word:#x} does not survive decode")
        word = rng.getrandbits(288)
        check(encode_ray(decode_ray(word)) == word, f"ray word {word:#x} does not survive decode")


# builder

def check_containment(name, root, words, boxes):
    """Every primitive box lies in the quantized box of its leaf and of every
    ancestor, planes taken exactly."""
    nodes = {line: decode_node(word) for line, word in words.items()}
    for item in bvh.walk(root):
        node = nodes[item.line]
        check(decode_node(encode_node(node)) == node, f"{name}: node {item.line:#x} round trip")
        for child, slot in zip(item.children, item.slots):
            check((node.base >> 6) + slot == child.line, f"{name}: child line of {item.line:#x}")
            if isinstance(child, bvh.Wide):
                check(nodes[child.line].parent >> 6 == item.line, f"{name}: parent of {child.line:#x}")
            content = [boxes[i] for i in _prims(child)] if boxes else [child.box]
            planes = node.children[slot].planes
            for lo, hi in content:
                for axis in range(3):
                    inside = (node.plane(axis, planes[2 * axis]) <= Fraction(lo[axis])
                              and Fraction(hi[axis]) <= node.plane(axis, planes[2 * axis + 1]))
                    if not check(inside, f"{name}: content of line {child.line:#x} outside its box "
                                         f"in node {item.line:#x}, axis {axis}"):
                        return
    check(nodes[root.line].parent == 0, f"{name}: root parent pointer")


def _prims(item):
    if isinstance(item, bvh.Leaf):
        return item.prims
    return [i for child in item.children for i in _prims(child)]


# traversal against an independent recursive walk

class Overflow(Exception):
    pass


def recursive_walk(image, word, line, depth, out):
    """Children in key order, one node test per child taken plus one to leave."""
    node = image.node(line)
    mask, keys = box_test(image.words[line], word, decode_ray(word).t_max)
    order = sorted((i for i in range(6) if mask >> i & 1 and node.children[i].used),
                   key=lambda i: (keys[i], i))
    out["tests"] += 1
    for i in order:
        child = node.children[i]
        if child.kind == LEAF:
            out["leaves"].append(((node.base >> 6) + i, child.count))
        else:
            if depth == MAX_DEPTH:
                raise Overflow
            recursive_walk(image, word, (node.base >> 6) + i, depth + 1, out)
        out["tests"] += 1


def exact_reach(image, word, line, tmax, found):
    node = image.node(line)
    mask, _ = box_test_exact(image.words[line], word, tmax)
    for i in range(6):
        if mask >> i & 1:
            child = node.children[i]
            if child.kind == LEAF:
                found.add((node.base >> 6) + i)
            elif child.kind == INTERNAL:
                exact_reach(image, word, (node.base >> 6) + i, tmax, found)


def check_traversal(name, image, rays, boxes=None, leaf_of=None):
    for ray in rays:
        word = encode_ray(ray)
        trace = traverse(image, word)
        walk = {"tests": 0, "leaves": []}
        try:
            recursive_walk(image, word, image.root_line, 0, walk)
            end = END_FINISHED
        except Overflow:
            end = END_OVERFLOW
        check(trace.end_code == end, f"{name} ray {ray.ray_id:#x}: end code {trace.end_code} against {end}")
        check(trace.leaves == walk["leaves"], f"{name} ray {ray.ray_id:#x}: leaf sequence differs")
        if end == END_FINISHED:
            check(trace.node_tests == walk["tests"], f"{name} ray {ray.ray_id:#x}: node tests "
                                                     f"{trace.node_tests} against {walk['tests']}")
            upper = {line for line, _ in trace.leaves}

            # exact reach at t_max is within the bit-exact set
            found = set()
            exact_reach(image, word, image.root_line, ray.t_max, found)
            missing = [hex(line) for line in sorted(found - upper)]
            check(not missing, f"{name} ray {ray.ray_id:#x}: exact leaves {missing} not referenced")

            # every primitive the ray meets has its leaf referenced
            if boxes is not None:
                for index, (lo, hi) in enumerate(boxes):
                    if prim_hit(ray, lo, hi):
                        check(leaf_of[index] in upper, f"{name} ray {ray.ray_id:#x}: primitive {index} "
                                                       f"met but leaf {leaf_of[index]:#x} not referenced")

        # the model's own exact slab agrees with the box test's exact rule
        for line in list(image.words)[:64]:
            node = image.node(line)
            mask, _ = box_test_exact(image.words[line], word, ray.t_max)
            for i, child in enumerate(node.children):
                if not child.used:
                    continue
                span = slab_interval(node, child, ray)
                mine = (span is not None
                        and max(span[0], f32_exact(ray.t_min)) <= min(span[1], f32_exact(ray.t_max)))
                check(mine == bool(mask >> i & 1), f"{name} ray {ray.ray_id:#x}: exact slab tests "
                                                   f"disagree on line {line:#x} child {i}")


def prim_hit(ray, lo, hi):
    entry, leave = f32_exact(ray.t_min), f32_exact(ray.t_max)
    for axis in range(3):
        start, inverse = f32_exact(ray.origin[axis]), f32_exact(ray.inverse[axis])
        low, high = Fraction(lo[axis]), Fraction(hi[axis])
        if isinstance(inverse, float):
            if not low <= start <= high:
                return False
            continue
        one, two = (low - start) * inverse, (high - start) * inverse
        entry, leave = max(entry, min(one, two)), min(leave, max(one, two))
    return entry <= leave


def leaf_lines(root):
    owner = {}
    for item in bvh.walk(root):
        for child in item.children:
            if isinstance(child, bvh.Leaf):
                for i in child.prims:
                    owner[i] = child.line
    return owner


def grazing_tester(node_word, ray_word, tmax):
    """Deliberately wrong box test that loses grazing hits, as a tester rounding
    entries up or exits down would."""
    mask, keys = box_test(node_word, ray_word, tmax)
    node, ray = decode_node(node_word), decode_ray(ray_word)
    for i, child in enumerate(node.children):
        span = slab_interval(node, child, ray) if mask >> i & 1 else None
        if span and not isinstance(span[1], float) and span[1] - max(span[0], 0) < Fraction(1, 8):
            mask &= ~(1 << i)
    return mask, keys


def check_builder_scenes(broken=None):
    rng = random.Random(909)
    boxes = scenes.cloud(rng, 300, 4.0, 0.3)
    root = bvh.build(boxes, 3, rng)
    bvh.place(root, 9 << 16, rng, 0.3)
    words = bvh.encode_tree(root, inward=broken == "quantize")
    check_containment("cloud", root, words, boxes)
    image = Image(words, 9 << 16)
    rays = scenes.directed_rays(rng, 9 << 16, 120, lambda i: 0)
    check_traversal("cloud", image, rays, boxes, leaf_lines(root))
    if broken:
        return

    scene, rng = scenes.deep()
    check_containment("deep", scene.root, scene.words, None)
    rays = scenes.deep_candidates(rng, 3 << 16, 60)
    check_traversal("deep", Image(scene.words, scene.base_line), rays)


# case files

def read_mem(path, bits):
    words, index = {}, 0
    with open(path) as source:
        for text in source:
            text = text.split("//")[0].strip()
            if not text:
                continue
            if text.startswith("@"):
                index = int(text[1:], 16)
                continue
            check(len(text) == (bits + 3) // 4, f"{path}: word of {len(text)} digits")
            words[index] = int(text, 16)
            index += 1
    return words


def check_case_files(names, full):
    for name in names:
        folder = os.path.join(CASES, name)
        info = [v for _, v in sorted(read_mem(os.path.join(folder, "info.mem"), 32).items())]
        nodes = read_mem(os.path.join(folder, "nodes.mem"), 512)
        kinds = read_mem(os.path.join(folder, "kinds.mem"), 4)
        rays = [v for _, v in sorted(read_mem(os.path.join(folder, "rays.mem"), 288).items())]
        expect = [v for _, v in sorted(read_mem(os.path.join(folder, "expect.mem"), 192).items())]
        leaves = [v for _, v in sorted(read_mem(os.path.join(folder, "leaves.mem"), 128).items())]
        base = info[1]
        image_words = {base + i: w for i, w in nodes.items()}
        fingerprint = box_fingerprint(image_words, [decode_ray(r) for r in rays])
        if not check(len(info) > 12 and info[12] == fingerprint,
                     f"{name}: written with another box test model, run make_cases.py"):
            continue
        check(info[2] == len(kinds) and info[4] == len(nodes) and info[5] == len(rays) == len(expect)
              and info[6] == len(leaves), f"{name}: info counts")
        check(all(kinds[i] == 1 for i in nodes), f"{name}: node line of another kind")
        check(sum(k == 1 for k in kinds.values()) == len(nodes), f"{name}: node kind without a line")

        # structure of every node line
        for index, word in nodes.items():
            node = decode_node(word)
            for slot, child in enumerate(node.children):
                line = (node.base >> 6) + slot - base
                if child.kind == INTERNAL:
                    check(kinds.get(line) == 1 and decode_node(nodes[line]).parent >> 6 == base + index,
                          f"{name}: internal child {slot} of line {base + index:#x}")
                elif child.kind == LEAF:
                    check(kinds.get(line) == 2, f"{name}: leaf child {slot} of line {base + index:#x}")

        # per ray
        image = Image(image_words, info[3])
        lower_total = 0
        for number, (ray_word, record) in enumerate(zip(rays, expect)):
            ray = decode_ray(ray_word)
            first, count, lower = (record >> 112) & 0xFFFF, (record >> 128) & 0xFFFF, (record >> 144) & 0xFFFF
            entries = leaves[first:first + count]
            check(all(e & 0xFFFFFF == ray.ray_id for e in entries), f"{name}: ray id of entries")
            check(sum(e >> 97 & 1 for e in entries) == lower, f"{name}: lower count of ray {ray.ray_id:#x}")
            lower_total += lower
            hits = [e for e in entries if e >> 96 & 1]
            final = (record >> 64) & 0xFFFFFFFF
            if hits and not ray.first_hit:
                best = min(hits, key=lambda e: f32_exact(e >> 64 & 0xFFFFFFFF))
                check(best >> 64 & 0xFFFFFFFF == final and best >> 97 & 1,
                      f"{name}: ray {ray.ray_id:#x} final distance or its leaf not in the lower set")
            elif not hits:
                check(final == ray.t_max, f"{name}: ray {ray.ray_id:#x} final distance without hits")
            if full:
                trace = traverse(image, ray_word)
                check([(e >> 33 & 0x3FFFFFF, e >> 59 & 0xF) for e in entries] == trace.leaves
                      and (record >> 96) & 0xFFFF == trace.node_tests
                      and (record >> 24) & 7 == trace.end_code,
                      f"{name}: ray {ray.ray_id:#x} differs from the model")
        check(lower_total == info[7], f"{name}: lower total")

        if full:
            scene, case_rays, share = build_case(name)
            check([encode_ray(r) for r in case_rays] == rays, f"{name}: rays differ from the generator")
            records = evaluate(Image(scene.words, scene.base_line), case_rays, share, scene.number)
            again = [r.result_plain | r.result_table << 32 | r.final << 64 for r in records]
            check(again == [e & ((1 << 96) - 1) for e in expect], f"{name}: results differ on regeneration")
        print(f"{name}: {len(rays)} rays, {len(leaves)} entries checked", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--broken", choices=("quantize", "tester"),
                        help="quantize child boxes inward, or lose grazing hits in the box "
                             "test; the check must then fail")
    parser.add_argument("--full", action="store_true", help="re-run the model on every case")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    if args.broken == "tester":
        traverse_module.bit_exact_tester = grazing_tester
    if args.broken == "tester":
        scene, rays, share = build_case("updates")
        try:
            evaluate(Image(scene.words, scene.base_line), rays, share, scene.number)
        except ValueError as error:
            check(False, f"updates: {error}")
    if args.broken:
        check_builder_scenes(args.broken)
    else:
        check_encoding(random.Random(1))
        check_builder_scenes(False)
        check_case_files(args.cases or NAMES, args.full)

    print(f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
