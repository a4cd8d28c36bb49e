#!/usr/bin/env python3
import sys

AXIS_BITS = 12
CODE_BITS = 36
INDEX_BITS = 10
KEY_BITS = CODE_BITS + INDEX_BITS
LEAF_SIZE = 16
MAX_POINTS = 1024
VALID_BIT = 62


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def quantize(coordinate, origin, shift):
    difference = signed16(coordinate) - signed16(origin)
    return min(max(difference >> shift, 0), (1 << AXIS_BITS) - 1)


def morton(qx, qy, qz):
    code = 0
    for i in range(AXIS_BITS):
        code |= ((qx >> i) & 1) << (3 * i)
        code |= ((qy >> i) & 1) << (3 * i + 1)
        code |= ((qz >> i) & 1) << (3 * i + 2)
    return code


def demorton(code):
    axes = [0, 0, 0]
    for i in range(AXIS_BITS):
        for axis in range(3):
            axes[axis] |= ((code >> (3 * i + axis)) & 1) << i
    return tuple(axes)


# point and record words

def pack_point(x, y, z, intensity):
    return ((intensity & 0xFFFF) << 48) | ((z & 0xFFFF) << 32) | ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def unpack_point(word):
    return tuple((word >> (16 * lane)) & 0xFFFF for lane in range(4))


def pack_record(code, intensity, index):
    return (1 << VALID_BIT) | (index << 52) | ((intensity & 0xFFFF) << 36) | code


def record_code(record):
    return record & ((1 << CODE_BITS) - 1)


def record_index(record):
    return (record >> 52) & ((1 << INDEX_BITS) - 1)


def record_key(record):
    return (record_code(record) << INDEX_BITS) | record_index(record)


def make_records(points, config):
    origin_x, origin_y, origin_z, shift = config
    records = []
    for index, (x, y, z, intensity) in enumerate(points):
        code = morton(quantize(x, origin_x, shift), quantize(y, origin_y, shift), quantize(z, origin_z, shift))
        records.append(pack_record(code, intensity, index))
    return records


def sort_records(records):
    return sorted(records, key=record_key)


# descriptors

def leaf_descriptor(first, count):
    return (count << 40) | first


def node_descriptor(split, first, count, middle):
    return (1 << 63) | (split << 56) | (count << 40) | (middle << 20) | first


def decode_descriptor(word):
    fields = {"node": word >> 63, "count": (word >> 40) & 0x7FF, "first": word & 0x3FF}
    if fields["node"]:
        fields["split"] = (word >> 56) & 0x3F
        fields["middle"] = (word >> 20) & 0x3FF
    return fields


def highest_difference(key_a, key_b):
    return (key_a ^ key_b).bit_length() - 1


def tree_descriptors(keys, stats=None):
    count = len(keys)
    if count <= LEAF_SIZE:
        return [leaf_descriptor(0, count)]

    stream = []
    stack = []
    for position in range(count):
        if position < count - 1:
            split = highest_difference(keys[position], keys[position + 1])
        else:
            split = KEY_BITS

        # a left child that is a leaf goes out once its parent is known to be a node
        for entry in stack:
            if entry["left_pending"] and position - entry["first"] + 1 > LEAF_SIZE:
                stream.append(leaf_descriptor(entry["first"], entry["boundary"] - entry["first"] + 1))
                entry["left_pending"] = False

        # close every subtree that ends at this position
        first = position
        while stack and stack[-1]["split"] < split:
            entry = stack.pop()
            size = position - entry["first"] + 1
            if size > LEAF_SIZE:
                right_size = position - entry["boundary"]
                if right_size <= LEAF_SIZE:
                    stream.append(leaf_descriptor(entry["boundary"] + 1, right_size))
                stream.append(node_descriptor(entry["split"], entry["first"], size, entry["boundary"] + 1))
            first = entry["first"]

        if position < count - 1:
            stack.append({"split": split, "first": first, "boundary": position,
                          "left_pending": position - first + 1 <= LEAF_SIZE})
            if stats is not None:
                stats["max_stack"] = max(stats.get("max_stack", 0), len(stack))
    return stream


def descriptor_count(keys):
    return len(tree_descriptors(keys))


# output streams

def point_beats(sorted_records):
    beats = []
    for start in range(0, len(sorted_records), 2):
        pair = sorted_records[start:start + 2]
        data = pair[0] | (pair[1] << 64 if len(pair) == 2 else 0)
        keep = 0b11 if len(pair) == 2 else 0b01
        beats.append((data, keep, start + 2 >= len(sorted_records)))
    return beats


def run_tile(points, config):
    ordered = sort_records(make_records(points, config))
    descriptors = tree_descriptors([record_key(record) for record in ordered])
    return ordered, point_beats(ordered), descriptors


# bank skew

def lfsr_step(state):
    return (state >> 1) ^ (0xB400 if state & 1 else 0)


def skew_masks(state):
    prefix0 = state & 0xFF
    prefix1 = (state >> 8) & ~prefix0 & 0xFF
    return (prefix0 ^ (prefix0 << 1)) & 0xFF, (prefix1 ^ (prefix1 << 1)) & 0xFF


def tile_masks(seed, tile):
    state = seed & 0xFFFF
    for _ in range(tile + 1):
        state = lfsr_step(state)
    return skew_masks(state)


def parity(value):
    return bin(value).count("1") & 1


def bank(address, masks):
    row = address >> 2
    mask0, mask1 = masks
    skew = (parity(row & mask1) << 1) | parity(row & mask0)
    return (address & 3) ^ skew


def check_skew():
    # the step is a bijection of the 16-bit states, so all states cover every seed and every tile
    mask_pairs = {skew_masks(state) for state in range(1 << 16)}
    for masks in mask_pairs:
        banks = [bank(address, masks) for address in range(MAX_POINTS)]
        for address in range(MAX_POINTS):
            if banks[address] == banks[(address + 1) % MAX_POINTS]:
                raise AssertionError(f"masks {masks[0]:02x} {masks[1]:02x} put addresses {address} and {address + 1} in bank {banks[address]}")
    return len(mask_pairs)


if __name__ == "__main__":
    pairs = check_skew()
    print(f"bank skew: {pairs} mask pairs, no two consecutive addresses share a bank")
    sys.exit(0)
