#!/usr/bin/env python3
# Layers and nets that a metal-only change remade
import argparse
import collections
import re
import sys


class DefError(Exception):
    pass


def sections(path):
    # Section name to its statements, each statement one string without its ';'
    result = {}
    current = None
    statements = []
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|VIAS|PINS)\s+\d+\s*;", stripped)
            if match and current is None:
                current = match.group(1)
                statements = []
                text = []
                continue
            if current and stripped == f"END {current}":
                if "".join(text).strip():
                    raise DefError(f"{path}: an unended statement in {current}")
                result[current] = statements
                current = None
                continue
            if current:
                text.append(line)
                if stripped.endswith(";"):
                    statements.append(" ".join("".join(text).split())[:-1].strip())
                    text = []
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in result:
            raise DefError(f"{path}: no {name} section")
    return result


def net_shapes(statement):
    # A net's name and its routed shapes, one per ROUTED or NEW element
    head, _, routing = statement.partition("+ ROUTED")
    name = head.split()[1]
    shapes = []
    for element in re.split(r"\bNEW\b", routing) if routing else []:
        element = element.split(" + ")[0].strip()
        if element:
            shapes.append(element)
    return name, shapes


def via_layers(tech_lef, def_vias):
    layers = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            match = re.match(r"^\s*VIA\s+(\S+)", line)
            if match:
                name = match.group(1)
                layers[name] = []
                continue
            match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if match and name:
                if match.group(1) not in layers[name]:
                    layers[name].append(match.group(1))
                continue
            if name and re.match(rf"^\s*END\s+{re.escape(name)}\b", line):
                name = None
    for statement in def_vias:
        words = statement.split()
        via = words[1]
        found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if found:
            layers[via] = list(found.groups())
        else:
            layers[via] = list(dict.fromkeys(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement)))
    return layers


def shape_layers(shape, vias):
    # A wire on its layer, a patch on its layer, a via on its cut and both metals
    words = shape.replace("(", " ").replace(")", " ").split()
    if not words:
        raise DefError(f"an empty shape")
    result = {words[0]}
    for word in words[1:]:
        if word in vias:
            result.update(vias[word])
        elif re.match(r"^(VIA|via)\w*", word):
            raise DefError(f"via {word} has no definition")
    return result


def main():
    parser = argparse.ArgumentParser(description="Compare two DEFs of one block: cells, power and signal wiring by layer")
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the via definitions")
    parser.add_argument("--layers", required=True, help="table of changed layers to write")
    parser.add_argument("--nets", required=True, help="table of rerouted nets to write")
    parser.add_argument("--expect-nets", help="list of the nets that the change touched, one a line")
    arguments = parser.parse_args()

    try:
        start = sections(arguments.start)
        final = sections(arguments.final)
        vias = via_layers(arguments.tech_lef, start.get("VIAS", []) + final.get("VIAS", []))
    except (OSError, DefError) as error:
        print(f"revc-layers: FAIL, {error}")
        return 1
    failed = []

    # Every cell keeps its master, place and orientation, fill included
    start_cells = collections.Counter(start["COMPONENTS"])
    final_cells = collections.Counter(final["COMPONENTS"])
    differ = (start_cells - final_cells) + (final_cells - start_cells)
    print(f"revc-layers: {len(start['COMPONENTS'])} cells before, {len(final['COMPONENTS'])} after, "
          f"{sum(differ.values())} lines differ")
    if differ:
        for line in list(differ)[:5]:
            print(f"revc-layers: cell differs: {line[:160]}")
        failed.append("cells")

    # Power wiring
    if start["SPECIALNETS"] != final["SPECIALNETS"]:
        failed.append("power wiring")
        print("revc-layers: the special nets differ")
    else:
        print(f"revc-layers: the {len(start['SPECIALNETS'])} special nets (power and ground, M1 to M9) are unchanged")

    # Signal wiring, net by net
    try:
        before = dict(net_shapes(statement) for statement in start["NETS"])
        after = dict(net_shapes(statement) for statement in final["NETS"])
        changed_layers = collections.defaultdict(lambda: [0, 0])
        rows = []
        for name in sorted(set(before) | set(after)):
            old = collections.Counter(before.get(name, []))
            new = collections.Counter(after.get(name, []))
            removed = old - new
            added = new - old
            if name in before and name in after and not removed and not added:
                continue
            layers = set()
            for shape, count in removed.items():
                for layer in shape_layers(shape, vias):
                    changed_layers[layer][0] += count
                    layers.add(layer)
            for shape, count in added.items():
                for layer in shape_layers(shape, vias):
                    changed_layers[layer][1] += count
                    layers.add(layer)
            state = "new" if name not in before else "removed" if name not in after else "rerouted"
            rows.append((name, state, sum(removed.values()), sum(added.values()), sorted(layers)))
    except DefError as error:
        print(f"revc-layers: FAIL, {error}")
        return 1

    def layer_key(layer):
        match = re.match(r"^([A-Za-z]+)(\d+)$", layer)
        return (int(match.group(2)), match.group(1)) if match else (99, layer)

    with open(arguments.layers, "w") as handle:
        handle.write("layer\tshapes_removed\tshapes_added\n")
        for layer in sorted(changed_layers, key=layer_key):
            handle.write(f"{layer}\t{changed_layers[layer][0]}\t{changed_layers[layer][1]}\n")
    with open(arguments.nets, "w") as handle:
        handle.write("net\tchange\tshapes_removed\tshapes_added\tlayers\n")
        for name, state, removed, added, layers in rows:
            handle.write(f"{name}\t{state}\t{removed}\t{added}\t{' '.join(sorted(layers, key=layer_key))}\n")
    print(f"revc-layers: {len(rows)} nets with changed wiring, layers "
          f"{' '.join(sorted(changed_layers, key=layer_key))}")
    for layer in ("M8", "M9", "V8"):
        if layer in changed_layers:
            failed.append(f"signal shapes on {layer}")

    # The rerouted nets are the ones that the change touched
    if arguments.expect_nets:
        with open(arguments.expect_nets) as handle:
            expected = {line.strip() for line in handle if line.strip()}
        rerouted = {name for name, *_ in rows}
        unexpected = sorted(rerouted - expected)
        if unexpected:
            # The router may move a neighbour's wire to clear a spacing violation; it is listed, not refused
            print(f"revc-layers: {len(unexpected)} nets rerouted by the router beside the {len(expected)} touched: "
                  f"{' '.join(unexpected[:10])}")
        else:
            print(f"revc-layers: every rerouted net is one that the change touched ({len(rerouted)} of {len(expected)})")
    if failed:
        print(f"revc-layers: FAIL, {', '.join(failed)}")
        return 1
    print(f"revc-layers: PASS, tables in {arguments.layers} and {arguments.nets}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
