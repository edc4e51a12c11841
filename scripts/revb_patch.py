#!/usr/bin/env python3
# Functional patch between two synthesized netlists
import argparse
import collections
import hashlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "reg"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_(SL|L|R)$")
MACRO = re.compile(r"^fakeram")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def is_boundary(self):
        return bool(REGISTER.match(self.cell) or MACRO.match(self.cell))


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self._parse(text)
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net is None or net.startswith("const:"):
                    continue
                if pin.split("[")[0] in OUTPUT_PINS:
                    if net in self.drivers:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def _parse(self, text):
        tokens = [match.group(0) for match in TOKEN.finditer(text)]
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expect(value):
            word = take()
            if word != value:
                raise NetlistError(f"{self.path}: expected '{value}', found '{word}'")

        def net_reference():
            nonlocal position
            word = take()
            if word.startswith("\\"):
                return word[1:]
            if "'" in word:
                return "const:" + word
            if position < len(tokens) and tokens[position] == "[":
                index = tokens[position + 1]
                if tokens[position + 2] != "]":
                    raise NetlistError(f"{self.path}: part select of {word}")
                position += 3
                return f"{word}[{index}]"
            return word

        while position < len(tokens) and tokens[position] != "module":
            position += 1
        if position == len(tokens):
            raise NetlistError(f"{self.path}: no module")
        while tokens[position] != ";":
            position += 1
        position += 1
        while True:
            if position >= len(tokens):
                raise NetlistError(f"{self.path}: no endmodule")
            word = tokens[position]
            if word == "endmodule":
                break
            if word in DECLARATIONS:
                position += 1
                low = high = None
                if tokens[position] == "[":
                    high = int(tokens[position + 1])
                    low = int(tokens[position + 3])
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(tokens[position].lstrip("\\"))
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
                raise NetlistError(f"{self.path}: assign statements are not expected in a synthesized netlist")
            cell = take()
            name = take().lstrip("\\")
            if name in self.instances:
                raise NetlistError(f"{self.path}: instance {name} appears twice")
            instance = Instance(cell, name)
            expect("(")
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = take()
                expect("(")
                if tokens[position] == ")":
                    instance.pins[pin] = None
                elif tokens[position] == "{":
                    # A bus pin, most significant bit first
                    position += 1
                    bits = []
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        bits.append(net_reference())
                    position += 1
                    for index, net in enumerate(bits):
                        instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                else:
                    instance.pins[pin] = net_reference()
                expect(")")
            expect(")")
            expect(";")
            self.instances[name] = instance


# Cell functions from Liberty
def read_functions(paths):
    functions = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    # Liberty writes AND as *, & or a blank, OR as + or |, and NOT as a leading !
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^]|[01]", text)
    python = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"^[A-Za-z_01]", token)
        if previous is not None and (previous == ")" or re.match(r"^[A-Za-z_01]", previous)) and operand_start:
            python.append("&")
        if token == "!":
            python.append("~")
        elif token in ("*", "&"):
            python.append("&")
        elif token in ("+", "|"):
            python.append("|")
        elif token == "0":
            python.append("0")
        elif token == "1":
            python.append("MASK")
        elif re.match(r"^[A-Za-z_]", token):
            python.append(f"v['{token}']")
        else:
            python.append(token)
        previous = token
    return compile("".join(python), text, "eval")


# Values of a net under random words at the boundary
# Registers, macros and input ports drive random words named after them, so a
# net of either netlist with the same function gets the same value.
WORD_BITS = 1024
MASK = (1 << WORD_BITS) - 1


def random_word(name):
    digest = b"".join(hashlib.sha256(f"{name}/{part}".encode()).digest() for part in range(WORD_BITS // 256))
    return int.from_bytes(digest, "little") & MASK


def simulator(netlist, functions):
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
            if driver is None:
                if netlist.ports.get(current) != "input":
                    raise NetlistError(f"{netlist.path}: net {current} has no driver")
                memo[current] = random_word("port:" + current)
                stack.pop()
                continue
            instance, pin = driver
            if instance.is_boundary():
                memo[current] = random_word(f"{instance.name}/{pin}")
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
            inputs = [(p, n) for p, n in instance.pins.items() if p.split("[")[0] not in OUTPUT_PINS]
            waiting = [n for _, n in inputs if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = eval(function, {"MASK": MASK}, {"v": {p: memo[n] for p, n in inputs}}) & MASK
            stack.pop()
        return memo[net]

    return value


def endpoints(netlist):
    points = {}
    for instance in netlist.instances.values():
        if instance.is_boundary():
            for pin, net in instance.pins.items():
                if pin.split("[")[0] not in OUTPUT_PINS and pin != "CLK" and pin != "clk":
                    points[(instance.name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


def new_name(name):
    head, dot, tail = name.rpartition(".")
    return f"{head}{dot}revb{tail}" if tail.startswith("_") else f"{head}{dot}revb_{tail}"


def tcl_word(text):
    # The database keeps brackets inside a flat name escaped
    return "{" + text.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser(description="List the cones that differ between two synthesized netlists, as Tcl data for the ECO")
    parser.add_argument("old", help="netlist of the released RTL")
    parser.add_argument("new", help="netlist of the patched RTL, from the same synthesis settings")
    parser.add_argument("output", help="Tcl file to write")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file with the cells' functions")
    parser.add_argument("--keep-name", action="append", default=[],
                        help="pattern of cells of the new netlist that keep their names (regular expression)")
    arguments = parser.parse_args()

    try:
        old = Netlist(arguments.old)
        new = Netlist(arguments.new)
    except (OSError, NetlistError) as error:
        print(f"revb-patch: FAIL, {error}")
        return 1
    print(f"revb-patch: {len(old.instances)} cells in {arguments.old}, {len(new.instances)} in {arguments.new}")
    if set(old.ports) != set(new.ports):
        print(f"revb-patch: FAIL, the ports differ: {sorted(set(old.ports) ^ set(new.ports))[:10]}")
        return 1

    # Compare every endpoint's function on random words
    try:
        functions = read_functions(arguments.liberty)
    except OSError as error:
        print(f"revb-patch: FAIL, {error}")
        return 1
    print(f"revb-patch: functions of {len(functions)} cells from {len(arguments.liberty)} Liberty files, {WORD_BITS} random patterns")
    old_signature = simulator(old, functions)
    new_signature = simulator(new, functions)
    old_points = endpoints(old)
    new_points = endpoints(new)
    removed = sorted(point for point in old_points if point not in new_points)
    removed_registers = sorted({name for name, _ in removed if name != "port"})
    if removed_registers:
        print(f"revb-patch: FAIL, {len(removed_registers)} registers of the released netlist are gone, first {removed_registers[0]}")
        return 1
    changed = []
    try:
        for point, net in sorted(new_points.items()):
            if point not in old_points or old_signature(old_points[point]) != new_signature(net):
                changed.append(point)
    except NetlistError as error:
        print(f"revb-patch: FAIL, {error}")
        return 1
    new_registers = sorted(name for name, instance in new.instances.items()
                           if instance.is_boundary() and name not in old.instances)
    for name in new_registers:
        if not REGISTER.match(new.instances[name].cell):
            print(f"revb-patch: FAIL, new boundary cell {name} ({new.instances[name].cell}) is no register")
            return 1
    print(f"revb-patch: {len(changed)} endpoints changed, {len(new_registers)} new registers")

    # Collect the new cones, from the changed endpoints back to registers, macros and ports
    keep_name = [re.compile(pattern) for pattern in arguments.keep_name]
    cone = {}
    stack = [new_points[point] for point in changed]
    for name in new_registers:
        stack.extend(net for pin, net in new.instances[name].pins.items() if pin not in OUTPUT_PINS)
    boundary_nets = {}
    while stack:
        net = stack.pop()
        if net is None or net.startswith("const:") or net in boundary_nets:
            continue
        driver = new.drivers.get(net)
        if driver is None:
            if new.ports.get(net) != "input":
                print(f"revb-patch: FAIL, net {net} of the new netlist has no driver")
                return 1
            boundary_nets[net] = f"port {{{net}}}"
            continue
        instance, pin = driver
        if instance.is_boundary():
            if instance.name in new_registers:
                boundary_nets[net] = f"new {tcl_word(net)}"
            else:
                boundary_nets[net] = f"pin {tcl_word(instance.name)} {pin}"
            continue
        if instance.name in cone:
            continue
        cone[instance.name] = instance
        stack.extend(n for p, n in instance.pins.items() if p not in OUTPUT_PINS)

    # Name the new cells and nets apart from the released ones
    cell_names = {}
    for name in list(cone) + new_registers:
        kept = name in new_registers or any(pattern.search(name) for pattern in keep_name)
        cell_names[name] = name if kept else new_name(name)
    net_names = {}

    def reference(net):
        if net is None:
            return "open"
        if net.startswith("const:"):
            raise NetlistError(f"constant {net} on a cone cell; the netlist should use tie cells")
        if net in boundary_nets and not boundary_nets[net].startswith("new "):
            return boundary_nets[net]
        if net not in net_names:
            net_names[net] = new_name(net) if not net.startswith("port:") else net
        return f"new {tcl_word(net_names[net])}"

    # Count the cones by unit
    units = collections.Counter(name.split(".")[0] if "." in name else "top" for name in cone)
    for unit, count in sorted(units.items()):
        print(f"revb-patch: {count} cone cells in {unit}")

    # Write the patch as Tcl data
    try:
        lines = [
            f"# Generated by scripts/revb_patch.py from {arguments.old} and {arguments.new}",
            "# Cells of the changed cones and new registers: name, master, pin and net pairs",
            "set revb_cells {",
        ]
        for name in sorted(cone) + new_registers:
            instance = cone.get(name) or new.instances[name]
            pairs = []
            for pin, net in sorted(instance.pins.items()):
                if pin in ("CLK", "clk") and name in new_registers:
                    continue
                pairs.append(f"{pin} {{{reference(net)}}}")
            lines.append(f"  {{{tcl_word(cell_names[name])} {instance.cell} {{{' '.join(pairs)}}}}}")
        lines.append("}")
        lines.append("# Changed endpoints: cell and pin, or port, and the new net that drives them")
        lines.append("set revb_endpoints {")
        for point in changed:
            name, pin = point
            if name in new_registers:
                continue
            net = new_points[point]
            target = reference(net)
            if name == "port":
                lines.append(f"  {{port {{{pin}}} {{{target}}}}}")
            else:
                lines.append(f"  {{pin {tcl_word(name)} {pin} {{{target}}}}}")
        lines.append("}")
        lines.append("# New registers: clock pins join a register that shares their clock in the new netlist")
        lines.append("set revb_clock_siblings {")
        for name in new_registers:
            clock = new.instances[name].pins.get("CLK")
            siblings = [instance.name for instance, pin in new.loads.get(clock, [])
                        if pin == "CLK" and instance.name in old.instances and not instance.cell.startswith("ICG")]
            if not siblings:
                print(f"revb-patch: FAIL, new register {name} shares its clock {clock} with no released register")
                return 1
            lines.append(f"  {tcl_word(name)} {{{' '.join(tcl_word(sibling) for sibling in sorted(siblings))}}}")
        lines.append("}")
    except NetlistError as error:
        print(f"revb-patch: FAIL, {error}")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for point in changed:
        print(f"revb-patch: changed {point[0]}/{point[1]}" if point[0] != "port" else f"revb-patch: changed port {point[1]}")
    print(f"revb-patch: {len(cone)} cone cells, {len(new_registers)} registers, {len(net_names)} new nets, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
