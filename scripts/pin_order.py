#!/usr/bin/env python3
# Block pin order

import argparse
import re
import sys

EDGES = ("west", "south", "east", "north")

# Turn an offset of a pin shape by the pin's orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"pin_order: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    pins = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not units or not die or not pins:
        fail(f"{path} has no UNITS, rectangular DIEAREA or PINS section")
    return int(units.group(1)), [int(value) for value in die.groups()], int(pins.group(1)), pins.group(2)


# Split one pin statement into its ports, each with a layer, a shape and a placement
def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"unparsed pin statement: {statement.strip()[:80]}")
    name = tokens[1]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token == "NET":
            index += 2
        elif token == "SPECIAL":
            index += 1
        elif token == "DIRECTION":
            pin["direction"] = tokens[index + 1].lower()
            index += 2
        elif token == "USE":
            pin["use"] = tokens[index + 1]
            index += 2
        elif token == "PORT":
            port = {"shapes": [], "at": None}
            pin["ports"].append(port)
            index += 1
        elif token == "LAYER":
            if port is None:
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
            layer = tokens[index + 1]
            index += 2
            if tokens[index] == "MASK":
                index += 2
            if tokens[index] == "SPACING" or tokens[index] == "DESIGNRULEWIDTH":
                index += 2
            numbers = [tokens[index + 1], tokens[index + 2], tokens[index + 5], tokens[index + 6]]
            port["shapes"].append((layer, [int(value) for value in numbers]))
            index += 8
        elif token in ("PLACED", "FIXED", "COVER"):
            if port is None:
                fail(f"pin {name} is placed before it has a shape")
            port["at"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            index += 6
        else:
            fail(f"pin {name}: unparsed token {token}")
    return pin


# Place a port's shape on the die
def port_box(name, port):
    if len(port["shapes"]) != 1 or port["at"] is None:
        fail(f"signal pin {name} has {len(port['shapes'])} shapes or no placement")
    x, y, orientation = port["at"]
    if orientation not in ORIENTATIONS:
        fail(f"pin {name} has the unknown orientation {orientation}")
    turn = ORIENTATIONS[orientation]
    shape = port["shapes"][0][1]
    x1, y1 = turn(shape[0], shape[1])
    x2, y2 = turn(shape[2], shape[3])
    return min(x1, x2) + x, min(y1, y2) + y, max(x1, x2) + x, max(y1, y2) + y


def main():
    parser = argparse.ArgumentParser(description="Write the edge, layer and position of every signal pin")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    units, die, declared, body = read_def(arguments.def_file)
    die_left, die_bottom, die_right, die_top = die
    statements = [part for part in body.split(";") if part.strip()]
    if len(statements) != declared:
        fail(f"PINS declares {declared} pins, {len(statements)} were read")

    # Find each signal pin's edge and its distance from the edge's start
    rows = []
    supply = 0
    for statement in statements:
        pin = parse_pin(statement)
        if pin["use"] in ("POWER", "GROUND"):
            supply += 1
            continue
        if len(pin["ports"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['ports'])} ports")
        port = pin["ports"][0]
        left, bottom, right, top = port_box(pin["name"], port)
        if left == die_left:
            edge, position = "west", (bottom + top) / 2 - die_bottom
        elif right == die_right:
            edge, position = "east", (bottom + top) / 2 - die_bottom
        elif bottom == die_bottom:
            edge, position = "south", (left + right) / 2 - die_left
        elif top == die_top:
            edge, position = "north", (left + right) / 2 - die_left
        else:
            fail(f"signal pin {pin['name']} does not touch the die edge")
        rows.append((EDGES.index(edge), position, pin["name"], pin["direction"], edge, port["shapes"][0][0]))

    if not rows:
        fail(f"{arguments.def_file} has no signal pins")

    # Write the pins edge by edge, from the south-west corner outward
    rows.sort()
    with open(arguments.output, "w") as handle:
        handle.write("# Generated by scripts/pin_order.py from the routed DEF (make views)\n")
        handle.write("pin,direction,edge,layer,position_um\n")
        for _, position, name, direction, edge, layer in rows:
            handle.write(f"{name},{direction},{edge},{layer},{position / units:.3f}\n")

    counts = ", ".join(f"{edge} {sum(1 for row in rows if row[4] == edge)}" for edge in EDGES)
    print(f"pin_order: {len(rows)} signal pins ({counts}), {supply} supply pins left out")
    print(f"pin_order: wrote {arguments.output}")


if __name__ == "__main__":
    main()
