#!/usr/bin/env python3
"""Clock gate test enables of a routed DEF."""

import argparse
import re
import sys

GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
OUTPUT_PINS = {"Y", "L", "H", "Q", "QN", "GCLK", "CON", "SN"}


def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                if statement:
                    raise ValueError(f"unended statement before '{stripped}'")
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "components":
                match = re.match(r"^- (\S+) (\S+)", text)
                if not match:
                    raise ValueError(f"unread component: {text[:80]}")
                components[match.group(1)] = match.group(2)
            else:
                match = re.match(r"^- (\S+)", text)
                if not match:
                    raise ValueError(f"unread net: {text[:80]}")
                head = text.split("+")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets[match.group(1)] = pins
    if not components or not nets:
        raise ValueError("no COMPONENTS or no NETS section")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="Hold every clock gate's test enable to the scan enable port")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--port", default="scan_en", help="the scan enable port")
    parser.add_argument("--min-gates", type=int, default=1, help="the fewest clock gates the layout must hold")
    arguments = parser.parse_args()

    try:
        components, nets = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"test-enables: FAIL, the layout could not be read ({error})")
        return 1

    # Index each pin's net
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    # Trace each gate's SE pin back through buffers and pairs of inverters to a port
    gates = sorted(name for name, master in components.items() if GATE.match(master))
    print(f"test-enables: {len(gates)} clock gates in {arguments.def_file}")
    wrong = []
    depths = []
    for gate in gates:
        net = pin_net.get((gate, "SE"))
        source = None
        depth = 0
        inversions = 0
        while net is not None and depth < 16:
            ports = [pin for inst, pin in nets[net] if inst == "PIN"]
            if ports:
                source = "port " + ports[0]
                break
            drivers = [inst for inst, pin in nets[net] if inst != "PIN" and pin in OUTPUT_PINS]
            if len(drivers) != 1 or not (BUFFER.match(components[drivers[0]]) or INVERTER.match(components[drivers[0]])):
                source = "cell " + (", ".join(f"{inst} ({components[inst]})" for inst in drivers) or "none")
                break
            if INVERTER.match(components[drivers[0]]):
                inversions += 1
            net = pin_net.get((drivers[0], "A"))
            depth += 1
        if source != "port " + arguments.port:
            wrong.append(f"{gate} SE from {source or 'an open pin'}")
        elif inversions % 2:
            wrong.append(f"{gate} SE from the inverse of {arguments.port}, through {inversions} inverters")
        else:
            depths.append(depth)

    if len(gates) < arguments.min_gates:
        print(f"test-enables: FAIL, {len(gates)} clock gates, at least {arguments.min_gates} expected")
        return 1
    if wrong:
        for line in wrong[:10]:
            print(f"test-enables: {line}")
        print(f"test-enables: FAIL, {len(wrong)} of {len(gates)} clock gates do not take {arguments.port} as test enable")
        return 1
    print(f"test-enables: PASS, all {len(gates)} clock gates take {arguments.port} as test enable, "
          f"through up to {max(depths)} buffers and inverters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
