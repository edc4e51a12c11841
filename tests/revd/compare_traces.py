#!/usr/bin/env python3
"""Port trace comparison of two revisions."""

import argparse
import itertools
import sys

CORE_FIELDS = ["cycle", "time", "ing_ready", "node_valid", "node_last", "node_data", "scan_out", "core_rst_n",
               "ing_valid", "ing_last", "ing_single", "ing_box", "scan_en"]
FABRIC_FIELDS = ["cycle", "time", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "scan_out", "fab_rst_n", "ahb_hsel",
                 "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hready", "ahb_hwdata"]
STATUS_OFFSET = 0x008
SHOWN_DIFFERENCES = 5

# The first cycles of each clock come before its synchronized reset is asserted, when every
# register is unknown and the two revisions show different mixes of unknown bits. The bench
# judges no output in them either.
UNRESET_CYCLES = 3


def read_lines(path, fields):
    """Yield the fields of each line, refusing a line of the wrong shape."""
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            values = line.split()
            if len(values) != len(fields):
                raise ValueError(f"{path} line {number} has {len(values)} fields, not {len(fields)}")
            yield values


def status_read_start(values):
    """Tell whether a fabric sample holds the address phase of a 32-bit read of STATUS."""
    field = dict(zip(FABRIC_FIELDS, values))
    taken = field["ahb_hsel"] == "1" and field["ahb_hready"] == "1" and field["ahb_htrans"][0] == "1"
    if not taken or field["ahb_hwrite"] != "0" or field["ahb_hsize"] != "2":
        return False
    try:
        return int(field["ahb_haddr"], 16) == STATUS_OFFSET
    except ValueError:
        return False


class Comparison:
    def __init__(self, name, fields):
        self.name = name
        self.fields = fields
        self.lines = 0
        self.differences = 0
        self.shown = []

    def differ(self, base, new, note=None):
        self.differences += 1
        if len(self.shown) < SHOWN_DIFFERENCES:
            detail = note or ", ".join(f"{field} {a} against {b}" for field, a, b in zip(self.fields, base, new)
                                       if a != b)
            self.shown.append(f"{self.name} cycle {base[0]} at {base[1]} ns: {detail}")

    def report(self):
        for line in self.shown:
            print(f"  {line}")
        if self.differences:
            print(f"  {self.name}: {self.differences} of {self.lines} cycles differ")
        return self.differences == 0


def compare_core(base_path, new_path):
    comparison = Comparison("core", CORE_FIELDS)
    for base, new in itertools.zip_longest(read_lines(base_path, CORE_FIELDS), read_lines(new_path, CORE_FIELDS)):
        if base is None or new is None:
            comparison.differences += 1
            comparison.shown.append(f"core: the traces end apart, after {comparison.lines} cycles")
            break
        comparison.lines += 1
        if base != new and int(base[0]) > UNRESET_CYCLES:
            comparison.differ(base, new)
    return comparison


def compare_fabric(base_path, new_path, base_revision, new_revision):
    comparison = Comparison("fabric", FABRIC_FIELDS)
    data_field = FABRIC_FIELDS.index("ahb_hrdata")
    masked = 0
    in_status_read = False
    for base, new in itertools.zip_longest(read_lines(base_path, FABRIC_FIELDS),
                                           read_lines(new_path, FABRIC_FIELDS)):
        if base is None or new is None:
            comparison.differences += 1
            comparison.shown.append(f"fabric: the traces end apart, after {comparison.lines} cycles")
            break
        comparison.lines += 1
        field = dict(zip(FABRIC_FIELDS, base))

        # Mask the revision byte in the data phase of a STATUS read
        base_masked = list(base)
        new_masked = list(new)
        revision_note = None
        if in_status_read:
            base_masked[data_field] = "--" + base[data_field][2:]
            new_masked[data_field] = "--" + new[data_field][2:]
            if field["ahb_hready"] == "1" and field["ahb_hresp"] == "0":
                masked += 1
                read = (base[data_field][:2], new[data_field][:2])
                expected = (f"{base_revision:02x}", f"{new_revision:02x}")
                if read != expected:
                    revision_note = (f"STATUS[31:24] reads {read[0]} and {read[1]}, "
                                     f"expected {expected[0]} and {expected[1]}")
        if revision_note or (base_masked != new_masked and int(base[0]) > UNRESET_CYCLES):
            comparison.differ(base, new, revision_note)

        # Follow the data phase
        if in_status_read and field["ahb_hready"] == "1":
            in_status_read = False
        if status_read_start(base):
            in_status_read = True
    return comparison, masked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="prefix of the traces of the reference revision")
    parser.add_argument("new", help="prefix of the traces of the revision under test")
    parser.add_argument("--revisions", nargs=2, type=int, metavar=("BASE", "NEW"), required=True,
                        help="revision numbers that STATUS[31:24] reads on each")
    args = parser.parse_args()

    try:
        core = compare_core(f"{args.base}.core", f"{args.new}.core")
        fabric, masked = compare_fabric(f"{args.base}.fabric", f"{args.new}.fabric", *args.revisions)
    except (OSError, ValueError) as error:
        print(f"compare_traces: FAIL, {error}")
        return 1
    core_equal = core.report()
    fabric_equal = fabric.report()
    if not (core_equal and fabric_equal):
        print(f"compare_traces: FAIL, {core.differences} core and {fabric.differences} fabric cycles differ")
        return 1
    if masked == 0:
        print("compare_traces: FAIL, no STATUS read to mask, so the mask was not exercised")
        return 1
    print(f"compare_traces: PASS, {core.lines} core and {fabric.lines} fabric cycles equal from cycle "
          f"{UNRESET_CYCLES + 1} on, STATUS[31:24] masked in {masked} reads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
