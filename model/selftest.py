# ==============================================================
# selftest.py  Self-test of the reference model
# ==============================================================

import argparse
import heapq
import os
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from code_table import MAX_CODE_LENGTH, TableWords, package_merge, table_from_counts
from tile_codec import (LANE_WEIGHTS, RAW_UNITS, TILE_WEIGHTS, DecodeError,
                        decode_stream, encode_tile, parse_header, stream_layout)
from tile_index import (GROUP_TILES, MEMORY_BYTES, MemoryImage, read_config,
                        read_memory)
import gen_cases


# ==============================================================
# Utilities
# ==============================================================

def huffman_cost(weights):
    heap = list(weights)
    heapq.heapify(heap)
    cost = 0
    while len(heap) > 1:
        merged = heapq.heappop(heap) + heapq.heappop(heap)
        cost += merged
        heapq.heappush(heap, merged)
    return cost


def brute_force_cost(weights, limit):
    """Smallest cost over sorted length vectors that satisfy Kraft."""
    order = sorted(range(len(weights)), key=lambda index: -weights[index])
    best = [None]

    def search(position, previous, kraft, cost):
        if kraft > 1 << limit:
            return
        if position == len(order):
            if best[0] is None or cost < best[0]:
                best[0] = cost
            return
        for length in range(previous, limit + 1):
            search(position + 1, length, kraft + (1 << (limit - length)),
                   cost + length * weights[order[position]])

    search(0, 1, 0, 0)
    return best[0]


def expect_error(stream, table, what):
    try:
        decode_stream(stream, table)
    except DecodeError:
        return
    raise AssertionError("%s was not detected" % what)


def random_distribution(random):
    """Histogram weights over 256 byte values."""
    kind = random.randint(4)
    probability = numpy.zeros(256)
    values = random.permutation(256)
    if kind == 0:
        count = random.randint(1, 9)
        probability[values[:count]] = random.rand(count) + 0.05
    elif kind == 1:
        scale = random.uniform(0.3, 0.9)
        probability[values] = scale ** numpy.arange(256)
    elif kind == 2:
        count = random.randint(40, 257)
        probability[values[:count]] = 1.0 / numpy.arange(1, count + 1)
    else:
        probability[:] = random.rand(256)
    return probability / probability.sum()


# ==============================================================
# Checks
# ==============================================================

def check_package_merge(random):
    for trial in range(300):
        count = random.randint(2, 9 if trial < 150 else 66)
        weights = [int(value) for value in random.randint(1, 1000, size=count)]
        if trial % 5 == 0:
            weights = [int(value) for value in 2.0 ** numpy.arange(count)]
        limit = MAX_CODE_LENGTH if trial >= 150 else random.randint(
            max(1, (count - 1).bit_length()), 6)
        lengths = package_merge(weights, limit)
        assert max(lengths) <= limit, "length over the limit"
        kraft = sum(1 << (limit - length) for length in lengths)
        assert kraft == 1 << limit, "package-merge code not complete"
        cost = sum(length * weight for length, weight in zip(lengths, weights))
        assert cost >= huffman_cost(weights), "cost below Huffman"
        if trial < 150:
            assert cost == brute_force_cost(weights, limit), "not optimal"
        elif max(lengths) < limit:
            assert cost == huffman_cost(weights), "unlimited code not Huffman"
    return "300 length sets"


def check_table_words(random):
    for trial in range(200):
        counts = numpy.bincount(random.choice(256, 4000, p=random_distribution(random)),
                                minlength=256)
        table = table_from_counts(counts)
        words = TableWords(table.words())
        assert words.limit == table.limit, "limit words"
        assert words.first_index[1:] == table.first_index[1:], "first_index words"
        assert words.escape_length == table.escape_length, "escape length word"
        left = table.escape_code << (MAX_CODE_LENGTH - table.escape_length)
        assert words.escape_left == left, "escape code word"
        assert words.symbols[:len(table.symbols)] == table.symbols, "symbol words"
        assert all(table.limit[length] <= table.limit[length + 1]
                   for length in range(MAX_CODE_LENGTH)), "limits decrease"
    return "200 tables"


def check_escape_off(random):
    """A copy whose escape length is 0 or 12 to 15 has no escape"""
    decoded_tiles = 0
    for trial in range(40):
        probability = random_distribution(random)
        counts = numpy.bincount(random.choice(256, 5000, p=probability), minlength=256)
        table = table_from_counts(counts)
        weights = [table.symbols[int(index)] for index in random.randint(len(table.symbols), size=TILE_WEIGHTS)]
        encoded = encode_tile(weights, table, force="coded")
        for length in (0, 12, 15):
            words = list(table.words())
            words[11] = (words[11] & ~(0xF << 16)) | (length << 16)
            decoded = decode_stream(encoded.stream, words)
            assert decoded == weights, "escape length %d changes a tile without escapes" % length
            decoded_tiles += 1
    return "%d tiles without escapes under escape lengths 0, 12 and 15" % decoded_tiles


def random_tile(random, probability):
    weights = random.choice(256, TILE_WEIGHTS, p=probability)
    mode = random.randint(5)
    if mode == 1:
        spots = random.choice(TILE_WEIGHTS, random.randint(1, 40), replace=False)
        weights[spots] = random.randint(256, size=len(spots))
    elif mode == 2:
        lane = random.randint(4)
        run = random.randint(1, 120)
        weights[LANE_WEIGHTS * lane:LANE_WEIGHTS * lane + run] = random.randint(256, size=run)
    return [int(value) for value in weights]


def check_round_trip(random, tiles):
    kinds = {}
    for tile in range(tiles):
        if tile % 25 == 0:
            probability = random_distribution(random)
            counts = numpy.bincount(random.choice(256, 5000, p=probability), minlength=256)
            lengthen = ()
            if tile % 75 == 0:
                ranked = numpy.argsort(-counts, kind="stable")
                lengthen = (int(ranked[1]),) if counts[ranked[2]] else ()
            table = table_from_counts(counts, lengthen=lengthen)
            words = table.words()
        weights = random_tile(random, probability)
        force = "coded" if tile % 7 == 3 else None
        encoded = encode_tile(weights, table, force=force)
        kinds[encoded.reason] = kinds.get(encoded.reason, 0) + 1
        assert len(encoded.stream) % 16 == 0, "stream not whole units"
        if not encoded.raw:
            assert encoded.units <= RAW_UNITS or force == "coded", "long coded stream"
        lengths, raw, _ = parse_header(encoded.stream)
        _, size = stream_layout(lengths)
        assert size == len(encoded.stream), "stream size differs from its header"
        decoded = decode_stream(encoded.stream, words)
        assert decoded == weights, "round trip differs at tile %d" % tile
    return "%d tiles (%s)" % (tiles, ", ".join("%s %d" % item for item in sorted(kinds.items())))


def check_encoder_rules(random):
    table = gen_cases.skewed_table()
    one_bit = table.symbols[0]
    assert table.codes[one_bit][1] == 1, "skewed table has no 1-bit code"
    assert table.escape_length == MAX_CODE_LENGTH, "skewed table escape not 11 bits"
    # 99 spread escapes fill exactly 65 units, 100 need 66
    for escapes, raw in ((99, False), (100, True)):
        weights = gen_cases.spread_escape_tile(table, escapes)
        encoded = encode_tile(weights, table)
        assert encoded.raw == raw, "%d escapes stored raw=%s" % (escapes, encoded.raw)
        assert encoded.units == RAW_UNITS, "boundary tile units"
        assert decode_stream(encoded.stream, table.words()) == weights

    # leading escape runs are raw by the supply rule and decode when forced
    weights = gen_cases.stall_tile(table)
    encoded = encode_tile(weights, table)
    assert encoded.raw and encoded.reason == "raw, lane supply", "stall tile kept coded"
    forced = encode_tile(weights, table, force="coded")
    assert forced.excess == 96 * 19 - 16 * 96 - 64, "supply excess"
    assert forced.lengths == [1984] * 4, "stall tile lengths"
    assert decode_stream(forced.stream, table.words()) == weights
    return "raw boundary and supply rule"


def check_corruption(random):
    table = gen_cases.skewed_table()
    words = table.words()
    probability = gen_cases.skewed_probability()
    weights = [int(value) for value in random.choice(256, TILE_WEIGHTS, p=probability)]
    good = encode_tile(weights, table, force="coded")
    assert decode_stream(good.stream, words) == weights
    lengths = good.lengths

    stream = bytearray(good.stream)
    stream[9] = 0x10
    expect_error(bytes(stream), words, "reserved header bit")

    stream = bytearray(good.stream)
    stream[0:2] = (lengths[0] - 1).to_bytes(2, "little")
    expect_error(bytes(stream), words, "length one bit short")

    stream = bytearray(good.stream)
    stream[6:8] = (lengths[3] + 2 * 128).to_bytes(2, "little")
    expect_error(bytes(stream), words, "substreams past the fetch")

    raw = encode_tile(weights, table, force="raw")
    stream = bytearray(raw.stream)
    stream[2:4] = (2047).to_bytes(2, "little")
    expect_error(bytes(stream), words, "short raw substream")

    expect_error(good.stream[:-16], words, "truncated fetch")

    # invalid code and index above 63
    bad = gen_cases.malformed_table()
    assert not bad.complete and bad.phantoms, "malformed table shape"
    bad_words = bad.words()
    values = bad.symbols[:8]
    base_weights = [values[index % 8] for index in range(TILE_WEIGHTS)]
    for kind in ("invalid", "phantom"):
        stream = gen_cases.malformed_stream(bad, base_weights, kind, lane=2, position=100)
        expect_error(stream, bad_words, kind + " code")
    clean = encode_tile(base_weights, bad)
    assert decode_stream(clean.stream, bad_words) == base_weights

    # the decoder reports a wrong table as a differing tile, not a pass
    other, _ = gen_cases.workload_table(0)
    try:
        assert decode_stream(good.stream, other.words()) != weights
    except DecodeError:
        pass
    return "seven corrupted streams detected"


def check_index(random):
    image = MemoryImage()
    table = gen_cases.skewed_table()
    image.set_table(0, table.words())
    probability = gen_cases.skewed_probability()
    streams = []
    for _ in range(GROUP_TILES):
        weights = [int(value) for value in random.choice(256, TILE_WEIGHTS, p=probability)]
        streams.append(encode_tile(weights, table).stream)
    image.place_group(0, 0x40, streams, 0)
    image.place_group(1, 0x800, streams, 0)
    for tile in range(2 * GROUP_TILES):
        fetch = image.fetch(tile)
        assert fetch.error is None, "good tile %d fails its fetch" % tile
        assert fetch.units == len(streams[tile % GROUP_TILES]) // 16, "fetch length"
        weights, reason = image.expected(tile)
        assert reason is None

    assert image.fetch(31).units == image.glen[0] - image.offsets[31], "tile 31 length"
    assert image.fetch(32).start_byte == 16 * 0x800, "group 1 start"
    image.offsets[40] = 0xFFF0
    assert image.fetch(39).error == "format: length over 67 units"
    assert image.fetch(40).error == "format: negative length"
    image.offsets[40] = image.offsets[39]
    assert image.fetch(39).error == "format: zero length"
    image.glen[1] = image.offsets[63]
    assert image.fetch(63).error == "format: zero length"
    assert image.fetch(100).error == "format: zero length", "unused group"

    image.place_group(63, MEMORY_BYTES // 16 - 4, streams, 0)
    assert image.fetch(2016).error == "bus: fetch beyond the memory window"
    return "fetch lengths and format errors"


def check_files(random):
    case = gen_cases.build_case("smoke")
    image = case.image
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.write_case(case, folder)
        readback = MemoryImage()
        read_config(os.path.join(folder, "config.hex"), readback)
        read_memory(os.path.join(folder, "memory.hex"), readback)
        assert readback.offsets == image.offsets and readback.glen == image.glen
        assert readback.tables == image.tables and readback.base == image.base
        problems = gen_cases.check_case_folder(folder)
        assert not problems, "; ".join(problems)

        # a wrong expected beat must be caught
        path = os.path.join(folder, "expected.hex")
        lines = open(path).read().splitlines()
        index = next(number for number, line in enumerate(lines) if line and line[0] not in "/@")
        lines[index] = ("1" if lines[index][0] != "1" else "2") + lines[index][1:]
        open(path, "w").write("\n".join(lines) + "\n")
        assert gen_cases.check_case_folder(folder), "doctored expected.hex passed"
    return "case files read back and checked"


# ==============================================================
# Main
# ==============================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tiles", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    checks = [
        ("package_merge", check_package_merge),
        ("table_words", check_table_words),
        ("round_trip", lambda random: check_round_trip(random, arguments.tiles)),
        ("encoder_rules", check_encoder_rules),
        ("escape_off", check_escape_off),
        ("corruption", check_corruption),
        ("index", check_index),
        ("files", check_files),
    ]
    passed = 0
    failed = 0
    for name, check in checks:
        random = numpy.random.RandomState(arguments.seed)
        try:
            detail = check(random)
            print("PASS  %-14s %s" % (name, detail))
            passed += 1
        except Exception as error:
            print("FAIL  %-14s %s: %s" % (name, type(error).__name__, error))
            failed += 1
    print("selftest: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
