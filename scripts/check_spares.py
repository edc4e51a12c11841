#!/usr/bin/env python3
# Spare cell report and check
import argparse
import collections
import glob
import math
import os
import re
import sys

from check_floorplan import COLUMNS, PLATFORM_LEF_DIR

LOGIC_COLUMNS = ("west", "merge", "centre", "emitter", "east")

# The derivative bvhb_512 has one column of both key buffers and the box store at the east edge
D512_COLUMNS = [
    ("key buffers", r"^u_buffer_[ab]\W", None, None, None),
    ("box store", r"^u_box_store\W", None, None, None),
]
D512_LOGIC_COLUMNS = ("west", "centre", "east")
SPARE_NAME = re.compile(r"^spare_(?P<column>[a-z]+)_(?P<group>\d+)_(?P<kind>[a-z0-9_]+)$")
KIT_CELL = re.compile(r"^(?P<base>[A-Z][A-Z0-9]*)x(?P<drive>[0-9p]+f?)_ASAP7_75t_(?P<vt>SL|L|R)$")
WHOLE_DRIVE = re.compile(r"^\d+f?$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SCAN_PORT = re.compile(r"^scan_")

# Spare families by master base: role, and the kind words that the names may use
FAMILIES = {
    "TIELO": ("tie_low", {"tie_low"}),
    "TIEHI": ("tie_high", {"tie_high"}),
    "NAND2": ("logic", {"nand2"}),
    "NOR2": ("logic", {"nor2"}),
    "INV": ("logic", {"inv"}),
    "AOI22": ("logic", {"aoi22"}),
    "OAI22": ("logic", {"oai22"}),
    "XOR2": ("logic", {"xor2"}),
    "BUF": ("logic", {"buf", "buffer"}),
    "DFFHQN": ("flop", {"dff"}),
    "SDFH": ("flop", {"dff"}),
    "SDFL": ("flop", {"dff"}),
}
KIND_ORDER = ("nand2", "nor2", "inv", "aoi22", "oai22", "xor2", "buf", "dff", "sdff", "tie_low", "tie_high")


SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_(SL|L|R)$")
USED_WORDS = {"yes": True, "used": True, "true": True, "1": True,
              "no": False, "unused": False, "false": False, "0": False}


class ReadError(Exception):
    pass


def read_lefs(paths):
    """Size and pin directions of every macro in the given LEF files."""
    masters = {}
    for path in paths:
        name, master, pin = None, None, None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    master = masters.setdefault(name, {"size": None, "pins": {}})
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name, master, pin = None, None, None
                elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = master["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL"})
                elif pin is not None and words[0] == "DIRECTION" and len(words) >= 2:
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE" and len(words) >= 2:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) >= 2 and pin is not None and words[1] in master["pins"]:
                    pin = None
    return masters


def section(text, name, path):
    """Statements of one DEF section, each a list of words, checked against the declared count."""
    header = re.search(r"^\s*%s\s+(\d+)\s*;" % name, text, re.M)
    end = re.search(r"^\s*END\s+%s\b" % name, text, re.M)
    if header is None or end is None or end.start() < header.end():
        raise ReadError(f"{path}: no {name} section")
    statements = [part.split() for part in text[header.end():end.start()].split(";")]
    statements = [words for words in statements if words]
    if len(statements) != int(header.group(1)):
        raise ReadError(f"{path}: {name} declares {header.group(1)}, {len(statements)} found")
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise ReadError(f"{path}: unparsed {name} statement: {' '.join(words)[:80]}")
    return statements


def read_used(path):
    """Each spare of a metal-only change's spare list: master, whether it is used, the net
    that a used spare drives where the list names it, and the nets on its pins."""
    try:
        with open(path) as handle:
            rows = [(number, line.rstrip("\n").split("\t")) for number, line in enumerate(handle, 1)
                    if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise ReadError(str(error))
    if not rows:
        raise ReadError(f"{path}: no header")
    header = [word.strip().lower() for word in rows[0][1]]
    name_column = next((column for column in ("instance", "spare") if column in header), None)
    if name_column is None or "used" not in header:
        raise ReadError(f"{path}: the header ({', '.join(header)}) names no spare or no used column")
    name_at, used_at = header.index(name_column), header.index("used")
    master_at = header.index("master") if "master" in header else None
    pins_at = header.index("pins") if "pins" in header else None
    entries, repeated = {}, []
    for number, row in rows[1:]:
        if len(row) <= max(name_at, used_at, master_at or 0, pins_at or 0):
            raise ReadError(f"{path}:{number}: {len(row)} columns, too few")
        name, word = row[name_at].strip(), row[used_at].strip()
        if not name or not word:
            raise ReadError(f"{path}:{number}: no spare or no used value")
        pins = None
        if pins_at is not None:
            pins = {}
            for pair in row[pins_at].split():
                pin, equals, net = pair.partition("=")
                if not equals or not pin or not net:
                    raise ReadError(f"{path}:{number}: unparsed pin '{pair}', not PIN=NET")
                pins[pin] = None if net == "open" else net
        if name in entries:
            repeated.append(name)
        used = USED_WORDS.get(word.lower(), True)
        entries[name] = {"used": used, "net": word if used and word.lower() not in USED_WORDS else None,
                         "master": row[master_at].strip() if master_at is not None else None, "pins": pins}
    return entries, repeated


def read_def(path, masters):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(str(error))
    text = re.sub(r"^\s*#.*$", "", text, flags=re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    # Read cells with master and place
    components = {}
    for words in section(text, "COMPONENTS", path):
        if len(words) < 3:
            raise ReadError(f"{path}: unparsed component: {' '.join(words)[:80]}")
        name, master = words[1], words[2]
        if name in components:
            raise ReadError(f"{path}: component {name} is declared twice")
        if master not in masters:
            raise ReadError(f"{path}: component {name} is a {master}, which no LEF holds")
        placement = PLACEMENT.search(" ".join(words[3:]))
        if placement is None:
            raise ReadError(f"{path}: component {name} is not placed")
        components[name] = {"master": master, "x": int(placement.group(2)) / scale,
                            "y": int(placement.group(3)) / scale}

    # Read port directions
    ports = {}
    for words in section(text, "PINS", path):
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words[:-1] else None
        if direction is None:
            raise ReadError(f"{path}: pin {words[1]} has no direction")
        ports[words[1]] = direction

    # Read the connections of each net, which come before its first option
    nets = {}
    pin_net = {}
    for words in section(text, "NETS", path):
        name = words[1]
        terminals = []
        i = 2
        while i < len(words) and words[i] != "+":
            if words[i] != "(" or i + 3 >= len(words) or words[i + 3] != ")":
                raise ReadError(f"{path}: unparsed connection in net {name}: {' '.join(words[i:i + 5])}")
            inst, pin = words[i + 1], words[i + 2]
            if inst == "PIN":
                if pin not in ports:
                    raise ReadError(f"{path}: net {name} names the pin {pin}, which PINS lacks")
            elif inst not in components:
                raise ReadError(f"{path}: net {name} names the cell {inst}, which COMPONENTS lacks")
            elif pin not in masters[components[inst]["master"]]["pins"]:
                raise ReadError(f"{path}: net {name} names {inst} {pin}, which {components[inst]['master']} lacks")
            else:
                if (inst, pin) in pin_net:
                    raise ReadError(f"{path}: {inst} {pin} is on both {pin_net[(inst, pin)]} and {name}")
                pin_net[(inst, pin)] = name
            terminals.append((inst, pin))
            i += 4
        nets[name] = terminals
    return {"components": components, "ports": ports, "nets": nets, "pin_net": pin_net}


def column_edges(design, masters):
    """West and east edge of each macro column, from the placed macros."""
    edges = []
    for label, pattern, _, _, _ in COLUMNS:
        boxes = []
        for name, entry in design["components"].items():
            if entry["master"].startswith("fakeram") and re.search(pattern, name):
                width = masters[entry["master"]]["size"][0]
                boxes.append((entry["x"], entry["x"] + width))
        if not boxes:
            raise ReadError(f"no macro of the {label} column placed")
        edges.append((label, min(box[0] for box in boxes), max(box[1] for box in boxes)))
    edges.sort(key=lambda edge: edge[1])
    if [edge[0] for edge in edges] != [column[0] for column in COLUMNS]:
        raise ReadError("macro columns out of order: %s" % ", ".join(edge[0] for edge in edges))
    return edges


def logic_column(x, edges):
    """Logic column of a cell centre; a cell beside a macro stack goes to the nearer side."""
    for index, (_, west, east) in enumerate(edges):
        if x < (west + east) / 2:
            return LOGIC_COLUMNS[index]
    return LOGIC_COLUMNS[-1]


def direction(design, masters, terminal):
    inst, pin = terminal
    if inst == "PIN":
        return "OUTPUT" if design["ports"][pin] == "INPUT" else "INPUT"
    return masters[design["components"][inst]["master"]]["pins"][pin]["direction"]


def signal_pins(masters, master, wanted):
    return sorted(pin for pin, entry in masters[master]["pins"].items()
                  if entry["direction"] == wanted and entry["use"] not in ("POWER", "GROUND"))


def clock_tree(design, masters, port, spares):
    """Nets of the clock from its port through buffers, inverters and clock gates."""
    start = [name for name, terminals in design["nets"].items() if ("PIN", port) in terminals]
    tree, queue = set(), list(start)
    while queue:
        net = queue.pop()
        if net in tree:
            continue
        tree.add(net)
        for inst, pin in design["nets"][net]:
            if inst == "PIN" or inst in spares:
                continue
            master = design["components"][inst]["master"]
            output = None
            if master.startswith("ICG") and pin == "CLK":
                output = "GCLK"
            elif PASS_THROUGH.match(master) and pin == "A":
                output = "Y"
            if output and (inst, output) in design["pin_net"]:
                queue.append(design["pin_net"][(inst, output)])
    return tree


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print("check: %-40s %s  %s" % (name, "ok  " if ok else "FAIL", detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def listed(faults, what):
    return "%d %s%s" % (len(faults), what, (": " + "; ".join(faults[:3])) if faults else "")


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of a routed DEF by kind and column, "
                                                 "and hold them to their ties, open outputs and the scan chains")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--flop-clock", choices=("tied", "leaf"), required=True,
                        help="spare flops have the clock pin on their tie, or on a net of the core clock tree")
    parser.add_argument("--clock", default="core_clk", help="clock port whose tree the spare flops may hang on")
    parser.add_argument("--clock-of", metavar="PATTERN=PORT", action="append", default=[],
                        help="spare flops whose names match the regular expression PATTERN hang on the tree of PORT instead")
    parser.add_argument("--plan", choices=("block", "d512"), default="block",
                        help="the block's four macro columns, or the derivative bvhb_512's buffer column and box store")
    parser.add_argument("--lef-dir", default=PLATFORM_LEF_DIR)
    parser.add_argument("--lef", action="append", default=[], help="another LEF, read after the folder")
    parser.add_argument("--reach-um", type=float,
                        help="every register of the design must have a spare group's centre within this distance")
    parser.add_argument("--used", metavar="TSV",
                        help="spare list of a metal-only change, with a spare (or instance) column and a used column "
                             "that holds no, yes or the net that the spare drives: a used spare has inputs off the "
                             "ties and a loaded output, every other spare stays tied and open")
    arguments = parser.parse_args()
    if arguments.plan == "d512":
        global COLUMNS, LOGIC_COLUMNS
        COLUMNS = D512_COLUMNS
        LOGIC_COLUMNS = D512_LOGIC_COLUMNS

    # Read the cell library and the layout
    try:
        lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef"))) + arguments.lef
        if not lefs:
            raise ReadError(f"no LEF in {arguments.lef_dir}")
        print(f"spares: reading {len(lefs)} LEFs from {arguments.lef_dir}")
        masters = read_lefs(lefs)
        print(f"spares: reading {arguments.def_file}")
        design = read_def(arguments.def_file, masters)
        edges = column_edges(design, masters)
    except (OSError, ReadError, KeyError, IndexError, ValueError) as error:
        print(f"spares: {error}")
        print("spares-check: FAIL, the layout could not be read")
        return 1
    if arguments.used:
        try:
            print(f"spares: reading the spare list {arguments.used}")
            spare_list, repeated = read_used(arguments.used)
        except ReadError as error:
            print(f"spares: {error}")
            print("spares-check: FAIL, the spare list could not be read")
            return 1
    components = design["components"]
    nets = design["nets"]
    pin_net = design["pin_net"]
    print("spares: macro columns %s" % ", ".join("%s %.2f to %.2f um" % edge for edge in edges))

    # Sort every cell into its logic column
    spares = {name for name in components if name.startswith("spare_")}
    design_cells = collections.Counter()
    placed_column = {}
    for name, entry in components.items():
        master = entry["master"]
        if PHYSICAL_ONLY.match(master) or masters[master]["size"] is None or master.startswith("fake"):
            continue
        column = logic_column(entry["x"] + masters[master]["size"][0] / 2, edges)
        placed_column[name] = column
        if name not in spares:
            design_cells[column] += 1
    print(f"spares: {len(components)} cells, {len(spares)} spare, {sum(design_cells.values())} standard cells of the design")
    checker = Checker()

    # Classify each spare by its name and master
    info = {}
    naming, masters_wrong = [], []
    for name in sorted(spares):
        master = components[name]["master"]
        match = SPARE_NAME.match(name)
        cell = KIT_CELL.match(master)
        family = FAMILIES.get(cell.group("base")) if cell else None
        if family is None:
            masters_wrong.append(f"{name} is a {master}")
            continue
        role, words = family
        if not WHOLE_DRIVE.match(cell.group("drive")):
            masters_wrong.append(f"{name} has the fractional drive {master}")
        if role == "flop" and cell.group("vt") == "SL":
            masters_wrong.append(f"{name} is the banned SLVT flop {master}")
        kind = "sdff" if cell.group("base").startswith("SDF") else \
            {"tie_low": "tie_low", "tie_high": "tie_high"}.get(role, sorted(words)[0])
        if not match or match.group("column") not in LOGIC_COLUMNS:
            naming.append(f"{name} is not spare_<column>_<group>_<kind>")
            continue
        word = re.sub(r"_\d+$", "", match.group("kind")) if role in ("logic", "flop") else match.group("kind")
        if word not in words:
            naming.append(f"{name} is a {master}")
            continue
        info[name] = {"role": role, "kind": kind, "master": master, "column": match.group("column"),
                      "group": (match.group("column"), int(match.group("group")))}
    checker.report("spare masters from the kit", not masters_wrong,
                   listed(masters_wrong, "off the spare families, fractional or banned"))
    checker.report("spare names by column, group, kind", not naming, listed(naming, "misnamed"))

    # Hold the change's spare list to the layout
    used = set()
    if arguments.used:
        faults = [f"{name} listed twice" for name in repeated]
        faults += [f"{name} is not listed" for name in sorted(spares - set(spare_list))]
        faults += [f"{name} is listed but is no spare of the layout" for name in sorted(set(spare_list) - spares)]
        for name, entry in sorted(spare_list.items()):
            if name not in spares:
                continue
            if entry["master"] and entry["master"] != components[name]["master"]:
                faults.append(f"{name} is listed as {entry['master']}, placed as {components[name]['master']}")
            for pin, net in sorted((entry["pins"] or {}).items()):
                placed = pin_net.get((name, pin))
                if (net or "").replace("\\", "") != (placed or "").replace("\\", ""):
                    faults.append(f"{name} {pin} is listed on {net or 'nothing'}, placed on {placed or 'nothing'}")
        used = {name for name, entry in spare_list.items() if entry["used"] and name in spares}
        detail = "%d listed, %d used, %s" % (len(spare_list), len(used), listed(faults, "wrong"))
        if not used:
            detail += ", and a change must use at least one"
        checker.report("spare list matches the layout", not faults and bool(used), detail)
        for name in sorted(used):
            print(f"spares: used {name} ({components[name]['master']})")

    # Count by kind and column
    counts = collections.Counter((entry["kind"], entry["column"]) for entry in info.values())
    kinds = [kind for kind in KIND_ORDER if any(counts[(kind, column)] for column in LOGIC_COLUMNS)]
    print()
    print("%-9s" % "kind" + "".join("%9s" % column for column in LOGIC_COLUMNS) + "%9s" % "total")
    for kind in kinds:
        row = [counts[(kind, column)] for column in LOGIC_COLUMNS]
        print("%-9s" % kind + "".join("%9d" % number for number in row) + "%9d" % sum(row))
    totals = [sum(counts[(kind, column)] for kind in kinds) for column in LOGIC_COLUMNS]
    print("%-9s" % "total" + "".join("%9d" % number for number in totals) + "%9d" % sum(totals))

    # Set the spares of each column against its standard cells
    all_cells = sum(design_cells.values())
    all_spares = sum(totals)
    print()
    print("%-9s %9s %7s %7s %7s %16s" % ("column", "cells", "share", "spares", "share", "spares per 1000"))
    for column, spare_count in zip(LOGIC_COLUMNS, totals):
        cells = design_cells[column]
        print("%-9s %9d %6.1f%% %7d %6.1f%% %16s" % (
            column, cells, 100.0 * cells / all_cells if all_cells else 0.0, spare_count,
            100.0 * spare_count / all_spares if all_spares else 0.0,
            "%.1f" % (1000.0 * spare_count / cells) if cells else "-"))
    print()
    if not spares:
        print("spares-check: FAIL, no cell named spare_ in the layout")
        return 1

    # Hold each spare to the column that its name gives
    # A spare beside a macro stack may carry the name of the column on either side of it.
    misplaced = []
    for name, entry in sorted(info.items()):
        index = LOGIC_COLUMNS.index(entry["column"])
        west = edges[index - 1][1] if index > 0 else float("-inf")
        east = edges[index][2] if index < len(edges) else float("inf")
        centre = components[name]["x"] + masters[entry["master"]]["size"][0] / 2
        if not west <= centre <= east:
            misplaced.append(f"{name} at x {centre:.2f} um in {placed_column.get(name)}")
    checker.report("spares in the columns they name", not misplaced, listed(misplaced, "elsewhere"))

    # One tie of each kind per group
    groups = collections.defaultdict(lambda: {"tie_low": [], "tie_high": [], "logic": [], "flop": []})
    for name, entry in info.items():
        groups[entry["group"]][entry["role"]].append(name)
    ties_wrong = ["%s_%d has %d tie-low and %d tie-high" % (group[0], group[1], len(members["tie_low"]),
                                                            len(members["tie_high"]))
                  for group, members in sorted(groups.items())
                  if len(members["tie_low"]) != 1 or len(members["tie_high"]) != 1]
    checker.report("one tie of each kind a group", not ties_wrong, "%d groups, %s" % (len(groups), listed(ties_wrong, "wrong")))
    tie_net = {}
    for group, members in groups.items():
        if len(members["tie_low"]) == 1:
            tie = members["tie_low"][0]
            outputs = signal_pins(masters, info[tie]["master"], "OUTPUT")
            tie_net[group] = pin_net.get((tie, outputs[0])) if outputs else None
    unused_prefix = "unused " if arguments.used else ""

    # Hold every input to the group's tie, or a flop clock to the clock tree
    # A used spare may keep inputs that its function does not need on a tie cell, and must
    # take at least one input from a net that a logic cell or a port drives.
    tree = clock_tree(design, masters, arguments.clock, spares)
    other_trees = []
    for entry in arguments.clock_of:
        pattern, _, port = entry.rpartition("=")
        if not pattern or not port:
            print(f"spares-check: FAIL, --clock-of '{entry}' is not PATTERN=PORT")
            return 1
        other_trees.append((re.compile(pattern), port, clock_tree(design, masters, port, spares)))
    open_inputs, untied, clocks_wrong, still_tied, undriven = [], [], [], [], []
    leaf_nets = set()
    for name, entry in sorted(info.items()):
        if entry["role"] not in ("logic", "flop"):
            continue
        is_used = name in used
        wired = 0
        for pin in signal_pins(masters, entry["master"], "INPUT"):
            net = pin_net.get((name, pin))
            if net is None:
                open_inputs.append(f"{name} {pin}")
                continue
            is_clock = entry["role"] == "flop" and masters[entry["master"]]["pins"][pin]["use"] == "CLOCK"
            if is_clock and (arguments.flop_clock == "leaf" or is_used):
                own_port, own_tree = arguments.clock, tree
                for pattern, port, other in other_trees:
                    if pattern.search(name):
                        own_port, own_tree = port, other
                if net not in own_tree:
                    clocks_wrong.append(f"{name} {pin} on {net}, not on the {own_port} tree")
                else:
                    leaf_nets.add(net)
                continue
            drivers = [(inst, driver) for inst, driver in nets[net]
                       if direction(design, masters, (inst, driver)) == "OUTPUT"]
            if is_used:
                if not drivers:
                    undriven.append(f"{name} {pin} on {net}")
                elif all(inst != "PIN" and TIE_CELL.match(components[inst]["master"]) for inst, _ in drivers):
                    continue
                wired += 1
                continue
            if net != tie_net.get(entry["group"]):
                message = f"{name} {pin} on {net} driven by {', '.join(' '.join(driver) for driver in drivers) or 'nothing'}"
                (clocks_wrong if is_clock else untied).append(message)
        if is_used and not wired:
            still_tied.append(name)
    checker.report("spare inputs connected", not open_inputs, listed(open_inputs, "open"))
    checker.report(unused_prefix + "spare inputs on the group tie-low", not untied, listed(untied, "elsewhere"))
    clock_detail = listed(clocks_wrong, "wrong")
    if arguments.flop_clock == "leaf":
        clock_detail += f", {len(leaf_nets)} {arguments.clock} nets reach spare flops"
    checker.report(f"spare flop clocks {arguments.flop_clock}", not clocks_wrong, clock_detail)
    if arguments.used:
        checker.report("used spares with inputs off the ties", not still_tied, listed(still_tied, "still tied"))
        checker.report("used spare inputs driven", not undriven, listed(undriven, "undriven"))

    # Keep the tie-low nets to their own group's spares, unless the change uses the tie-low
    strays = []
    for group, net in sorted(tie_net.items()):
        if net is None or any(inst in used for inst, pin in nets[net] if info.get(inst, {}).get("role") == "tie_low"):
            continue
        for inst, pin in nets[net]:
            if inst == "PIN" or inst not in info or info[inst]["group"] != group:
                strays.append(f"{net} reaches {inst} {pin}")
    checker.report(unused_prefix + "tie-low nets within their group", not strays, listed(strays, "strays"))

    # Leave every unused spare output open, the tie-high too, and load every used one
    loaded, unloaded = [], []
    for name, entry in sorted(info.items()):
        if entry["role"] == "tie_low" and name not in used:
            continue
        for pin in signal_pins(masters, entry["master"], "OUTPUT"):
            net = pin_net.get((name, pin))
            others = [f"{inst} {other}" for inst, other in nets.get(net, []) if (inst, other) != (name, pin)]
            listed_net = spare_list[name]["net"] if name in used else None
            if name in used and not others:
                unloaded.append(f"{name} {pin}")
            elif listed_net and (net or "").replace("\\", "") != listed_net.replace("\\", ""):
                unloaded.append(f"{name} {pin} drives {net}, listed as driving {listed_net}")
            elif name not in used and others:
                loaded.append(f"{name} {pin} drives {', '.join(others[:2])}")
    checker.report(unused_prefix + "spare and tie-high outputs open", not loaded, listed(loaded, "loaded"))
    if arguments.used:
        checker.report("used spare outputs loaded", not unloaded, listed(unloaded, "open or elsewhere"))

    # Keep every spare out of the scan chains
    # A used spare may read a net that also feeds a scan input, such as a register's output,
    # so only the nets that it drives are held away from the chains.
    in_chain = []
    spare_pins = collections.defaultdict(list)
    for inst, pin in pin_net:
        if inst in info:
            spare_pins[inst].append(pin)
    for name, entry in sorted(info.items()):
        pins = spare_pins[name]
        if name in used:
            outputs = set(signal_pins(masters, entry["master"], "OUTPUT"))
            pins = [pin for pin in pins if pin in outputs]
        for pin in sorted(pins):
            net = pin_net[(name, pin)]
            for inst, other in nets[net]:
                if inst == "PIN" and SCAN_PORT.match(other):
                    in_chain.append(f"{name} {pin} on {net} with the port {other}")
                elif inst != "PIN" and inst not in spares and other in ("SI", "SE") and \
                        components[inst]["master"].startswith("SDF"):
                    in_chain.append(f"{name} {pin} on {net} with {inst} {other}")
        if entry["kind"] == "sdff":
            for pin in ("SI", "SE"):
                if pin_net.get((name, pin)) != tie_net.get(entry["group"]) or pin_net.get((name, pin)) is None:
                    in_chain.append(f"{name} {pin} not on its tie")
    checker.report("spares out of the scan chains", not in_chain, listed(in_chain, "on scan nets"))

    # Reach from every register of the design to the nearest group
    # A group's centre is the mean of its cells' centres; the distance is straight-line.
    if arguments.reach_um is not None:
        centres = {}
        for name in spares:
            match = SPARE_NAME.match(name)
            if not match:
                continue
            key = (match.group("column"), match.group("group"))
            size = masters[components[name]["master"]]["size"]
            centres.setdefault(key, []).append((components[name]["x"] + size[0] / 2, components[name]["y"] + size[1] / 2))
        points = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells)) for cells in centres.values()]
        registers = [name for name, entry in components.items()
                     if name not in spares and SEQUENTIAL.match(entry["master"])]
        farthest, farthest_name = 0.0, ""
        for name in registers:
            size = masters[components[name]["master"]]["size"]
            x = components[name]["x"] + size[0] / 2
            y = components[name]["y"] + size[1] / 2
            reach = min(math.hypot(x - px, y - py) for px, py in points) if points else float("inf")
            if reach > farthest:
                farthest, farthest_name = reach, name
        checker.report(f"a spare group within {arguments.reach_um:g} um of every register",
                       bool(registers) and farthest <= arguments.reach_um,
                       "%d registers, the farthest %.1f um from a group (%s)" % (len(registers), farthest, farthest_name))

    # Verdict
    detail = "%d spares in %d groups, flop clocks %s" % (len(spares), len(groups), arguments.flop_clock)
    if arguments.used:
        detail += ", %d used" % len(used)
    if checker.failed:
        print(f"spares-check: FAIL, {checker.failed} of {checker.passed + checker.failed} checks failed, {detail}")
        return 1
    print(f"spares-check: PASS, {checker.passed} checks, {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
