#!/usr/bin/env python3
"""Node stream comparison of revision D and bvhb_512."""

import argparse
import json
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import bvhb_model as model

FIELDS = ["number", "left", "right", "box", "level", "count", "last"]
SHOWN_DIFFERENCES = 10

# Chunks of every run, back to back: pattern, primitives, idle cycles between beats
SHORT_CHUNKS = [
    ("random", 512, 0), ("clustered", 512, 0), ("sorted", 512, 0), ("deep", 512, 0), ("random", 1, 0),
    ("random", 2, 0), ("random", 511, 0), ("equal", 64, 0), ("reverse", 300, 0), ("random", 1, 0),
    ("clustered", 200, 3), ("random", 3, 0),
]


def chunk_list(mode, seed):
    chunks = list(SHORT_CHUNKS)
    if mode == "all":
        generator = random.Random(seed)
        for pattern in ("random", "clustered", "sorted", "reverse", "equal"):
            chunks.append((pattern, 512, 0))
            chunks.append((pattern, 511, 0))
        for _ in range(24):
            pattern = generator.choice(["random", "random", "clustered", "equal", "reverse"])
            n = generator.choice([1, 2, generator.randrange(3, 64), generator.randrange(64, 513)])
            chunks.append((pattern, n, generator.choice([0, 0, 0, 2])))
        chunks += [("random", 2, 0), ("random", 1, 0), ("random", 2, 1), ("random", 512, 1)]
    return chunks


# Beats of the run

def write_beats(arguments):
    generator = random.Random(arguments.seed)
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    chunks = []
    lines = []
    for number, (pattern, n, gap) in enumerate(chunk_list(arguments.mode, arguments.seed)):
        boxes = model.pattern_boxes(pattern, n, arguments.seed * 1000 + number, model.SIZES_512)[:n]
        chunks.append({"pattern": pattern, "n": n, "boxes": ["%024x" % model.pack_box(box) for box in boxes]})
        for beat in model.beats_from_boxes(boxes):
            box1 = generator.getrandbits(96) if beat.single else model.pack_box(beat.box1)
            flags = (int(beat.single) << 1) | int(beat.last)
            idle = generator.randrange(0, gap + 1) if gap else 0
            lines.append("%x %x %024x %024x" % (idle, flags, box1, model.pack_box(beat.box0)))
    (folder / "beats.hex").write_text("\n".join(lines) + "\n")
    (folder / "chunks.json").write_text(json.dumps(chunks))
    roots = sum(1 for chunk in chunks if chunk["n"] > 1)
    print("beats: %d chunks, %d beats, %d chunks with nodes, %d nodes expected"
          % (len(chunks), len(lines), roots, sum(max(chunk["n"] - 1, 0) for chunk in chunks)))
    (folder / "roots.txt").write_text("%d\n" % roots)
    return 0


# Traces

def read_trace(path):
    """Return the node records and the closing-beat cycles of one trace."""
    nodes = []
    closes = []
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            values = line.split()
            if values[:1] == ["C"] and len(values) == 2:
                closes.append(int(values[1]))
            elif values[:1] == ["N"] and len(values) == 4 and values[2] in ("0", "1"):
                try:
                    word = int(values[3], 16)
                except ValueError:
                    raise ValueError("%s line %d: node word %s is not known" % (path, number, values[3]))
                nodes.append((int(values[1]), values[2] == "1", word))
            else:
                raise ValueError("%s line %d cannot be read: %s" % (path, number, line.strip()))
    return nodes, closes


def node_fields(word, last):
    fields = model.unpack_node(word)
    fields["last"] = int(last)
    return fields


def split_chunks(nodes, chunks):
    """Cut the stream at node_last, one piece for each chunk of two or more primitives."""
    pieces = []
    position = 0
    for chunk in chunks:
        if chunk["n"] < 2:
            pieces.append([])
            continue
        piece = []
        while position < len(nodes):
            piece.append(nodes[position])
            position += 1
            if piece[-1][1]:
                break
        pieces.append(piece)
    return pieces, nodes[position:]


def lowered_level(level):
    # Morton levels sit one bit lower in the shorter key, and index level 9 cannot occur
    if level == 9:
        return None
    return level - 1 if level >= 10 else level


# Comparison

class Differences:
    def __init__(self):
        self.by_field = {field: 0 for field in FIELDS}
        self.other = 0
        self.shown = []

    def add(self, message, field=None):
        if field is None:
            self.other += 1
        else:
            self.by_field[field] += 1
        if len(self.shown) < SHOWN_DIFFERENCES:
            self.shown.append(message)

    def fields(self):
        return [field for field in FIELDS if self.by_field[field]]

    def total(self):
        return self.other + sum(self.by_field.values())


def compare_piece(differences, label, base_piece, new_piece, mapping, names):
    compared = 0
    if len(base_piece) != len(new_piece):
        differences.add("%s: %d nodes from %s, %d from %s" % (label, len(base_piece), names[0],
                                                             len(new_piece), names[1]))
    for position, (base, new) in enumerate(zip(base_piece, new_piece)):
        base_fields = node_fields(base[2], base[1])
        new_fields = node_fields(new[2], new[1])
        if mapping == "shorter":
            wanted = lowered_level(base_fields["level"])
            if wanted is None:
                differences.add("%s node %d: %s split level 9, which a chunk of 512 cannot give"
                                % (label, position, names[0]), "level")
                continue
            base_fields["level"] = wanted
        compared += 1
        for field in FIELDS:
            if base_fields[field] != new_fields[field]:
                differences.add("%s node %d: %s %x from %s, %x from %s" % (
                    label, position, field, new_fields[field], names[1], base_fields[field], names[0]), field)
    return compared


def expected_piece(chunk, sizes):
    """Return the model's nodes of a chunk and its deepest stack."""
    boxes = [model.unpack_box(int(text, 16)) for text in chunk["boxes"]]
    result = model.run_chunk(boxes, sizes=sizes)
    words = result.nodes
    return [(0, position == len(words) - 1, word) for position, word in enumerate(words)], result.max_depth


def compare(arguments):
    chunks = json.loads(pathlib.Path(arguments.chunks).read_text())
    names = arguments.names
    try:
        base_nodes, base_closes = read_trace(arguments.base)
        new_nodes, new_closes = read_trace(arguments.new)
    except (OSError, ValueError) as error:
        print("compare: FAIL, %s" % error)
        return 1
    base_pieces, base_extra = split_chunks(base_nodes, chunks)
    new_pieces, new_extra = split_chunks(new_nodes, chunks)
    differences = Differences()
    model_differences = Differences()
    compared = 0
    model_compared = 0

    # Require a closing beat for every chunk in both runs
    for name, closes in ((names[0], base_closes), (names[1], new_closes)):
        if len(closes) != len(chunks):
            differences.add("%s took %d closing beats for %d chunks" % (name, len(closes), len(chunks)))
    for name, extra in ((names[0], base_extra), (names[1], new_extra)):
        if extra:
            differences.add("%s sent %d nodes after the last chunk" % (name, len(extra)))

    # Compare each chunk node for node, and each run with the reference model
    new_sizes = model.SIZES_512 if arguments.levels == "shorter" else None
    for number, chunk in enumerate(chunks):
        label = "chunk %d (%s, N = %d)" % (number + 1, chunk["pattern"], chunk["n"])
        base_piece = base_pieces[number]
        new_piece = new_pieces[number]
        wanted = max(chunk["n"] - 1, 0)
        for name, piece in ((names[0], base_piece), (names[1], new_piece)):
            if len(piece) != wanted or (piece and not piece[-1][1]):
                differences.add("%s: %d nodes from %s, expected %d ending with node_last"
                                % (label, len(piece), name, wanted))
        compared += compare_piece(differences, label, base_piece, new_piece, arguments.levels, names)
        depth = ""
        if arguments.model:
            base_model, _ = expected_piece(chunk, None)
            new_model, new_depth = expected_piece(chunk, new_sizes)
            model_compared += compare_piece(model_differences, label + " model", base_model, base_piece, "same",
                                            ("the block model", names[0]))
            model_compared += compare_piece(model_differences, label + " model", new_model, new_piece, "same",
                                            ("the model", names[1]))
            depth = ", stack depth %d" % new_depth

        # Latency, from the closing beat to node_last, for the record only
        timing = ""
        if chunk["n"] > 1 and number < min(len(base_closes), len(new_closes)) and base_piece and new_piece:
            timing = ", latency %d and %d" % (base_piece[-1][0] - base_closes[number],
                                              new_piece[-1][0] - new_closes[number])
        print("compare: %s: %d and %d nodes%s%s" % (label, len(base_piece), len(new_piece), depth, timing))

    for line in differences.shown + model_differences.shown:
        print("  " + line)
    for field in FIELDS:
        print("compare: field %-6s %d of %d nodes differ" % (field, differences.by_field[field], compared))
    if arguments.model:
        print("compare: reference model against both runs, %d nodes, %d differ"
              % (model_compared, model_differences.total()))
    differing = differences.fields()
    print("compare: fields that differ: %s" % (", ".join(differing) if differing else "none"))
    if compared == 0:
        print("compare: FAIL, no node was compared")
        return 1
    if differences.total() or model_differences.total():
        print("compare: FAIL, %d differences between %s and %s, %d against the model"
              % (differences.total(), names[0], names[1], model_differences.total()))
        return 1
    print("compare: PASS, %d chunks, %d nodes equal field for field" % (len(chunks), compared))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    beats = commands.add_parser("beats", help="write the beats of a run and its chunk list")
    beats.add_argument("--mode", choices=["short", "all"], default="short")
    beats.add_argument("--seed", type=int, default=1)
    beats.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare two node traces of one run")
    check.add_argument("base")
    check.add_argument("new")
    check.add_argument("--chunks", required=True)
    check.add_argument("--levels", choices=["shorter", "same"], default="shorter",
                       help="shorter: the new run's key is one bit shorter above the index")
    check.add_argument("--names", nargs=2, default=["revision D", "bvhb_512"])
    check.add_argument("--model", action="store_true", help="also compare both runs with the reference model")
    arguments = parser.parse_args(argv)
    if arguments.command == "beats":
        return write_beats(arguments)
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
