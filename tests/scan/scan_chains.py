#!/usr/bin/env python3
# Scan chain trace
import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "reg"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(SL|L|R)$")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(SL|L|R)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(SL|L|R)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(SL|L|R)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(SL|L|R)$")
STITCH_LINE = re.compile(r"^scan: chain (\d+) on (\w+), (\d+) flops, ends at (\S+)\s*$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    """Flat gate-level netlist of one module, as the layout tools write it."""

    def __init__(self, text):
        self.text = text
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.loads = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.port_nets = {}
        self._parse()
        self._connect()

    def _parse(self):
        tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(self.text)]
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position][0] != value:
                raise NetlistError(f"expected '{value}' at offset {tokens[position][1]}, found '{tokens[position][0]}'")
            position += 1

        def net_reference():
            nonlocal position
            word = tokens[position][0]
            position += 1
            if word.startswith("\\"):
                return word[1:]
            if "'" in word:
                return "const:" + word
            if position < len(tokens) and tokens[position][0] == "[":
                index = tokens[position + 1][0]
                if tokens[position + 2][0] != "]":
                    raise NetlistError(f"part select of {word} at offset {tokens[position][1]}")
                position += 3
                return f"{word}[{index}]"
            return word

        # Skip the module header
        while position < len(tokens) and tokens[position][0] != "module":
            position += 1
        if position == len(tokens):
            raise NetlistError("no module")
        while tokens[position][0] != ";":
            position += 1
        position += 1

        # Read declarations, assignments and instances
        while True:
            if position >= len(tokens):
                raise NetlistError("no endmodule")
            word = tokens[position][0]
            if word == "endmodule":
                break
            if word in DECLARATIONS:
                position += 1
                low = high = None
                if tokens[position][0] == "[":
                    high = int(tokens[position + 1][0])
                    low = int(tokens[position + 3][0])
                    position += 5
                names = []
                while tokens[position][0] != ";":
                    if tokens[position][0] != ",":
                        names.append(tokens[position][0].lstrip("\\"))
                    position += 1
                position += 1
                if word in ("input", "output", "inout"):
                    for name in names:
                        if high is None:
                            self.ports[name] = word
                        else:
                            for bit in range(min(low, high), max(low, high) + 1):
                                self.ports[f"{name}[{bit}]"] = word
                continue
            if word == "assign":
                position += 1
                left = net_reference()
                expect("=")
                right = net_reference()
                expect(";")
                self.aliases[left] = right
                continue
            cell = word
            name = tokens[position + 1][0].lstrip("\\")
            position += 2
            if name in self.instances:
                raise NetlistError(f"instance {name} appears twice")
            instance = Instance(cell, name)
            expect("(")
            while tokens[position][0] != ")":
                if tokens[position][0] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position][0]
                position += 1
                expect("(")
                start = tokens[position][1]
                if tokens[position][0] == "{":
                    depth = 0
                    while True:
                        if tokens[position][0] == "{":
                            depth += 1
                        elif tokens[position][0] == "}":
                            depth -= 1
                        position += 1
                        if depth == 0:
                            break
                    net = None
                elif tokens[position][0] == ")":
                    net = None
                else:
                    net = net_reference()
                end = tokens[position - 1][2] if tokens[position][0] == ")" else tokens[position][1]
                expect(")")
                instance.pins[pin] = net
                instance.spans[pin] = (start, end)
            expect(")")
            expect(";")
            self.instances[name] = instance

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def _connect(self):
        for left, right in self.aliases.items():
            if left in self.ports:
                self.port_nets.setdefault(self.resolve(right), []).append(left)
        for port in self.ports:
            resolved = self.resolve(port)
            if port not in self.port_nets.get(resolved, []):
                self.port_nets.setdefault(resolved, []).append(port)
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                instance.pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net].append((instance, pin))
                else:
                    self.loads[net].append((instance, pin))


def trace_back(netlist, net, memo, through_gates):
    """Follow a net back through buffers, inverters and optionally clock gates to an input port."""
    path = []
    inverted = False
    for _ in range(64):
        if net in memo:
            port, more = memo[net]
            result = (port, inverted ^ more)
            break
        inputs = [port for port in netlist.port_nets.get(net, []) if netlist.ports[port] == "input"]
        if inputs:
            result = (inputs[0], inverted)
            break
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            result = (None, inverted)
            break
        instance, _ = drivers[0]
        path.append((net, inverted))
        if BUFFER.match(instance.cell):
            net = instance.pins.get("A")
        elif INVERTER.match(instance.cell):
            net = instance.pins.get("A")
            inverted = not inverted
        elif through_gates and CLOCK_GATE.match(instance.cell):
            net = instance.pins.get("CLK")
        else:
            result = (None, inverted)
            break
    else:
        result = (None, inverted)
    for step_net, step_inverted in path:
        memo[step_net] = (result[0], result[1] ^ step_inverted)
    return result


def next_links(netlist, net):
    """Scan inputs and output ports that a net reaches through buffers and inverters."""
    found = []
    inverters = 0
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inverters = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for port in netlist.port_nets.get(current, []):
            if netlist.ports[port] == "output":
                found.append(("port", port, inverters))
        for instance, pin in netlist.loads.get(current, []):
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                found.append(("flop", instance, inverters))
            elif BUFFER.match(instance.cell) and pin == "A" and instance.pins.get("Y"):
                pending.append((instance.pins["Y"], inverters))
            elif INVERTER.match(instance.cell) and pin == "A" and instance.pins.get("Y"):
                pending.append((instance.pins["Y"], inverters + 1))
    return found


def trace(netlist, clocks, stitch_report, spares=None, balanced=()):
    faults = []
    chains = []

    # Find the scan ports
    scan_inputs = sorted(int(port[8:-1]) for port in netlist.ports if port.startswith("scan_in["))
    scan_outputs = sorted(int(port[9:-1]) for port in netlist.ports if port.startswith("scan_out["))
    if not scan_inputs or scan_inputs != scan_outputs or scan_inputs != list(range(len(scan_inputs))):
        raise NetlistError(f"scan ports do not pair up: {len(scan_inputs)} scan_in, {len(scan_outputs)} scan_out")
    expected_clocks = []
    for clock, count in clocks:
        expected_clocks += [clock] * count
    if len(expected_clocks) != len(scan_inputs):
        raise NetlistError(f"{len(scan_inputs)} chains in the netlist, {len(expected_clocks)} given by --clock")

    # Set the spare cells apart
    spare_cells = []
    if spares is not None:
        spare_cells = [instance for instance in netlist.instances.values() if spares.search(instance.name)]
        if not spare_cells:
            faults.append(f"no instance matches the spare pattern '{spares.pattern}'")
    spare_names = {instance.name for instance in spare_cells}
    spare_flops = [instance for instance in spare_cells
                   if SCAN_FLOP.match(instance.cell) or PLAIN_SEQUENTIAL.match(instance.cell)]
    if spares is not None:
        print(f"scan: {len(spare_cells)} spare cells, {len(spare_flops)} of them flops, which must be in no chain")

    # Check the scan enables of flops and clock gates
    design = [instance for instance in netlist.instances.values() if instance.name not in spare_names]
    scan_flops = [instance for instance in design if SCAN_FLOP.match(instance.cell)]
    plain = [instance.name for instance in design if PLAIN_SEQUENTIAL.match(instance.cell)]
    gates = [instance for instance in design if CLOCK_GATE.match(instance.cell)]
    print(f"scan: {len(scan_flops)} scan flops, {len(plain)} other registers, {len(gates)} clock gates")
    if not scan_flops:
        faults.append("no scan flops")
    if plain:
        faults.append(f"{len(plain)} registers are not scan flops, first {plain[0]}")
    enable_memo = {}
    for instance in scan_flops + gates:
        port, inverted = trace_back(netlist, instance.pins.get("SE"), enable_memo, False)
        if port != "scan_en" or inverted:
            faults.append(f"{instance.name}: SE is not driven by scan_en")

    # Follow each chain from scan_in to scan_out
    clock_memo = {}
    owner = {}
    for chain, expected_clock in enumerate(expected_clocks):
        members = []
        link_inverters = 0
        net = netlist.resolve(f"scan_in[{chain}]")
        first = next_links(netlist, net)
        end = None
        while True:
            links = [link for link in first if not (link[0] == "port" and not link[1].startswith("scan_out["))]
            if len(links) != 1:
                where = members[-1].name if members else f"scan_in[{chain}]"
                names = ", ".join(link[1] if link[0] == "port" else link[1].name for link in links) or "nothing"
                faults.append(f"chain {chain}: {where} feeds {len(links)} scan inputs ({names})")
                break
            kind, target, inverters = links[0]
            link_inverters += inverters
            if kind == "port":
                end = target
                break
            if target.name in owner:
                faults.append(f"chain {chain}: {target.name} is already in chain {owner[target.name]}")
                break
            owner[target.name] = chain
            members.append(target)
            first = next_links(netlist, target.pins.get("QN"))
        if end is None:
            chains.append(None)
            continue
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: scan_in[{chain}] reaches {end}")

        # Check the clock domain of every stage
        roots = collections.Counter()
        for member in members:
            root, inverted = trace_back(netlist, member.pins.get("CLK"), clock_memo, True)
            roots[(root, inverted)] += 1
        if set(roots) != {(expected_clock, False)}:
            found = ", ".join(f"{count} on {'inverted ' if inverted else ''}{root}" for (root, inverted), count in roots.items())
            faults.append(f"chain {chain}: clocks {found}, {expected_clock} expected")
        if members and "first_stage" in members[-1].name:
            faults.append(f"chain {chain}: ends on a synchronizer's first stage, {members[-1].name}")
        parity = (len(members) + link_inverters) % 2
        chains.append({"chain": chain, "clock": expected_clock, "length": len(members), "link_inverters": link_inverters,
                       "inverts": parity, "first": members[0].name if members else "", "last": members[-1].name if members else ""})
        print(f"scan: chain {chain:2d} on {expected_clock}, {len(members)} flops, {link_inverters} inverters on links, "
              f"{'inverting' if parity else 'not inverting'}")

    # Check that every scan flop is in a chain, and no spare flop
    outside = [instance.name for instance in scan_flops if instance.name not in owner]
    if outside:
        faults.append(f"{len(outside)} scan flops are in no chain, first {outside[0]}")
    chained_spares = [instance.name for instance in spare_flops if instance.name in owner]
    if chained_spares:
        faults.append(f"{len(chained_spares)} spare flops are in a chain, first {chained_spares[0]} "
                      f"in chain {owner[chained_spares[0]]}")

    # Hold the chains of each balanced clock within one flop of each other
    for clock in balanced:
        lengths = [entry["length"] for entry in chains if entry is not None and entry["clock"] == clock]
        if not lengths:
            faults.append(f"no traced chains on {clock} to balance")
            continue
        spread = max(lengths) - min(lengths)
        counts = ", ".join(f"{count} of {length}" for length, count in sorted(collections.Counter(lengths).items()))
        print(f"scan: {clock} chains {counts}, spread {spread}")
        if spread > 1:
            faults.append(f"{clock} chains of {min(lengths)} to {max(lengths)} flops, more than one flop apart")

    # Compare with the lengths that the stitching step reported
    if stitch_report:
        reported = {}
        with open(stitch_report) as report:
            for line in report:
                match = STITCH_LINE.match(line)
                if match:
                    reported[int(match.group(1))] = (match.group(2), int(match.group(3)), match.group(4).replace("\\", ""))
        if len(reported) != len(expected_clocks):
            faults.append(f"{stitch_report} reports {len(reported)} chains, {len(expected_clocks)} expected")
        for entry in chains:
            if entry is None or entry["chain"] not in reported:
                continue
            clock, length, last = reported[entry["chain"]]
            if (clock, length, last) != (entry["clock"], entry["length"], entry["last"]):
                faults.append(f"chain {entry['chain']}: stitched as {length} flops on {clock} ending at {last}, "
                              f"netlist has {entry['length']} on {entry['clock']} ending at {entry['last']}")
        print(f"scan: compared with the {len(reported)} chains that the stitching step reported")
    return chains, faults


def command_trace(arguments):
    clocks = []
    for item in arguments.clock:
        name, _, count = item.partition("=")
        clocks.append((name, int(count)))
    print(f"scan: reading {arguments.netlist}")
    try:
        spares = re.compile(arguments.spares) if arguments.spares else None
        with open(arguments.netlist) as handle:
            netlist = Netlist(handle.read())
        chains, faults = trace(netlist, clocks, arguments.stitch_report, spares, arguments.balance)
    except (NetlistError, OSError, ValueError, IndexError, re.error) as error:
        print(f"scan: {error}")
        print("scan: FAIL, the netlist could not be traced")
        return 1

    # Write the chain table and the testbench arguments
    if arguments.table and not faults:
        with open(arguments.table, "w") as table:
            table.write("chain clock length link_inverters inverts first last\n")
            for entry in chains:
                table.write(" ".join(str(entry[key]) for key in
                                     ("chain", "clock", "length", "link_inverters", "inverts", "first", "last")) + "\n")
    if arguments.plusargs and not faults:
        with open(arguments.plusargs, "w") as plusargs:
            for entry in chains:
                plusargs.write(f"+scan_length_{entry['chain']}={entry['length']}\n")
                plusargs.write(f"+scan_inverts_{entry['chain']}={entry['inverts']}\n")
                plusargs.write(f"+scan_fabric_{entry['chain']}={int(entry['clock'] == 'fab_clk')}\n")
    for fault in faults:
        print(f"scan: {fault}")
    if faults:
        print(f"scan: FAIL, {len(faults)} faults in the chains of {arguments.netlist}")
        return 1
    lengths = [entry["length"] for entry in chains]
    print(f"scan: PASS, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
    return 0


def command_swap(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()
    netlist = Netlist(text)
    chains = {}
    with open(arguments.table) as table:
        next(table)
        for line in table:
            fields = line.split()
            chains[int(fields[0])] = int(fields[2])

    # Collect the stages of the two chains in order
    stages = {}
    for chain in (arguments.first_chain, arguments.second_chain):
        members = []
        links = next_links(netlist, netlist.resolve(f"scan_in[{chain}]"))
        while len(members) < chains[chain]:
            flops = [link[1] for link in links if link[0] == "flop"]
            members.append(flops[0])
            links = next_links(netlist, flops[0].pins["QN"])
        stages[chain] = members

    # Swap the scan inputs of one stage in each chain
    first = stages[arguments.first_chain][arguments.first_stage]
    second = stages[arguments.second_chain][arguments.second_stage]
    first_span = first.spans["SI"]
    second_span = second.spans["SI"]
    first_text = text[first_span[0]:first_span[1]]
    second_text = text[second_span[0]:second_span[1]]
    spans = sorted([(first_span, second_text), (second_span, first_text)], reverse=True)
    for (start, end), replacement in spans:
        # Keep the space that ends an escaped name
        if replacement.startswith("\\") and not text[end:end + 1].isspace():
            replacement += " "
        text = text[:start] + replacement + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"scan: {arguments.output} has the scan inputs of {first.name} (chain {arguments.first_chain}, "
          f"stage {arguments.first_stage}) and {second.name} (chain {arguments.second_chain}, stage {arguments.second_stage}) swapped")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace", help="count the stages and inversions of every chain")
    tracer.add_argument("netlist")
    tracer.add_argument("--clock", action="append", required=True, metavar="NAME=CHAINS",
                        help="clock port and number of chains on it, in chain order")
    tracer.add_argument("--stitch-report", help="log lines of the stitching step to compare with")
    tracer.add_argument("--table", help="chain table to write")
    tracer.add_argument("--plusargs", help="testbench arguments to write")
    tracer.add_argument("--spares", metavar="PATTERN",
                        help="regular expression on instance names of spare cells, whose flops must be in no chain")
    tracer.add_argument("--balance", action="append", default=[], metavar="CLOCK",
                        help="clock whose chains must be within one flop of each other")
    swapper = commands.add_parser("swap", help="write a copy with the scan inputs of two stages swapped")
    swapper.add_argument("netlist")
    swapper.add_argument("table")
    swapper.add_argument("output")
    swapper.add_argument("first_chain", type=int)
    swapper.add_argument("first_stage", type=int)
    swapper.add_argument("second_chain", type=int)
    swapper.add_argument("second_stage", type=int)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    return command_swap(arguments)


if __name__ == "__main__":
    sys.exit(main())
