#!/usr/bin/env python3
"""Spread of each clock gate's flip-flops in a placed or routed DEF, and its routed wire.

For every clock gate with two or more flip-flops (traced through the clock-tree
buffers below it, as scripts/gated_banks.py traces them), print the number of
flip-flops, the farthest and the mean distance of a flip-flop from their centre,
and the distance of the gate from that centre. In a routed DEF, also print the
routed wire of all nets, of the clock nets and of the nets below each gate
matching --wire-gates. Positions are cell origins, in um.

It is a report, not a check: it exits non-zero only when the DEF can't be read.
"""

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gated_banks  # noqa: E402

PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_positions_and_wire(path):
    positions = {}
    wire = collections.defaultdict(float)
    units = None
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = PLACED.match(line)
                if match:
                    positions[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            elif section == "NETS":
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    continue
                if net is not None and ("ROUTED" in text or text.startswith("NEW")):
                    previous = None
                    for x, y in POINT.findall(text):
                        if previous is None:
                            current = (int(x), int(y))
                        else:
                            current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                            wire[net] += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                        previous = current
    if units is None:
        raise gated_banks.InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    positions = {name: (x / units, y / units) for name, (x, y) in positions.items()}
    wire = {name: length / units for name, length in wire.items()}
    return positions, wire


def clock_nets_below(design, start):
    """The clock net at start and every net below it through buffers and inverters, to the next gate."""
    seen = set()
    pending = [start]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, _ in design.loads(net):
            if gated_banks.BUFFER_CELL.match(design.cells[instance]):
                for pin, output in design.pins[instance].items():
                    if gated_banks.power_report.is_output(pin):
                        pending.append(output)
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="placed or routed DEF")
    parser.add_argument("--match", default="", help="only gates whose name holds this text")
    parser.add_argument("--wire-gates", default="u_stack.g_group",
                        help="sum the routed wire below the gates whose name holds this text")
    args = parser.parse_args()
    try:
        design = gated_banks.read_layout(args.design)
        banks = gated_banks.trace(design)
        positions, wire = read_positions_and_wire(args.design)
    except (gated_banks.InputError, OSError) as error:
        print(f"bank_spread: {error}", file=sys.stderr)
        return 1

    rows = []
    for name, bank in banks.items():
        if bank["kind"] != "gate" or len(bank["flops"]) < 2 or args.match not in name:
            continue
        missing = [flop for flop in bank["flops"] + [name] if flop not in positions]
        if missing:
            print(f"bank_spread: {args.design}: {missing[0]} has no placement", file=sys.stderr)
            return 1
        points = [positions[flop] for flop in bank["flops"]]
        cx = sum(point[0] for point in points) / len(points)
        cy = sum(point[1] for point in points) / len(points)
        distances = [math.hypot(x - cx, y - cy) for x, y in points]
        gx, gy = positions[name]
        rows.append((name, len(points), max(distances), sum(distances) / len(distances), math.hypot(gx - cx, gy - cy), cx, cy))
    print(f"{'gate':58s} {'flops':>5s} {'far um':>7s} {'mean um':>8s} {'gate um':>8s}  centre")
    for row in sorted(rows, key=lambda row: (-row[2], row[0])):
        print(f"{row[0]:58s} {row[1]:5d} {row[2]:7.1f} {row[3]:8.1f} {row[4]:8.1f}  ({row[5]:.1f}, {row[6]:.1f})")

    if wire:
        clock = set()
        for name, bank in banks.items():
            start = name if bank["kind"] == "port" else design.pins[name]["GCLK"]
            clock |= clock_nets_below(design, start)
        total = sum(wire.values())
        on_clock = sum(wire.get(net, 0.0) for net in clock)
        print(f"routed wire: {total:.0f} um, clock {on_clock:.0f} um, other {total - on_clock:.0f} um")
        below = 0.0
        for name in sorted(banks):
            if banks[name]["kind"] == "gate" and args.wire_gates and args.wire_gates in name:
                length = sum(wire.get(net, 0.0) for net in clock_nets_below(design, design.pins[name]["GCLK"]))
                below += length
                print(f"  below {name}: {length:.0f} um")
        if args.wire_gates:
            print(f"  below the gates matching '{args.wire_gates}': {below:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
