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


def count(text, spares=None):
    """Cells of the design and, where a pattern names them, of the spares."""
    cells = collections.Counter()
    spare_cells = collections.Counter()
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        if spares is not None and spares.search(name.lstrip("\\")):
            spare_cells[cell] += 1
        else:
            cells[cell] += 1
    return cells, spare_cells


def main():
    parser = argparse.ArgumentParser(description="Count cells that the kit update or the scan flow bans.")
    parser.add_argument("netlist")
    parser.add_argument("--allow", action="append", default=[], choices=CLASSES,
                        help="a class that is counted but does not fail")
    parser.add_argument("--spares", metavar="PATTERN",
                        help="regular expression on instance names of spare cells, which are counted apart")
    arguments = parser.parse_args()

    print(f"count_banned_cells: reading {arguments.netlist}")
    try:
        spares = re.compile(arguments.spares) if arguments.spares else None
        with open(arguments.netlist) as handle:
            text = handle.read()
    except (OSError, re.error) as error:
        print(f"count_banned_cells: {error}", file=sys.stderr)
        return 2

    cells, spare_cells = count(text, spares)
    kit_cells = sum(number for cell, number in cells.items() if KIT_CELL.match(cell))
    spare_kit_cells = sum(number for cell, number in spare_cells.items() if KIT_CELL.match(cell))
    if kit_cells == 0:
        print("count_banned_cells: no ASAP7 cell found, so nothing was counted", file=sys.stderr)
        return 2
    if spares is not None and not spare_cells:
        print(f"count_banned_cells: FAIL, no instance matches the spare pattern '{spares.pattern}'")
        return 1

    # Count each banned class, a banned spare as much as a banned design cell
    totals = collections.Counter()
    spare_totals = collections.Counter()
    examples = collections.defaultdict(collections.Counter)
    for found, kind in ((cells, totals), (spare_cells, spare_totals)):
        for cell, number in found.items():
            for name in classify(cell):
                kind[name] += number
                examples[name][cell] += number

    if spares is None:
        print(f"{'class':<18} {'instances':>9}  cells")
        for name in CLASSES:
            listed = ", ".join(f"{cell} {number}" for cell, number in examples[name].most_common(5))
            print(f"{name:<18} {totals[name]:>9}  {listed}")
        print(f"{'kit cells':<18} {kit_cells:>9}")
    else:
        print(f"{'class':<18} {'instances':>9} {'spares':>7}  cells")
        for name in CLASSES:
            listed = ", ".join(f"{cell} {number}" for cell, number in examples[name].most_common(5))
            print(f"{name:<18} {totals[name]:>9} {spare_totals[name]:>7}  {listed}")
        print(f"{'kit cells':<18} {kit_cells:>9} {spare_kit_cells:>7}")

    failing = [name for name in CLASSES if (totals[name] or spare_totals[name]) and name not in arguments.allow]
    if failing:
        print(f"count_banned_cells: FAIL, banned cells of class {', '.join(failing)}")
        return 1
    print("count_banned_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
