#!/usr/bin/env python3
# Amritsar-BVHB reference model

import argparse
import random
import sys
from dataclasses import dataclass, field

CHUNK_PRIMITIVES = 1024
RUN_RECORDS = 8
PASSES = 7
INDEX_BITS = 10
MORTON_BITS = 21
KEY_BITS = 31
PAD_KEY = 0x7FFFFFFF
STACK_ENTRIES = 31
MERGE_WIDTH = 8
WIDTHS = (4, 8)

# Per-unit cycle counts, as measured in the RTL. A merge pass takes one group for
# every W record slots of the chunk plus its overhead, and the emitter takes
# 2(N - 1) + 9 cycles from start to done, or one cycle for N = 1.
CYCLES = {
    "key_to_buffer": 6,
    "handoffs": 3,
    "pass_overhead": {4: 12, 8: 20},
    "merge_finish": 1,
    "emit_start": 8,
    "emit_output": 1,
    "emit_single": 1,
    "restart": 1,
}

LATENCY_LIMIT = {8: 3200, 4: 4096}
PERIOD_LIMIT = {8: 3700, 4: 4596}

# Chunk capacities of the block and of the derivative bvhb_512
CHUNK_SIZES = (1024, 512)


# Sizes that follow the chunk capacity
# The node word keeps the block's field positions and widths at every capacity.
@dataclass(frozen=True)
class Sizes:
    chunk_primitives: int
    index_bits: int
    key_bits: int
    pad_key: int
    stack_entries: int
    passes: int

    @classmethod
    def for_chunk(cls, chunk_primitives):
        if chunk_primitives not in CHUNK_SIZES:
            raise ValueError("a chunk holds 1,024 or 512 primitives, not %d" % chunk_primitives)
        index_bits = chunk_primitives.bit_length() - 1
        key_bits = MORTON_BITS + index_bits
        passes = (chunk_primitives // RUN_RECORDS).bit_length() - 1
        return cls(chunk_primitives, index_bits, key_bits, (1 << key_bits) - 1, key_bits, passes)


SIZES_512 = Sizes.for_chunk(512)


def block_sizes():
    # Read the globals on each call, so that a test can patch one of them
    return Sizes(CHUNK_PRIMITIVES, INDEX_BITS, KEY_BITS, PAD_KEY, STACK_ENTRIES, PASSES)


def chosen_sizes(sizes):
    return block_sizes() if sizes is None else sizes


# Register map revisions: the width of CHUNKS and the number in STATUS[31:24]
REVISIONS = ("released", "B")
CHUNKS_BITS = {"released": 16, "B": 32}
REVISION_NUMBER = {"released": 0, "B": 1}
PHASE_EMIT = 9


# Boxes and keys

def centroid(low, high):
    return (low + high) >> 1


def morton(box):
    cx = centroid(box[0], box[3])
    cy = centroid(box[1], box[4])
    cz = centroid(box[2], box[5])
    code = 0
    for i in range(7):
        code |= ((cx >> (9 + i)) & 1) << (3 * i)
        code |= ((cy >> (9 + i)) & 1) << (3 * i + 1)
        code |= ((cz >> (9 + i)) & 1) << (3 * i + 2)
    return code


def make_key(box, index, sizes=None):
    sizes = chosen_sizes(sizes)
    if not 0 <= index < sizes.chunk_primitives:
        raise ValueError("primitive index %d outside a chunk of %d" % (index, sizes.chunk_primitives))
    return (morton(box) << sizes.index_bits) | index


def key_index(key, sizes=None):
    return key & ((1 << chosen_sizes(sizes).index_bits) - 1)


def stored_box(box):
    word = 0
    for field_number, value in enumerate(box):
        word |= ((value >> 8) & 0xFF) << (8 * field_number)
    return word


def box_union(first, second):
    word = 0
    for field_number in range(6):
        a = (first >> (8 * field_number)) & 0xFF
        b = (second >> (8 * field_number)) & 0xFF
        value = min(a, b) if field_number < 3 else max(a, b)
        word |= value << (8 * field_number)
    return word


def pack_box(box):
    word = 0
    for field_number, value in enumerate(box):
        word |= (value & 0xFFFF) << (16 * field_number)
    return word


def unpack_box(word):
    return tuple((word >> (16 * field_number)) & 0xFFFF for field_number in range(6))


def box_for_morton(code):
    # Build a point box whose centroid has the given top bits
    axes = [0, 0, 0]
    for i in range(7):
        for axis in range(3):
            axes[axis] |= ((code >> (3 * i + axis)) & 1) << (9 + i)
    return (axes[0], axes[1], axes[2], axes[0], axes[1], axes[2])


# Ingest and chunk rules

@dataclass
class Beat:
    box0: tuple
    box1: tuple = None
    last: bool = False
    single: bool = False


@dataclass
class ClosedChunk:
    boxes: list
    errors: int
    dropped_beats: int = 0


@dataclass
class IngestResult:
    chunks: list = field(default_factory=list)
    errors: int = 0
    dropped_beats: int = 0
    open_boxes: list = field(default_factory=list)


def beats_from_boxes(boxes, last=True):
    beats = []
    for position in range(0, len(boxes), 2):
        pair = boxes[position:position + 2]
        single = len(pair) == 1
        beats.append(Beat(pair[0], None if single else pair[1], False, single))
    if beats and last:
        beats[-1].last = True
    return beats


def ingest(beats, sizes=None):
    chunk_primitives = chosen_sizes(sizes).chunk_primitives
    result = IngestResult()
    state = "idle"
    boxes = []
    chunk_errors = 0
    for beat in beats:

        # drop state discards up to ing_last
        if state == "drop":
            result.dropped_beats += 1
            result.chunks[-1].dropped_beats += 1
            if beat.last:
                state = "idle"
            continue

        if state == "idle":
            boxes = []
            chunk_errors = 0
            state = "ingest"

        # keep box 0, then box 1 unless single
        boxes.append(beat.box0)
        close = False
        error = 0
        if beat.single:
            close = True
            if not beat.last:
                error = 2
        else:
            boxes.append(beat.box1)
            if beat.last:
                close = True
            elif len(boxes) == chunk_primitives:
                close = True
                error = 1

        if close:
            chunk_errors |= error
            result.errors |= error
            result.chunks.append(ClosedChunk(boxes, chunk_errors))
            state = "drop" if error else "idle"

    if state == "ingest":
        result.open_boxes = boxes
    return result


# Bitonic runs and merge passes

def bitonic_runs(keys, sizes=None):
    sizes = chosen_sizes(sizes)
    padded = list(keys) + [sizes.pad_key] * (sizes.chunk_primitives - len(keys))
    runs = []
    for base in range(0, sizes.chunk_primitives, RUN_RECORDS):
        runs.extend(sorted(padded[base:base + RUN_RECORDS]))
    return runs


@dataclass
class Group:
    records: list
    first: bool
    last: bool
    side: str


def select_groups(side_a, side_b, width):
    # Compare {finish, key} of both heads, so a used-up side loses to any record
    groups = []
    position_a = 0
    position_b = 0
    total = (len(side_a) + len(side_b)) // width
    for number in range(total):
        head_a = (0, side_a[position_a]) if position_a < len(side_a) else (1, 0)
        head_b = (0, side_b[position_b]) if position_b < len(side_b) else (1, 0)
        if head_a <= head_b:
            records = side_a[position_a:position_a + width]
            position_a += width
            side = "A"
        else:
            records = side_b[position_b:position_b + width]
            position_b += width
            side = "B"
        groups.append(Group(records, number == 0, number == total - 1, side))
    return groups


MINIMUM = -1


def insertion_network(groups, width, drain="delay"):
    """Cycle model of the W - 1 stage network with drain and realign.

    drain="delay" gives stage s a delay line of W - 1 - s registers behind its
    feedback register. drain="single" gives each stage one register loaded by
    the last flag, which loses records when merges are short.
    """
    stages = width - 1
    feedback = [MINIMUM] * (stages + 1)
    history = [[] for _ in range(stages + 1)]
    single_register = [MINIMUM] * (stages + 1)
    stage_output = [None] * (stages + 1)
    words = []
    carry = None
    cycle = 0
    total_cycles = len(groups) + stages + 1

    while cycle < total_cycles:

        # record this cycle's feedback registers
        for s in range(1, stages + 1):
            history[s].append(feedback[s])

        # realign the group leaving the last stage
        leaving = stage_output[stages]
        if leaving is not None:
            records, first, last = leaving
            if first:
                if records[:stages] != [MINIMUM] * stages:
                    raise AssertionError("first group lost its minimum fill")
            else:
                words.append([carry] + records[:stages])
            carry = records[stages]
            if last:
                if drain == "delay":
                    drained = [history[s][cycle - (stages - s)] for s in range(stages, 0, -1)]
                else:
                    drained = [single_register[s] for s in range(stages, 0, -1)]
                words.append([carry] + drained)
                carry = None

        # advance the stages, last stage first
        next_output = [None] * (stages + 1)
        for s in range(stages, 0, -1):
            if s == 1:
                entering = None
                if cycle < len(groups):
                    group = groups[cycle]
                    entering = (list(group.records), group.first, group.last)
            else:
                entering = stage_output[s - 1]
            if entering is None:
                continue
            records, first, last = entering
            compare = MINIMUM if first else feedback[s]
            merged = sorted(records + [compare])
            feedback[s] = merged[width]
            if last:
                single_register[s] = merged[width]
            next_output[s] = (merged[:width], first, last)
        stage_output = next_output
        cycle += 1

    return [record for word in words for record in word]


def merge_pass(records, pass_number, width=MERGE_WIDTH, drain="delay"):
    if width not in WIDTHS:
        raise ValueError("merge width must be 4 or 8")
    run_length = RUN_RECORDS << (pass_number - 1)
    groups = []
    for base in range(0, len(records), 2 * run_length):
        side_a = records[base:base + run_length]
        side_b = records[base + run_length:base + 2 * run_length]
        groups.extend(select_groups(side_a, side_b, width))
    return insertion_network(groups, width, drain)


def merge_passes(buffer_a, width=MERGE_WIDTH, drain="delay", sizes=None):
    results = []
    records = list(buffer_a)
    for pass_number in range(1, chosen_sizes(sizes).passes + 1):
        records = merge_pass(records, pass_number, width, drain)
        results.append(records)
    return results


# Emitter

@dataclass
class Subtree:
    child: int
    box: int
    count: int


@dataclass
class StackEntry:
    position: int
    level: int
    left: Subtree


def split_level(left_key, right_key):
    return (left_key ^ right_key).bit_length() - 1


def node_word(number, left, right, box, level, count):
    return (number
            | (left << 10)
            | (right << 21)
            | (box << 32)
            | (level << 80)
            | (count << 85))


def unpack_node(word):
    return {
        "number": word & 0x3FF,
        "left": (word >> 10) & 0x7FF,
        "right": (word >> 21) & 0x7FF,
        "box": (word >> 32) & ((1 << 48) - 1),
        "level": (word >> 80) & 0x1F,
        "count": (word >> 85) & 0x7FF,
    }


@dataclass
class EmitResult:
    nodes: list
    steps: list
    node_steps: list
    max_depth: int
    depths: list = field(default_factory=list)


def emit(sorted_keys, leaf_boxes, sizes=None):
    sizes = chosen_sizes(sizes)
    n = len(sorted_keys)
    nodes = []
    steps = []
    node_steps = []
    stack = []
    max_depth = 0
    depths = []
    if n < 2:
        return EmitResult(nodes, steps, node_steps, 0, depths)

    def leaf(position):
        index = key_index(sorted_keys[position], sizes)
        return Subtree((index << 1) | 1, leaf_boxes[index], 1)

    def pop(current):
        entry = stack.pop()
        box = box_union(entry.left.box, current.box)
        count = entry.left.count + current.count
        nodes.append(node_word(entry.position, entry.left.child, current.child, box, entry.level, count))
        node_steps.append(len(steps))
        steps.append("pop")
        depths.append(len(stack))
        return Subtree(entry.position << 1, box, count)

    current = leaf(0)
    for position in range(n - 1):
        level = split_level(sorted_keys[position], sorted_keys[position + 1])

        # pop nodes below this level, then push
        while stack and stack[-1].level < level:
            current = pop(current)
        stack.append(StackEntry(position, level, current))
        steps.append("push")
        depths.append(len(stack))
        max_depth = max(max_depth, len(stack))
        if len(stack) > sizes.stack_entries:
            raise AssertionError("stack overflow")
        current = leaf(position + 1)

    # empty the stack after the last leaf
    while stack:
        current = pop(current)
    return EmitResult(nodes, steps, node_steps, max_depth, depths)


# Cycle counts

def chunk_timing(n, width=MERGE_WIDTH, cycles=None, sizes=None):
    sizes = chosen_sizes(sizes)
    cycles = cycles or CYCLES
    groups = sizes.chunk_primitives // width
    merge = sizes.passes * (groups + cycles["pass_overhead"][width]) + cycles["merge_finish"]
    merge_end = cycles["key_to_buffer"] + cycles["handoffs"] + merge
    emit_base = merge_end + cycles["emit_start"]
    latency = emit_base + 2 * (n - 1) + cycles["emit_output"]

    # count the emitter's single cycle for N = 1
    if n == 1:
        latency = merge_end + cycles["emit_single"]

    beats = (n + 1) // 2
    period = (beats - 1) + latency + cycles["restart"]
    return {"latency": latency, "period": period, "emit_base": emit_base, "merge": merge}


# Whole chunk

@dataclass
class ChunkResult:
    n: int
    keys: list
    stored_boxes: list
    buffer_a: list
    passes: list
    sorted_keys: list
    nodes: list
    node_cycles: list
    max_depth: int
    latency: int
    period: int
    errors: int = 0

    @property
    def node_stream(self):
        return [(word, number == len(self.nodes) - 1) for number, word in enumerate(self.nodes)]


def run_chunk(boxes, width=MERGE_WIDTH, errors=0, cycles=None, sizes=None):
    sizes = chosen_sizes(sizes)
    n = len(boxes)
    if not 1 <= n <= sizes.chunk_primitives:
        raise ValueError("a chunk holds 1 to %d primitives, not %d" % (sizes.chunk_primitives, n))
    keys = [make_key(box, index, sizes) for index, box in enumerate(boxes)]
    stored = [stored_box(box) for box in boxes]
    buffer_a = bitonic_runs(keys, sizes)
    passes = merge_passes(buffer_a, width, sizes=sizes)
    sorted_keys = passes[-1][:n]
    emitted = emit(sorted_keys, stored, sizes)
    timing = chunk_timing(n, width, cycles, sizes)
    output_delay = (cycles or CYCLES)["emit_output"]
    node_cycles = [timing["emit_base"] + step + 1 + output_delay for step in emitted.node_steps]
    return ChunkResult(n, keys, stored, buffer_a, passes, sorted_keys, emitted.nodes,
                       node_cycles, emitted.max_depth, timing["latency"], timing["period"], errors)


def run_beats(beats, width=MERGE_WIDTH, sizes=None):
    ingested = ingest(beats, sizes)
    return ([run_chunk(chunk.boxes, width, chunk.errors, sizes=sizes) for chunk in ingested.chunks],
            ingested)


# Register reads

def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError("unknown register map revision " + str(revision))


def chunks_register(chunks_done, revision="released"):
    check_revision(revision)
    return chunks_done % (1 << CHUNKS_BITS[revision])


def status_register(phase=0, core_in_reset=False, clear_pending=False, revision="released"):
    check_revision(revision)
    if not 0 <= phase <= PHASE_EMIT:
        raise ValueError("phase codes run from 0 to 9")
    return ((REVISION_NUMBER[revision] << 24) | (int(clear_pending) << 16)
            | (int(core_in_reset) << 8) | phase)


# Test chunks

def random_box(generator):
    low = [generator.randrange(0, 1 << 16) for _ in range(3)]
    high = [generator.randrange(value, 1 << 16) for value in low]
    return tuple(low + high)


def pattern_boxes(pattern, n, seed=1, sizes=None):
    generator = random.Random(seed)
    top = (1 << MORTON_BITS) - 1
    if pattern == "random":
        return [random_box(generator) for _ in range(n)]
    if pattern == "sorted":
        return [box_for_morton(index * top // max(n - 1, 1)) for index in range(n)]
    if pattern == "reverse":
        return [box_for_morton(top - index * top // max(n - 1, 1)) for index in range(n)]
    if pattern == "equal":
        box = random_box(generator)
        return [box] * n
    if pattern == "clustered":
        return clustered_boxes(generator, n)
    if pattern == "deep":
        return deep_stack_boxes(sizes)
    raise ValueError("unknown pattern " + pattern)


def clustered_boxes(generator, n, clusters=4, spread=0x600):
    # Small boxes around a few centres, so most keys share their upper Morton bits
    centres = [[generator.randrange(spread, (1 << 16) - spread) for _ in range(3)] for _ in range(clusters)]
    boxes = []
    for _ in range(n):
        centre = generator.choice(centres)
        low = [value + generator.randrange(-spread, spread) for value in centre]
        high = [min(value + generator.randrange(0, 0x100), 0xFFFF) for value in low]
        boxes.append(tuple(low + high))
    return boxes


def deep_stack_boxes(sizes=None):
    # Indices 1 to 21 take Morton codes whose splits fall through the 21
    # Morton levels, and every other index shares the all-ones code, whose
    # index splits give the index levels, so the last push fills the stack
    # (31 entries at 1,024 primitives, 30 at 512).
    top = (1 << MORTON_BITS) - 1
    boxes = [box_for_morton(top)] * chosen_sizes(sizes).chunk_primitives
    for step in range(MORTON_BITS):
        code = (1 << MORTON_BITS) - (1 << (MORTON_BITS - step))
        boxes[step + 1] = box_for_morton(code)
    return boxes


# Command line

def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                boxes.append(unpack_box(int(text, 16)))
    return boxes


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the node words of one chunk.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--n", type=int, help="primitives in the chunk, a full chunk by default")
    parser.add_argument("--chunk", type=int, default=CHUNK_PRIMITIVES, choices=CHUNK_SIZES,
                        help="chunk capacity: 1,024 for the block, 512 for bvhb_512")
    parser.add_argument("--width", type=int, default=MERGE_WIDTH, choices=WIDTHS)
    parser.add_argument("--pattern", default="random",
                        choices=["random", "sorted", "reverse", "equal", "clustered", "deep"])
    parser.add_argument("--input", help="boxes, one 24-digit hex word a line")
    parser.add_argument("--boxes-out", help="write the chunk's boxes as hex words")
    parser.add_argument("--nodes-out", help="write {node_last, node_data} as 25-digit hex words")
    parser.add_argument("--revision", default="released", choices=REVISIONS,
                        help="register map for --chunks-done")
    parser.add_argument("--chunks-done", type=int,
                        help="also print STATUS and CHUNKS while idle after this many chunks")
    arguments = parser.parse_args(argv)

    # build the chunk
    sizes = None if arguments.chunk == CHUNK_PRIMITIVES else Sizes.for_chunk(arguments.chunk)
    n = arguments.chunk if arguments.n is None else arguments.n
    if arguments.input:
        boxes = read_boxes(arguments.input)
    else:
        boxes = pattern_boxes(arguments.pattern, n, arguments.seed, sizes)
    result = run_chunk(boxes, arguments.width, sizes=sizes)

    # write the optional files
    if arguments.boxes_out:
        with open(arguments.boxes_out, "w") as handle:
            for box in boxes:
                handle.write("%024x\n" % pack_box(box))
    if arguments.nodes_out:
        with open(arguments.nodes_out, "w") as handle:
            for number, word in enumerate(result.nodes):
                last = 1 if number == len(result.nodes) - 1 else 0
                handle.write("%025x\n" % ((last << 96) | word))

    # print the node stream
    for number, word in enumerate(result.nodes):
        last = number == len(result.nodes) - 1
        print("%024x %d %d" % (word, 1 if last else 0, result.node_cycles[number]))
    print("# n %d nodes %d max_depth %d latency %d period %d width %d"
          % (result.n, len(result.nodes), result.max_depth, result.latency,
             result.period, arguments.width))
    if arguments.chunks_done is not None:
        print("# registers revision %s STATUS %08x CHUNKS %08x"
              % (arguments.revision, status_register(revision=arguments.revision),
                 chunks_register(arguments.chunks_done, arguments.revision)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
