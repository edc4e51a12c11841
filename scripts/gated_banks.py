#!/usr/bin/env python3
# Clock gates and the banks behind them

import argparse
import collections
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_report  # noqa: E402

FLOP_CELL = power_report.SEQUENTIAL_CELL
GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
NON_INVERTING_CELL = re.compile(r"^(BUF|HB)")
STANDARD_CELL = power_report.STANDARD_CELL
PHYSICAL_CELL = power_report.PHYSICAL_CELL
SPARE_NAME = power_report.SPARE_NAME
CLOCK_PINS = {"CLK", "clk"}
GATE_SUFFIX = ".u_icg"

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>(?:[^"\\]|\\.)+)\)" \{(?P<rate>\S+) (?P<high>\S+)\}$')
ACTIVITY_START = 'set "::so::activity('
TOKEN = re.compile(r"\s*(?:(?P<escaped>\\\S+)|(?P<word>[A-Za-z_][\w$]*)"
                   r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(?P<number>\d+)|(?P<mark>[()\[\]{};,.:=#]))")

KINDS = ["flip-flops", "spare cells", "clock gates", "clock-tree buffers and inverters", "other logic", "macros"]

SELFTEST_FAILURES = [
    (["gated_banks_no_such_file.def"], "cannot read"),
    (["gated_banks_no_sinks.v"], "has no sinks"),
    (["gated_banks_unreadable.v"], "cannot read '+ 1)"),
    (["gated_banks_good.def", "--activity", "gated_banks_unparsable.tcl"], "unparsable activity line"),
    (["gated_banks_good.def", "--activity", "gated_banks_missing_gclk.tcl"], "is not in the activity file"),
    (["gated_banks_good.def", "--activity", "gated_banks_stopped_clock.tcl"], "never toggles"),
    (["gated_banks_good.def", "--registers", "gated_banks_wrong_gate.tsv"], "the register record puts"),
    (["gated_banks_good.def", "--power-c", "gated_banks_c.tsv", "--def-c", "gated_banks_c.def",
      "--power-d", "gated_banks_d_short.tsv"], "not in the power table"),
    (["gated_banks_good.def", "--power-d", "gated_banks_d.tsv"], "give both"),
]

# Figures of the good cases, counted by hand
SELFTEST_NETLIST = {
    "u_emit_clock_gate.u_icg": {"flops": 1, "behind": 4, "macros": 0, "clock": "core_clk"},
    "u_emitter.u_stack.g_group[1].u_clock_gate.u_icg": {"flops": 3, "behind": 3, "macros": 0,
                                                        "clock": "u_emit_clock_gate.u_icg"},
    "u_buffer_a.u_macro_clock_gate.u_icg": {"flops": 0, "behind": 0, "macros": 1, "clock": "core_clk"},
    "core_clk": {"flops": 2, "behind": 6, "macros": 0, "clock": ""},
}
SELFTEST_LAYOUT = {
    "u_emit_clock_gate.u_icg": {"flops": 1, "behind": 4, "tree": 1, "duty": 0.5, "run": 0.5,
                                "c_mw": 0.26, "d_mw": 0.23},
    "u_emitter.u_stack.g_group[1].u_clock_gate.u_icg": {"flops": 3, "behind": 3, "tree": 1, "duty": 0.25,
                                                        "run": 0.125, "c_mw": 1.08, "d_mw": 0.63},
    "u_buffer_a.u_macro_clock_gate.u_icg": {"flops": 0, "macros": 1, "tree": 0, "duty": 0.25, "run": 0.25,
                                            "c_mw": 0.15, "d_mw": 0.15},
    "core_clk": {"flops": 2, "behind": 6, "tree": 2, "duty": None, "run": None, "c_mw": 0.8, "d_mw": 0.8},
}


class InputError(Exception):
    pass


def log(message):
    print(f"gated_banks: {message}", file=sys.stderr)


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def register_name(instance):
    """A flip-flop's register and bit, without the kind that synthesis appended."""
    cut = instance.rfind("$_")
    return instance[:cut] if cut > 0 else instance


# Registers that revision D moved into blocks of their own, with their names in revision C
RENAMED = (
    (re.compile(r"^(u_emitter\.u_stack\.)g_group(\\?\[\d+\\?\])\.g_entry(\\?\[\d+\\?\])\.(level|position|child|box|count)"),
     lambda match: f"{match.group(1)}stack_{match.group(4)}{match.group(3)}"),
    (re.compile(r"^(u_emitter\.u_fetch\.)g_queue_entry(\\?\[\d+\\?\])\.(index|level|box)"),
     lambda match: f"{match.group(1)}queue_{match.group(3)}{match.group(2)}"),
)


def revision_c_name(register):
    """The name that a register of revision D had in revision C."""
    for pattern, replace in RENAMED:
        match = pattern.match(register)
        if match:
            return replace(match) + register[match.end():]
    return register


class Design:
    """Cells, nets and their connections, and the nets of the input ports."""

    def __init__(self, source, cells, nets, inputs):
        self.source = source
        self.cells = cells
        self.nets = nets
        self.inputs = inputs
        self.pins = collections.defaultdict(dict)
        for net, members in nets.items():
            for instance, pin in members:
                if instance != "PIN":
                    self.pins[instance][pin] = net

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if net in self.inputs:
                    return ("PIN", net)
            elif power_report.is_output(pin):
                return (instance, pin)
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if instance != "PIN" and not power_report.is_output(pin)]


def read_layout(path):
    """A routed DEF, with the nets of its input pins."""
    try:
        layout = power_report.read_def_nets(path)
    except power_report.InputError as error:
        raise InputError(str(error)) from None
    directions = {}
    pin_line = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
    direction = re.compile(r"\+\s+DIRECTION\s+(\w+)")
    section = False
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("PINS "):
                section = True
                continue
            if line.startswith("END PINS"):
                break
            if not section:
                continue
            match = pin_line.match(line)
            if match:
                current = match.group(2).replace("\\", "")
            found = direction.search(line)
            if found and current is not None:
                directions[current] = found.group(1)
    inputs = {net for net, kind in directions.items() if kind == "INPUT"}
    return Design(path, layout["components"], layout["nets"], inputs)


def tokens(text, path):
    position = 0
    end = len(text)
    while True:
        while position < end and text[position].isspace():
            position += 1
        if position >= end:
            return
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            line = text.count("\n", 0, position) + 1
            snippet = " ".join(text[position:position + 24].split())
            raise InputError(f"{path}:{line}: cannot read '{snippet}'")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            yield "name", value[1:]
        elif kind == "word":
            yield "name", value
        else:
            yield kind, value


def read_netlist(path):
    """A flat gate-level Verilog netlist with named connections."""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    stream = list(tokens(text, path))

    cells = {}
    nets = collections.defaultdict(list)
    inputs = set()
    aliases = {}
    modules = 0
    index = 0

    def statement_end(start):
        finish = start
        while finish < len(stream) and stream[finish] != ("mark", ";"):
            finish += 1
        return finish

    def net_reference(start):
        """A net and its bit select at start, or None for a constant or an open pin."""
        kind, value = stream[start]
        if kind == "constant" or kind == "number":
            return None, start + 1
        if kind != "name":
            raise InputError(f"{path}: cannot read the connection at '{value}'")
        if stream[start + 1] == ("mark", "["):
            if stream[start + 2][0] != "number" or stream[start + 3] != ("mark", "]"):
                raise InputError(f"{path}: cannot read the bit select of {value}")
            return f"{value}[{stream[start + 2][1]}]", start + 4
        return value, start + 1

    while index < len(stream):
        kind, value = stream[index]
        if kind == "name" and value == "module":
            modules += 1
            if modules > 1:
                raise InputError(f"{path}: more than one module, give a flat netlist")
            index = statement_end(index) + 1
        elif kind == "name" and value == "endmodule":
            index += 1
        elif kind == "name" and value in ("input", "output", "inout", "wire", "supply0", "supply1"):
            finish = statement_end(index)
            body = stream[index + 1:finish]
            bits = None
            if body[:1] == [("mark", "[")]:
                high, low = int(body[1][1]), int(body[3][1])
                bits = range(min(high, low), max(high, low) + 1)
                body = body[5:]
            if value == "input":
                for name_kind, name in body:
                    if name_kind == "name":
                        inputs.update([name] if bits is None else [f"{name}[{bit}]" for bit in bits])
            index = finish + 1
        elif kind == "name" and value == "assign":
            left, after = net_reference(index + 1)
            if stream[after] != ("mark", "="):
                raise InputError(f"{path}: cannot read the assignment to {left}")
            right, after = net_reference(after + 1)
            if stream[after] != ("mark", ";"):
                raise InputError(f"{path}: cannot read the assignment to {left}")
            if left is not None and right is not None:
                aliases[left] = right
            index = after + 1
        elif kind == "name":
            cell = value
            index += 1
            if stream[index] == ("mark", "#"):
                raise InputError(f"{path}: parameters on cell {cell}, give a mapped netlist")
            if stream[index][0] != "name":
                raise InputError(f"{path}: cannot read the instance of {cell}")
            instance = stream[index][1]
            index += 1
            if stream[index] != ("mark", "("):
                raise InputError(f"{path}: cannot read the connections of {instance}")
            index += 1
            cells[instance] = cell
            while stream[index] != ("mark", ")"):
                if stream[index] == ("mark", ","):
                    index += 1
                    continue
                if stream[index] != ("mark", ".") or stream[index + 1][0] != "name" \
                        or stream[index + 2] != ("mark", "("):
                    raise InputError(f"{path}: cannot read the connection of {instance} at "
                                     f"'{stream[index][1]}'")
                pin = stream[index + 1][1]
                index += 3
                connected = []
                if stream[index] == ("mark", "{"):
                    index += 1
                    parts = []
                    while stream[index] != ("mark", "}"):
                        if stream[index] == ("mark", ","):
                            index += 1
                            continue
                        net, index = net_reference(index)
                        parts.append(net)
                    index += 1
                    connected = [(f"{pin}[{len(parts) - 1 - bit}]", net) for bit, net in enumerate(parts)]
                elif stream[index] != ("mark", ")"):
                    net, index = net_reference(index)
                    connected = [(pin, net)]
                if stream[index] != ("mark", ")"):
                    raise InputError(f"{path}: cannot read the connection of {instance}.{pin}")
                index += 1
                for bit_pin, net in connected:
                    if net is not None:
                        nets[net].append((instance, bit_pin))
            if stream[index + 1] != ("mark", ";"):
                raise InputError(f"{path}: no ';' after the instance {instance}")
            index += 2
        else:
            raise InputError(f"{path}: cannot read the statement at '{value}'")
    if not cells:
        raise InputError(f"{path}: no cell instances")

    # Merge assigned nets into the net that drives them
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    merged = collections.defaultdict(list)
    for net, members in nets.items():
        merged[resolve(net)].extend(members)
    for net in inputs:
        merged[resolve(net)].append(("PIN", net))
    inputs = {resolve(net) for net in inputs}
    return Design(path, cells, dict(merged), inputs)


def read_design(path):
    if path.endswith(".def"):
        return read_layout(path)
    return read_netlist(path)


def new_bank(name, kind):
    return {"name": name, "kind": kind, "flops": [], "spares": [], "macros": [], "gates": [], "tree": [],
            "other": [], "clock": "", "root": name if kind == "port" else "", "enable": "", "enable_source": ""}


def walk(design, bank, start):
    """Sinks below a clock net, through buffers and inverters, as far as the next gate."""
    pending = [start]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in design.loads(net):
            cell = design.cells.get(instance)
            if cell is None:
                raise InputError(f"{design.source}: net {net} connects to {instance}, which is no cell")
            if BUFFER_CELL.match(cell):
                bank["tree"].append(instance)
                for output, output_net in design.pins[instance].items():
                    if power_report.is_output(output):
                        pending.append(output_net)
            elif GATE_CELL.match(cell) and pin == "CLK":
                bank["gates"].append(instance)
            elif FLOP_CELL.match(cell) and pin in CLOCK_PINS:
                bank["spares" if SPARE_NAME.match(instance) else "flops"].append(instance)
            elif not STANDARD_CELL.search(cell) and pin in CLOCK_PINS:
                bank["macros"].append(instance)
            else:
                bank["other"].append(f"{instance}.{pin}")


def enable_source(design, net):
    """The net behind a chain of non-inverting buffers."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = design.driver(net)
        if driver is None or driver[0] == "PIN" or not NON_INVERTING_CELL.match(design.cells[driver[0]]):
            return net
        net = design.pins[driver[0]].get("A", net)
    return net


def trace(design):
    """Every clock gate and clock port with the cells that it clocks."""
    banks = {}
    gates = sorted((instance for instance, cell in design.cells.items() if GATE_CELL.match(cell)),
                   key=natural_key)
    for gate in gates:
        bank = new_bank(gate, "gate")
        pins = design.pins.get(gate, {})
        if "GCLK" not in pins:
            raise InputError(f"{design.source}: clock gate {gate} has no sinks (GCLK is open)")
        walk(design, bank, pins["GCLK"])
        if not (bank["flops"] or bank["macros"] or bank["gates"] or bank["spares"]):
            raise InputError(f"{design.source}: clock gate {gate} has no sinks on {pins['GCLK']}")
        bank["enable"] = pins.get("ENA", "")
        bank["enable_source"] = enable_source(design, bank["enable"]) if bank["enable"] else ""
        banks[gate] = bank

    # Clock ports: input pins whose nets reach a clock pin
    for net in sorted(design.inputs):
        bank = new_bank(net, "port")
        walk(design, bank, net)
        if bank["flops"] or bank["macros"] or bank["gates"]:
            banks[net] = bank

    # Link each gate to the clock above it and to its root
    for name, bank in banks.items():
        for gate in bank["gates"]:
            banks[gate]["clock"] = name
    for gate in gates:
        if not banks[gate]["clock"]:
            raise InputError(f"{design.source}: the clock of gate {gate} comes from no clock port")
        above = gate
        trail = set()
        while banks[above]["kind"] == "gate":
            if above in trail:
                raise InputError(f"{design.source}: gate {gate} is clocked through a loop of gates")
            trail.add(above)
            above = banks[above]["clock"]
        banks[gate]["root"] = above

    # Count the flip-flops behind nested gates too
    def behind(name):
        bank = banks[name]
        if "behind" not in bank:
            bank["behind"] = len(bank["flops"]) + sum(behind(gate) for gate in bank["gates"])
        return bank["behind"]

    for name in banks:
        behind(name)
    return banks


def unit_of(gate):
    wrapper = gate[:-len(GATE_SUFFIX)] if gate.endswith(GATE_SUFFIX) else gate
    if "." not in wrapper:
        return "top level"
    return power_report.path_unit(wrapper.rsplit(".", 1)[0])


def read_activity(path):
    """Toggle rate (transitions a second) and share of time high of each pin and port."""
    try:
        file = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    activity = {}
    applier = False
    with file:
        for number, line in enumerate(file, start=1):
            text = line.strip()
            if text.startswith(ACTIVITY_START):
                if applier:
                    raise InputError(f"{path}:{number}: activity line after the foreach that applies them")
                match = ACTIVITY_LINE.match(text)
                if match is None:
                    raise InputError(f"{path}:{number}: unparsable activity line")
                try:
                    rate = float(match.group("rate"))
                    high = float(match.group("high"))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsable activity line") from None
                if not (math.isfinite(rate) and math.isfinite(high)) or rate < 0 or not 0 <= high <= 1:
                    raise InputError(f"{path}:{number}: unparsable activity line (rate {rate}, high {high})")
                name = re.sub(r"\\(.)", r"\1", match.group("name"))
                activity[name] = (rate, high)
            elif text.startswith("foreach "):
                applier = True
            elif not applier and text and not text.startswith("#"):
                raise InputError(f"{path}:{number}: unparsable activity line")
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


def net_rate(design, activity, net, what):
    """Toggle rate of a net, from its driver pin, its own name or one of its loads."""
    keys = []
    driver = design.driver(net)
    if driver is not None:
        keys.append(driver[1] if driver[0] == "PIN" else f"{driver[0]}.{driver[1]}")
    keys.append(net)
    keys += [f"{instance}.{pin}" for instance, pin in design.loads(net)]
    for key in keys:
        if key in activity:
            return activity[key][0]
    raise InputError(f"{what} (net {net}) is not in the activity file")


def measure_duty(design, banks, activity):
    for name, bank in banks.items():
        if bank["kind"] == "port":
            bank["rate"] = net_rate(design, activity, name, f"clock port {name}")
            if bank["rate"] <= 0:
                raise InputError(f"clock port {name} never toggles in the activity file")
    for name, bank in banks.items():
        if bank["kind"] != "gate":
            continue
        pins = design.pins[name]
        clock = net_rate(design, activity, pins["CLK"], f"the CLK of gate {name}")
        gated = net_rate(design, activity, pins["GCLK"], f"the GCLK of gate {name}")
        if clock <= 0:
            raise InputError(f"the clock of gate {name} never toggles in the activity file")
        bank["rate"] = gated
        bank["duty"] = gated / clock
        bank["run"] = gated / banks[bank["root"]]["rate"]


def power_table(path):
    try:
        rows = power_report.read_instances(path)
    except power_report.InputError as error:
        raise InputError(str(error)) from None
    return {row["instance"]: row for row in rows}


def check_tables(design, power, which):
    missing = [name for name in design.cells if name not in power]
    extra = [name for name in power if name not in design.cells]
    if missing or extra:
        example = (missing or extra)[0]
        raise InputError(f"revision {which}: {len(missing)} cells of {design.source} are not in the power table "
                         f"and {len(extra)} rows are not in the layout, for example {example}")


def clock_outputs(design, instance, pin):
    """Output nets of a clock buffer, inverter or gate reached on this pin, or None for any other load."""
    cell = design.cells[instance]
    if BUFFER_CELL.match(cell) and not power_report.is_output(pin):
        return [net for output, net in design.pins[instance].items() if power_report.is_output(output)]
    if GATE_CELL.match(cell) and pin == "CLK":
        return [design.pins[instance]["GCLK"]] if "GCLK" in design.pins[instance] else []
    return None


def is_sink(design, instance, pin):
    cell = design.cells[instance]
    return pin in CLOCK_PINS and (FLOP_CELL.match(cell) or not STANDARD_CELL.search(cell))


def clock_shares(design, power, roots):
    """Each clock sink's share of the clock cells above it.

    Every buffer, inverter and gate of a clock tree spreads its power evenly over the flip-flops and
    macros below it, so the shares of all sinks add up to the power of the whole tree.
    """
    below = {}

    def count(net, trail):
        total = 0
        for instance, pin in design.loads(net):
            outputs = clock_outputs(design, instance, pin)
            if outputs is not None:
                if instance in trail:
                    raise InputError(f"{design.source}: the clock tree loops through {instance}")
                if instance not in below:
                    below[instance] = sum(count(output, trail | {instance}) for output in outputs)
                total += below[instance]
            elif is_sink(design, instance, pin):
                total += 1
        return total

    shares = {}
    stranded = 0.0

    def spread(net, above):
        nonlocal stranded
        for instance, pin in design.loads(net):
            outputs = clock_outputs(design, instance, pin)
            if outputs is not None:
                if below[instance] == 0:
                    stranded += power[instance]["total"]
                    continue
                share = above + power[instance]["total"] / below[instance]
                for output in outputs:
                    spread(output, share)
            elif is_sink(design, instance, pin):
                shares[instance] = above

    for root in roots:
        count(root, frozenset())
        spread(root, 0.0)
    return shares, stranded


def kind_sums(design, power, banks):
    tree = {cell for bank in banks.values() for cell in bank["tree"]}
    sums = collections.OrderedDict((kind, 0.0) for kind in KINDS)
    counts = collections.Counter()
    for instance, cell in design.cells.items():
        if PHYSICAL_CELL.match(cell):
            continue
        if SPARE_NAME.match(instance):
            kind = "spare cells"
        elif not STANDARD_CELL.search(cell):
            kind = "macros"
        elif FLOP_CELL.match(cell):
            kind = "flip-flops"
        elif GATE_CELL.match(cell):
            kind = "clock gates"
        elif instance in tree:
            kind = "clock-tree buffers and inverters"
        else:
            kind = "other logic"
        sums[kind] += power[instance]["total"]
        counts[kind] += 1
    return sums, counts


def measure_power(design, banks, power_d, design_c, power_c):
    """Power of each bank's flip-flops and clock share in revision C and in revision D."""
    check_tables(design, power_d, "D")
    check_tables(design_c, power_c, "C")
    banks_c = trace(design_c)
    roots_c = [name for name, bank in banks_c.items() if bank["kind"] == "port"]
    roots_d = [name for name, bank in banks.items() if bank["kind"] == "port"]
    shares_c, stranded_c = clock_shares(design_c, power_c, roots_c)
    shares_d, stranded_d = clock_shares(design, power_d, roots_d)

    flops_c = {}
    for instance, cell in design_c.cells.items():
        if FLOP_CELL.match(cell) and not SPARE_NAME.match(instance):
            register = register_name(instance)
            if register in flops_c:
                raise InputError(f"revision C: register {register} appears twice ({flops_c[register]}, {instance})")
            flops_c[register] = instance

    unmatched = 0
    for name, bank in banks.items():
        found = [flops_c.get(revision_c_name(register_name(flop))) for flop in bank["flops"]]
        macros = [macro for macro in bank["macros"] if macro in shares_c]
        bank["unmatched"] = sum(1 for instance in found if instance is None) + len(bank["macros"]) - len(macros)
        unmatched += bank["unmatched"]
        found = [instance for instance in found if instance is not None]
        bank["c_flops"] = sum(power_c[instance]["total"] for instance in found)
        bank["c_clock"] = sum(shares_c.get(instance, 0.0) for instance in found + macros)
        bank["d_flops"] = sum(power_d[flop]["total"] for flop in bank["flops"])
        bank["d_clock"] = sum(shares_d.get(instance, 0.0) for instance in bank["flops"] + bank["macros"])
        bank["d_below"] = (power_d[name]["total"] if bank["kind"] == "gate" else 0.0) \
            + sum(power_d[cell]["total"] for cell in bank["tree"])
        bank["c_mw"] = bank["c_flops"] + bank["c_clock"]
        bank["d_mw"] = bank["d_flops"] + bank["d_clock"]
        bank["saving"] = bank["c_mw"] - bank["d_mw"]
    if unmatched:
        log(f"{unmatched} flip-flops and macros of revision D have no namesake in revision C")

    sums_c, counts_c = kind_sums(design_c, power_c, banks_c)
    sums_d, counts_d = kind_sums(design, power_d, banks)
    spares_c = sum(share for instance, share in shares_c.items() if SPARE_NAME.match(instance))
    spares_d = sum(share for instance, share in shares_d.items() if SPARE_NAME.match(instance))
    return {"c": (sums_c, counts_c), "d": (sums_d, counts_d),
            "rows_c": sum(bank["c_mw"] for bank in banks.values()),
            "rows_d": sum(bank["d_mw"] for bank in banks.values()),
            "spares_c": spares_c, "spares_d": spares_d, "stranded_c": stranded_c, "stranded_d": stranded_d,
            "unmatched": unmatched, "gates_c": sum(1 for bank in banks_c.values() if bank["kind"] == "gate")}


def check_registers(path, banks):
    """The register record's clock gate of every kept flip-flop against the trace."""
    owner = {}
    for name, bank in banks.items():
        for flop in bank["flops"]:
            owner[flop] = name
    try:
        file = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    checked = 0
    wrong = []
    with file:
        for number, line in enumerate(file, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6")
            if fields[1] != "kept":
                continue
            instance, detail = fields[2], fields[5]
            if instance not in owner:
                raise InputError(f"{path}:{number}: {instance} is on no traced clock")
            expected = detail[len("behind the clock gate "):] if detail.startswith("behind the clock gate ") else None
            found = owner[instance] if banks[owner[instance]]["kind"] == "gate" else None
            if expected != found:
                wrong.append(f"{instance} behind {expected or 'no gate'}, traced to {found or 'no gate'}")
            checked += 1
    if wrong:
        raise InputError(f"{path}: the register record puts {len(wrong)} flip-flops behind another gate, "
                         f"for example {wrong[0]}")
    if checked == 0:
        raise InputError(f"{path}: no kept registers")
    log(f"{checked} kept registers of {path} sit behind the gate that the record names")


def ordered(banks):
    gates = sorted((bank for bank in banks.values() if bank["kind"] == "gate"),
                   key=lambda bank: (unit_of(bank["name"]), natural_key(bank["name"])))
    ports = sorted((bank for bank in banks.values() if bank["kind"] == "port"), key=lambda bank: bank["name"])
    return gates + ports


def short(name):
    return name[:-len(GATE_SUFFIX)] if name.endswith(GATE_SUFFIX) else name


def percent(value):
    return "" if value is None else f"{100 * value:.1f}"


def mw(value):
    return "" if value is None else f"{value:.3f}"


def render(banks, design, activity_used, power):
    out = [f"Clock gates of {design.source}"]
    header = ["gate", "unit", "clocked by", "flip-flops", "behind", "macros", "enable net", "duty %", "run %",
              "C mW", "D mW", "saving mW"]
    rows = []
    for bank in ordered(banks):
        gate = bank["kind"] == "gate"
        enable = bank["enable"]
        if enable and bank["enable_source"] != enable:
            enable = f"{enable} (from {bank['enable_source']})"
        rows.append([short(bank["name"]) if gate else f"{bank['name']}, no gate",
                     unit_of(bank["name"]) if gate else "", short(bank["clock"]),
                     len(bank["flops"]), bank["behind"], len(bank["macros"]) or "", enable,
                     percent(bank.get("duty")), percent(bank.get("run")),
                     mw(bank.get("c_mw")), mw(bank.get("d_mw")), mw(bank.get("saving"))])
    aligns = ["l", "l", "l", "r", "r", "r", "l", "r", "r", "r", "r", "r"]
    keep = list(range(7)) + ([7, 8] if activity_used else []) + ([9, 10, 11] if power is not None else [])
    out.append(power_report.format_table([header[column] for column in keep],
                                         [[row[column] for column in keep] for row in rows],
                                         [aligns[column] for column in keep]))

    # Totals over the gates
    gates = [bank for bank in banks.values() if bank["kind"] == "gate"]
    ports = [bank for bank in banks.values() if bank["kind"] == "port"]
    gated = sum(len(bank["flops"]) for bank in gates)
    ungated = sum(len(bank["flops"]) for bank in ports)
    spares = sum(len(bank["spares"]) for bank in banks.values())
    flops = sum(1 for instance, cell in design.cells.items()
                if FLOP_CELL.match(cell) and not SPARE_NAME.match(instance))
    out.append("")
    out.append("Totals")
    lines = [["clock gates", len(gates)],
             ["clock gates behind another gate", sum(1 for bank in gates if banks[bank["clock"]]["kind"] == "gate")],
             ["flip-flops behind a gate", gated],
             ["flip-flops on a clock port without a gate", ungated],
             ["flip-flops on no traced clock", flops - gated - ungated],
             ["spare flip-flops on a clock (not in the rows)", spares],
             ["clock-tree buffers and inverters", sum(len(bank["tree"]) for bank in banks.values())]]
    for bank in gates + ports:
        for load in bank["other"]:
            log(f"clock net of {bank['name']} also reaches {load}")
    lines.append(["other pins on clock nets", sum(len(bank["other"]) for bank in banks.values())])
    if power is not None:
        sums_c, _ = power["c"]
        sums_d, _ = power["d"]
        clocked_c = sum(sums_c[kind] for kind in ("flip-flops", "clock gates", "clock-tree buffers and inverters"))
        clocked_d = sum(sums_d[kind] for kind in ("flip-flops", "clock gates", "clock-tree buffers and inverters"))
        lines += [["gate rows, revision C, mW", mw(sum(bank["c_mw"] for bank in gates))],
                  ["gate rows, revision D, mW", mw(sum(bank["d_mw"] for bank in gates))],
                  ["gate rows, saving, mW", mw(sum(bank["saving"] for bank in gates))],
                  ["all rows, revision C, mW", mw(power["rows_c"])],
                  ["all rows, revision D, mW", mw(power["rows_d"])],
                  ["all rows, saving, mW", mw(power["rows_c"] - power["rows_d"])],
                  ["clock share of the spare flip-flops, C and D, mW",
                   f"{mw(power['spares_c'])}, {mw(power['spares_d'])}"],
                  ["clock cells with no sink below, C and D, mW",
                   f"{mw(power['stranded_c'])}, {mw(power['stranded_d'])}"],
                  ["flip-flops, gates and clock tree of the whole design, C and D, mW",
                   f"{mw(clocked_c)}, {mw(clocked_d)}"],
                  ["clock gates in revision C", power["gates_c"]],
                  ["flip-flops and macros of D without a namesake in C", power["unmatched"]]]
    out.append(power_report.format_table(["item", "value"], [[label, str(value)] for label, value in lines],
                                         ["l", "r"]))

    if power is not None:
        sums_c, counts_c = power["c"]
        sums_d, counts_d = power["d"]
        out.append("")
        out.append("Whole design from the two power tables, mW")
        rows = []
        for kind in KINDS:
            rows.append([kind, counts_c[kind], mw(sums_c[kind]), counts_d[kind], mw(sums_d[kind]),
                         mw(sums_c[kind] - sums_d[kind])])
        logic_c = sum(value for kind, value in sums_c.items() if kind != "macros")
        logic_d = sum(value for kind, value in sums_d.items() if kind != "macros")
        rows.append(["logic, all but macros", "", mw(logic_c), "", mw(logic_d), mw(logic_c - logic_d)])
        out.append(power_report.format_table(["kind", "cells C", "C", "cells D", "D", "C - D"], rows,
                                             ["l", "r", "r", "r", "r", "r"]))
        out.append("")
        out.append("A row's figure is the power of its flip-flops with their share of the clock tree, in each "
                   "revision. Every clock buffer, inverter and gate spreads its power evenly over the flip-flops "
                   "and macros below it, so a row carries the cells below its gate and a part of those above. "
                   "Revision C's flip-flops are found by register name. A macro gate's row holds the macros' clock "
                   "share only. The rows, the spare flip-flops' share and the cells with no sink add up to the "
                   "flip-flops, gates and clock tree of the whole design.")
    if activity_used:
        out.append("")
        out.append("Duty is the toggle rate of a gate's GCLK over that of its CLK on the activity run, and run is "
                   "the GCLK rate over the rate of the clock port at the root.")
    return "\n".join(out)


def write_tsv(path, banks):
    columns = ["gate", "kind", "unit", "clocked_by", "root", "flip_flops", "flip_flops_behind", "macros",
               "gates_behind", "tree_cells", "spare_flip_flops", "enable_net", "enable_source", "gclk_rate",
               "duty", "run_share", "c_flip_flops_mw", "c_clock_mw", "c_mw", "d_flip_flops_mw", "d_clock_mw",
               "d_mw", "saving_mw", "d_gate_and_tree_below_mw", "without_namesake_in_c"]
    with open(path, "w") as file:
        file.write("\t".join(columns) + "\n")
        for bank in ordered(banks):
            values = [bank["name"], bank["kind"], unit_of(bank["name"]) if bank["kind"] == "gate" else "",
                      bank["clock"], bank["root"], len(bank["flops"]), bank["behind"], len(bank["macros"]),
                      len(bank["gates"]), len(bank["tree"]), len(bank["spares"]), bank["enable"],
                      bank["enable_source"]]
            for key in ["rate", "duty", "run", "c_flops", "c_clock", "c_mw", "d_flops", "d_clock", "d_mw", "saving",
                        "d_below"]:
                value = bank.get(key)
                values.append("" if value is None else f"{value:.6g}")
            values.append(bank.get("unmatched", ""))
            file.write("\t".join(str(value) for value in values) + "\n")


def selftest(cases):
    """Run the failing cases, each of which must fail with its message, and the good ones."""
    script = os.path.abspath(__file__)
    passed = 0
    failed = 0

    def run(arguments):
        command = [sys.executable, script]
        for argument in arguments:
            command.append(argument if argument.startswith("--") else os.path.join(cases, argument))
        return subprocess.run(command, capture_output=True, text=True)

    for arguments, message in SELFTEST_FAILURES:
        result = run(arguments)
        name = " ".join(argument for argument in arguments if not argument.startswith("--"))
        if result.returncode != 0 and message in result.stderr:
            print(f"gated_banks selftest: {name} refused ({message})")
            passed += 1
        else:
            print(f"gated_banks selftest: FAIL, {name} gave exit {result.returncode} without '{message}'")
            print(result.stderr.strip())
            failed += 1

    # Check the good cases against figures counted by hand
    good = [("gated_banks_good.v", ["gated_banks_good.v"], SELFTEST_NETLIST),
            ("gated_banks_good.def with activity and power",
             ["gated_banks_good.def", "--activity", "gated_banks_good.tcl", "--power-c", "gated_banks_c.tsv",
              "--def-c", "gated_banks_c.def", "--power-d", "gated_banks_d.tsv", "--registers",
              "gated_banks_registers.tsv"], SELFTEST_LAYOUT)]
    for name, arguments, expected in good:
        table = os.path.join(os.environ.get("TMPDIR", "/tmp"), f"gated_banks_selftest_{os.getpid()}.tsv")
        result = run(arguments + ["--tsv", table])
        problems = []
        if result.returncode != 0:
            problems.append(f"exit {result.returncode}")
        else:
            with open(table) as file:
                header = file.readline().rstrip("\n").split("\t")
                rows = {fields[0]: dict(zip(header, fields))
                        for fields in (line.rstrip("\n").split("\t") for line in file)}
            os.remove(table)
            for gate, figures in expected.items():
                row = rows.get(gate)
                if row is None:
                    problems.append(f"no row {gate}")
                    continue
                for key, column in [("flops", "flip_flops"), ("behind", "flip_flops_behind"), ("macros", "macros"),
                                    ("tree", "tree_cells"), ("clock", "clocked_by"), ("duty", "duty"),
                                    ("run", "run_share"), ("c_mw", "c_mw"), ("d_mw", "d_mw")]:
                    if key not in figures:
                        continue
                    want = figures[key]
                    have = row[column]
                    if isinstance(want, str):
                        same = have == want
                    elif want is None:
                        same = have == ""
                    else:
                        same = have != "" and math.isclose(float(have), want, rel_tol=1e-4, abs_tol=1e-9)
                    if not same:
                        problems.append(f"{gate} {column} {have or 'empty'}, expected {want}")
        if problems:
            print(f"gated_banks selftest: FAIL, {name}: {'; '.join(problems)}")
            print(result.stderr.strip())
            failed += 1
        else:
            print(f"gated_banks selftest: {name} gave the figures counted by hand")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(
        description="List every clock gate with the flip-flops that it clocks, its enable net, its measured duty "
                    "and the power of its bank in revisions C and D.",
        epilog="Self-test: scripts/gated_banks.py --selftest runs the failing cases tests/cases/gated_banks_*, each "
               "of which must exit non-zero with its message, and two good cases whose figures are counted by hand.")
    parser.add_argument("design", nargs="?", help="synthesized netlist (.v) or routed DEF (.def)")
    parser.add_argument("--activity", help="activity/activity.tcl of a sign-off run of the same design")
    parser.add_argument("--power-d", help="power/instances.tsv of the same design's sign-off run")
    parser.add_argument("--power-c", help="power/instances.tsv of revision C's sign-off run")
    parser.add_argument("--def-c", help="revision C's routed DEF, for its clock tree")
    parser.add_argument("--registers", help="register record of synthesis, to check each flip-flop's gate")
    parser.add_argument("--tsv", help="also write the rows to this file")
    parser.add_argument("--selftest", action="store_true", help="run the cases in tests/cases")
    args = parser.parse_args()

    if args.selftest:
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        return selftest(os.path.join(root, "tests", "cases"))
    if args.design is None:
        parser.error("give a netlist or DEF")

    try:
        given = [args.power_c is not None, args.power_d is not None, args.def_c is not None]
        if any(given) and not all(given):
            raise InputError("give both power tables and revision C's DEF, or none of them")
        design = read_design(args.design)
        log(f"read {len(design.cells)} cells and {len(design.nets)} nets from {args.design}")
        banks = trace(design)
        gates = sum(1 for bank in banks.values() if bank["kind"] == "gate")
        log(f"traced {gates} clock gates and {len(banks) - gates} clock ports")
        if args.registers:
            check_registers(args.registers, banks)

        activity = None
        if args.activity:
            activity = read_activity(args.activity)
            log(f"read the activity of {len(activity)} pins and ports from {args.activity}")
            measure_duty(design, banks, activity)
            for bank in banks.values():
                if bank["kind"] == "port":
                    log(f"{bank['name']} makes {bank['rate']:.4g} transitions a second "
                        f"({bank['rate'] / 2e6:.1f} MHz)")

        power = None
        if args.power_d:
            power_d = power_table(args.power_d)
            power_c = power_table(args.power_c)
            design_c = read_design(args.def_c)
            log(f"read {len(power_d)} rows of revision D, {len(power_c)} of revision C and "
                f"{len(design_c.cells)} cells of {args.def_c}")
            power = measure_power(design, banks, power_d, design_c, power_c)
    except InputError as error:
        log(str(error))
        return 1

    print(render(banks, design, activity is not None, power))
    if args.tsv:
        write_tsv(args.tsv, banks)
        log(f"wrote {args.tsv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
