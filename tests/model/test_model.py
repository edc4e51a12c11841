# Reference model tests

import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import bvhb_model as model


# Independent tree reference

def reference_nodes(boxes):
    keys = sorted(model.make_key(box, index) for index, box in enumerate(boxes))
    stored = [model.stored_box(box) for box in boxes]
    levels = [model.split_level(keys[i], keys[i + 1]) for i in range(len(keys) - 1)]
    nodes = []

    def build(low, high):
        if low == high:
            index = model.key_index(keys[low])
            return (index << 1) | 1, stored[index], 1
        split = max(range(low, high), key=lambda position: levels[position])
        left_child, left_box, left_count = build(low, split)
        right_child, right_box, right_count = build(split + 1, high)
        box = model.box_union(left_box, right_box)
        count = left_count + right_count
        nodes.append(model.node_word(split, left_child, right_child, box, levels[split], count))
        return split << 1, box, count

    if len(keys) > 1:
        build(0, len(keys) - 1)
    return nodes


def check_stream(nodes, boxes):
    expected = reference_nodes(boxes)
    assert len(nodes) == len(expected), "node count %d, expected %d" % (len(nodes), len(expected))
    for position, (word, wanted) in enumerate(zip(nodes, expected)):
        if word != wanted:
            raise AssertionError("node %d: %s, expected %s"
                                 % (position, model.unpack_node(word), model.unpack_node(wanted)))


# Deliberately wrong models

def swap_children(nodes):
    fields = model.unpack_node(nodes[len(nodes) // 2])
    wrong = model.node_word(fields["number"], fields["right"], fields["left"],
                            fields["box"], fields["level"], fields["count"])
    return nodes[:len(nodes) // 2] + [wrong] + nodes[len(nodes) // 2 + 1:]


def shrink_box(nodes):
    return nodes[:-1] + [nodes[-1] ^ (1 << 32)]


def wrong_count(nodes):
    return nodes[:-1] + [nodes[-1] + (1 << 85)]


def swap_order(nodes):
    return nodes[1:2] + nodes[0:1] + nodes[2:]


def wrong_level(nodes):
    return [nodes[0] ^ (1 << 80)] + nodes[1:]


# Keys and boxes

def test_morton_hand_example():
    box = (0xFE00, 0, 0, 0xFE00, 0, 0)
    print("centroid x FE00 sets every third Morton bit")
    assert model.morton(box) == 0b001001001001001001001
    assert model.make_key(box, 5) == (0b001001001001001001001 << 10) | 5


def test_morton_axis_order():
    box = (0, 0, 0x0200, 0, 0, 0x0200)
    assert model.morton(box) == 0b100


def test_centroid_keeps_carry():
    assert model.centroid(0xFFFF, 0xFFFF) == 0xFFFF
    assert model.centroid(0xFFFF, 0xFFFE) == 0xFFFE


def test_stored_box_contains_input():
    generator = random.Random(7)
    for _ in range(500):
        box = model.random_box(generator)
        stored = model.stored_box(box)
        for axis in range(3):
            low = (stored >> (8 * axis)) & 0xFF
            high = (stored >> (8 * (axis + 3))) & 0xFF
            assert low * 256 <= box[axis]
            assert high * 256 + 255 >= box[axis + 3]


def test_box_layout():
    box = (0x1234, 0x5678, 0x9ABC, 0xDEF0, 0x1357, 0x2468)
    assert model.stored_box(box) == 0x2413DE9A5612
    assert model.unpack_box(model.pack_box(box)) == box


# Sorting

@pytest.mark.parametrize("width", [4, 8])
@pytest.mark.parametrize("pattern", ["random", "sorted", "reverse", "equal"])
@pytest.mark.parametrize("n", [1, 2, 3, 7, 8, 9, 600, 1000, 1001, 1023, 1024])
def test_model_sorts(width, pattern, n):
    boxes = model.pattern_boxes(pattern, n, seed=n)
    result = model.run_chunk(boxes, width)
    print("width %d %s n %d sorted" % (width, pattern, n))
    assert result.passes[-1] == sorted(result.buffer_a)
    assert result.sorted_keys == sorted(result.keys)


@pytest.mark.parametrize("width", [4, 8])
def test_each_pass_gives_sorted_runs(width):
    boxes = model.pattern_boxes("random", 1000, seed=11)
    result = model.run_chunk(boxes, width)
    for pass_number, records in enumerate(result.passes, start=1):
        run_length = model.RUN_RECORDS << pass_number
        print("pass %d runs of %d" % (pass_number, run_length))
        assert sorted(records) == sorted(result.buffer_a)
        for base in range(0, len(records), run_length):
            run = records[base:base + run_length]
            assert run == sorted(run)


@pytest.mark.parametrize("pattern", ["random", "sorted", "reverse"])
def test_single_drain_register_is_detected(pattern):
    boxes = model.pattern_boxes(pattern, 1024, seed=5)
    keys = [model.make_key(box, index) for index, box in enumerate(boxes)]
    buffer_a = model.bitonic_runs(keys)
    wrong = model.merge_passes(buffer_a, 8, drain="single")
    lost = len(set(keys) - set(wrong[-1]))
    print("one drain register a stage loses %d keys" % lost)
    assert wrong[-1] != sorted(buffer_a)
    assert lost == 12


def test_pass_one_merges_have_two_groups():
    groups = model.select_groups(list(range(0, 16, 2)), list(range(1, 16, 2)), 8)
    assert [group.side for group in groups] == ["A", "B"]
    assert groups[0].first and groups[1].last


def test_exhausted_side_loses_to_pad():
    pads = [model.PAD_KEY] * 8
    groups = model.select_groups([1, 2, 3, 4] + pads[:4], pads, 4)
    assert [group.side for group in groups] == ["A", "A", "B", "B"]


# Tree and node stream

@pytest.mark.parametrize("pattern", ["random", "sorted", "reverse", "equal"])
@pytest.mark.parametrize("n", [2, 3, 7, 8, 9, 600, 1000, 1001, 1023, 1024])
def test_nodes_match_reference(pattern, n):
    boxes = model.pattern_boxes(pattern, n, seed=3 * n)
    result = model.run_chunk(boxes)
    print("%s n %d: %d nodes" % (pattern, n, len(result.nodes)))
    check_stream(result.nodes, boxes)


@pytest.mark.parametrize("n", [2, 3, 9, 1001, 1024])
def test_node_count_and_root(n):
    result = model.run_chunk(model.pattern_boxes("random", n, seed=n))
    fields = [model.unpack_node(word) for word in result.nodes]
    assert len(result.nodes) == n - 1
    assert sorted(field["number"] for field in fields) == list(range(n - 1))
    assert fields[-1]["count"] == n
    assert [last for _, last in result.node_stream] == [False] * (n - 2) + [True]
    assert all(2 <= field["count"] <= n for field in fields)


def test_children_come_before_parents():
    result = model.run_chunk(model.pattern_boxes("random", 777, seed=9))
    seen = set()
    for word in result.nodes:
        fields = model.unpack_node(word)
        for child in (fields["left"], fields["right"]):
            if not child & 1:
                assert child >> 1 in seen
        seen.add(fields["number"])


def test_single_primitive_gives_no_node():
    result = model.run_chunk(model.pattern_boxes("random", 1))
    assert result.nodes == []


def test_two_primitives_give_the_root():
    boxes = model.pattern_boxes("random", 2, seed=4)
    result = model.run_chunk(boxes)
    fields = model.unpack_node(result.nodes[0])
    assert len(result.nodes) == 1
    assert fields["count"] == 2
    assert fields["left"] & 1 and fields["right"] & 1


def test_equal_morton_codes_split_on_index():
    result = model.run_chunk(model.pattern_boxes("equal", 300, seed=2))
    levels = [model.unpack_node(word)["level"] for word in result.nodes]
    assert max(levels) < model.INDEX_BITS
    assert [model.key_index(key) for key in result.sorted_keys] == list(range(300))


@pytest.mark.parametrize("mutation", [swap_children, shrink_box, wrong_count, swap_order, wrong_level])
def test_check_detects_bad_model(mutation):
    boxes = model.pattern_boxes("random", 64, seed=8)
    nodes = model.run_chunk(boxes).nodes
    print("mutation %s" % mutation.__name__)
    with pytest.raises(AssertionError):
        check_stream(mutation(nodes), boxes)


# Emitter stack

def test_deep_stack_reaches_31():
    boxes = model.deep_stack_boxes()
    result = model.run_chunk(boxes)
    print("deep chunk stack depth %d" % result.max_depth)
    assert result.max_depth == model.STACK_ENTRIES
    check_stream(result.nodes, boxes)


def test_deep_stack_overflows_a_short_stack(monkeypatch):
    monkeypatch.setattr(model, "STACK_ENTRIES", 30)
    with pytest.raises(AssertionError):
        model.run_chunk(model.deep_stack_boxes())


def test_stack_within_limit_for_random_chunks():
    for seed in range(20):
        result = model.run_chunk(model.pattern_boxes("random", 1024, seed=seed))
        assert result.max_depth <= model.STACK_ENTRIES


def test_emitter_steps():
    result = model.emit(model.run_chunk(model.pattern_boxes("random", 1024, seed=1)).sorted_keys,
                        [0] * 1024)
    assert result.steps.count("push") == 1023
    assert result.steps.count("pop") == 1023
    assert result.depths[-1] == 0
    assert max(result.depths) == result.max_depth


# Chunk rules

def test_normal_chunk():
    boxes = model.pattern_boxes("random", 9, seed=1)
    ingested = model.ingest(model.beats_from_boxes(boxes))
    assert [len(chunk.boxes) for chunk in ingested.chunks] == [9]
    assert ingested.errors == 0


def test_too_many_primitives():
    boxes = model.pattern_boxes("random", 1030, seed=1)
    ingested = model.ingest(model.beats_from_boxes(boxes))
    print("1,030 primitives: chunk of %d, %d beats dropped"
          % (len(ingested.chunks[0].boxes), ingested.dropped_beats))
    assert len(ingested.chunks) == 1
    assert ingested.chunks[0].boxes == boxes[:1024]
    assert ingested.errors == 1
    assert ingested.dropped_beats == 3


def test_full_chunk_without_last_drops_next_chunk():
    first = model.pattern_boxes("random", 1024, seed=1)
    second = model.pattern_boxes("random", 10, seed=2)
    third = model.pattern_boxes("random", 4, seed=3)
    beats = (model.beats_from_boxes(first, last=False)
             + model.beats_from_boxes(second)
             + model.beats_from_boxes(third))
    ingested = model.ingest(beats)
    assert [chunk.boxes for chunk in ingested.chunks] == [first, third]
    assert ingested.dropped_beats == 5
    assert ingested.errors == 1


def test_single_without_last():
    boxes = model.pattern_boxes("random", 12, seed=6)
    beats = model.beats_from_boxes(boxes)
    beats[3].single = True
    ingested = model.ingest(beats)
    assert ingested.chunks[0].boxes == boxes[:7]
    assert ingested.errors == 2
    assert ingested.dropped_beats == 2


def test_single_with_last_is_normal():
    boxes = model.pattern_boxes("random", 7, seed=6)
    ingested = model.ingest(model.beats_from_boxes(boxes))
    assert len(ingested.chunks[0].boxes) == 7
    assert ingested.errors == 0


# Cycle counts

@pytest.mark.parametrize("width", [4, 8])
def test_latency_and_period_within_limits(width):
    timing = model.chunk_timing(1024, width)
    print("width %d latency %d period %d" % (width, timing["latency"], timing["period"]))
    assert timing["latency"] <= model.LATENCY_LIMIT[width]
    assert timing["period"] <= model.PERIOD_LIMIT[width]


@pytest.mark.parametrize("width, merge", [(4, 1877), (8, 1037)])
def test_merge_cycles_match_the_unit_test(width, merge):
    assert model.chunk_timing(1024, width)["merge"] == merge


def test_full_chunk_matches_the_workload_run():
    timing = model.chunk_timing(1024, 4)
    print("width 4 latency %d period %d" % (timing["latency"], timing["period"]))
    assert (timing["latency"], timing["period"]) == (3941, 4453)


@pytest.mark.parametrize("n", [2, 3, 9, 600, 1023])
def test_partial_latency_grows_by_two_a_primitive(n):
    full = model.chunk_timing(1024, 4)["latency"]
    assert model.chunk_timing(n, 4)["latency"] == full - 2 * (1024 - n)


def test_latency_same_for_every_full_chunk():
    latencies = {model.run_chunk(model.pattern_boxes(pattern, 1024, seed=4)).latency
                 for pattern in ("random", "sorted", "reverse", "equal")}
    latencies.add(model.run_chunk(model.deep_stack_boxes()).latency)
    assert len(latencies) == 1


def test_root_leaves_at_the_latency():
    result = model.run_chunk(model.pattern_boxes("random", 500, seed=4))
    assert result.node_cycles[-1] == result.latency
    assert result.node_cycles == sorted(result.node_cycles)


# Command line

def test_command_line(capsys):
    assert model.main(["--n", "9", "--seed", "2"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert len(lines) == 9
    assert lines[-2].split()[1] == "1"
    assert lines[-1].startswith("# n 9 nodes 8")


def test_command_line_files(tmp_path):
    boxes_path = tmp_path / "boxes.hex"
    nodes_path = tmp_path / "nodes.hex"
    model.main(["--n", "33", "--seed", "5", "--boxes-out", str(boxes_path),
                "--nodes-out", str(nodes_path)])
    boxes = model.read_boxes(boxes_path)
    words = [int(line, 16) for line in nodes_path.read_text().split()]
    assert boxes == model.pattern_boxes("random", 33, seed=5)
    assert [word & ((1 << 96) - 1) for word in words] == model.run_chunk(boxes).nodes
    assert [word >> 96 for word in words] == [0] * 31 + [1]


# Register reads of the released levels and revision B

CHUNKS_READS = {
    "released": [(0, 0), (65535, 0xFFFF), (65536, 0), (65537, 1), (2 ** 32 + 3, 3)],
    "B": [(0, 0), (65535, 0xFFFF), (65536, 0x1_0000), (65537, 0x1_0001), (2 ** 32 - 1, 0xFFFF_FFFF),
          (2 ** 32, 0), (2 ** 32 + 3, 3)],
}

STATUS_READS = {
    "released": [((0, False, False), 0x0000_0000), ((9, True, True), 0x0001_0109),
                 ((3, False, True), 0x0001_0003)],
    "B": [((0, False, False), 0x0100_0000), ((9, True, True), 0x0101_0109),
          ((3, False, True), 0x0101_0003)],
}


def register_misses(revision, expected_revision):
    misses = []
    for count, value in CHUNKS_READS[expected_revision]:
        if model.chunks_register(count, revision) != value:
            misses.append(("CHUNKS", count))
    for (phase, in_reset, pending), value in STATUS_READS[expected_revision]:
        if model.status_register(phase, in_reset, pending, revision) != value:
            misses.append(("STATUS", phase))
    return misses


@pytest.mark.parametrize("revision", model.REVISIONS)
def test_register_reads(revision):
    assert register_misses(revision, revision) == []


@pytest.mark.parametrize("revision, other", [("released", "B"), ("B", "released")])
def test_register_reads_tell_the_revisions_apart(revision, other):
    misses = register_misses(revision, other)
    assert ("CHUNKS", 65536) in misses
    assert all(("STATUS", phase) in misses for (phase, _, _), _ in STATUS_READS[other])


def test_released_map_is_the_default():
    for count in (0, 65535, 65536, 2 ** 20 + 5):
        assert model.chunks_register(count) == count % 65536
    assert model.status_register(9, True, False) == 0x0000_0109


def test_unknown_revision_and_phase_rejected():
    with pytest.raises(ValueError):
        model.chunks_register(1, "C")
    with pytest.raises(ValueError):
        model.status_register(10, revision="B")


def test_command_line_registers(capsys):
    model.main(["--n", "9", "--seed", "2"])
    plain = capsys.readouterr().out
    model.main(["--n", "9", "--seed", "2", "--revision", "B"])
    assert capsys.readouterr().out == plain
    model.main(["--n", "9", "--seed", "2", "--chunks-done", "65536"])
    released = capsys.readouterr().out.splitlines()
    model.main(["--n", "9", "--seed", "2", "--revision", "B", "--chunks-done", "65536"])
    revision_b = capsys.readouterr().out.splitlines()
    assert released[:-1] == revision_b[:-1] == plain.splitlines()
    assert released[-1] == "# registers revision released STATUS 00000000 CHUNKS 00000000"
    assert revision_b[-1] == "# registers revision B STATUS 01000000 CHUNKS 00010000"
