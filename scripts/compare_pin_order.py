#!/usr/bin/env python3
# Pin order against a reference outline

import argparse
import csv
import re
import sys

EDGES = ("west", "south", "east", "north")


def fail(message):
    print(f"compare_pin_order: FAIL, {message}")
    sys.exit(1)


def read_pins(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    pins = list(csv.DictReader(rows))
    if not pins or set(pins[0]) != {"pin", "direction", "edge", "layer", "position_um"}:
        fail(f"{path} is not a pin order file")
    return pins


def read_die(text, what):
    match = re.fullmatch(r"\s*([0-9.]+)\s*x\s*([0-9.]+)\s*", text)
    if not match:
        fail(f"{what} '{text}' is not WIDTHxHEIGHT in um")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Hold a layout's pins to a reference order, with positions scaled by each edge")
    parser.add_argument("reference", help="pin order of the reference layout")
    parser.add_argument("reference_die", help="reference die as WIDTHxHEIGHT in um")
    parser.add_argument("pins", help="pin order of the layout under test")
    parser.add_argument("die", help="die of the layout under test as WIDTHxHEIGHT in um")
    parser.add_argument("--tolerance-um", type=float, default=0.5)
    arguments = parser.parse_args()

    reference = read_pins(arguments.reference)
    pins = read_pins(arguments.pins)
    reference_die = read_die(arguments.reference_die, "reference die")
    die = read_die(arguments.die, "die")
    print(f"compare_pin_order: {len(pins)} pins on {die[0]:.3f} x {die[1]:.3f} um against "
          f"{len(reference)} on {reference_die[0]:.3f} x {reference_die[1]:.3f} um")

    # Compare edge by edge, in order along each edge
    failures = 0
    worst = 0.0
    for edge in EDGES:
        old = [row for row in reference if row["edge"] == edge]
        new = [row for row in pins if row["edge"] == edge]
        scale = (die[1] / reference_die[1]) if edge in ("west", "east") else (die[0] / reference_die[0])
        if [row["pin"] for row in old] != [row["pin"] for row in new]:
            names_old = [row["pin"] for row in old]
            names_new = [row["pin"] for row in new]
            first = next((i for i, (a, b) in enumerate(zip(names_old, names_new)) if a != b), min(len(old), len(new)))
            print(f"compare_pin_order: {edge} edge differs at place {first}: "
                  f"{names_old[first:first + 2]} against {names_new[first:first + 2]}")
            failures += 1
            continue
        for before, after in zip(old, new):
            if (before["direction"], before["layer"]) != (after["direction"], after["layer"]):
                print(f"compare_pin_order: {after['pin']} is {after['direction']} on {after['layer']}, "
                      f"was {before['direction']} on {before['layer']}")
                failures += 1
            offset = float(after["position_um"]) - float(before["position_um"]) * scale
            worst = max(worst, abs(offset))
            if abs(offset) > arguments.tolerance_um:
                print(f"compare_pin_order: {after['pin']} at {float(after['position_um']):.3f} um, "
                      f"scaled place {float(before['position_um']) * scale:.3f} um")
                failures += 1
        if new:
            print(f"compare_pin_order: {edge} edge {len(new)} pins in order, scale {scale:.4f}")

    if failures:
        fail(f"{failures} differences from {arguments.reference}")
    print(f"compare_pin_order: PASS, every pin in the reference order, within {worst:.3f} um "
          f"of its scaled place (tolerance {arguments.tolerance_um:.1f} um)")


if __name__ == "__main__":
    main()
