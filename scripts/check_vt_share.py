#!/usr/bin/env python3
# SLVT share check
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
KIT_NAME = re.compile(r"_ASAP7_75t_")
KIT_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))


class ReadError(Exception):
    pass


def read_def(text):
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^\s*END\s+COMPONENTS\b", text, re.M)
    if header is None or end is None or end.start() < header.end():
        raise ReadError("no COMPONENTS section")
    instances = []
    statements = [statement.split() for statement in text[header.end():end.start()].split(";")]
    statements = [words for words in statements if words]
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            raise ReadError(f"unparsed component: {' '.join(words)[:80]}")
        instances.append((words[2], words[1].replace("\\", "")))
    if len(statements) != int(header.group(1)):
        raise ReadError(f"COMPONENTS declares {header.group(1)} cells, {len(statements)} found")
    return instances


def read_verilog(text):
    return [(cell, name.lstrip("\\")) for cell, name in INSTANCE.findall(text) if cell not in KEYWORDS]


def count_flavours(cells, label):
    """Cells by threshold voltage suffix, or None after printing the unknown names."""
    counts = collections.Counter()
    left_out = collections.Counter()
    unknown = collections.Counter()
    for cell, number in cells.items():
        match = KIT_CELL.match(cell)
        if match and PHYSICAL_ONLY.match(match.group("base")):
            left_out["fill, tap and decap"] += number
        elif match:
            counts[match.group("vt")] += number
        elif KIT_NAME.search(cell):
            unknown[cell] += number
        else:
            left_out["macros and other cells"] += number
    for kind, number in sorted(left_out.items()):
        print(f"vt-share: {number} {kind} left out{label}")
    if unknown:
        for cell, number in sorted(unknown.items()):
            print(f"vt-share: {number} x {cell} has no known threshold voltage")
        return None
    return counts


def print_table(counts, title):
    total = sum(counts.values())
    print(f"vt-share: {title:8} {'cells':>7} {'share':>7}")
    for suffix, name in FLAVOURS:
        share = 100.0 * counts[suffix] / total if total else 0.0
        print(f"vt-share: {name:8} {counts[suffix]:7d} {share:6.1f}%")
    print(f"vt-share: {'total':8} {total:7d}")


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold voltage and check the SLVT share")
    parser.add_argument("design", help="netlist (.v) or placed design (.def)")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--spares", metavar="PATTERN",
                        help="regular expression on instance names of spare cells, which are counted apart from the share")
    arguments = parser.parse_args()

    # Read the instances
    print(f"vt-share: reading {arguments.design}")
    try:
        spares = re.compile(arguments.spares) if arguments.spares else None
        with open(arguments.design) as handle:
            text = handle.read()
        instances = read_def(text) if arguments.design.endswith(".def") else read_verilog(text)
    except (OSError, ReadError, re.error) as error:
        print(f"vt-share: {error}")
        print("vt-share: FAIL, the design could not be read")
        return 1

    # Set the spare cells apart
    cells = collections.Counter()
    spare_cells = collections.Counter()
    for cell, name in instances:
        if spares is not None and spares.search(name):
            spare_cells[cell] += 1
        else:
            cells[cell] += 1
    if spares is not None and not spare_cells:
        print(f"vt-share: FAIL, no instance matches the spare pattern '{spares.pattern}'")
        return 1

    # Sort the cells by flavour
    counts = count_flavours(cells, "")
    spare_counts = count_flavours(spare_cells, " of the spares") if spares is not None else collections.Counter()
    if counts is None or spare_counts is None:
        print("vt-share: FAIL, unknown cell names")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("vt-share: FAIL, no standard cells found")
        return 1

    # Report the shares
    print_table(counts, "design" if spares is not None else "flavour")
    if spares is not None:
        print_table(spare_counts, "spares")
    share = 100.0 * counts["SL"] / total
    cells_named = f"{total} design cells without {sum(spare_counts.values())} spares" if spares is not None else f"{total} cells"
    if share > arguments.limit:
        print(f"vt-share: FAIL, SLVT is {share:.1f}% of {cells_named}, over the limit of {arguments.limit:g}%")
        return 1
    print(f"vt-share: PASS, SLVT is {share:.1f}% of {cells_named}, limit {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
