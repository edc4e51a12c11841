#!/usr/bin/env python3
# Kit update generator
import argparse
import collections
import gzip
import importlib.util
import os
import re
import sys

CHANGED_LAYERS = ("M1", "M2", "M3", "M4", "M5")
SCALE = 1.10
KIT_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>SL|L|R|SRAM)$")
DRIVE = re.compile(r"x(?P<drive>\d*p\d+|\d+)(?P<suffix>f|DC)?$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
LIBERTY_NAME = re.compile(r"^asap7sc7p5t_\w+_(LVT|RVT|SLVT|SRAM)_(SS|TT|FF)_nldm_\w+\.lib(\.gz)?$")


class KitError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise KitError(f"cannot read {path}: {error}")


def scaled(value):
    return value * SCALE


# Technology LEF
LEF_LAYER = re.compile(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
LEF_CAPACITANCE = re.compile(r"^(\s*CAPACITANCE\s+CPERSQDIST\s+)(\S+)(\s*;)", re.M)
LEF_EDGE = re.compile(r"^(\s*EDGECAPACITANCE\s+)(\S+)(\s*;)", re.M)
LEF_ANY_CAPACITANCE = re.compile(r"^\s*(CAPACITANCE|EDGECAPACITANCE)\b", re.M)


def raise_lef(text):
    layers = {match.group(1): match for match in LEF_LAYER.finditer(text)}
    for name in CHANGED_LAYERS:
        if name not in layers:
            raise KitError(f"tech LEF: no layer {name}")
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", layers[name].group(2), re.M):
            raise KitError(f"tech LEF: layer {name} is not a routing layer")

    # Check that capacitance is given on all of M1 to M5 or on none
    statements = {}
    for name in CHANGED_LAYERS:
        body = layers[name].group(2)
        found = {"CPERSQDIST": LEF_CAPACITANCE.findall(body), "EDGECAPACITANCE": LEF_EDGE.findall(body)}
        if len(LEF_ANY_CAPACITANCE.findall(body)) != len(found["CPERSQDIST"]) + len(found["EDGECAPACITANCE"]):
            raise KitError(f"tech LEF: unparsed capacitance statement on {name}")
        statements[name] = found
    for kind in ("CPERSQDIST", "EDGECAPACITANCE"):
        holding = [name for name in CHANGED_LAYERS if statements[name][kind]]
        if holding and len(holding) != len(CHANGED_LAYERS):
            missing = [name for name in CHANGED_LAYERS if not statements[name][kind]]
            label = "CAPACITANCE CPERSQDIST" if kind == "CPERSQDIST" else "EDGECAPACITANCE"
            raise KitError(f"tech LEF: no {label} for {', '.join(missing)}, while {', '.join(holding)} have one")

    changes = []
    if not any(statements[name][kind] for name in CHANGED_LAYERS for kind in statements[name]):
        changes.append(("tech LEF", "M1-M5", "no CAPACITANCE or EDGECAPACITANCE statement", "copied unchanged"))
        return text, changes

    # Raise each value inside the layer's own block
    pieces = []
    position = 0
    for name in CHANGED_LAYERS:
        match = layers[name]
        body = match.group(2)

        def replace(found, label):
            try:
                old = float(found.group(2))
            except ValueError:
                raise KitError(f"tech LEF: {label} value {found.group(2)!r} on {name} is not a number")
            new = scaled(old)
            changes.append(("tech LEF", name, f"{label} {old:g}", f"{new:.6g}"))
            return f"{found.group(1)}{new:.6g}{found.group(3)}"

        body = LEF_CAPACITANCE.sub(lambda found: replace(found, "CPERSQDIST"), body)
        body = LEF_EDGE.sub(lambda found: replace(found, "EDGECAPACITANCE"), body)
        pieces.append(text[position:match.start(2)])
        pieces.append(body)
        position = match.end(2)
    pieces.append(text[position:])
    return "".join(pieces), changes


# Flow RC settings
SETRC_LINE = re.compile(r"^(?P<head>\s*(?P<command>set_layer_rc|set_wire_rc)\s+(?P<target>-layer\s+\S+|-via\s+\S+|-signal|-clock)\b.*?-capacitance\s+)(?P<value>\S+)(?P<tail>.*)$")


def raise_setrc(text):
    changes = []
    seen = collections.Counter()
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#") or "-capacitance" not in line:
            lines.append(line)
            continue
        match = SETRC_LINE.match(line)
        if match is None:
            raise KitError(f"setRC.tcl line {number}: unparsed capacitance setting: {stripped}")
        target = match.group("target").split()[-1]
        if target.startswith("-"):
            target = target[1:]
        try:
            old = float(match.group("value"))
        except ValueError:
            raise KitError(f"setRC.tcl line {number}: capacitance {match.group('value')!r} is not a number")
        seen[target] += 1
        if target in CHANGED_LAYERS or target in ("signal", "clock"):
            new = scaled(old)
            changes.append(("setRC.tcl", target, f"{old:.5E}", f"{new:.5E}"))
            line = f"{match.group('head')}{new:.5E}{match.group('tail')}"
        lines.append(line)
    for target in CHANGED_LAYERS + ("signal", "clock"):
        if seen[target] != 1:
            raise KitError(f"setRC.tcl: {seen[target]} capacitance settings for {target}, expected 1")
    return "\n".join(lines) + "\n", changes


# Extraction rules
RCX_TABLE = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER)\b(.*)$")
RCX_DIST = re.compile(r"^DIST\s+count\s+(\d+)\s+width\s+(\S+)\s*$")


def raise_rcx(text):
    lines = text.splitlines()
    output = []
    tables = collections.Counter()
    samples = {}
    table = None
    index = 0
    while index < len(lines):
        line = lines[index]
        output.append(line)
        header = RCX_TABLE.match(line.strip())
        if header:
            table = (int(header.group(1)), header.group(2), header.group(3).strip())
            index += 1
            continue
        dist = RCX_DIST.match(line.strip())
        if dist:
            if table is None:
                raise KitError(f"rcx rules line {index + 1}: DIST without a Metal header")
            count = int(dist.group(1))
            metal, kind, levels = table
            change = metal <= len(CHANGED_LAYERS) and kind != "RESOVER"
            for row in range(count):
                index += 1
                if index >= len(lines):
                    raise KitError(f"rcx rules: Metal {metal} {kind} {levels} ends before its {count} rows")
                words = lines[index].split()
                try:
                    values = [float(word) for word in words]
                except ValueError:
                    raise KitError(f"rcx rules line {index + 1}: unparsed row {lines[index].strip()!r}")
                if len(values) != 4:
                    raise KitError(f"rcx rules line {index + 1}: {len(values)} numbers, expected 4")
                if change:
                    # Coupling and fringe capacitance, not the distance or resistance
                    words[1] = f"{scaled(values[1]):.6g}" if values[1] else words[1]
                    words[2] = f"{scaled(values[2]):.6g}" if values[2] else words[2]
                    if metal not in samples and kind == "OVER" and levels == "0" and values[1]:
                        samples[metal] = (values, words)
                    tables[metal] += 1
                output.append(" ".join(words) if change else lines[index])
            index += 1
            if index >= len(lines) or lines[index].strip() != "END DIST":
                raise KitError(f"rcx rules line {index + 1}: Metal {metal} {kind} {levels} has more than {count} rows")
            output.append(lines[index])
        index += 1

    changes = []
    for metal in range(1, len(CHANGED_LAYERS) + 1):
        name = CHANGED_LAYERS[metal - 1]
        if tables[metal] == 0:
            raise KitError(f"rcx rules: no capacitance rows for Metal {metal} ({name})")
        if metal not in samples:
            raise KitError(f"rcx rules: no OVER 0 table with coupling for Metal {metal} ({name})")
        values, words = samples[metal]
        changes.append(("rcx rules", name,
                        f"OVER 0 at {values[0]:g} um: coupling {values[1]:g}, fringe {values[2]:g}",
                        f"coupling {words[1]}, fringe {words[2]} ({tables[metal]} rows raised)"))
    return "\n".join(output) + "\n", changes


# Banned cells
def parse_drive(base):
    match = DRIVE.search(base)
    if match is None:
        return None
    text = match.group("drive")
    value = float(text.replace("p", "."))
    family = base[:match.start()] + "x#" + (match.group("suffix") or "")
    return value, "p" in text, family


def read_liberty_cells(library_dir):
    files = sorted(name for name in os.listdir(library_dir) if LIBERTY_NAME.match(name))
    if not files:
        raise KitError(f"no ASAP7 Liberty files in {library_dir}")
    cells = {}
    for name in files:
        text = read_text(os.path.join(library_dir, name))
        headers = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
        if not headers:
            raise KitError(f"{name}: no cell found")
        for number, header in enumerate(headers):
            end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
            pins = tuple(sorted(re.findall(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", text[header.start():end], re.M)))
            if not pins:
                raise KitError(f"{name}: cell {header.group(1)} has no pins")
            if header.group(1) in cells and cells[header.group(1)] != pins:
                raise KitError(f"{name}: cell {header.group(1)} has other pins than in an earlier file")
            cells[header.group(1)] = pins
    return files, cells


def load_name_check(script_dir):
    path = os.path.join(script_dir, "count_banned_cells.py")
    spec = importlib.util.spec_from_file_location("count_banned_cells", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.classify


def ban(cells, physical):
    classes = {}
    families = collections.defaultdict(list)
    for cell in sorted(cells):
        match = KIT_CELL.match(cell)
        if match is None:
            raise KitError(f"Liberty cell {cell} is not named as an ASAP7 cell")
        base, vt = match.group("base"), match.group("vt")
        drive = parse_drive(base)
        if drive is None:
            raise KitError(f"Liberty cell {cell} has no drive strength in its name")
        value, fractional, family = drive
        found = []
        if vt == "SL" and SEQUENTIAL.match(base):
            found.append("slvt_sequential")
        if fractional:
            found.append("fractional_drive")
        classes[cell] = found
        families[(family, vt)].append((value, cell))
    for cell in physical:
        if cell not in classes and not PHYSICAL_ONLY.match(KIT_CELL.match(cell).group("base")):
            raise KitError(f"LEF cell {cell} has no Liberty view and is not fill, tap or decap")

    # Choose the nearest allowed cell of the same family and pins
    replacements = {}
    for cell, found in classes.items():
        if not found:
            continue
        base, vt = KIT_CELL.match(cell).group("base"), KIT_CELL.match(cell).group("vt")
        value, _, family = parse_drive(base)
        target_vt = "L" if "slvt_sequential" in found else vt
        candidates = [(drive, other) for drive, other in families[(family, target_vt)]
                      if not classes[other] and cells[other] == cells[cell]]
        larger = sorted(candidate for candidate in candidates if candidate[0] >= value)
        smaller = sorted(candidate for candidate in candidates if candidate[0] < value)
        replacements[cell] = larger[0][1] if larger else (smaller[-1][1] if smaller else None)
    return classes, replacements


def compact_patterns(banned, known):
    # Group the banned names into globs that match nothing else the kit has
    groups = collections.defaultdict(list)
    for cell in banned:
        base, vt = KIT_CELL.match(cell).group("base"), KIT_CELL.match(cell).group("vt")
        if vt == "SL" and SEQUENTIAL.match(base):
            groups[f"{SEQUENTIAL.match(base).group(1)}*_ASAP7_75t_SL"].append(cell)
        else:
            groups[f"*{DRIVE.search(base).group(0)}_ASAP7_75t_*"].append(cell)
    patterns = []
    covered = set()
    for pattern, cells in sorted(groups.items()):
        expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = {cell for cell in known if expression.match(cell)}
        if matched <= set(banned):
            patterns.append(pattern)
            covered |= matched
        else:
            patterns.extend(sorted(set(cells) - covered))
            covered |= set(cells)
    if covered != set(banned):
        raise KitError("the dont-use patterns do not cover the banned list exactly")
    return patterns


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def make_platform(platform, out, tech_lef_name, files):
    # Link the installed platform, with the generated files in place of their originals
    target = os.path.join(out, "platform")
    os.makedirs(os.path.join(target, "lef"), exist_ok=True)
    for name in os.listdir(platform):
        if name in ("lef", "setRC.tcl", "rcx_patterns.rules"):
            continue
        link = os.path.join(target, name)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.join(platform, name), link)
    for name in os.listdir(os.path.join(platform, "lef")):
        link = os.path.join(target, "lef", name)
        if os.path.lexists(link):
            os.remove(link)
        if name == tech_lef_name:
            continue
        os.symlink(os.path.join(platform, "lef", name), link)
    for relative, text in files.items():
        write(os.path.join(target, relative), text)
    return target


def main():
    parser = argparse.ArgumentParser(description="Write the kit update from the installed ASAP7 platform into a build folder.")
    parser.add_argument("out", help="build folder for the generated kit")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--tech-lef", help="technology LEF in place of the platform's")
    parser.add_argument("--setrc", help="RC settings in place of the platform's setRC.tcl")
    parser.add_argument("--rcx", help="extraction rules in place of the platform's rcx_patterns.rules")
    arguments = parser.parse_args()

    platform = os.path.abspath(arguments.platform)
    out = os.path.abspath(arguments.out)
    repository = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    if out.startswith(platform + os.sep) or out == platform:
        print(f"eco-kit: FAIL, {out} lies in the installed platform")
        return 1
    if not out.startswith(os.path.join(repository, "build") + os.sep) and out.startswith(repository + os.sep):
        print(f"eco-kit: FAIL, {out} lies in the repository outside build/")
        return 1
    tech_lef = arguments.tech_lef or os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    setrc = arguments.setrc or os.path.join(platform, "setRC.tcl")
    rcx = arguments.rcx or os.path.join(platform, "rcx_patterns.rules")
    print(f"eco-kit: platform {platform}")

    try:
        # Raise the capacitance of M1 to M5
        print(f"eco-kit: reading {tech_lef}")
        lef_text, lef_changes = raise_lef(read_text(tech_lef))
        print(f"eco-kit: reading {setrc}")
        setrc_text, setrc_changes = raise_setrc(read_text(setrc))
        print(f"eco-kit: reading {rcx}")
        rcx_text, rcx_changes = raise_rcx(read_text(rcx))

        # Ban cells by name from the Liberty files
        library_dir = os.path.join(platform, "lib", "NLDM")
        files, cells = read_liberty_cells(library_dir)
        print(f"eco-kit: {len(cells)} cells in {len(files)} Liberty files of {library_dir}")
        physical = set()
        for name in os.listdir(os.path.join(platform, "lef")):
            if re.match(r"^asap7sc7p5t_28_(L|R|SL|SRAM)_1x_\w+\.lef$", name):
                physical |= set(re.findall(r"^MACRO\s+(\S+)", read_text(os.path.join(platform, "lef", name)), re.M))
        if not physical:
            raise KitError("no cell LEF found in the platform")
        classes, replacements = ban(cells, physical)
    except KitError as error:
        print(f"eco-kit: {error}")
        print("eco-kit: FAIL, the platform could not be read")
        return 1

    # Hold the list to the names that the netlist count refuses
    classify = load_name_check(os.path.dirname(os.path.abspath(__file__)))
    disagree = [cell for cell in cells
                if bool(classes[cell]) != bool(set(classify(cell)) & {"fractional_drive", "slvt_sequential"})]
    if disagree:
        print(f"eco-kit: FAIL, scripts/count_banned_cells.py judges {len(disagree)} cells otherwise, e.g. {', '.join(disagree[:5])}")
        return 1

    banned = sorted(cell for cell, found in classes.items() if found)
    patterns = compact_patterns(banned, set(cells) | physical)

    # Write the generated files
    os.makedirs(out, exist_ok=True)
    source = f"Generated by scripts/eco_kit.py from {platform}"
    tech_lef_name = os.path.basename(tech_lef)
    raised = [change for change in lef_changes if change[3] != "copied unchanged"]
    lef_note = "M1 to M5 capacitance raised by 10%" if raised else "no capacitance statement, copied unchanged"
    target = make_platform(platform, out, tech_lef_name, {
        os.path.join("lef", tech_lef_name): f"# {source}: {lef_note}\n" + lef_text,
        "setRC.tcl": f"# {source}: M1 to M5, signal and clock capacitance raised by 10%\n" + setrc_text,
        "rcx_patterns.rules": rcx_text,
    })
    write(os.path.join(out, "banned_cells.txt"), f"# {source}/lib/NLDM\n" + "".join(f"{cell}\n" for cell in banned))
    write(os.path.join(out, "dont_use.txt"), f"# {source}/lib/NLDM\n" + "".join(f"{pattern}\n" for pattern in patterns))
    write(os.path.join(out, "replacements.tsv"), "banned\treplacement\tclasses\n" + "".join(
        f"{cell}\t{replacements[cell] or '-'}\t{','.join(classes[cell])}\n" for cell in banned))

    # Report the changes
    print(f"eco-kit: {'file':<10} {'layer':<7} {'old':<48} new")
    for file_name, layer, old, new in lef_changes + setrc_changes + rcx_changes:
        print(f"eco-kit: {file_name:<10} {layer:<7} {old:<48} {new}")
    totals = collections.Counter()
    for cell in banned:
        for name in classes[cell]:
            totals[(name, KIT_CELL.match(cell).group("vt"))] += 1
    print(f"eco-kit: {'class':<18} {'SL':>5} {'L':>5} {'R':>5} {'SRAM':>5}")
    for name in ("slvt_sequential", "fractional_drive"):
        print(f"eco-kit: {name:<18} " + " ".join(f"{totals[(name, vt)]:>5}" for vt in ("SL", "L", "R", "SRAM")))
    both = sum(1 for cell in banned if len(classes[cell]) == 2)
    without = sum(1 for cell in banned if replacements[cell] is None)
    print(f"eco-kit: {len(banned)} banned masters ({both} in both classes), {len(patterns)} dont-use patterns, "
          f"{without} with no allowed cell of the same function")
    print(f"eco-kit: wrote {target}, banned_cells.txt, dont_use.txt and replacements.tsv in {out}")
    print("eco-kit: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
