#!/usr/bin/env python3
# Route crossings of the macro columns

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

M6_PITCH = 0.064


def read_guides(path, scale):
    """Guide boxes in um by net: (x0, y0, x1, y1, layer)."""
    guides = collections.defaultdict(list)
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5 and net:
            x0, y0, x1, y1 = (int(word) / scale for word in words[:4])
            guides[net].append((x0, y0, x1, y1, words[4]))
    return guides


def main():
    parser = argparse.ArgumentParser(description="Count the routes that cross each macro column, by layer.")
    parser.add_argument("placed_def")
    parser.add_argument("guides")
    parser.add_argument("--lef-dir", default=check_floorplan.PLATFORM_LEF_DIR)
    args = parser.parse_args()

    design = check_floorplan.read_def(args.placed_def)
    sizes = check_floorplan.read_lef_sizes(args.lef_dir)
    boxes = check_floorplan.macro_boxes(design, sizes)
    guides = read_guides(args.guides, design["scale"])
    if not guides:
        print("crossings: no guides in %s" % args.guides)
        return 1

    # Group the macros into columns by their west edge
    columns = collections.defaultdict(list)
    for box in boxes.values():
        columns[round(box[0], 3)].append(box)

    print("%-18s %8s %8s %8s %8s %10s %8s" % ("column x (um)", "nets", "M2", "M4", "M6", "M6 tracks", "M6 use"))
    for x in sorted(columns):
        stack = columns[x]
        west, east = x, max(box[2] for box in stack)
        bottom, top = min(box[1] for box in stack), max(box[3] for box in stack)
        by_layer = collections.Counter()
        crossing = 0
        for net, shapes in guides.items():
            layers = {layer for x0, y0, x1, y1, layer in shapes if x0 <= west and x1 >= east}
            spans = min((s[0] for s in shapes), default=east) < west and max((s[2] for s in shapes), default=west) > east
            if spans:
                crossing += 1
            for layer in layers:
                by_layer[layer] += 1
        # Count M6 over the stack itself, where it is the only east-west layer
        over = sum(1 for shapes in guides.values() if any(
            layer == "M6" and x0 <= west and x1 >= east and y1 > bottom and y0 < top for x0, y0, x1, y1, layer in shapes))
        tracks = int((top - bottom) / M6_PITCH)
        print("%-18s %8d %8d %8d %8d %10d %7.1f%%" % (
            "%.1f to %.1f" % (west, east), crossing, by_layer["M2"], by_layer["M4"], by_layer["M6"], tracks,
            100.0 * over / tracks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
