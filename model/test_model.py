#!/usr/bin/env python3
import glob
import os
import random
import sys

import kdt_model as model


def recursive_descriptors(keys):
    stream = []

    def subtree(lo, hi):
        size = hi - lo + 1
        if size <= model.LEAF_SIZE:
            stream.append(model.leaf_descriptor(lo, size))
            return
        split = model.highest_difference(keys[lo], keys[hi])
        middle = next(p for p in range(lo, hi + 1) if (keys[p] >> split) & 1)
        subtree(lo, middle - 1)
        subtree(middle, hi)
        stream.append(model.node_descriptor(split, lo, size, middle))

    subtree(0, len(keys) - 1)
    return stream


def check_stream(keys, stream):
    count = len(keys)
    fields = [model.decode_descriptor(word) for word in stream]

    # leaves cover every position once, in order
    covered = 0
    for item in fields:
        if not item["node"]:
            assert item["first"] == covered, f"leaf at {item['first']}, expected {covered}"
            assert 1 <= item["count"] <= model.LEAF_SIZE
            covered += item["count"]
    assert covered == count, f"leaves cover {covered} of {count} positions"

    # post-order: each node follows both of its children, nothing else in between
    closed = []
    for item in fields:
        span = (item["first"], item["first"] + item["count"] - 1)
        if item["node"]:
            middle = item["middle"]
            assert len(closed) >= 2, f"node {span} before its children"
            right = closed.pop()
            left = closed.pop()
            assert left == (span[0], middle - 1) and right == (middle, span[1]), f"node {span} after {left} {right}"
            assert item["count"] > model.LEAF_SIZE
            assert (keys[middle - 1] >> item["split"]) & 1 == 0 and (keys[middle] >> item["split"]) & 1 == 1
        closed.append(span)

    # the last descriptor is the root
    assert closed == [(0, count - 1)], f"stream ends with open subtrees {closed}"


def random_keys(rng, count, code_bits):
    codes = [rng.getrandbits(code_bits) for _ in range(count)]
    return sorted((code << model.INDEX_BITS) | index for index, code in enumerate(codes))


def tile_cases():
    rng = random.Random(7)
    for count in (1, 2, 15, 16, 17, 18, 33, 100, 301, 1023, 1024):
        for code_bits in (0, 3, 12, 36):
            yield random_keys(rng, count, code_bits)
    for _ in range(200):
        yield random_keys(rng, rng.randint(1, 1024), rng.choice((1, 4, 9, 20, 36)))


def test_stream_matches_recursion():
    for keys in tile_cases():
        stats = {}
        stream = model.tree_descriptors(keys, stats)
        assert stream == recursive_descriptors(keys), f"{len(keys)} keys"
        check_stream(keys, stream)
        assert stats.get("max_stack", 0) <= 47


def test_check_rejects_swapped_descriptors():
    keys = random_keys(random.Random(3), 301, 36)
    stream = model.tree_descriptors(keys)
    stream[0], stream[1] = stream[1], stream[0]
    try:
        check_stream(keys, stream)
    except AssertionError:
        return
    raise AssertionError("swapped descriptors were accepted")


def test_quantizer_and_record():
    assert model.quantize(0x8000, 0x7FFF, 0) == 0
    assert model.quantize(0x7FFF, 0x8000, 0) == 4095
    assert model.quantize(0x7FFF, 0x8000, 4) == 4095
    assert model.quantize(0x7FFF, 0x8000, 5) == 2047
    assert model.quantize(0xFFFF, 0xFFF0, 2) == 3
    assert model.quantize(0xFFF0, 0xFFFF, 0) == 0
    assert model.morton(1, 0, 0) == 1 and model.morton(0, 1, 0) == 2 and model.morton(0, 0, 1) == 4
    assert model.morton(0x800, 0x800, 0x800) == 0xE00000000
    assert model.demorton(model.morton(0xABC, 0x123, 0xFED)) == (0xABC, 0x123, 0xFED)
    record = model.pack_record(0xFFFFFFFFF, 0xFFFF, 1023)
    assert record == 0x7FFFFFFFFFFFFFFF
    assert model.record_key(record) == (1 << model.KEY_BITS) - 1


def test_point_beats():
    records = model.sort_records(model.make_records([(3, 0, 0, 9), (1, 0, 0, 8), (2, 0, 0, 7)], (0, 0, 0, 0)))
    beats = model.point_beats(records)
    assert [keep for _, keep, _ in beats] == [0b11, 0b01]
    assert [last for _, _, last in beats] == [False, True]
    assert beats[1][0] >> 64 == 0
    assert [model.record_index(record) for record in records] == [1, 2, 0]


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def test_case_files():
    case_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    names = sorted(path[:-len(".points.hex")] for path in glob.glob(os.path.join(case_dir, "*.points.hex")))
    assert names, "no case files"
    for name in names:
        words = read_words(name + ".points.hex")
        points = [model.unpack_point(word) for word in words[1:]]
        assert len(points) == words[0]
        ordered, _, descriptors = model.run_tile(points, read_words(name + ".config.hex"))
        assert read_words(name + ".sorted.hex") == [len(ordered)] + ordered, name
        assert read_words(name + ".desc.hex") == [len(descriptors)] + descriptors, name
        check_stream([model.record_key(record) for record in ordered], descriptors)


def test_bank_skew():
    assert model.check_skew() == 3 ** 8
    assert model.tile_masks(0, 5) == (0, 0)


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"pass {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name}: {error}")
    sys.exit(1 if failures else 0)
