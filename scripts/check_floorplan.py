#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import os
import re
import sys

PLATFORM_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# Macro columns from west to east: instance pattern, orientation, planned west edge in um, macros
COLUMNS = [
    ("buffer A", r"u_buffer_a\W.*u_bank[0-3]", "FN", 36.0, 4),
    ("buffer B", r"u_buffer_b\W.*u_bank[0-3]", "N", 132.0, 4),
    ("box store banks 0 and 1", r"u_box_store\W.*u_bank[01]\W", "FN", 150.5, 2),
    ("box store banks 2 and 3", r"u_box_store\W.*u_bank[23]\W", "N", 206.5, 2),
]
COLUMN_TOLERANCE = 3.0

# The compact derivative sizes its columns from the units' cell areas, so its
# macros have no planned x. Its emitter column keeps a minimum width instead.
COMPACT_COLUMNS = [(label, pattern, orient, None, count) for label, pattern, orient, _, count in COLUMNS]

# The derivative bvhb_512 stacks both key buffers in one column west of the
# die's centre, pins facing east, buffer B below buffer A, and puts the box
# store at the east edge, pins facing west. Each 256-pin band of a buffer keeps
# a channel free of cells in front of it, as wide as its escape on M5.
D512_MACROS = [
    ("buffer B", r"u_buffer_b\W.*u_macro", "fakeram7_64x256", "S"),
    ("buffer A", r"u_buffer_a\W.*u_macro", "fakeram7_64x256", "FN"),
    ("box store", r"u_box_store\W.*u_macro", "fakeram_256x128", "N"),
]
D512_UTILIZATION = 53.0
D512_DIE_AREA = (20000.0, 24500.0)
D512_ASPECT = (1.8, 2.2)
D512_MIN_CHANNEL = 4.0
D512_DENSE_BAND = 64
M5_PITCH = 0.048

# Pin sides and layers by port
PIN_FIELDS = [
    (r"ing_", "west", {"M4", "M6"}),
    (r"node_", "east", {"M4", "M6"}),
    (r"ahb_|core_clk$|fab_clk$|core_rst_n$|fab_rst_n$|scan_", "south", {"M5", "M7"}),
]

SITE_WIDTH = 0.054
M4_PITCH = 0.048
M4_OFFSET = 0.012
MIN_CHANNEL = 5.0
STACK_GAP = 0.432
NARROW_GAP = 10.0
UTILIZATION_TOLERANCE = 1.5
SPARES = None
CHAINS = {"core_clk": 15, "fab_clk": 1}
SKIPPED_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def read_config(path):
    """Read the exported settings of a make file, without expanding variables."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_lef_sizes(directory):
    """Size in um of every master in the platform's LEF files."""
    sizes = {}
    for path in glob.glob(os.path.join(directory, "*.lef")):
        master = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def statements(text, section):
    """Statements of one DEF section, each a list of words."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return None
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    """Parse the parts of a DEF file that the checks need."""
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    components = {}
    for words in statements(text, "COMPONENTS") or []:
        if words[0] != "-":
            continue
        entry = {"master": words[2], "placed": False}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["placed"] = True
                entry["status"] = word
                entry["x"] = int(words[i + 2]) / scale
                entry["y"] = int(words[i + 3]) / scale
                entry["orient"] = words[i + 5]
        components[words[1]] = entry
    design["components"] = components

    pins = {}
    for words in statements(text, "PINS") or []:
        if words[0] != "-":
            continue
        entry = {"net": None, "layer": None, "direction": None, "x": None, "y": None, "use": "SIGNAL"}
        for i, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[i + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[i + 1]
            elif word == "USE":
                entry["use"] = words[i + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[i + 1]
            elif word in ("PLACED", "FIXED") and entry["x"] is None:
                entry["x"] = int(words[i + 2]) / scale
                entry["y"] = int(words[i + 3]) / scale
        pins[words[1]] = entry
    design["pins"] = pins

    design["blockages"] = []
    for words in statements(text, "BLOCKAGES") or []:
        if "PLACEMENT" in words and "RECT" in words:
            numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
            design["blockages"].append(tuple(numbers[:4]))

    nets = {}
    routed_layers = set()
    for words in statements(text, "NETS") or []:
        if words[0] != "-":
            continue
        terminals = []
        i = 2
        while i < len(words) and words[i] == "(":
            terminals.append((words[i + 1], words[i + 2]))
            i += 4
        nets[words[1]] = terminals
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW") and j + 1 < len(words):
                routed_layers.add(words[j + 1])
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print("check: %-34s %s  %s" % (name, "ok  " if ok else "FAIL", detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def numbers(setting):
    return [float(word) for word in setting.split()]


def macro_boxes(design, sizes):
    boxes = {}
    for name, entry in design["components"].items():
        if entry["master"].startswith("fakeram") and entry["placed"]:
            width, height = sizes[entry["master"]]
            boxes[name] = (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)
    return boxes


def cell_area(design, sizes):
    area = 0.0
    for entry in design["components"].values():
        master = entry["master"]
        if SKIPPED_MASTERS.match(master):
            continue
        width, height = sizes[master]
        area += width * height
    return area


def check_settings(checker, config):
    die = numbers(config.get("DIE_AREA", ""))
    core = numbers(config.get("CORE_AREA", ""))
    checker.report("outline set explicitly", len(die) == 4 and len(core) == 4 and "CORE_UTILIZATION" not in config,
                   "DIE_AREA %s, CORE_AREA %s" % (config.get("DIE_AREA"), config.get("CORE_AREA")))
    checker.report("routing layers M2 to M7", config.get("MIN_ROUTING_LAYER") == "M2" and config.get("MAX_ROUTING_LAYER") == "M7",
                   "%s to %s" % (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")))
    checker.report("corners slow and fast", config.get("CORNERS") == "slow fast", "CORNERS %s" % config.get("CORNERS"))
    hooks = all(config.get(name) for name in ("POST_FLOORPLAN_TCL", "POST_GLOBAL_PLACE_TCL", "MACRO_PLACEMENT_TCL",
                                               "IO_CONSTRAINTS", "PDN_TCL"))
    checker.report("floorplan, pin, grid and scan hooks", hooks, "scan swap %s, stitch %s" % (
        os.path.basename(config.get("POST_FLOORPLAN_TCL", "")).replace("$(FLOW_DIR)", ""),
        os.path.basename(config.get("POST_GLOBAL_PLACE_TCL", "")).replace("$(FLOW_DIR)", "")))
    barred = config.get("DONT_USE_CELLS", "").split()
    checker.report("fractional drives barred from repair", "*xp*_ASAP7*" in barred and "*x1p*_ASAP7*" in barred,
                   "DONT_USE_CELLS %s" % " ".join(barred))
    chains = (config.get("SCAN_CHAINS_CORE"), config.get("SCAN_CHAINS_FABRIC"))
    checker.report("chain counts in the settings", chains == ("15", "1"), "core %s, fabric %s" % chains)
    return die, core


def check_outline(checker, design, die, core):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    checker.report("die about 2:1, long west to east", 1.9 <= ratio <= 2.1,
                   "%.3f x %.3f um, %.2f:1" % (width, height, ratio))
    same = len(die) == 4 and all(abs(a - b) < 1e-3 for a, b in zip(die, design["die"]))
    checker.report("die matches the settings", same, "DEF %s" % (design["die"],))
    rows = design["rows"]
    inside = rows and len(core) == 4 and all(core[0] - 1e-3 <= x and end <= core[2] + 1e-3 and core[1] - 1e-3 <= y <= core[3]
                                             for x, y, end in rows)
    checker.report("rows inside the core", bool(inside), "%d rows" % len(rows))


def check_utilization(checker, floorplan, design, sizes, core, target):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    for label, data in (("start", floorplan), ("placed", design)):
        if data is None:
            continue
        macros = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macro_boxes(data, sizes).values())
        cells = cell_area(data, sizes) - macros
        utilization = 100.0 * (cells + macros) / core_area
        if label == "start":
            checker.report("utilization at the start", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                           "%.1f%% (cells %.0f + macros %.0f um2 over %.0f um2), target %.1f%%" % (
                               utilization, cells, macros, core_area, target))
        else:
            print("info:  placed utilization %.1f%% (cells %.0f um2 with repair buffers)" % (utilization, cells))


def check_macros(checker, design, sizes, core, halo, columns, emitter_min):
    boxes = macro_boxes(design, sizes)
    checker.report("twelve macros placed", len(boxes) == 12, "%d found" % len(boxes))
    column_boxes = []
    for label, pattern, orient, target, count in columns:
        names = sorted(name for name in boxes if re.search(pattern, name))
        found = [boxes[name] for name in names]
        orients = {design["components"][name]["orient"] for name in names}
        xs = {round(box[0], 3) for box in found}
        ok = len(names) == count and orients == {orient} and len(xs) == 1 and all(
            target is None or abs(box[0] - target) <= COLUMN_TOLERANCE for box in found)
        plan = "sized by the floorplan" if target is None else "plan %.1f" % target
        checker.report("column %s" % label, ok, "%d macros, x %s (%s), %s" % (
            len(names), ", ".join("%.3f" % x for x in sorted(xs)), plan, "/".join(sorted(orients))))
        stack = sorted(found, key=lambda box: box[1])
        flush = all(abs(upper[1] - lower[3] - STACK_GAP) < 1e-3 for lower, upper in zip(stack, stack[1:]))
        checker.report("column %s stacked %.3f um apart" % (label, STACK_GAP), bool(stack) and flush, "y %s" % ", ".join(
            "%.3f" % box[1] for box in stack))
        if stack:
            bottom = stack[0][1] - core[1]
            top = core[3] - stack[-1][3]
            checker.report("column %s end channels" % label, bottom >= MIN_CHANNEL and top >= MIN_CHANNEL,
                           "%.2f um south, %.2f um north" % (bottom, top))
            column_boxes.append((label, (stack[0][0], stack[0][1], stack[0][2], stack[-1][3])))
    off_grid = []
    for name, box in boxes.items():
        x_sites = (box[0] - core[0]) / SITE_WIDTH
        y_tracks = box[1] / M4_PITCH
        if abs(x_sites - round(x_sites)) > 1e-3 or abs(y_tracks - round(y_tracks)) > 1e-3:
            off_grid.append(name)
    checker.report("macros on sites and M4 tracks", not off_grid, "%d off the grid" % len(off_grid))

    # Keep the columns in the order of the data flow
    column_boxes.sort(key=lambda item: item[1][0])
    order = [label for label, _ in column_boxes]
    checker.report("columns west to east", order == [column[0] for column in columns], ", ".join(order))

    # Keep the emitter column's width
    if emitter_min is not None:
        east_edges = {label: box for label, box in column_boxes}
        west_box = east_edges.get("box store banks 0 and 1")
        east_box = east_edges.get("box store banks 2 and 3")
        width = east_box[0] - west_box[2] if west_box and east_box else float("nan")
        checker.report("emitter column at least %.1f um" % emitter_min, width >= emitter_min - 1e-3, "%.2f um" % width)

    # Narrow gaps between columns must carry a hard blockage
    missing = []
    for (_, west), (label, east) in zip(column_boxes, column_boxes[1:]):
        gap = east[0] - west[2]
        if 0 < gap < NARROW_GAP:
            covered = any(b[0] <= west[2] + 1e-3 and b[2] >= east[0] - 1e-3 for b in design["blockages"])
            if not covered:
                missing.append(label)
    checker.report("narrow gaps blocked", not missing, "unblocked west of %s" % missing if missing else
                   "%d placement blockages" % len(design["blockages"]))

    # No standard cell inside a macro's halo
    intruders = []
    for name, entry in design["components"].items():
        if entry["master"].startswith("fakeram") or not entry["placed"]:
            continue
        width, height = sizes[entry["master"]]
        cell = (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)
        for box in boxes.values():
            if (cell[0] < box[2] + halo[0] - 1e-3 and cell[2] > box[0] - halo[0] + 1e-3 and
                    cell[1] < box[3] + halo[1] - 1e-3 and cell[3] > box[1] - halo[1] + 1e-3):
                intruders.append(name)
                break
    checker.report("macro keep-outs clear", not intruders, "%d cells inside a %.2f x %.2f um halo%s" % (
        len(intruders), halo[0], halo[1], (": " + ", ".join(intruders[:3])) if intruders else ""))


def read_lef_bands(directory, master):
    """Pin buses of a macro with at least D512_DENSE_BAND pins: name, count, lowest and highest y in um."""
    spans = {}
    for path in glob.glob(os.path.join(directory, "*.lef")):
        inside = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                inside = words[1] == master
            elif inside and len(words) >= 2 and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif inside and pin and len(words) >= 5 and words[0] == "RECT":
                low, high = float(words[2]), float(words[4])
                count, bus_low, bus_high = spans.get(pin, (0, low, high))
                spans[pin] = (count + 1, min(low, bus_low), max(high, bus_high))
                pin = None
    return [(bus, count, low, high) for bus, (count, low, high) in sorted(spans.items())
            if count >= D512_DENSE_BAND and bus not in ("VDD", "VSS")]


def read_lef_pin_centre(directory, master):
    """Height above the foot of the middle of a macro's lowest signal pin, in um."""
    lowest = None
    for path in glob.glob(os.path.join(directory, "*.lef")):
        inside = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                inside = words[1] == master
            elif inside and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif inside and pin and pin not in ("VDD", "VSS") and len(words) >= 5 and words[0] == "RECT":
                centre = (float(words[2]) + float(words[4])) / 2
                lowest = centre if lowest is None else min(lowest, centre)
                pin = None
    if lowest is None:
        raise SystemExit("floorplan-check: FAIL, no signal pin of %s in %s" % (master, directory))
    return lowest


def check_d512(checker, design, sizes, core, halo, config, lef_dir):
    """Hold the derivative's macros, escape channels and outline to its plan."""
    x0, y0, x1, y1 = design["die"]
    area = (x1 - x0) * (y1 - y0)
    aspect = (x1 - x0) / (y1 - y0)
    checker.report("die within the locked limits", D512_DIE_AREA[0] <= area <= D512_DIE_AREA[1] and
                   D512_ASPECT[0] <= aspect <= D512_ASPECT[1], "%.0f um2, %.2f:1" % (area, aspect))
    target = float(config.get("UTILIZATION_TARGET", "nan"))
    checker.report("settings start at %.0f%%" % D512_UTILIZATION, abs(target - D512_UTILIZATION) < 1e-6,
                   "UTILIZATION_TARGET %s" % config.get("UTILIZATION_TARGET"))

    boxes = macro_boxes(design, sizes)
    checker.report("three macros placed", len(boxes) == 3, "%d found" % len(boxes))
    found = {}
    for label, pattern, master, orient in D512_MACROS:
        names = [name for name in boxes if re.search(pattern, name)]
        entry = design["components"][names[0]] if len(names) == 1 else None
        ok = entry is not None and entry["master"] == master and entry["orient"] == orient
        checker.report("macro %s" % label, ok, "%s, %s" % (
            ", ".join(names) or "none", "%s %s" % (entry["master"], entry["orient"]) if entry else "not placed"))
        if ok:
            found[label] = (names[0], boxes[names[0]])
    if len(found) != len(D512_MACROS):
        return

    # Stack the buffers in one column west of the centre, B below A
    lower, upper = found["buffer B"][1], found["buffer A"][1]
    # The lower buffer may stand up to one M4 pitch higher, to put its turned pins on tracks.
    gap = upper[1] - lower[3]
    stacked = abs(lower[0] - upper[0]) < 1e-3 and STACK_GAP - M4_PITCH - 1e-3 <= gap <= STACK_GAP + 1e-3
    checker.report("buffers stacked %.3f um apart" % STACK_GAP, stacked, "x %.3f and %.3f, y %.3f and %.3f, gap %.3f um" % (
        lower[0], upper[0], lower[1], upper[1], gap))
    middle = (x0 + x1) / 2
    checker.report("buffer column west of the centre", lower[2] < middle, "east edge %.2f um, centre %.2f um" % (
        lower[2], middle))
    bottom, top = lower[1] - core[1], core[3] - upper[3]
    checker.report("buffer column end channels", bottom >= D512_MIN_CHANNEL and top >= D512_MIN_CHANNEL,
                   "%.2f um south, %.2f um north, at least %.1f" % (bottom, top, D512_MIN_CHANNEL))

    # Keep the box store at the east edge, clear of the node output field
    box = found["box store"][1]
    field = float(config.get("NODE_FIELD_WIDTH", "nan"))
    gap = core[2] - box[2]
    checker.report("box store at the east edge", field <= gap <= field + 0.5, "%.2f um from the core's east edge, field %.1f um" % (
        gap, field))
    # A macro turned upside down has its pins at its height less their height above the foot.
    off_grid = []
    for name, box in boxes.items():
        entry = design["components"][name]
        centre = read_lef_pin_centre(lef_dir, entry["master"])
        pin = box[1] + (box[3] - box[1] - centre if entry["orient"] in ("S", "FS") else centre)
        tracks = (pin - M4_OFFSET) / M4_PITCH
        sites = (box[0] - core[0]) / SITE_WIDTH
        if abs(sites - round(sites)) > 1e-3 or abs(tracks - round(tracks)) > 1e-3:
            off_grid.append(name)
    checker.report("macros on sites and pins on M4 tracks", not off_grid, "%d off the grid%s" % (
        len(off_grid), ": " + ", ".join(off_grid) if off_grid else ""))

    # Keep cells out of the halos and out of each band's escape channel
    cells = []
    for name, entry in design["components"].items():
        if entry["master"].startswith("fakeram") or not entry["placed"] or SKIPPED_MASTERS.match(entry["master"]):
            continue
        width, height = sizes[entry["master"]]
        cells.append((name, (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)))

    def inside(cell, area):
        return cell[0] < area[2] - 1e-3 and cell[2] > area[0] + 1e-3 and cell[1] < area[3] - 1e-3 and cell[3] > area[1] + 1e-3

    intruders = [name for name, cell in cells if any(inside(cell, (b[0] - halo[0], b[1] - halo[1], b[2] + halo[0], b[3] + halo[1]))
                                                     for b in boxes.values())]
    checker.report("macro keep-outs clear", not intruders, "%d cells inside a %.2f x %.2f um halo%s" % (
        len(intruders), halo[0], halo[1], (": " + ", ".join(intruders[:3])) if intruders else ""))
    bands = read_lef_bands(lef_dir, "fakeram7_64x256")
    checker.report("buffer pin bands read", len(bands) == 2, ", ".join("%s %d pins" % (bus, count) for bus, count, _, _ in bands))
    for label in ("buffer B", "buffer A"):
        name, box = found[label]
        height = box[3] - box[1]
        flipped = design["components"][name]["orient"] in ("S", "FS")
        for bus, count, low, high in bands:
            if flipped:
                low, high = height - high, height - low
            channel = (box[2], box[1] + low, box[2] + count * M5_PITCH, box[1] + high)
            present = [cell_name for cell_name, cell in cells if inside(cell, channel)]
            blocked = any(b[0] <= channel[0] + 1e-3 and b[2] >= channel[2] - 1e-3 and b[1] <= channel[1] + 1e-3
                          and b[3] >= channel[3] - 1e-3 for b in design["blockages"])
            checker.report("escape channel %s %s" % (label, bus), blocked and not present,
                           "x %.2f to %.2f, y %.2f to %.2f, %s, %d cells%s" % (
                               channel[0], channel[2], channel[1], channel[3], "blocked" if blocked else "no blockage",
                               len(present), (": " + ", ".join(present[:3])) if present else ""))


def check_pins(checker, design):
    x0, y0, x1, y1 = design["die"]
    pins = {name: entry for name, entry in design["pins"].items() if entry["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, entry in pins.items() if entry["x"] is None]
    checker.report("every pin placed", not unplaced and bool(pins), "%d pins, %d unplaced" % (len(pins), len(unplaced)))
    for pattern, side, layers in PIN_FIELDS:
        names = [name for name in pins if re.match(pattern, name) and pins[name]["x"] is not None]
        wrong = []
        for name in names:
            entry = pins[name]
            near = {"west": abs(entry["x"] - x0) < 1.0, "east": abs(entry["x"] - x1) < 1.0,
                    "south": abs(entry["y"] - y0) < 1.0}[side]
            if not near or entry["layer"] not in layers:
                wrong.append(name)
        checker.report("pins %s on the %s edge" % (pattern.split("|")[0].rstrip("_$"), side), bool(names) and not wrong,
                       "%d pins on %s%s" % (len(names), "/".join(sorted(layers)),
                                            ", wrong: " + " ".join(wrong[:4]) if wrong else ""))
    clock = pins.get("core_clk")
    middle = (x0 + x1) / 2
    checker.report("core_clk at the middle of the south edge", bool(clock) and abs(clock["x"] - middle) < 0.05 * (x1 - x0),
                   "x %.2f um, middle %.2f um" % (clock["x"] if clock else float("nan"), middle))
    high = sorted({entry["layer"] for entry in pins.values()} - {"M2", "M3", "M4", "M5", "M6", "M7"})
    high += sorted(design["routed_layers"] & {"M8", "M9", "Pad"})
    checker.report("signals on M7 and below", not high, "layers above M7: %s" % (high or "none"))


def check_chains(checker, design):
    components = design["components"]
    pins_of = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pins_of.setdefault(inst, {})[pin] = net
    port_net = {name: entry["net"] for name, entry in design["pins"].items()}
    input_ports = {entry["net"]: name for name, entry in design["pins"].items() if entry["direction"] == "INPUT"}

    def driver_input(net):
        """Step a clock net back to the input of the cell that drives it."""
        if net in input_ports:
            return None, input_ports[net]
        for inst, pin in design["nets"].get(net, []):
            master = components.get(inst, {}).get("master", "")
            if master.startswith("ICG") and pin == "GCLK":
                return pins_of[inst].get("CLK"), None
            if PASS_THROUGH.match(master) and pin == "Y":
                return pins_of[inst].get("A"), None
        return None, None

    def clock_root(inst):
        net = pins_of.get(inst, {}).get("CLK")
        for _ in range(32):
            if net is None:
                return None
            net, port = driver_input(net)
            if port:
                return port
        return None

    def next_stage(net):
        """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = components.get(inst, {}).get("master", "")
                if master.startswith("SDF") and pin == "SI":
                    found.append((inst, "SI"))
                elif PASS_THROUGH.match(master) and pin == "A":
                    queue.append(pins_of[inst].get("Y"))
        return found

    fractional = sorted({entry["master"] for entry in components.values() if re.search(r"x\d*p\d", entry["master"])})
    checker.report("no fractional-drive cells placed", not fractional, "%d masters%s" % (
        len(fractional), (": " + " ".join(fractional[:4])) if fractional else ""))

    flops = {name for name, entry in components.items() if entry["master"].startswith("SDF")}
    plain = [name for name, entry in components.items() if re.match(r"^(DFF|DHL|DLL)", entry["master"])
             and not (SPARES and SPARES.search(name))]
    checker.report("every register a scan flop", bool(flops) and not plain, "%d scan flops, %d without scan%s" % (
        len(flops), len(plain), (": " + " ".join(plain[:3])) if plain else ""))

    lengths = {}
    visited = set()
    faults = []
    for chain in range(16):
        start = port_net.get("scan_in[%d]" % chain)
        if start is None:
            faults.append("scan_in[%d] has no net" % chain)
            continue
        stages, domains, net, end = [], set(), start, None
        for _ in range(len(flops) + 1):
            reached = next_stage(net)
            if len(reached) != 1:
                faults.append("chain %d branches or stops after %d stages" % (chain, len(stages)))
                break
            inst, pin = reached[0]
            if inst == "PIN":
                end = pin
                break
            if inst in visited:
                faults.append("chain %d loops at %s" % (chain, inst))
                break
            visited.add(inst)
            stages.append(inst)
            domains.add(clock_root(inst))
            net = pins_of[inst].get("QN")
        if end != "scan_out[%d]" % chain:
            faults.append("chain %d ends at %s" % (chain, end))
            continue
        if len(domains) != 1:
            faults.append("chain %d mixes clocks %s" % (chain, sorted(str(d) for d in domains)))
            continue
        if "first_stage" in stages[-1]:
            faults.append("chain %d ends on the synchronizer stage %s" % (chain, stages[-1]))
        lengths.setdefault(domains.pop(), []).append(len(stages))
    missed = len(flops - visited)
    if missed:
        faults.append("%d scan flops on no chain" % missed)
    counts = {domain: len(values) for domain, values in lengths.items()}
    checker.report("chains 15 on core_clk and 1 on fab_clk", counts == CHAINS and not faults,
                   "%s%s" % (counts, ("; " + "; ".join(faults[:4])) if faults else ""))
    balanced = all(max(values) - min(values) <= 1 for values in lengths.values()) and bool(lengths)
    checker.report("chains balanced within each clock", balanced, ", ".join(
        "%s %d to %d" % (domain, min(values), max(values)) for domain, values in sorted(lengths.items())))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan targets.")
    parser.add_argument("placed_def")
    parser.add_argument("--config", required=True, action="append",
                        help="flow settings, read in order, so that a later file overrides an earlier one")
    parser.add_argument("--plan", choices=("block", "compact", "d512"), default="block",
                        help="the released block's columns at planned x, the compact derivative's sized columns, "
                             "or the derivative bvhb_512's three macros and escape channels")
    parser.add_argument("--floorplan", help="DEF written after the floorplan, for the starting utilization")
    parser.add_argument("--lef-dir", default=PLATFORM_LEF_DIR)
    parser.add_argument("--utilization-target", type=float,
                        help="starting utilization in percent, in place of the settings' UTILIZATION_TARGET")
    parser.add_argument("--spares", metavar="PATTERN",
                        help="regular expression on the names of spare cells, whose plain flip-flops stay out of scan")
    args = parser.parse_args()
    global SPARES
    SPARES = re.compile(args.spares) if args.spares else None

    checker = Checker()
    try:
        config = {}
        for path in args.config:
            config.update(read_config(path))
        sizes = read_lef_sizes(args.lef_dir)
        print("check: reading %s" % args.placed_def)
        design = read_def(args.placed_def)
        floorplan = None
        if args.floorplan:
            print("check: reading %s" % args.floorplan)
            floorplan = read_def(args.floorplan)
        die, core = check_settings(checker, config)
        check_outline(checker, design, die, core)
        if floorplan is None:
            checker.report("utilization at the start", False, "no floorplan DEF given")
        check_utilization(checker, floorplan, design, sizes, core, args.utilization_target
                          if args.utilization_target is not None else float(config.get("UTILIZATION_TARGET", "nan")))
        halo = (float(config.get("MACRO_ROWS_HALO_X", "0")), float(config.get("MACRO_ROWS_HALO_Y", "0")))
        if args.plan == "d512":
            check_d512(checker, design, sizes, core, halo, config, args.lef_dir)
        elif args.plan == "compact":
            check_macros(checker, design, sizes, core, halo, COMPACT_COLUMNS, float(config["EMITTER_MIN_WIDTH"]))
        else:
            check_macros(checker, design, sizes, core, halo, COLUMNS, None)
        check_pins(checker, design)
        check_chains(checker, design)
    except (OSError, ValueError, KeyError, IndexError) as error:
        checker.report("inputs readable", False, "%s: %s" % (type(error).__name__, error))
    print("floorplan-check: %d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
