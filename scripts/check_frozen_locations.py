#!/usr/bin/env python3
# Frozen location check
import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE_PREFIX = "spare_"
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|LOCKED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class ReadError(Exception):
    pass


def read_components(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(str(error))
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^\s*END\s+COMPONENTS\b", text, re.M)
    if header is None or end is None or end.start() < header.end():
        raise ReadError(f"{path}: no COMPONENTS section")
    statements = [statement.split(None, 3) for statement in text[header.end():end.start()].split(";")]
    statements = [words for words in statements if words]
    if len(statements) != int(header.group(1)):
        raise ReadError(f"{path}: COMPONENTS declares {header.group(1)} cells, {len(statements)} found")

    # Keep name, master and place of each cell
    cells = {}
    left_out = 0
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            raise ReadError(f"{path}: unparsed component: {' '.join(words)[:80]}")
        name, master = words[1], words[2]
        if PHYSICAL_ONLY.match(master):
            left_out += 1
            continue
        placement = PLACEMENT.search(words[3] if len(words) > 3 else "")
        if placement is None:
            raise ReadError(f"{path}: component {name} has no placement")
        cells[name] = (master, int(placement.group(2)), int(placement.group(3)), placement.group(4))
    return cells, left_out


def main():
    parser = argparse.ArgumentParser(description="Count the frozen instances that keep their master and place in the ECO layout")
    parser.add_argument("frozen", help="frozen DEF")
    parser.add_argument("eco", help="ECO DEF")
    parser.add_argument("--min-kept", type=float, default=90.0,
                        help="least share of the frozen cells kept, in percent (90 for the kit update, 99 for revision B)")
    arguments = parser.parse_args()
    if not 0.0 < arguments.min_kept <= 100.0:
        parser.error(f"--min-kept is a percentage above 0 and at most 100, not {arguments.min_kept:g}")

    # Read both layouts
    try:
        print(f"frozen-locations: reading {arguments.frozen}")
        frozen, frozen_left_out = read_components(arguments.frozen)
        print(f"frozen-locations: reading {arguments.eco}")
        eco, eco_left_out = read_components(arguments.eco)
    except ReadError as error:
        print(f"frozen-locations: {error}")
        print("frozen-locations: FAIL, a layout could not be read")
        return 1
    print(f"frozen-locations: {frozen_left_out} frozen and {eco_left_out} ECO fill, tap and decap cells left out")
    if not frozen:
        print("frozen-locations: FAIL, no frozen cells")
        return 1

    # Sort each frozen cell
    counts = {"kept": 0, "moved": 0, "resized": 0, "removed": 0}
    examples = {key: [] for key in counts}
    for name, (master, x, y, orient) in frozen.items():
        if name not in eco:
            kind = "removed"
        elif eco[name][0] != master:
            kind = "resized"
        elif eco[name][1:] != (x, y, orient):
            kind = "moved"
        else:
            kind = "kept"
        counts[kind] += 1
        if len(examples[kind]) < 3:
            examples[kind].append(name)

    # Count cells of the new layout alone apart, since they have no frozen place
    added = [name for name in eco if name not in frozen]
    spares = sum(1 for name in added if name.startswith(SPARE_PREFIX))

    for kind, number in counts.items():
        listed = f"  ({', '.join(examples[kind])})" if kind != "kept" and number else ""
        print(f"frozen-locations: {kind:<8} {number:>7}{listed}")
    print(f"frozen-locations: added    {len(added) - spares:>7}  new cells, not counted in the share")
    print(f"frozen-locations: spare    {spares:>7}  {SPARE_PREFIX}* cells, not counted in the share")
    share = 100.0 * counts["kept"] / len(frozen)
    print(f"frozen-locations: share kept {share:.2f}% ({counts['kept']} of {len(frozen)} frozen cells), "
          f"required {arguments.min_kept:g}%")
    if share < arguments.min_kept:
        print(f"frozen-locations: FAIL, {share:.2f}% of {len(frozen)} frozen cells kept, below {arguments.min_kept:g}%")
        return 1
    print(f"frozen-locations: PASS, {share:.2f}% of {len(frozen)} frozen cells kept, limit {arguments.min_kept:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
