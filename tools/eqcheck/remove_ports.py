#!/usr/bin/env python3
# Netlist copy without some output ports
import re
import sys


def remove_ports(text, names):
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("remove_ports: no module header found")
    ports = [port.strip() for port in header.group(2).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        raise SystemExit(f"remove_ports: not in the port list: {' '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    # Keep each removed output as an internal wire
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + name + ";", text, count=1)
        if count != 1:
            raise SystemExit(f"remove_ports: no output declaration of {name}")
    return text


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: remove_ports.py NETLIST COPY PORT..")
    source, copy, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    with open(copy, "w") as handle:
        handle.write(remove_ports(text, names))
    print(f"remove_ports: {copy} written without {' '.join(names)}")


if __name__ == "__main__":
    main()
