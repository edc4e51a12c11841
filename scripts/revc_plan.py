#!/usr/bin/env python3
# Revision C gate plan on revision B's routed netlist
import argparse
import collections
import itertools
import math
import random
import re
import sys

from revb_patch import (MASK, OUTPUT_PINS, REGISTER, WORD_BITS, Netlist, NetlistError, endpoints, random_word,
                        read_functions)

ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;\s*$", re.M)

# Registers and cells, found by name
COUNTER = re.compile(r"^u_control\.chunks_done\[(\d+)\]")
LATENCY = re.compile(r"^u_control\.last_latency\[(\d+)\]")
RESET_SYNC = re.compile(r"^u_core_reset_sync\.q\$")
CLEAR_REQUEST = re.compile(r"^u_config_sync\.q\[1\]\$")
CLEAR_ACKNOWLEDGE = re.compile(r"^u_control\.clear_acknowledge\$")
STATE = re.compile(r"^u_control\.state\[(\d)\]\$")
EMIT_DONE = re.compile(r"^u_emitter\.u_stack\.done\$")
REVISION_TIE = re.compile(r"^u_regs\.u_revision\.g_bit\[(\d)\]\.g_(high|low)\.u_tie$")
SPARE = re.compile(r"^spare_([a-z]+)_(\d+)_([a-z0-9]+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_([a-z]+)_(\d+)_tie_low$")

COUNT_BITS = 32
STATE_EMIT = 3

# Spare kinds and the master pins of each
SPARE_PINS = {
    "inv": (["A"], "Y"),
    "nand2": (["A", "B"], "Y"),
    "nor2": (["A", "B"], "Y"),
    "aoi22": (["A1", "A2", "B1", "B2"], "Y"),
    "oai22": (["A1", "A2", "B1", "B2"], "Y"),
    "xor2": (["A", "B"], "Y"),
    "buf": (["A"], "Y"),
}
# An inverter can also be a NOR2, NAND2, AOI22 or OAI22 with every input on one net, at a cost in micrometres
INVERTER_STANDINS = {"nor2": 4.0, "nand2": 4.0, "oai22": 6.0, "aoi22": 6.0}


class PlanError(Exception):
    pass


class RoutedNetlist(Netlist):
    # A routed netlist joins some output ports to nets with assign statements
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.aliases = {match.group(1).lstrip("\\"): match.group(2).lstrip("\\") for match in ASSIGN.finditer(text)}
        self.path = path
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self._parse(ASSIGN.sub("", text))
        self.index()

    def index(self):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net is None or net.startswith("const:"):
                    continue
                if is_output(pin):
                    if net in self.drivers:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def find_one(netlist, pattern, what):
    names = [name for name in netlist.instances if pattern.search(name)]
    if len(names) != 1:
        raise PlanError(f"{len(names)} cells match {what} ({pattern.pattern}), expected one")
    return netlist.instances[names[0]]


# Cell places from the DEF, in micrometres
def read_places(path):
    places = {}
    units = None
    in_components = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)), int(match.group(4)))
    if units is None or not places:
        raise PlanError(f"{path}: no UNITS or no placed components")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


# Boundary values and next states
# A simulator that takes named boundary words, so that counts can be chosen
def evaluator(netlist, functions, boundary):
    memo = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current is None:
                raise NetlistError(f"{netlist.path}: an open input is read")
            if current.startswith("const:"):
                memo[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            alias = getattr(netlist, "aliases", {}).get(current)
            if driver is None and alias is not None:
                if alias in memo:
                    memo[current] = memo[alias]
                    stack.pop()
                else:
                    stack.append(alias)
                continue
            if driver is None:
                if netlist.ports.get(current) != "input":
                    raise NetlistError(f"{netlist.path}: net {current} has no driver")
                memo[current] = boundary("port:" + current)
                stack.pop()
                continue
            instance, pin = driver
            if instance.is_boundary():
                memo[current] = boundary(f"{instance.name}/{pin}")
                stack.pop()
                continue
            if instance.cell.startswith("TIEHI"):
                memo[current] = MASK
                stack.pop()
                continue
            if instance.cell.startswith("TIELO"):
                memo[current] = 0
                stack.pop()
                continue
            function = functions.get(instance.cell, {}).get(pin)
            if function is None:
                raise NetlistError(f"no Liberty function for {instance.cell}/{pin}")
            inputs = [(p, n) for p, n in instance.pins.items() if not is_output(p)]
            waiting = [n for _, n in inputs if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = eval(function, {"MASK": MASK}, {"v": {p: memo[n] for p, n in inputs}}) & MASK
            stack.pop()
        return memo[net]

    return value


def support(netlist, net, memo):
    # Registers, macros, tie cells and ports behind a net
    if net in memo:
        return memo[net]
    result = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current is None or current.startswith("const:") or current in seen:
            continue
        seen.add(current)
        driver = netlist.drivers.get(current)
        if driver is None:
            result.add(("port", current))
            continue
        instance, pin = driver
        if instance.is_boundary() or instance.cell.startswith("TIE"):
            result.add((instance.name, pin))
            continue
        stack.extend(n for p, n in instance.pins.items() if not is_output(p))
    memo[net] = frozenset(result)
    return memo[net]


def truth_table(netlist, functions, net, variables):
    # One pattern a row, each variable a bit of the row number
    rows = 1 << len(variables)
    words = {}
    for position, variable in enumerate(variables):
        word = 0
        for row in range(rows):
            if (row >> position) & 1:
                word |= 1 << row
        words[variable] = word
    value = evaluator(netlist, functions, lambda name: words[name])
    return value(net) & ((1 << rows) - 1)


def main():
    parser = argparse.ArgumentParser(description="Plan revision C's metal-only change on revision B's routed netlist")
    parser.add_argument("netlist", help="revision B's routed netlist")
    parser.add_argument("def_file", help="revision B's routed DEF, for the places of cells and spares")
    parser.add_argument("reference", help="netlist synthesized from revision C's RTL")
    parser.add_argument("output", help="Tcl plan to write")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file with the cells' functions")
    parser.add_argument("--report", required=True, help="gate list to write, one row a gate")
    parser.add_argument("--words", type=int, default=8, help=f"random words of {WORD_BITS} patterns each")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-plan", choices=["last_gates_only", "shared_enable", "no_first_bit"],
                        help="plan a known wrong change, which the evaluation must refuse")
    arguments = parser.parse_args()

    try:
        return plan(arguments)
    except (OSError, NetlistError, PlanError) as error:
        print(f"revc-plan: FAIL, {error}")
        return 1


def plan(arguments):
    netlist = RoutedNetlist(arguments.netlist)
    functions = read_functions(arguments.liberty)
    places = read_places(arguments.def_file)
    print(f"revc-plan: {len(netlist.instances)} cells in {arguments.netlist}, functions of {len(functions)} masters")

    # Find the registers by name
    counter = {}
    for name, instance in netlist.instances.items():
        match = COUNTER.search(name)
        if match and instance.is_boundary():
            counter[int(match.group(1))] = instance
    if sorted(counter) != list(range(COUNT_BITS)):
        raise PlanError(f"counter registers found for bits {sorted(counter)}, expected 0 to {COUNT_BITS - 1}")
    latency = [instance for name, instance in netlist.instances.items() if LATENCY.search(name) and instance.is_boundary()]
    if len(latency) != 16:
        raise PlanError(f"{len(latency)} LATENCY registers found, expected 16")
    reset_sync = find_one(netlist, RESET_SYNC, "the core reset synchronizer")
    request = find_one(netlist, CLEAR_REQUEST, "the synchronized clear request")
    acknowledge = find_one(netlist, CLEAR_ACKNOWLEDGE, "the clear acknowledge")
    done = find_one(netlist, EMIT_DONE, "the emitter's done flag")
    state = {int(STATE.search(name).group(1)): instance for name, instance in netlist.instances.items()
             if STATE.search(name)}
    if sorted(state) != [0, 1]:
        raise PlanError("the two state registers of the control were not found")
    for instance in [reset_sync, request, acknowledge, done, *state.values(), *counter.values()]:
        if "QN" not in instance.pins or "D" not in instance.pins:
            raise PlanError(f"{instance.name} ({instance.cell}) has no D and QN pins")

    # Boundary variables: every register here holds its value on D and shows its complement on QN
    reset_variable = f"{reset_sync.name}/QN"
    count_variable = {bit: f"{counter[bit].name}/QN" for bit in counter}
    request_variable = f"{request.name}/QN"
    acknowledge_variable = f"{acknowledge.name}/QN"
    done_variable = f"{done.name}/QN"
    state_variable = {bit: f"{state[bit].name}/QN" for bit in state}

    # Trace each counter bit's whole cone
    cone = set()
    cone_of_bit = {}
    for bit, register in counter.items():
        cells = set()
        stack = [register.pins["D"]]
        while stack:
            net = stack.pop()
            driver = netlist.drivers.get(net)
            if driver is None:
                continue
            instance, _ = driver
            if instance.is_boundary() or instance.cell.startswith("TIE") or instance.name in cells:
                continue
            cells.add(instance.name)
            stack.extend(n for p, n in instance.pins.items() if not is_output(p) and n)
        cone_of_bit[bit] = cells
        cone |= cells
    counter_names = {register.name for register in counter.values()}

    # Keep the cells that drive nothing but the counter
    exclusive = set(cone)
    changed = True
    while changed:
        changed = False
        for name in sorted(exclusive):
            for pin, net in netlist.instances[name].pins.items():
                if not is_output(pin) or net is None:
                    continue
                if any(load.name not in exclusive and load.name not in counter_names for load, _ in netlist.loads[net]) \
                        or net in netlist.ports or net in netlist.aliases.values():
                    exclusive.discard(name)
                    changed = True
                    break
    print(f"revc-plan: {len(cone)} cells in the cones of the {COUNT_BITS} counter bits, {len(exclusive)} of them drive only the counter")

    # Find where the reset enters the counter's own logic
    memo = {}
    entry = collections.defaultdict(list)
    for name in sorted(exclusive | counter_names):
        instance = netlist.instances[name]
        pins = [("D", instance.pins["D"])] if name in counter_names else \
            [(p, n) for p, n in instance.pins.items() if not is_output(p)]
        for pin, net in pins:
            if net is None:
                raise PlanError(f"open input {name}/{pin}")
            driver = netlist.drivers.get(net)
            if driver and driver[0].name in exclusive:
                continue
            if (reset_sync.name, "QN") in support(netlist, net, memo):
                entry[net].append((name, pin))

    # Name each entry net by its function of reset, state and done
    completion_variables = [state_variable[0], state_variable[1], done_variable]
    entry_class = {}
    for net, pins in sorted(entry.items()):
        variables = sorted(name + "/" + pin for name, pin in support(netlist, net, memo))
        if not set(variables) <= {reset_variable, *completion_variables}:
            raise PlanError(f"entry net {net} depends on {variables}, beyond reset, state and done")
        variables = [reset_variable] + completion_variables
        table = truth_table(netlist, functions, net, variables)
        # Rows: bit 0 reset, bits 1 and 2 the state's complements, bit 3 done's complement
        expected = {
            "reset": sum(1 << row for row in range(16) if row & 1),
            "not_reset": sum(1 << row for row in range(16) if not row & 1),
            "enable": 1,
        }
        names = [key for key, word in expected.items() if word == table]
        if not names:
            raise PlanError(f"entry net {net} has the function {table:#06x} of (reset_n, state, done), "
                            "which is neither reset, not reset nor the load enable")
        entry_class[net] = names[0]
        bits = sorted(bit for bit, cells in cone_of_bit.items()
                      if any(name in cells or name == counter[bit].name for name, _ in pins))
        print(f"revc-plan: entry net {net} ({entry_class[net]}), {len(pins)} pins, reaching bits {bits}")
    for kind in ("reset", "not_reset", "enable"):
        if kind != "reset" and kind not in entry_class.values():
            raise PlanError(f"no entry net of the kind {kind}")
    last_gate_pins = sum(1 for pins in entry.values() for name, _ in pins
                         if name not in counter_names and any(netlist.drivers.get(counter[b].pins["D"], (None,))[0] is not None
                                                              and netlist.drivers[counter[b].pins["D"]][0].name == name
                                                              for b in counter))
    print(f"revc-plan: the reset enters the counter's own logic on {sum(len(p) for p in entry.values())} pins of "
          f"{len(entry)} nets, {last_gate_pins} of them on the last gate of a bit")

    # Find the nets that the new gates read, by function
    # The load enable is shared with LATENCY, so the counter gets one of its own.
    enable_nets = [net for net, kind in entry_class.items() if kind == "enable"]
    if len(enable_nets) != 1:
        raise PlanError(f"{len(enable_nets)} load enable nets, expected one")
    shared_enable = enable_nets[0]
    not_reset_nets = sorted((net for net, kind in entry_class.items() if kind == "not_reset"),
                            key=lambda net: -len(entry[net]))
    not_reset = not_reset_nets[0]
    latency_loads = [load.name for load, _ in netlist.loads[shared_enable] if load.name not in exclusive]
    print(f"revc-plan: load enable {shared_enable} also reaches {len(latency_loads)} pins outside the counter")

    # The clear is the request seen while the acknowledge is low
    clear_variables = [request_variable, acknowledge_variable]
    not_clear_word = sum(1 << row for row in range(4) if not (not (row & 1) and (row >> 1) & 1))
    candidates = set()
    for register in (request, acknowledge):
        frontier = [register.pins["QN"]]
        for _ in range(3):
            following = []
            for net in frontier:
                for load, _ in netlist.loads[net]:
                    if load.is_boundary():
                        continue
                    for pin, out in load.pins.items():
                        if is_output(pin) and out and out not in candidates:
                            candidates.add(out)
                            following.append(out)
            frontier = following
    not_clear_nets = sorted(net for net in candidates
                            if support(netlist, net, memo) == {(request.name, "QN"), (acknowledge.name, "QN")}
                            and truth_table(netlist, functions, net, clear_variables) == not_clear_word)
    if not not_clear_nets:
        raise PlanError("no net computes 'not clear' from the request and the acknowledge")
    not_clear = not_clear_nets[0]
    print(f"revc-plan: 'not clear' is {not_clear}, driven by {netlist.drivers[not_clear][0].name} "
          f"({netlist.drivers[not_clear][0].cell})")

    # The completion, by function of the state and done
    completion_word = 1
    completion_nets = sorted(net for net in netlist.drivers
                             if netlist.drivers[net][0].name in cone
                             and support(netlist, net, memo) == {(state[0].name, "QN"), (state[1].name, "QN"),
                                                                  (done.name, "QN")}
                             and truth_table(netlist, functions, net, completion_variables) == completion_word)
    if not completion_nets:
        raise PlanError("no net of the counter's cones computes the completion from state and done")
    completion = min(completion_nets, key=lambda net: len(netlist.loads[net]))
    print(f"revc-plan: completion is {completion}, driven by {netlist.drivers[completion][0].name}")

    # The first bit's own last net
    first_d = counter[0].pins["D"]

    # Revision tie cells
    ties = {}
    for name, instance in netlist.instances.items():
        match = REVISION_TIE.match(name)
        if match:
            ties[int(match.group(1))] = (instance, match.group(2))
    if sorted(ties) != list(range(8)):
        raise PlanError(f"revision tie cells found for bits {sorted(ties)}")
    if ties[0][1] != "high" or ties[1][1] != "low" or any(ties[bit][1] != "low" for bit in range(2, 8)):
        raise PlanError("the revision tie cells do not number revision 1")
    tie_net = {bit: ties[bit][0].pins.get("H" if ties[bit][1] == "high" else "L") for bit in ties}
    for bit in (0, 1):
        if not netlist.loads[tie_net[bit]]:
            raise PlanError(f"revision bit {bit}'s tie net {tie_net[bit]} has no load")

    # The gate list
    # Each gate: its name, function, kind, input nets by role, and output net.
    # The clear enters in both polarities. "Neither reset nor clear" starts at the reset
    # synchronizer's own output, ahead of the reset buffer tree, because taken from a tree
    # leaf it arrived 225 ps later and the upper count bits missed setup by 167 ps. The
    # largest "not reset" entry net gets one such gate, the others share a second.
    # The counter's own enable reads the lightly loaded second gate, not the shared enable,
    # which comes out of the reset tree 270 ps later.
    reset_net = reset_sync.pins["QN"]
    second_not_reset = not_reset_nets[1:]
    enable_source = "revc_neither_reset_nor_clear_second" if second_not_reset else "revc_neither_reset_nor_clear"
    gates = [
        ("clear", "inverse of not clear", "inv", [not_clear], "revc_clear"),
        ("neither_reset_nor_clear", "NOR2 of reset and clear", "nor2", [reset_net, "revc_clear"],
         "revc_neither_reset_nor_clear"),
        ("neither_reset_nor_clear_second", "NOR2 of reset and clear, for the smaller entry nets", "nor2",
         [reset_net, "revc_clear"], "revc_neither_reset_nor_clear_second"),
        ("clear_or_reset", "inverse of neither_reset_nor_clear", "inv", ["revc_neither_reset_nor_clear"],
         "revc_clear_or_reset"),
        ("count_enable_n", "NAND2 of neither reset nor clear and the completion", "nand2",
         [enable_source, completion], "revc_count_enable_n"),
        ("count_enable", "the counter's own load enable", "inv", ["revc_count_enable_n"], "revc_count_enable"),
        ("first_n", "AOI22: not (load enable and clear, or bit 0's next count)", "aoi22",
         [shared_enable, "revc_clear_or_reset", first_d, first_d], "revc_first_n"),
        ("first", "bit 0's next state", "inv", ["revc_first_n"], "revc_first"),
    ]
    if not second_not_reset:
        gates = [gate for gate in gates if gate[0] != "neither_reset_nor_clear_second"]
    moves = []
    replacement = {"reset": "revc_clear_or_reset", "not_reset": "revc_neither_reset_nor_clear",
                   "enable": "revc_count_enable"}
    net_replacement = {net: "revc_neither_reset_nor_clear_second" for net in second_not_reset}
    if arguments.break_plan == "shared_enable":
        # Put the clear on the shared enable's own driver, which LATENCY reads too
        replacement["enable"] = shared_enable
        gates = [gate for gate in gates if not gate[0].startswith("count_enable")]
        enable_driver = netlist.drivers[shared_enable][0]
        for pin, net in sorted(enable_driver.pins.items()):
            if not is_output(pin) and entry_class.get(net) == "not_reset":
                moves.append((enable_driver.name, pin, net, "revc_neither_reset_nor_clear"))
    for net, pins in sorted(entry.items()):
        for name, pin in pins:
            if arguments.break_plan == "last_gates_only":
                last = any(netlist.drivers.get(counter[b].pins["D"], (None,))[0] is not None
                           and netlist.drivers[counter[b].pins["D"]][0].name == name for b in counter)
                if not last:
                    continue
            target = net_replacement.get(net, replacement[entry_class[net]])
            if target != net:
                moves.append((name, pin, net, target))
    if arguments.break_plan == "no_first_bit":
        gates = [gate for gate in gates if not gate[0].startswith("first")]
    else:
        moves.append((counter[0].name, "D", first_d, "revc_first"))

    # Swap the revision's bits 0 and 1 between their tie cells
    for bit, target in ((0, tie_net[1]), (1, tie_net[0])):
        for load, pin in netlist.loads[tie_net[bit]]:
            moves.append((load.name, pin, tie_net[bit], target))

    # Take the nearest spares by query
    spares = collections.defaultdict(dict)
    spare_places = collections.defaultdict(list)
    group_tie = {}
    for name, instance in netlist.instances.items():
        match = SPARE.match(name)
        if match:
            column, group, kind, _ = match.groups()
            if kind in SPARE_PINS:
                spares[(column, int(group))][name] = kind
            if name in places:
                spare_places[(column, int(group))].append(places[name])
        match = SPARE_TIE.match(name)
        if match:
            group_tie[(match.group(1), int(match.group(2)))] = instance.pins.get("L")
    if not spares:
        raise PlanError("no spare cells named spare_<column>_<group>_<kind>_<n>")
    group_place = {}
    for group, points in spare_places.items():
        group_place[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    for group, cells in spares.items():
        for name in cells:
            instance = netlist.instances[name]
            inputs, output = SPARE_PINS[cells[name]]
            if any(instance.pins.get(pin) != group_tie.get(group) for pin in inputs) or instance.pins.get(output):
                raise PlanError(f"spare {name} is not tied and open in revision B")

    def net_place(net):
        points = []
        driver = netlist.drivers.get(net)
        if driver and driver[0].name in places:
            points.append(places[driver[0].name])
        points += [places[load.name] for load, _ in netlist.loads.get(net, []) if load.name in places]
        return points

    # Gates are placed in order, each at the spare nearest the pins that it joins
    used = {}
    choice = {}
    gate_points = {}
    for gate_name, _, kind, inputs, output in gates:
        points = []
        for net in inputs:
            if net.startswith("revc_"):
                points.append(gate_points[net])
            else:
                driver = netlist.drivers.get(net)
                if driver and driver[0].name in places:
                    points.append(places[driver[0].name])
        points += [places[name] for name, _, _, target in moves if target == output and name in places]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        best = None
        for group, cells in spares.items():
            gx, gy = group_place[group]
            distance = math.hypot(gx - centre[0], gy - centre[1])
            for name, spare_kind in sorted(cells.items()):
                if name in used:
                    continue
                if spare_kind == kind:
                    cost = distance
                elif kind == "inv" and spare_kind in INVERTER_STANDINS:
                    cost = distance + INVERTER_STANDINS[spare_kind]
                else:
                    continue
                if best is None or cost < best[0]:
                    best = (cost, name, spare_kind, group, distance)
        if best is None:
            raise PlanError(f"no spare left for {gate_name} ({kind})")
        _, spare_name, spare_kind, group, distance = best
        used[spare_name] = gate_name
        choice[gate_name] = (spare_name, spare_kind, group, distance, centre)
        gate_points[output] = places[spare_name]

    # Apply the plan to a copy of the netlist and evaluate it
    changed_netlist = RoutedNetlist(arguments.netlist)
    pin_map = {}
    for gate_name, _, kind, inputs, output in gates:
        spare_name, spare_kind, _, _, _ = choice[gate_name]
        spare_inputs, spare_output = SPARE_PINS[spare_kind]
        instance = changed_netlist.instances[spare_name]
        if spare_kind == kind:
            assignment = list(zip(spare_inputs, inputs))
        else:
            assignment = [(pin, inputs[0]) for pin in spare_inputs]
        for pin, net in assignment:
            instance.pins[pin] = net
        instance.pins[spare_output] = output
        pin_map[gate_name] = (assignment, spare_output)
    for name, pin, old, new in moves:
        instance = changed_netlist.instances[name]
        if instance.pins.get(pin) != old:
            raise PlanError(f"{name}/{pin} is on {instance.pins.get(pin)}, not on {old}")
        instance.pins[pin] = new
    changed_netlist.index()

    failures = evaluate(arguments, netlist, changed_netlist, functions, counter, latency, reset_variable,
                        count_variable, request_variable, acknowledge_variable, state_variable, done_variable)
    if failures:
        kinds = collections.Counter(line.split(" ")[0] for line in failures)
        for kind in sorted(kinds):
            for line in [line for line in failures if line.split(" ")[0] == kind][:8]:
                print(f"revc-plan: mismatch {line}")
        print(f"revc-plan: mismatches by kind {dict(kinds)}")
        raise PlanError(f"the planned gate list gives {len(failures)} mismatches; no wire is drawn")

    # Write the plan
    with open(arguments.output, "w") as handle:
        handle.write(f"# Generated by scripts/revc_plan.py from {arguments.netlist} and {arguments.def_file}\n")
        handle.write("# Spare gates: instance, output pin, output net, and input pins with their nets\n")
        handle.write("set revc_gates {\n")
        for gate_name, _, _, _, output in gates:
            spare_name = choice[gate_name][0]
            assignment, spare_output = pin_map[gate_name]
            pairs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in assignment)
            handle.write(f"  {{{tcl_word(spare_name)} {spare_output} {tcl_word(output)} {{{pairs}}}}}\n")
        handle.write("}\n")
        handle.write("# Pins moved: instance, pin, net in revision B, net in revision C\n")
        handle.write("set revc_moves {\n")
        for name, pin, old, new in moves:
            handle.write(f"  {{{tcl_word(name)} {pin} {tcl_word(old)} {tcl_word(new)}}}\n")
        handle.write("}\n")
    with open(arguments.report, "w") as handle:
        handle.write("gate\tfunction\tspare\tmaster_kind\tgroup\tdistance_um\tinputs\toutput\tloads\n")
        for gate_name, function, kind, inputs, output in gates:
            spare_name, spare_kind, group, distance, _ = choice[gate_name]
            loads = sum(1 for _, _, _, new in moves if new == output) + \
                sum(1 for _, _, _, ins, _ in gates for net in ins if net == output)
            handle.write(f"{gate_name}\t{function}\t{spare_name}\t{spare_kind}\t{group[0]}_{group[1]}\t{distance:.1f}\t"
                         f"{' '.join(inputs)}\t{output}\t{loads}\n")
    for gate_name, function, kind, inputs, output in gates:
        spare_name, spare_kind, group, distance, _ = choice[gate_name]
        standin = "" if spare_kind == kind else f", a {spare_kind.upper()} with its inputs joined"
        print(f"revc-plan: {gate_name:24s} {spare_name} (group {group[0]}_{group[1]}, {distance:.1f} um{standin})")
    groups = collections.Counter(f"{choice[g][2][0]}_{choice[g][2][1]}" for g in choice)
    print(f"revc-plan: {len(gates)} spare gates from groups {dict(groups)}, {len(moves)} pins moved")
    print(f"revc-plan: PASS, plan written to {arguments.output}")
    return 0


def tcl_word(text):
    return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"


def evaluate(arguments, original, changed, functions, counter, latency, reset_variable, count_variable,
             request_variable, acknowledge_variable, state_variable, done_variable):
    # Revision C's function on random and carry-heavy counts, with LATENCY unchanged
    generator = random.Random(arguments.seed)
    carry_heavy = [0x0000FFFF, 0x7FFFFFFF, 0xFFFFFFFF, 0x00000007, 0x00000008, 0x00002000, 0x80000000, 0x80002008,
                   0xFFFFFFFE, 0x0000FFFE, 0x00FFFFFF, 0x7FFF7FFF]
    carry_heavy += [(1 << width) - 1 for width in range(1, COUNT_BITS + 1)]
    failures = []
    patterns = 0
    latency_points = [(register.name, "D") for register in latency]
    for word_index in range(arguments.words + 1):
        counts = []
        for pattern in range(WORD_BITS):
            if word_index == 0:
                counts.append(carry_heavy[pattern % len(carry_heavy)])
            else:
                counts.append(generator.getrandbits(COUNT_BITS))
        control = {}
        for variable in (reset_variable, request_variable, acknowledge_variable, done_variable,
                         state_variable[0], state_variable[1]):
            # Bias towards the cases that matter: out of reset, in emit, done, request and no acknowledge
            # Each variable is a QN pin. The reset synchronizer holds reset_n, so its QN is the reset.
            word = 0
            for pattern in range(WORD_BITS):
                probability = 0.15 if variable == reset_variable else 0.3
                if generator.random() >= probability:
                    bit = 0
                else:
                    bit = 1
                word |= bit << pattern
            control[variable] = word
        words = {}
        for bit, variable in count_variable.items():
            word = 0
            for pattern, count in enumerate(counts):
                if not (count >> bit) & 1:
                    word |= 1 << pattern
            words[variable] = word
        words.update(control)

        # The first patterns are the cases of the design review's finding: clears from 8 and
        # from 0x2000 with no completion, and a completion on the clear edge from 7
        named_cases = [(0x00000008, False), (0x00002000, False), (0x00000007, True), (0x80002008, True)]
        if word_index == 0:
            for pattern, (count, with_completion) in enumerate(named_cases):
                settings = {reset_variable: 0, request_variable: 0, acknowledge_variable: 1,
                            state_variable[0]: 0, state_variable[1]: 0, done_variable: 0 if with_completion else 1}
                for variable, bit in settings.items():
                    words[variable] = (words[variable] & ~(1 << pattern)) | (bit << pattern)
                for bit, variable in count_variable.items():
                    inverted = 0 if (count >> bit) & 1 else 1
                    words[variable] = (words[variable] & ~(1 << pattern)) | (inverted << pattern)
                counts[pattern] = count

        def boundary(name):
            if name in words:
                return words[name]
            return random_word(name + f"#{word_index}")

        before = evaluator(original, functions, boundary)
        after = evaluator(changed, functions, boundary)
        for pattern in range(WORD_BITS):
            def bit_of(variable):
                return (words[variable] >> pattern) & 1
            reset = bit_of(reset_variable)
            clear = (not bit_of(request_variable)) and bit_of(acknowledge_variable)
            completion = all(not bit_of(variable) for variable in (state_variable[0], state_variable[1], done_variable))
            count = counts[pattern]
            if reset:
                expected = 0
            elif clear:
                expected = int(completion)
            elif completion:
                expected = (count + 1) & 0xFFFFFFFF
            else:
                expected = count
            got = 0
            for bit, register in counter.items():
                got |= ((after(changed.instances[register.name].pins["D"]) >> pattern) & 1) << bit
            if word_index == 0 and pattern < len(named_cases):
                print(f"revc-plan: case clear from {count:#010x}, completion {int(completion)}: "
                      f"next {got:#010x}, expected {expected:#010x}")
            if got != expected:
                failures.append(f"count {count:#010x} reset {reset} clear {int(clear)} completion {int(completion)}: "
                                f"next {got:#010x}, expected {expected:#010x}")
        for name, pin in latency_points:
            net_before = original.instances[name].pins[pin]
            net_after = changed.instances[name].pins[pin]
            if before(net_before) != after(net_after):
                failures.append(f"LATENCY register {name} changes")
        patterns += WORD_BITS
    print(f"revc-plan: evaluated {patterns} patterns ({WORD_BITS} carry-heavy counts, the rest random), "
          f"{len(failures)} mismatches in the count and LATENCY")
    if failures:
        return failures

    # Every endpoint against the netlist synthesized from revision C's RTL
    reference = Netlist(arguments.reference)
    reference_points = endpoints(reference)
    changed_points = endpoints(changed)
    # Scan outputs are stitched after synthesis and are not compared
    common = sorted(point for point in changed_points if point in reference_points
                    and not (point[0] == "port" and point[1].startswith("scan_out")))
    if len(common) < len(reference_points) * 0.95:
        return [f"only {len(common)} of {len(reference_points)} endpoints of the reference match by name"]
    reference_value = evaluator(reference, functions, random_word)
    changed_value = evaluator(changed, functions, random_word)
    original_value = evaluator(original, functions, random_word)
    original_points = endpoints(original)
    differ = []
    for point in common:
        if reference_value(reference_points[point]) != changed_value(changed_points[point]):
            differ.append(point)
    revision_b_differ = [point for point in common if point in original_points
                         and reference_value(reference_points[point]) != original_value(original_points[point])]
    print(f"revc-plan: {len(common)} endpoints compared with the revision C netlist on {WORD_BITS} random patterns: "
          f"{len(differ)} differ after the plan, {len(revision_b_differ)} before it")
    return [f"endpoint {name}/{pin} differs from the revision C netlist" for name, pin in differ]


if __name__ == "__main__":
    sys.exit(main())
