#!/usr/bin/env python3
# Enable duty and gating saving of register banks

import argparse
import collections
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_report  # noqa: E402

DUTY_LINE = re.compile(r"^DUTY bank=(\S+) index=(-?\d+) clock=(\S+) bits=(\d+) edges=(\d+) clocked=(\d+) "
                       r"enabled=(\d+) unknown=(\d+) emit=(\d+) emit_enabled=(\d+)$")
DEPTHS_LINE = re.compile(r"^DEPTHS((?: \d+){32})$")
DEPTH_LINE = re.compile(r"^DEPTH emit=(\d+) sum=(\d+) running=(\d+) running_sum=(\d+) max=(\d+)$")
FLOP_NAME = re.compile(r"^(?P<path>.+)\.(?P<register>[A-Za-z_]\w*)(?P<indices>(\[\d+\])*)\$_(?P<kind>\w+?)_")

STACK_REGISTERS = ["stack_level", "stack_position", "stack_child", "stack_box", "stack_count"]
WORD_BITS = 248
BEAT_BITS = 62


# Flip-flops of each measured bank in the layout: module and (register, test on its first index)
SELECTIONS = {
    "stack_group": ("u_emitter.u_stack",
                    [(name, lambda index, first: 4 * index <= first < 4 * index + 4) for name in STACK_REGISTERS]),
    "stack_node_register": ("u_emitter.u_stack", [("node_data", None)]),
    "buffer_a_request_data": ("u_buffer_a", [("request_data", None)]),
    "buffer_a_read_data": ("u_buffer_a", [("read_data", None)]),
    "buffer_a_request_address": ("u_buffer_a", [("request_address", None)]),
    "buffer_b_request_data": ("u_buffer_b", [("request_data", None)]),
    "buffer_b_read_data": ("u_buffer_b", [("read_data", None)]),
    "buffer_b_request_address": ("u_buffer_b", [("request_address", None)]),
    "fetch_slot": ("u_emitter.u_fetch", [("slot_keys", lambda index, first: first // WORD_BITS == index)]),
    "fetch_queue_tag": ("u_emitter.u_fetch", [("queue_index", lambda index, first: first == index),
                                              ("queue_level", lambda index, first: first == index)]),
    "fetch_queue_box": ("u_emitter.u_fetch", [("queue_box", lambda index, first: first == index)]),
    "fetch_pair": ("u_emitter.u_fetch", [("pair_index", None), ("pair_difference", None), ("pair_last", None)]),
    "fetch_box_index": ("u_emitter.u_fetch", [("box_read_index", None)]),
    "queue_a_entry": ("u_merge.u_queue_a", [("entry", lambda index, first: first // WORD_BITS == index),
                                            ("entry_run_last", lambda index, first: first == index)]),
    "queue_b_entry": ("u_merge.u_queue_b", [("entry", lambda index, first: first // WORD_BITS == index),
                                            ("entry_run_last", lambda index, first: first == index)]),
    "box_write_stage": ("u_box_store", [("write_stage_pair", None), ("write_stage_data", None),
                                        ("write_stage_mask", None)]),
    "box_bank_data": ("u_box_store", [("bank_data", None)]),
    "box_bank_address": ("u_box_store", [("bank_address", None), ("bank_write", None)]),
    "box_read_data": ("u_box_store", [("read_data", None)]),
    "status_hold": ("u_status_handshake", [("hold_data", None)]),
    "status_copy": ("u_status_handshake", [("destination_data", None)]),
    "bitonic_gather": ("u_bitonic", [("group", lambda index, first: first // BEAT_BITS == index)]),
    "bitonic_stage_first": ("u_bitonic", [("stage_first", None), ("stage_first_last", None)]),
    "bitonic_stage_second": ("u_bitonic", [("stage_second", None), ("stage_second_last", None)]),
    "bitonic_run_write": ("u_bitonic", [("run_write_data", None), ("run_write_word", None), ("run_last", None)]),
    "key_register": ("u_key", [("key_morton", None), ("key_pair", None), ("key_single", None), ("key_last", None)]),
}

# Rows of the plan: title, measured bank, indices (None for all), enable
ROWS = [
    ("Stack group 0, entries 0 to 3", "stack_group", [0], "running, or reset"),
    ("Stack group 1, entries 4 to 7", "stack_group", [1], "stack_level[3] != 31, or reset"),
    ("Stack group 2, entries 8 to 11", "stack_group", [2], "stack_level[7] != 31, or reset"),
    ("Stack group 3, entries 12 to 15", "stack_group", [3], "stack_level[11] != 31, or reset"),
    ("Stack group 4, entries 16 to 19", "stack_group", [4], "stack_level[15] != 31, or reset"),
    ("Stack group 5, entries 20 to 23", "stack_group", [5], "stack_level[19] != 31, or reset"),
    ("Stack group 6, entries 24 to 27", "stack_group", [6], "stack_level[23] != 31, or reset"),
    ("Stack group 7, entries 28 to 30", "stack_group", [7], "stack_level[27] != 31, or reset"),
    ("Stack node register", "stack_node_register", None, "pop_output, or reset"),
    ("Buffer A request data", "buffer_a_request_data", None, "write_enable"),
    ("Buffer A read data", "buffer_a_read_data", None, "output_read"),
    ("Buffer A request address", "buffer_a_request_address", None, "read_enable | write_enable"),
    ("Buffer B request data", "buffer_b_request_data", None, "write_enable"),
    ("Buffer B read data", "buffer_b_read_data", None, "output_read"),
    ("Buffer B request address", "buffer_b_request_address", None, "read_enable | write_enable"),
    ("Fetch word slots (2)", "fetch_slot", None, "key_read_valid & write_slot == s"),
    ("Fetch queue index and level (8)", "fetch_queue_tag", None, "pair_valid & tag_pointer == e"),
    ("Fetch queue boxes (8)", "fetch_queue_box", None, "box_read_data_valid & box_pointer == e"),
    ("Fetch pair register", "fetch_pair", None, "emit"),
    ("Fetch box index", "fetch_box_index", None, "first_box | emit"),
    ("Merge queue A entries (5)", "queue_a_entry", None, "g_entry[e].load | pop"),
    ("Merge queue B entries (5)", "queue_b_entry", None, "g_entry[e].load | pop"),
    ("Box-store write stage", "box_write_stage", None, "write_valid"),
    ("Box-store bank data", "box_bank_data", None, "write_stage_valid"),
    ("Box-store bank address", "box_bank_address", None, "write_stage_valid | read_valid"),
    ("Box-store read data", "box_read_data", None, "macro_read"),
    ("Status snapshot hold register", "status_hold", None, "!request_seen & !source_reset"),
    ("Status snapshot copy (fab_clk)", "status_copy", None, "request & acknowledge_seen, or reset"),
    ("Bitonic gather beats (4)", "bitonic_gather", None, "key_valid & slot == b (or padding)"),
    ("Bitonic first stage", "bitonic_stage_first", None, "group_valid"),
    ("Bitonic second stage", "bitonic_stage_second", None, "stage_first_valid"),
    ("Bitonic run write register", "bitonic_run_write", None, "stage_second_valid"),
    ("Key register", "key_register", None, "beat_valid"),
]

PHASES = [
    ("Bitonic phase gate", "phase_bitonic", ["u_bitonic"]),
    ("Merge phase gate", "phase_merge", ["u_merge"]),
    ("Emit phase gate", "phase_emit", ["u_emitter"]),
]

# Clock gate that the register record names for each clock of the monitor
RECORD_GATES = {"core_clk": "-", "fab_clk": "-", "emit_clk": "behind the clock gate u_emit_clock_gate.u_icg",
                "merge_clk": "behind the clock gate u_merge_clock_gate.u_icg",
                "bitonic_clk": "behind the clock gate u_bitonic_clock_gate.u_icg"}

# Expected DUTY lines for each bank, so that a monitor that printed too few fails
EXPECTED_INDICES = {"stack_group": 8, "fetch_slot": 2, "fetch_queue_tag": 8, "fetch_queue_box": 8,
                    "queue_a_entry": 5, "queue_b_entry": 5, "bitonic_gather": 4}


SELFTEST_FAILURES = [
    ("duty_bench_failed.log", "did not pass"),
    ("duty_missing_bank.log", "DUTY lines of bank"),
    ("duty_unreadable.log", "unreadable DUTY line"),
    ("duty_never_clocked.log", "was never clocked"),
]


class InputError(Exception):
    pass


def log(message):
    print(f"enable_duty: {message}", file=sys.stderr)


def read_duty(path):
    """Counts of each bank and index from the monitor's log, and the stack depth line."""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    if not any(line.startswith("BENCH PASS") for line in lines):
        raise InputError(f"{path}: the bench run did not pass")
    counts = {}
    depth = None
    histogram = None
    for number, line in enumerate(lines, start=1):
        if line.startswith("DUTY"):
            match = DUTY_LINE.match(line)
            if match is None:
                raise InputError(f"{path}:{number}: unreadable DUTY line")
            bank, index, clock = match.group(1), int(match.group(2)), match.group(3)
            values = [int(value) for value in match.groups()[3:]]
            entry = dict(zip(["bits", "edges", "clocked", "enabled", "unknown", "emit", "emit_enabled"], values))
            entry["clock"] = clock
            if entry["clocked"] == 0 or entry["edges"] == 0:
                raise InputError(f"{path}:{number}: bank {bank} was never clocked")
            if (bank, index) in counts:
                raise InputError(f"{path}:{number}: bank {bank} index {index} appears twice")
            counts[(bank, index)] = entry
        elif line.startswith("DEPTHS"):
            match = DEPTHS_LINE.match(line)
            if match is None:
                raise InputError(f"{path}:{number}: unreadable DEPTHS line")
            histogram = [int(value) for value in match.group(1).split()]
        elif line.startswith("DEPTH"):
            match = DEPTH_LINE.match(line)
            if match is None:
                raise InputError(f"{path}:{number}: unreadable DEPTH line")
            depth = dict(zip(["emit", "sum", "running", "running_sum", "max"], map(int, match.groups())))
    banks = {bank for bank, _ in counts}
    for bank in list(SELECTIONS) + [phase for _, phase, _ in PHASES]:
        expected = EXPECTED_INDICES.get(bank, 1)
        found = sum(1 for name, _ in counts if name == bank)
        if found != expected:
            raise InputError(f"{path}: {found} DUTY lines of bank {bank}, expected {expected}")
    unknown = banks - set(SELECTIONS) - {phase for _, phase, _ in PHASES}
    if unknown:
        raise InputError(f"{path}: DUTY lines of unknown banks {sorted(unknown)}")
    if depth is None or histogram is None:
        raise InputError(f"{path}: no DEPTH or DEPTHS line")
    if sum(histogram) != depth["emit"]:
        raise InputError(f"{path}: the depth counts add up to {sum(histogram)}, not {depth['emit']}")
    depth["histogram"] = histogram
    return counts, depth


def group_duty(counts, depth, size, group):
    """Share of the emit clock's edges at which a stack group of this size is enabled."""
    first = counts[("stack_group", 0)]
    if group == 0:
        return first["enabled"] / first["clocked"]
    reset_edges = first["clocked"] - depth["emit"]
    live = sum(depth["histogram"][size * group:])
    return (reset_edges + live) / first["clocked"]


def check_stack_groups(counts, depth):
    """The depth counts must give the measured duty of every group of four."""
    for group in range(8):
        entry = counts[("stack_group", group)]
        if not math.isclose(group_duty(counts, depth, 4, group), entry["enabled"] / entry["clocked"]):
            raise InputError(f"the depth counts do not give the measured duty of stack group {group}")


def parse_flop(instance):
    match = FLOP_NAME.match(instance)
    if match is None:
        return None
    indices = [int(index) for index in re.findall(r"\[(\d+)\]", match.group("indices"))]
    return match.group("path"), match.group("register"), indices, match.group("kind")


def select_flops(flops, bank, index):
    """Flip-flop rows of one bank and index."""
    module, registers = SELECTIONS[bank]
    chosen = []
    for row, (path, register, indices, _) in flops:
        if path != module:
            continue
        for name, test in registers:
            if register != name:
                continue
            first = indices[0] if indices else 0
            if test is None or test(index, first):
                chosen.append(row)
    return chosen


def leaf_shares(layout, power):
    """Clock pin net of every flip-flop, and the power and sink count of the buffer that drives it."""
    nets = layout["nets"]
    clock_net = {}
    for instance, pins in layout["pins"].items():
        for pin, net in pins:
            if pin == "CLK":
                clock_net[instance] = net
    net_driver = {}
    for net, members in nets.items():
        if layout["uses"].get(net) != "CLOCK":
            continue
        drivers = [instance for instance, pin in members if instance != "PIN" and power_report.is_output(pin)]
        sinks = [instance for instance, pin in members if instance != "PIN" and not power_report.is_output(pin)]
        if len(drivers) == 1 and drivers[0] in power:
            net_driver[net] = (drivers[0], len(sinks))
    return clock_net, net_driver


def bank_figures(rows, clock_net, net_driver, power):
    """Flip-flop power of a bank and its share of the buffers that drive its clock pins."""
    flop_power = sum(row["total"] for row in rows)
    leaf = 0.0
    undriven = 0
    for row in rows:
        driver = net_driver.get(clock_net.get(row["instance"]))
        if driver is None or not power_report.CLOCK_TREE_NAME.match(driver[0]):
            undriven += 1
            continue
        buffer, sinks = driver
        leaf += power[buffer]["total"] / sinks
    return flop_power, leaf, undriven


def percent(value):
    return f"{100 * value:.1f}"


def mw(value):
    return f"{value:.3f}"


def markdown_table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    lines += ["| " + " | ".join(str(cell).replace("|", "\\|") for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def selftest(cases):
    """Run the script on the failing logs, each of which must fail with its message."""
    passed = 0
    failed = 0
    for name, message in SELFTEST_FAILURES:
        command = [sys.executable, os.path.abspath(__file__), os.path.join(cases, name), "--instances",
                   os.path.join(cases, "power_good.tsv"), "--def", os.path.join(cases, "power_good.def")]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 and message in result.stderr:
            print(f"enable_duty selftest: {name} refused ({message})")
            passed += 1
        else:
            print(f"enable_duty selftest: FAIL, {name} gave exit {result.returncode} without '{message}'")
            print(result.stderr.strip())
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(
        description="Combine the enable duty of each register bank on a bench run with the flip-flop and leaf "
                    "clock buffer power of a sign-off power table, and estimate what a clock gate on each bank "
                    "saves.",
        epilog="The log comes from tests/revd_duty/run.sh. A saving is the bank's power times the share of its "
               "clocked cycles in which its enable is low, and an unknown enable counts as high. Self-test: "
               "scripts/enable_duty.py --selftest runs the script on the logs tests/cases/duty_*.log, each of "
               "which must exit non-zero with its message.")
    parser.add_argument("log", nargs="?", help="simulation log with DUTY and DEPTH lines")
    parser.add_argument("--instances", help="power/instances.tsv of the sign-off run")
    parser.add_argument("--def", dest="layout", help="routed DEF of the same design")
    parser.add_argument("--registers", help="register record of synthesis, checked against the layout's names")
    parser.add_argument("--out", help="write the tables as Markdown to this file")
    parser.add_argument("--selftest", action="store_true", help="run the failing logs in tests/cases")
    args = parser.parse_args()

    if args.selftest:
        return selftest(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases"))
    if args.log is None or args.instances is None or args.layout is None:
        parser.error("give the log, --instances and --def")

    try:
        counts, depth = read_duty(args.log)
        check_stack_groups(counts, depth)
        log(f"read {len(counts)} banks from {args.log}")
        rows = power_report.read_instances(args.instances)
        log(f"read {len(rows)} instances from {args.instances}")
        layout = power_report.read_def_nets(args.layout)
        log(f"read {len(layout['nets'])} nets from {args.layout}")
        differ = [row["instance"] for row in rows if layout["components"].get(row["instance"]) != row["cell"]]
        if differ or len(layout["components"]) != len(rows):
            raise InputError(f"{args.layout} does not hold the instances of {args.instances}")
        power = {row["instance"]: row for row in rows}
        flops = []
        for row in rows:
            if power_report.SEQUENTIAL_CELL.match(row["cell"]) and not power_report.SPARE_NAME.match(row["instance"]):
                parsed = parse_flop(row["instance"])
                if parsed is None:
                    raise InputError(f"{args.instances}: flip-flop {row['instance']} has no register name")
                flops.append((row, parsed))
        log(f"found {len(flops)} flip-flops with register names")
        record_note = "not checked"
        record_gates = {}
        if args.registers:
            kept = []
            try:
                with open(args.registers) as record:
                    for line in record:
                        if line.startswith("#"):
                            continue
                        fields = line.rstrip("\n").split("\t")
                        if len(fields) != 6:
                            raise InputError(f"{args.registers}: a row without six fields")
                        if fields[1] == "kept":
                            kept.append(fields[2])
                            record_gates[fields[2]] = fields[5]
            except OSError as error:
                raise InputError(f"cannot read {args.registers}: {error.strerror}") from None
            missing = [instance for instance in kept if instance not in power]
            if missing or len(kept) != len(flops):
                raise InputError(f"{args.registers}: {len(kept)} kept registers against {len(flops)} flip-flops "
                                 f"in the layout, {len(missing)} missing")
            log(f"all {len(kept)} kept registers of the synthesis record are in the layout under their names")
            record_note = (f"all {len(kept)} kept registers of the synthesis record are in the layout under their "
                           f"names, and the record puts every bank's flip-flops behind the clock named here")
    except InputError as error:
        log(str(error))
        return 1

    clock_net, net_driver = leaf_shares(layout, power)
    gate_rows = [row for row in rows if power_report.CLOCK_GATE_CELL.match(row["cell"])]
    gate_power = sum(row["total"] for row in gate_rows) / len(gate_rows)

    # Banks of the plan
    table = []
    totals = collections.Counter()
    covered = set()
    for title, bank, indices, enable in ROWS:
        if indices is None:
            indices = sorted(index for name, index in counts if name == bank)
        flop_count = 0
        bits = 0
        flop_power = 0.0
        leaf_power = 0.0
        saving_flops = 0.0
        saving_leaf = 0.0
        clocked = 0
        enabled = 0
        unknown = 0
        edges = 0
        emit = 0
        emit_enabled = 0
        for index in indices:
            entry = counts[(bank, index)]
            chosen = select_flops(flops, bank, index)
            if not chosen:
                log(f"no flip-flops of bank {bank} index {index} in the layout")
                return 1
            covered.update(row["instance"] for row in chosen)
            if record_gates:
                expected_gate = RECORD_GATES[counts[(bank, index)]["clock"]]
                wrong = [row["instance"] for row in chosen if record_gates.get(row["instance"]) != expected_gate]
                if wrong:
                    log(f"{wrong[0]} of bank {bank} is not '{expected_gate}' in the register record")
                    return 1
            power_flops, power_leaf, undriven = bank_figures(chosen, clock_net, net_driver, power)
            if undriven:
                log(f"{undriven} flip-flops of bank {bank} index {index} have no clock-tree buffer on their clock pin")
            duty = (entry["enabled"] + entry["unknown"]) / entry["clocked"]
            flop_count += len(chosen)
            bits += entry["bits"]
            flop_power += power_flops
            leaf_power += power_leaf
            saving_flops += power_flops * (1 - duty)
            saving_leaf += power_leaf * (1 - duty)
            clocked += entry["clocked"] * len(chosen)
            enabled += (entry["enabled"] + entry["unknown"]) * len(chosen)
            unknown += entry["unknown"]
            edges += entry["edges"] * len(chosen)
            emit += entry["emit"] * len(chosen)
            emit_enabled += entry["emit_enabled"] * len(chosen)
        clock = counts[(bank, indices[0])]["clock"]
        duty = enabled / clocked
        table.append([title, SELECTIONS[bank][0], clock, len(indices), f"{flop_count} ({bits})", enable,
                      percent(clocked / edges), percent(enabled / edges), percent(emit_enabled / emit),
                      percent(duty), mw(flop_power),
                      mw(saving_flops), mw(leaf_power), mw(saving_leaf), mw(saving_flops + saving_leaf)])
        totals["flops"] += flop_count
        totals["gates"] += len(indices)
        totals["flop_power"] += flop_power
        totals["saving_flops"] += saving_flops
        totals["leaf_power"] += leaf_power
        totals["saving_leaf"] += saving_leaf
        if unknown:
            log(f"{title}: enable unknown on {unknown} clocked edges, counted as high")
    table.append(["All banks above", "", "", totals["gates"], totals["flops"], "", "", "", "", "",
                  mw(totals["flop_power"]), mw(totals["saving_flops"]), mw(totals["leaf_power"]),
                  mw(totals["saving_leaf"]), mw(totals["saving_flops"] + totals["saving_leaf"])])

    # Stack groups of other sizes from the depth counts
    entries = []
    for entry_index in range(31):
        chosen = [row for row, (path, register, indices, _) in flops
                  if path == "u_emitter.u_stack" and register in STACK_REGISTERS and indices[0] == entry_index]
        entries.append(bank_figures(chosen, clock_net, net_driver, power)[:2])
    size_table = []
    for size in (2, 4, 8):
        groups = math.ceil(31 / size)
        saving_flops = 0.0
        saving_leaf = 0.0
        for group in range(groups):
            duty = group_duty(counts, depth, size, group)
            members = entries[size * group:size * (group + 1)]
            saving_flops += sum(flop for flop, _ in members) * (1 - duty)
            saving_leaf += sum(leaf for _, leaf in members) * (1 - duty)
        size_table.append([size, groups, mw(saving_flops), mw(saving_leaf), mw(saving_flops + saving_leaf),
                           mw(groups * gate_power)])

    # Phase gates already in place
    phase_table = []
    for title, bank, prefixes in PHASES:
        entry = counts[(bank, -1)]
        chosen = [row for row, (path, _, _, _) in flops
                  if any(path == prefix or path.startswith(prefix + ".") for prefix in prefixes)]
        power_flops, power_leaf, _ = bank_figures(chosen, clock_net, net_driver, power)
        phase_table.append([title, ", ".join(prefixes), len(chosen), percent(entry["enabled"] / entry["edges"]),
                            mw(power_flops), mw(power_leaf)])

    # Enabled flip-flops of each module outside the banks above
    enabled_by_module = collections.defaultdict(lambda: collections.Counter())
    for row, (path, register, _, kind) in flops:
        module = power_report.path_unit(path)
        enabled_by_module[module]["flops"] += 1
        if kind.endswith("DFFE"):
            enabled_by_module[module]["enabled"] += 1
            if row["instance"] in covered:
                enabled_by_module[module]["covered"] += 1
            else:
                enabled_by_module[module]["other"] += 1
                enabled_by_module[(module, "registers")][register] += 1
    module_table = []
    for module in sorted((key for key in enabled_by_module if isinstance(key, str)),
                         key=lambda key: -enabled_by_module[key]["enabled"]):
        entry = enabled_by_module[module]
        registers = enabled_by_module[(module, "registers")]
        named = ", ".join(f"{name} {count}" for name, count in registers.most_common(4))
        module_table.append([module, entry["flops"], entry["enabled"], entry["covered"], entry["other"], named])

    mean_depth = depth["running_sum"] / depth["running"] if depth["running"] else math.nan
    text = []
    text.append("Banks")
    text.append("")
    text.append(markdown_table(
        ["Bank", "Module", "Clock now", "Gates", "Flip-flops (RTL bits)", "Enable", "Clocked now, % of run",
         "Enabled, % of run", "Enabled in emit, % of emit", "Duty, % of clocked", "Flip-flop mW", "Saving mW", "Leaf buffer share mW",
         "Leaf saving mW", "Total saving mW"], table))
    text.append("")
    text.append(f"Mean ICG power in the table: {gate_power * 1000:.2f} uW a gate, about "
                f"{totals['gates'] * gate_power:.3f} mW for {totals['gates']} new gates.")
    text.append(f"Live stack depth while running: mean {mean_depth:.2f}, largest {depth['max']}.")
    text.append(f"Register record: {record_note}.")
    text.append("")
    text.append("Stack group size")
    text.append("")
    text.append(markdown_table(["Entries a group", "Gates", "Flip-flop saving mW", "Leaf saving mW",
                                "Total saving mW", "Gate power mW"], size_table))
    text.append("")
    text.append("Live depth while the emit clock runs (edges at each depth, from 0): "
                + " ".join(str(count) for count in depth["histogram"][:depth["max"] + 1]) + ".")
    text.append("")
    text.append("Phase gates")
    text.append("")
    text.append(markdown_table(["Gate", "Units", "Flip-flops", "Open, % of run", "Flip-flop mW",
                                "Leaf buffer share mW"], phase_table))
    text.append("")
    text.append("Enabled flip-flops by module")
    text.append("")
    text.append(markdown_table(["Module", "Flip-flops", "With load enable", "In the banks above", "Others",
                                "Largest other registers"], module_table))
    output = "\n".join(text) + "\n"
    if args.out:
        with open(args.out, "w") as file:
            file.write(output)
        log(f"wrote {args.out}")
    else:
        sys.stdout.write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
