# Reference model tests of the derivative bvhb_512

import dataclasses
import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import bvhb_model as model

SIZES = model.SIZES_512
PATTERNS = ["random", "clustered", "sorted", "reverse", "equal"]


# Independent tree reference at the derivative's key width

def reference_nodes(boxes):
    keys = sorted((model.morton(box) << 9) | index for index, box in enumerate(boxes))
    stored = [model.stored_box(box) for box in boxes]
    levels = [(keys[i] ^ keys[i + 1]).bit_length() - 1 for i in range(len(keys) - 1)]
    nodes = []

    def build(low, high):
        if low == high:
            index = keys[low] & 0x1FF
            return (index << 1) | 1, stored[index], 1
        split = max(range(low, high), key=lambda position: levels[position])
        left_child, left_box, left_count = build(low, split)
        right_child, right_box, right_count = build(split + 1, high)
        box = model.box_union(left_box, right_box)
        count = left_count + right_count
        nodes.append(split | (left_child << 10) | (right_child << 21) | (box << 32) | (levels[split] << 80)
                     | (count << 85))
        return split << 1, box, count

    if len(keys) > 1:
        build(0, len(keys) - 1)
    return nodes


def run(pattern, n, seed=1):
    boxes = model.pattern_boxes(pattern, n, seed, SIZES)
    return boxes, model.run_chunk(boxes, sizes=SIZES)


# Sizes

def test_sizes_of_the_derivative():
    print("bvhb_512 sizes: %s" % (SIZES,))
    assert dataclasses.astuple(SIZES) == (512, 9, 30, 0x3FFFFFFF, 30, 6)


def test_block_sizes_stay_the_default():
    assert model.block_sizes() == model.Sizes.for_chunk(1024)
    assert dataclasses.astuple(model.block_sizes()) == (1024, 10, 31, 0x7FFFFFFF, 31, 7)


def test_other_capacities_rejected():
    for chunk in (256, 513, 2048):
        with pytest.raises(ValueError):
            model.Sizes.for_chunk(chunk)


# Keys and pads

def test_clustered_chunks_share_upper_morton_bits():
    for seed in range(1, 6):
        clustered = model.pattern_boxes("clustered", 512, seed, SIZES)
        scattered = model.pattern_boxes("random", 512, seed, SIZES)
        assert len({model.morton(box) >> 12 for box in clustered}) <= 32
        assert len({model.morton(box) >> 12 for box in scattered}) > 100
        assert len({model.morton(box) for box in clustered}) < 512


def test_key_is_morton_and_nine_index_bits():
    box = (0xFE00, 0, 0, 0xFE00, 0, 0)
    key = model.make_key(box, 5, SIZES)
    assert key == (0b001001001001001001001 << 9) | 5
    assert model.key_index(key, SIZES) == 5
    assert model.make_key(box, 511, SIZES) >> 9 == model.morton(box)


def test_keys_fit_thirty_bits():
    generator = random.Random(12)
    for index in range(512):
        assert model.make_key(model.random_box(generator), index, SIZES) < 1 << 30
    with pytest.raises(ValueError):
        model.make_key(model.random_box(generator), 512, SIZES)


def test_partial_chunk_padded_with_3fffffff():
    _, result = run("random", 300, seed=4)
    pads = [key for key in result.buffer_a if key == 0x3FFFFFFF]
    print("N = 300: %d records, %d pads" % (len(result.buffer_a), len(pads)))
    assert len(result.buffer_a) == 512
    assert len(pads) == 212
    assert result.passes[-1][300:] == [0x3FFFFFFF] * 212


def test_only_index_511_can_equal_the_pad():
    top = model.box_for_morton((1 << 21) - 1)
    assert model.make_key(top, 511, SIZES) == SIZES.pad_key
    assert model.make_key(top, 510, SIZES) < SIZES.pad_key


# Sorting in six passes

@pytest.mark.parametrize("width", [4, 8])
@pytest.mark.parametrize("pattern", PATTERNS)
@pytest.mark.parametrize("n", [1, 2, 3, 8, 9, 300, 511, 512])
def test_six_passes_sort(width, pattern, n):
    boxes = model.pattern_boxes(pattern, n, n, SIZES)
    result = model.run_chunk(boxes, width, sizes=SIZES)
    assert len(result.passes) == 6
    assert result.passes[-1] == sorted(result.buffer_a)
    assert result.sorted_keys == sorted(result.keys)


def test_each_pass_doubles_the_runs():
    _, result = run("random", 500, seed=3)
    for pass_number, records in enumerate(result.passes, start=1):
        run_length = 8 << pass_number
        assert len(records) == 512
        for base in range(0, 512, run_length):
            assert records[base:base + run_length] == sorted(records[base:base + run_length])
    assert run_length == 512


# Tree and node word

@pytest.mark.parametrize("pattern", PATTERNS)
@pytest.mark.parametrize("n", [2, 3, 9, 100, 511, 512])
def test_nodes_match_reference(pattern, n):
    boxes, result = run(pattern, n, seed=5 * n)
    expected = reference_nodes(boxes)
    assert len(result.nodes) == len(expected) == n - 1
    for position, (word, wanted) in enumerate(zip(result.nodes, expected)):
        assert word == wanted, "node %d: %s, expected %s" % (position, model.unpack_node(word),
                                                             model.unpack_node(wanted))


def test_full_chunk_gives_511_nodes():
    _, result = run("random", 512, seed=2)
    fields = [model.unpack_node(word) for word in result.nodes]
    print("N = 512: %d nodes, root count %d" % (len(fields), fields[-1]["count"]))
    assert len(fields) == 511
    assert sorted(field["number"] for field in fields) == list(range(511))
    assert fields[-1]["count"] == 512
    assert [last for _, last in result.node_stream] == [False] * 510 + [True]


@pytest.mark.parametrize("pattern", PATTERNS + ["deep"])
def test_node_fields_below_512(pattern):
    _, result = run(pattern, 512, seed=6)
    for word in result.nodes:
        fields = model.unpack_node(word)
        assert word < 1 << 96
        assert fields["number"] < 512
        assert fields["left"] >> 1 < 512 and fields["right"] >> 1 < 512
        assert 2 <= fields["count"] <= 512
        assert fields["level"] < 30
        assert word & ((1 << 9) | (1 << 20) | (1 << 31)) == 0
        assert word >> 95 == 0


def test_two_primitive_root_word():
    boxes = [(0x0100, 0x0200, 0x0300, 0x0400, 0x0500, 0x0600), (0x8000, 0x8100, 0x8200, 0x8300, 0x8400, 0x8500)]
    result = model.run_chunk(boxes, sizes=SIZES)
    left = (0 << 1) | 1
    right = (1 << 1) | 1
    box = 0x858483030201
    level = 29
    assert model.split_level(*result.sorted_keys) == level
    assert result.nodes == [0 | (left << 10) | (right << 21) | (box << 32) | (level << 80) | (2 << 85)]


@pytest.mark.parametrize("pattern", PATTERNS + ["deep"])
@pytest.mark.parametrize("n", [2, 3, 9, 300, 511, 512])
def test_levels_are_the_block_levels_lowered_in_the_morton_code(pattern, n):
    boxes = model.pattern_boxes(pattern, n, 7 * n, SIZES)
    if pattern == "deep":
        boxes = boxes[:n]
    block = [model.unpack_node(word) for word in model.run_chunk(boxes).nodes]
    derivative = [model.unpack_node(word) for word in model.run_chunk(boxes, sizes=SIZES).nodes]
    assert len(block) == len(derivative) == n - 1
    for block_fields, fields in zip(block, derivative):
        assert block_fields["level"] != 9
        lowered = block_fields["level"] - 1 if block_fields["level"] >= 10 else block_fields["level"]
        assert fields == dict(block_fields, level=lowered)


# Emitter stack

def test_deep_chunk_fills_thirty_entries():
    boxes = model.deep_stack_boxes(SIZES)
    result = model.run_chunk(boxes, sizes=SIZES)
    print("deep chunk of %d: stack depth %d" % (len(boxes), result.max_depth))
    assert len(boxes) == 512
    assert result.max_depth == 30
    assert result.nodes == reference_nodes(boxes)


def test_deep_chunk_overflows_29_entries():
    with pytest.raises(AssertionError):
        model.run_chunk(model.deep_stack_boxes(SIZES), sizes=dataclasses.replace(SIZES, stack_entries=29))


def test_full_chunk_walk_steps():
    _, result = run("random", 512, seed=8)
    walk = model.emit(result.sorted_keys, [0] * 512, SIZES)
    assert walk.steps.count("push") == walk.steps.count("pop") == 511
    assert walk.depths[-1] == 0


# Chunk rules

def test_513th_primitive_dropped_with_the_error():
    boxes = model.pattern_boxes("random", 513, 1, SIZES)
    ingested = model.ingest(model.beats_from_boxes(boxes), SIZES)
    print("513 primitives: chunk of %d, %d beats dropped, errors %d"
          % (len(ingested.chunks[0].boxes), ingested.dropped_beats, ingested.errors))
    assert [chunk.boxes for chunk in ingested.chunks] == [boxes[:512]]
    assert ingested.errors == 1
    assert ingested.dropped_beats == 1
    block = model.ingest(model.beats_from_boxes(boxes))
    assert block.errors == 0 and len(block.chunks[0].boxes) == 513


def test_512_primitives_close_without_error():
    boxes = model.pattern_boxes("random", 512, 2, SIZES)
    chunks, ingested = model.run_beats(model.beats_from_boxes(boxes), sizes=SIZES)
    assert ingested.errors == 0 and ingested.dropped_beats == 0
    assert len(chunks[0].nodes) == 511
    chunks, ingested = model.run_beats(model.beats_from_boxes(boxes + boxes[:1]), sizes=SIZES)
    assert [(chunk.n, chunk.errors) for chunk in chunks] == [(512, 1)]


def test_full_chunk_without_last_drops_up_to_last():
    first = model.pattern_boxes("random", 512, 1, SIZES)
    second = model.pattern_boxes("random", 10, 2, SIZES)
    third = model.pattern_boxes("random", 4, 3, SIZES)
    beats = (model.beats_from_boxes(first, last=False) + model.beats_from_boxes(second)
             + model.beats_from_boxes(third))
    ingested = model.ingest(beats, SIZES)
    assert [chunk.boxes for chunk in ingested.chunks] == [first, third]
    assert ingested.dropped_beats == 5


def test_run_chunk_refuses_513():
    with pytest.raises(ValueError, match="1 to 512 primitives"):
        model.run_chunk(model.pattern_boxes("random", 513, 1, SIZES), sizes=SIZES)


# Cycle counts

@pytest.mark.parametrize("n", [2, 3, 9, 100, 300, 511, 512])
def test_latency_is_523_plus_two_a_primitive(n):
    assert model.chunk_timing(n, sizes=SIZES)["latency"] == 523 + 2 * (n - 1)


def test_full_chunk_latency_and_period():
    timing = model.chunk_timing(512, sizes=SIZES)
    print("bvhb_512 full chunk: merge %d, latency %d, period %d"
          % (timing["merge"], timing["latency"], timing["period"]))
    assert (timing["merge"], timing["latency"], timing["period"]) == (505, 1545, 1801)
    assert timing["latency"] <= 1600 and timing["period"] <= 1850


def test_latency_same_for_every_full_chunk():
    latencies = {run(pattern, 512, seed=9)[1].latency for pattern in PATTERNS + ["deep"]}
    assert latencies == {1545}


def test_root_leaves_at_the_latency():
    _, result = run("random", 200, seed=4)
    assert result.node_cycles[-1] == result.latency == 523 + 2 * 199


# Command line

def test_command_line_512(capsys):
    assert model.main(["--chunk", "512", "--seed", "3"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert len(lines) == 512
    assert lines[-1] == "# n 512 nodes 511 max_depth %d latency 1545 period 1801 width 8" % (
        model.run_chunk(model.pattern_boxes("random", 512, 3, SIZES), sizes=SIZES).max_depth)


def test_command_line_default_is_the_block(capsys):
    model.main(["--seed", "3"])
    lines = capsys.readouterr().out.splitlines()
    assert lines[-1].startswith("# n 1024 nodes 1023 ")
    assert lines[-1].endswith(" latency 3101 period 3613 width 8")
