#!/usr/bin/env python3
# Liberty view with a later clock-to-output

import argparse
import re
import sys


def fail(message):
    print(f"views_alter_liberty: FAIL, {message}")
    sys.exit(1)


def shift_values(text, delta):
    def shift(match):
        numbers = [float(value) + delta for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.2f}" for value in numbers) + '"'
    return re.sub(r'"([-0-9.eE+, ]+)"', shift, text)


def main():
    parser = argparse.ArgumentParser(description="Add a delay to every clock-to-output table of one output pin")
    parser.add_argument("liberty")
    parser.add_argument("pin")
    parser.add_argument("delta_ps", type=float)
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.liberty) as handle:
        lines = handle.readlines()

    # Walk the pin's group and shift the delay tables of its clocked timing groups
    start = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(arguments.pin) + r'"?\s*\)\s*\{')
    depth = None
    in_edge = False
    in_delay = False
    shifted = 0
    for index, line in enumerate(lines):
        if depth is None:
            if start.match(line):
                depth = 0
            else:
                continue
        if re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            in_edge = False
        if re.match(r"^\s*timing_type\s*:\s*rising_edge\s*;", line):
            in_edge = True
        if in_edge and re.match(r"^\s*cell_(rise|fall)\s*\(", line):
            in_delay = True
        if in_delay:
            altered = shift_values(line, arguments.delta_ps)
            if altered != line:
                shifted += 1
            lines[index] = altered
            if "}" in line:
                in_delay = False
        depth += line.count("{") - line.count("}")
        if depth <= 0:
            break

    if depth is None:
        fail(f"{arguments.liberty} has no pin {arguments.pin}")
    if shifted == 0:
        fail(f"pin {arguments.pin} has no clock-to-output table")
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"views_alter_liberty: {arguments.pin} clock-to-output later by {arguments.delta_ps:g} ps "
          f"in {shifted} table rows, wrote {arguments.output}")


if __name__ == "__main__":
    main()
