#!/usr/bin/env python3
# Banned cell count
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
KIT_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>SL|L|R|SRAM)$")
FRACTIONAL_DRIVE = re.compile(r"x\d*p\d+")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
NO_SCAN_TWIN = {"DFFHQx4", "DFFLQx4", "DFFASRHQNx1"}
CLASSES = ("fractional_drive", "slvt_sequential", "no_scan_twin")


def classify(cell):
    match = KIT_CELL.match(cell)
    if match is None:
        return []
    base, vt = match.group("base"), match.group("vt")
    found = []
    if FRACTIONAL_DRIVE.search(base):
        found.append("fractional_drive")
    if vt == "SL" and SEQUENTIAL.match(base):
        found.append("slvt_sequential")
    if base in NO_SCAN_TWIN:
        found.append("no_scan_twin")
    return found


def count(text):
    cells = collections.Counter()
    for cell, _ in INSTANCE.findall(text):
        if cell not in KEYWORDS:
            cells[cell] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description="Count cells that the kit update or the scan flow bans.")
    parser.add_argument("netlist")
    parser.add_argument("--allow", action="append", default=[], choices=CLASSES,
                        help="a class that is counted but does not fail")
    arguments = parser.parse_args()

    print(f"count_banned_cells: reading {arguments.netlist}")
    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"count_banned_cells: {error}", file=sys.stderr)
        return 2

    cells = count(text)
    kit_cells = sum(number for cell, number in cells.items() if KIT_CELL.match(cell))
    if kit_cells == 0:
        print("count_banned_cells: no ASAP7 cell found, so nothing was counted", file=sys.stderr)
        return 2

    # Count each banned class
    totals = collections.Counter()
    examples = collections.defaultdict(collections.Counter)
    for cell, number in cells.items():
        for name in classify(cell):
            totals[name] += number
            examples[name][cell] += number

    print(f"{'class':<18} {'instances':>9}  cells")
    for name in CLASSES:
        listed = ", ".join(f"{cell} {number}" for cell, number in examples[name].most_common(5))
        print(f"{name:<18} {totals[name]:>9}  {listed}")
    print(f"{'kit cells':<18} {kit_cells:>9}")

    failing = [name for name in CLASSES if totals[name] and name not in arguments.allow]
    if failing:
        print(f"count_banned_cells: FAIL, banned cells of class {', '.join(failing)}")
        return 1
    print("count_banned_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
