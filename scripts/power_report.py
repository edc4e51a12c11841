#!/usr/bin/env python3
# Power by cell kind and by unit

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal_w", "switching_w", "leakage_w"]
REPORT_FIGURES = ["power_mw", "macro_power_mw"]
GROUP_FIGURES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw"]

KINDS = [
    "flip-flops",
    "clock gates",
    "clock-tree buffers and inverters",
    "other logic",
    "spare cells",
    "fill, decap and tap",
    "macros",
]

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV)")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|cts)")
SPARE_NAME = re.compile(r"^spare_")
TOP_LOGIC_NAME = re.compile(r"^_\d+_$")
ENABLED_FLOP_NAME = re.compile(r"\$_S?DFFE_")

# Units below the top that are split one level further
SUB_UNITS = [
    "u_merge.u_queue_a",
    "u_merge.u_queue_b",
    "u_merge.u_reader",
    "u_merge.u_selector",
    "u_merge.u_realign",
    "u_merge.g_stage",
    "u_emitter.u_stack",
    "u_emitter.u_fetch",
]

# Output pins of the kit's standard cells and of the SRAM macros
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
OUTPUT_PIN_PREFIXES = ("rd_out",)

TOP_LEVEL = "top-level"
SHARED = "shared"
UNASSIGNED = "unassigned"
PHYSICAL = "physical cells"
SPARES = "spare cells"

SELFTEST_FAILURES = [
    ("power_missing_column.tsv", None, None, "missing column"),
    ("power_bad_number.tsv", None, None, "is not a number"),
    ("power_negative.tsv", None, None, "is not a number"),
    ("power_total_mismatch.tsv", None, None, "is not the sum"),
    ("power_duplicate.tsv", None, None, "appears twice"),
    ("power_empty.tsv", None, None, "no instance rows"),
    ("power_no_such_file.tsv", None, None, "cannot read"),
    ("power_good.tsv", "power_report_no_macro.json", None, "has no figure macro_power_mw"),
    ("power_good.tsv", "power_good.json", "power_other_design.def", "without their component"),
]
SELFTEST_KINDS = {"flip-flops": (2, 0.5), "clock gates": (1, 0.02), "clock-tree buffers and inverters": (1, 0.2),
                  "other logic": (2, 0.13), "spare cells": (1, 0.01), "fill, decap and tap": (1, 0.0),
                  "macros": (1, 3.0)}
SELFTEST_GOOD = [
    (None, {"u_key": 3, "unassigned": 2}),
    ("power_good.def", {"u_key": 5}),
]


class InputError(Exception):
    pass


def log(message):
    print(f"power_report: {message}", file=sys.stderr)


def read_number(text, where):
    """A power figure in watts, finite and not negative."""
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value) or value < 0:
        raise InputError(f"{where}: '{text}' is not a number of watts at or above zero")
    return value


def read_instances(path):
    """Rows of the instance power table, with power in mW."""
    try:
        table = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    with table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: missing column {', '.join(missing)} in header {header}")
        position = {column: header.index(column) for column in COLUMNS}
        rows = []
        seen = set()
        for number, line in enumerate(table, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
            instance = fields[position["instance"]]
            if instance in seen:
                raise InputError(f"{path}:{number}: instance {instance} appears twice")
            seen.add(instance)
            row = {"instance": instance, "cell": fields[position["cell"]]}
            for column in PARTS + ["total_w"]:
                row[column[:-2]] = read_number(fields[position[column]], f"{path}:{number} {column}") * 1e3
            parts = sum(row[column[:-2]] for column in PARTS)
            if not math.isclose(parts, row["total"], rel_tol=1e-6, abs_tol=1e-12):
                raise InputError(f"{path}:{number}: total_w of {instance} is not the sum of its parts")
            rows.append(row)
    if not rows:
        raise InputError(f"{path}: no instance rows")
    return rows


def read_report(path):
    """Sign-off's power figures in mW."""
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})") from None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures table")
    values = {}
    for name in REPORT_FIGURES + GROUP_FIGURES:
        if name not in figures:
            if name in GROUP_FIGURES:
                continue
            raise InputError(f"{path}: has no figure {name}")
        value = figures[name]
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise InputError(f"{path}: figure {name} is not a number")
        values[name] = float(value)
    return values


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith(OUTPUT_PIN_PREFIXES)


def read_def_nets(path):
    """Components, the connections and use of every net, and the nets on each instance."""
    try:
        layout = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    components = {}
    nets = {}
    uses = {}
    section = None
    net = None
    reading = False
    with layout:
        for line in layout:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-":
                    components[fields[1].replace("\\", "")] = fields[2]
                continue
            if section != "NETS":
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                nets[net] = []
                uses[net] = "SIGNAL"
                reading = True
            if net is None:
                continue
            if reading:
                head = text.split("+", 1)[0]
                for match in connection.finditer(head):
                    nets[net].append((match.group(1).replace("\\", ""), match.group(2)))
                if "+" in text or text.endswith(";"):
                    reading = False
            use = re.search(r"\+ USE (\w+)", text)
            if use:
                uses[net] = use.group(1)
    if not components or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    pins = collections.defaultdict(list)
    for name, members in nets.items():
        for instance, pin in members:
            if instance != "PIN":
                pins[instance].append((pin, name))
    return {"components": components, "nets": nets, "uses": uses, "pins": pins}


def path_unit(path):
    """Unit of a hierarchical instance path."""
    for unit in SUB_UNITS:
        if path == unit or path.startswith(unit + ".") or path.startswith(unit + "["):
            return unit
    return path.split(".", 1)[0]


def name_unit(row):
    """Unit given by the instance name, or None for a cell that the flow inserted."""
    instance = row["instance"]
    if PHYSICAL_CELL.match(row["cell"]) or instance.startswith(("FILLER_", "TAP_", "PHY_")):
        return PHYSICAL
    if SPARE_NAME.match(instance):
        return SPARES
    if "." in instance:
        return path_unit(instance.rsplit(".", 1)[0])
    if TOP_LOGIC_NAME.match(instance):
        return TOP_LEVEL
    return None


def parent_unit(unit):
    """The unit that a split unit belongs to, or the unit itself."""
    return unit.split(".", 1)[0]


def common_unit(found):
    """One unit for a set of load units: the unit, their common parent, or shared."""
    if len(found) == 1:
        return next(iter(found))
    parents = {parent_unit(unit) for unit in found}
    if len(parents) == 1 and not parents & {TOP_LEVEL, SHARED, PHYSICAL, SPARES}:
        return parents.pop()
    return SHARED


def connectivity_units(rows, units, layout):
    """Units of inserted cells, and of logic named only by a split unit's parent, from their loads.

    An inserted cell takes the unit of its loads, or their common parent, and the unit of its
    driver when it drives only ports. Logic named by u_merge or u_emitter alone moves to one of
    their units when all its loads lie in that unit. Chains of such cells are followed to their end.
    """
    nets = layout["nets"]
    pins = layout["pins"]
    parents = {parent_unit(unit) for unit in SUB_UNITS}
    cycle = object()
    resolved = {}

    def neighbours(instance, trail, loads):
        found = set()
        for pin, net in pins.get(instance, []):
            if is_output(pin) != loads:
                continue
            for other, other_pin in nets[net]:
                if other == instance:
                    continue
                if other == "PIN":
                    if loads:
                        found.add("port")
                elif is_output(other_pin) != loads:
                    found.add(resolve(other, trail))
        found.discard(cycle)
        return found

    def resolve(instance, trail):
        unit = units.get(instance)
        named = unit is not None
        if named and (unit not in parents or instance not in refinable):
            return unit
        if instance in resolved:
            return resolved[instance]
        if instance in trail:
            return cycle
        trail = trail | {instance}
        found = neighbours(instance, trail, True)
        if named:
            found.discard("port")
            inside = {load for load in found if parent_unit(load) == unit}
            result = inside.pop() if len(inside) == 1 and inside == found and unit not in found else unit
        else:
            if found == {"port"}:
                found = neighbours(instance, trail, False)
            found.discard("port")
            result = common_unit(found) if found else SHARED
        resolved[instance] = result
        return result

    refinable = {row["instance"] for row in rows
                 if units[row["instance"]] in parents and row["instance"].count(".") == 1
                 and not SEQUENTIAL_CELL.match(row["cell"])}
    sys.setrecursionlimit(max(10000, 4 * len(rows)))
    for row in rows:
        if units[row["instance"]] is None or row["instance"] in refinable:
            resolve(row["instance"], frozenset())
    return resolved


def clock_drivers(layout):
    """Instances whose output drives a clock net."""
    nets = layout["nets"]
    drivers = set()
    for net, use in layout["uses"].items():
        if use != "CLOCK":
            continue
        for instance, pin in nets[net]:
            if instance != "PIN" and is_output(pin):
                drivers.add(instance)
    return drivers


def cell_kind(row, clock_tree):
    cell = row["cell"]
    if SPARE_NAME.match(row["instance"]):
        return "spare cells"
    if not STANDARD_CELL.search(cell):
        return "macros"
    if PHYSICAL_CELL.match(cell):
        return "fill, decap and tap"
    if SEQUENTIAL_CELL.match(cell):
        return "flip-flops"
    if CLOCK_GATE_CELL.match(cell):
        return "clock gates"
    if BUFFER_CELL.match(cell) and clock_tree(row["instance"]):
        return "clock-tree buffers and inverters"
    return "other logic"


def new_sum():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}


def add(total, row):
    total["cells"] += 1
    for part in ("internal", "switching", "leakage", "total"):
        total[part] += row[part]


def summarize(rows, layout):
    """Sums by kind, by unit, by unit and kind, and the flip-flops by unit."""
    if layout is not None:
        tree = clock_drivers(layout)
        clock_tree = tree.__contains__
    else:
        clock_tree = lambda instance: bool(CLOCK_TREE_NAME.match(instance))

    units = {row["instance"]: name_unit(row) for row in rows}
    by_connectivity = {}
    if layout is not None:
        by_connectivity = connectivity_units(rows, units, layout)

    kinds = collections.OrderedDict((kind, new_sum()) for kind in KINDS)
    unit_sums = collections.defaultdict(new_sum)
    unit_kinds = collections.defaultdict(new_sum)
    unit_connected = collections.Counter()
    flops = collections.defaultdict(lambda: {"flops": 0, "enabled": 0, "total": 0.0, "enabled_total": 0.0})
    spare_flops = 0.0
    total = new_sum()
    for row in rows:
        kind = cell_kind(row, clock_tree)
        unit = units[row["instance"]]
        if row["instance"] in by_connectivity:
            if by_connectivity[row["instance"]] != unit:
                unit_connected[by_connectivity[row["instance"]]] += 1
            unit = by_connectivity[row["instance"]]
        elif unit is None:
            unit = UNASSIGNED
        add(total, row)
        add(kinds[kind], row)
        if kind == "spare cells" and SEQUENTIAL_CELL.match(row["cell"]):
            spare_flops += row["total"]
        add(unit_sums[unit], row)
        add(unit_kinds[(unit, kind)], row)
        if kind == "flip-flops":
            entry = flops[unit]
            entry["flops"] += 1
            entry["total"] += row["total"]
            if ENABLED_FLOP_NAME.search(row["instance"]):
                entry["enabled"] += 1
                entry["enabled_total"] += row["total"]
    return {
        "total": total,
        "kinds": kinds,
        "units": dict(unit_sums),
        "unit_kinds": dict(unit_kinds),
        "unit_connected": dict(unit_connected),
        "flops": dict(flops),
        "spare_flops": spare_flops,
        "clock_tree_method": "drivers of clock nets in the DEF" if layout is not None else "instance names clkbuf_* and cts*",
        "unit_method": ("instance names, then the loads in the DEF of inserted cells and of logic named by "
                        "u_merge or u_emitter alone" if layout is not None
                        else "instance names, inserted cells unassigned"),
    }


def format_table(header, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = []
    for index, line in enumerate([header] + rows):
        cells = []
        for cell, width, align in zip(line, widths, aligns):
            cells.append(str(cell).ljust(width) if align == "l" else str(cell).rjust(width))
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def sum_row(name, entry, logic, share=True):
    percent = f"{100 * entry['total'] / logic:.1f}" if share and logic > 0 else ""
    return [name, entry["cells"], mw(entry["internal"]), mw(entry["switching"]), mw(entry["leakage"]),
            mw(entry["total"]), percent]


def logic_sum(summary):
    """Sum of every kind but the macros."""
    logic = new_sum()
    for kind, entry in summary["kinds"].items():
        if kind != "macros":
            for part in logic:
                logic[part] += entry[part]
    return logic


def render(summary, figures, source):
    total = summary["total"]
    macro_rows = summary["kinds"]["macros"]["total"]
    logic = total["total"] - macro_rows
    header = ["", "cells", "internal", "switching", "leakage", "total", "% of logic"]
    aligns = ["l", "r", "r", "r", "r", "r", "r"]
    out = [f"Power of {source}, mW"]

    # Sign-off figures against the table
    out.append("")
    out.append("Totals")
    lines = [["instance rows, all cells", mw(total["total"])],
             ["instance rows, macros", mw(macro_rows)],
             ["instance rows, logic (all but macros)", mw(logic)]]
    if figures is not None:
        fixed = figures["macro_power_mw"] - macro_rows
        lines += [["sign-off power_mw", mw(figures["power_mw"])],
                  ["sign-off macro_power_mw", mw(figures["macro_power_mw"])],
                  ["macro_power_mw less the macro rows (fixed IR-model figures)", mw(fixed)],
                  ["logic power, power_mw - macro_power_mw (the goal's figure)",
                   mw(figures["power_mw"] - figures["macro_power_mw"])],
                  ["power_mw less the instance rows", mw(figures["power_mw"] - total["total"])]]
        kinds = summary["kinds"]
        groups = {
            "clock_power_mw": ("clock-tree cells and clock gates",
                               kinds["clock-tree buffers and inverters"]["total"] + kinds["clock gates"]["total"]),
            "sequential_power_mw": ("flip-flops, spare flip-flops included",
                                    kinds["flip-flops"]["total"] + summary["spare_flops"]),
            "combinational_power_mw": ("other logic", kinds["other logic"]["total"]),
        }
        for name, (label, value) in groups.items():
            if name in figures:
                lines += [[f"sign-off {name}", mw(figures[name])], [f"instance rows, {label}", mw(value)]]
    out.append(format_table(["figure", "mW"], lines, ["l", "r"]))
    out.append("")
    out.append("The logic power goal is power_mw - macro_power_mw from sign-off. The macros' instance rows carry "
               "only their Liberty power, and macro_power_mw adds the fixed IR-model figure of each macro.")

    # Kinds
    out.append("")
    out.append("By kind")
    rows = [sum_row(kind, entry, logic, kind != "macros") for kind, entry in summary["kinds"].items()]
    rows.append(sum_row("logic, all but macros", logic_sum(summary), logic))
    rows.append(sum_row("all", total, logic, False))
    out.append(format_table(["kind"] + header[1:], rows, aligns))
    out.append(f"Clock-tree cells are found by {summary['clock_tree_method']}.")

    # Units
    out.append("")
    out.append("By unit")
    ordered = sorted(summary["units"].items(), key=lambda item: -item[1]["total"])
    rows = []
    for unit, entry in ordered:
        macros = summary["unit_kinds"].get((unit, "macros"), new_sum())
        unit_logic = entry["total"] - macros["total"]
        rows.append([unit, entry["cells"], summary["unit_connected"].get(unit, 0), mw(entry["internal"]),
                     mw(entry["switching"]), mw(entry["leakage"]), mw(entry["total"]),
                     mw(macros["total"]) if macros["cells"] else "", mw(unit_logic),
                     f"{100 * unit_logic / logic:.1f}" if logic > 0 else ""])
    out.append(format_table(["unit", "cells", "by loads", "internal", "switching", "leakage", "total", "macros",
                             "logic", "% of logic"], rows, ["l"] + ["r"] * 9))
    out.append(f"Units come from {summary['unit_method']}. 'by loads' counts the cells that their "
               f"connections placed in the unit. '{TOP_LEVEL}' is the top module's own logic, and '{SHARED}' "
               f"holds inserted cells whose loads lie in more than one unit.")

    # Kinds inside each unit
    out.append("")
    out.append("By unit and kind")
    rows = []
    for unit, _ in ordered:
        for kind in KINDS:
            entry = summary["unit_kinds"].get((unit, kind))
            if entry is not None:
                rows.append([unit, kind, entry["cells"], mw(entry["internal"]), mw(entry["switching"]),
                             mw(entry["leakage"]), mw(entry["total"])])
    out.append(format_table(["unit", "kind", "cells", "internal", "switching", "leakage", "total"], rows,
                            ["l", "l", "r", "r", "r", "r", "r"]))

    # Flip-flops with a load enable
    out.append("")
    out.append("Flip-flops by unit")
    rows = []
    for unit, entry in sorted(summary["flops"].items(), key=lambda item: -item[1]["total"]):
        rows.append([unit, entry["flops"], mw(entry["total"]), entry["enabled"], mw(entry["enabled_total"])])
    out.append(format_table(["unit", "flip-flops", "mW", "with load enable", "mW"], rows, ["l", "r", "r", "r", "r"]))
    out.append("A flip-flop has a load enable where synthesis named it $_DFFE_ or $_SDFFE_.")
    return "\n".join(out)


def as_records(summary, figures):
    records = []
    for kind, entry in summary["kinds"].items():
        records.append({"table": "kind", "unit": "", "kind": kind, **entry})
    for unit, entry in summary["units"].items():
        records.append({"table": "unit", "unit": unit, "kind": "", **entry})
    for (unit, kind), entry in summary["unit_kinds"].items():
        records.append({"table": "unit_kind", "unit": unit, "kind": kind, **entry})
    return records


def selftest(cases):
    """Run the script on the failing cases, each of which must fail with its message."""
    script = os.path.abspath(__file__)
    passed = 0
    failed = 0
    for table, report, layout, message in SELFTEST_FAILURES:
        command = [sys.executable, script, os.path.join(cases, table)]
        if report is not None:
            command += ["--report", os.path.join(cases, report)]
        if layout is not None:
            command += ["--def", os.path.join(cases, layout)]
        result = subprocess.run(command, capture_output=True, text=True)
        name = layout or report or table
        if result.returncode != 0 and message in result.stderr:
            print(f"power_report selftest: {name} refused ({message})")
            passed += 1
        else:
            print(f"power_report selftest: FAIL, {name} gave exit {result.returncode} without '{message}'")
            print(result.stderr.strip())
            failed += 1

    # Check the sums of a small good table against hand-counted figures
    for layout, expected_units in SELFTEST_GOOD:
        command = [sys.executable, script, os.path.join(cases, "power_good.tsv"), "--report",
                   os.path.join(cases, "power_good.json"), "--json", "-"]
        if layout is not None:
            command += ["--def", os.path.join(cases, layout)]
        result = subprocess.run(command, capture_output=True, text=True)
        good = result.returncode == 0
        if good:
            records = json.loads(result.stdout)["records"]
            kinds = {record["kind"]: record for record in records if record["table"] == "kind"}
            units = {record["unit"]: record["cells"] for record in records if record["table"] == "unit"}
            good = all(kinds[kind]["cells"] == cells and math.isclose(kinds[kind]["total"], power, abs_tol=1e-9)
                       for kind, (cells, power) in SELFTEST_KINDS.items())
            good = good and all(units.get(unit) == cells for unit, cells in expected_units.items())
        name = f"power_good.tsv with {layout}" if layout else "power_good.tsv"
        if good:
            print(f"power_report selftest: {name} summed as counted by hand")
            passed += 1
        else:
            print(f"power_report selftest: FAIL, {name} gave exit {result.returncode} or wrong sums")
            print(result.stderr.strip())
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(
        description="Sum sign-off's instance power table by cell kind and by unit, in mW.",
        epilog="Self-test: scripts/power_report.py --selftest runs the script on the failing cases "
               "tests/cases/power_*, each of which must exit non-zero with its message, and on a good table, "
               "alone and with its DEF, whose sums are known. It exits 1 if any case behaves otherwise.")
    parser.add_argument("instances", nargs="?", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="report.json of the same run, for power_mw and macro_power_mw")
    parser.add_argument("--def", dest="layout", help="routed DEF, to find clock-tree cells and the units of "
                                                     "inserted cells from their connections")
    parser.add_argument("--json", help="also write the sums as JSON to this file ('-' for standard output)")
    parser.add_argument("--tsv", help="also write the sums as a table to this file")
    parser.add_argument("--selftest", action="store_true", help="run the failing cases in tests/cases")
    args = parser.parse_args()

    if args.selftest:
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        return selftest(os.path.join(root, "tests", "cases"))
    if args.instances is None:
        parser.error("give the instance power table")

    try:
        rows = read_instances(args.instances)
        log(f"read {len(rows)} instances from {args.instances}")
        figures = read_report(args.report) if args.report else None
        layout = None
        if args.layout:
            layout = read_def_nets(args.layout)
            log(f"read {len(layout['components'])} components and {len(layout['nets'])} nets from {args.layout}")
            components = layout["components"]
            differ = [row["instance"] for row in rows if components.get(row["instance"]) != row["cell"]]
            if differ or len(components) != len(rows):
                example = f", for example {differ[0]}" if differ else ""
                raise InputError(f"{args.layout}: {len(components)} components against {len(rows)} rows, "
                                 f"{len(differ)} rows without their component and cell{example}")
    except InputError as error:
        log(str(error))
        return 1

    summary = summarize(rows, layout)
    if args.json != "-":
        print(render(summary, figures, args.instances))

    records = as_records(summary, figures)
    if args.json:
        document = {"source": args.instances, "figures": figures, "records": records,
                    "flops": summary["flops"]}
        text = json.dumps(document, indent=1)
        if args.json == "-":
            sys.stdout.write(text + "\n")
        else:
            with open(args.json, "w") as file:
                file.write(text + "\n")
    if args.tsv:
        with open(args.tsv, "w") as file:
            file.write("table\tunit\tkind\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for record in records:
                file.write("\t".join([record["table"], record["unit"], record["kind"], str(record["cells"])]
                                     + [f"{record[part]:.6f}" for part in ("internal", "switching", "leakage",
                                                                           "total")]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
