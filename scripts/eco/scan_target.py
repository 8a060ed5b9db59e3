#!/usr/bin/env python3
"""Target netlist of the ECO: the new synthesized netlist with the 1.0 scan chains.

Every register of the new netlist becomes the scan register that the 1.0 layout has under its
name, on the same chain and in the same order. A register that the ECO adds gets the scan twin of
its cell and is stitched in front of the 1.0 scan register nearest to where it will be placed,
which is estimated from the registers it connects to. The chain report has the lines that the
scan simulation reads.
"""
import argparse
import math
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\b(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CHAIN_COUNT = 8
NEIGHBOUR_DEPTH = 4


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header_end = text.index(";", text.index("module")) + 1
    body_end = text.rindex("endmodule")
    statements = text[header_end:body_end].split(";")
    declarations = []
    instances = []
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            declarations.append(statement.strip())
            continue
        if words[0] == "assign":
            raise InputError(f"{path}: assign statements are not expected: {statement.strip()[:80]}")
        found = STATEMENT.match(statement)
        if not found:
            raise InputError(f"{path}: statement not understood: {statement.strip()[:80]}")
        cell, name, body = found.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances.append(Instance(cell, plain(name), pins))
    return text[:header_end], declarations, instances


def read_def(path):
    components = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = DEF_COMPONENT.match(line)
                if found:
                    components[plain(found.group(1))] = (found.group(2), int(found.group(3)), int(found.group(4)))
    if not components:
        raise InputError(f"{path}: no placed component")
    return components


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            fields = line.split("\t")
            if len(fields) != 3:
                raise InputError(f"{path}: line not understood: {line.strip()}")
            chains[int(fields[0])].append((int(fields[1]), plain(fields[2])))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise InputError(f"{path}: chains {sorted(chains)}, {CHAIN_COUNT} expected")
    return {chain: [name for _, name in sorted(flops)] for chain, flops in chains.items()}


def read_scan_map(path):
    with open(path) as handle:
        found = re.search(r"^set scan_flop_map \{([^}]*)\}", handle.read(), re.M)
    if not found:
        raise InputError(f"{path}: no scan_flop_map")
    words = found.group(1).split()
    if not words or len(words) % 2:
        raise InputError(f"{path}: scan_flop_map not in pairs")
    return dict(zip(words[0::2], words[1::2]))


def neighbours(instance, instances_by_net, registers, depth):
    # registers reached through up to depth combinational cells, forwards and backwards
    found = set()
    frontier = [(net, 0) for pin, net in instance.pins.items() if pin in ("D", "Q")]
    seen_nets = set()
    while frontier:
        net, level = frontier.pop()
        if net in seen_nets or level > depth:
            continue
        seen_nets.add(net)
        for other, pin in instances_by_net[net]:
            if other is instance:
                continue
            if other.name in registers:
                found.add(other.name)
            elif level < depth:
                for next_net in other.pins.values():
                    frontier.append((next_net, level + 1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True, help="new synthesized netlist")
    parser.add_argument("--base-def", required=True, help="DEF of the 1.0 layout")
    parser.add_argument("--chains", required=True, help="1.0 chain order: chain, position, register")
    parser.add_argument("--settings", required=True, help="flow settings with scan_flop_map")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--out", required=True, help="target netlist")
    options = parser.parse_args()

    try:
        header, declarations, instances = read_netlist(options.synth)
        components = read_def(options.base_def)
        chains = read_chains(options.chains)
        scan_map = read_scan_map(options.settings)
    except (OSError, InputError, ValueError) as error:
        print(f"scan_target: error: {error}", file=sys.stderr)
        return 2

    scan_cells = set(scan_map.values())
    registers = {instance.name: instance for instance in instances if instance.cell in scan_map}
    instances_by_net = defaultdict(list)
    for instance in instances:
        for pin, net in instance.pins.items():
            instances_by_net[net].append((instance, pin))

    on_chain = {name for flops in chains.values() for name in flops}
    missing = sorted(on_chain - set(registers))
    if missing:
        print(f"scan_target: error: {len(missing)} registers of the 1.0 chains are not in the new netlist, "
              f"such as {missing[0]}", file=sys.stderr)
        return 1
    added = sorted(set(registers) - on_chain)
    for name in on_chain:
        if name not in components or components[name][0] not in scan_cells:
            print(f"scan_target: error: {name} is not a scan register of the 1.0 layout", file=sys.stderr)
            return 1

    # where each added register will sit: the mean of the registers it connects to, settled over rounds
    places = {}
    links = {name: neighbours(registers[name], instances_by_net, registers, NEIGHBOUR_DEPTH) for name in added}
    for round_index in range(60):
        for name in added:
            points = [components[other][1:] for other in links[name] if other in components]
            points += [places[other] for other in links[name] if other in places]
            if points:
                places[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    unplaced = [name for name in added if name not in places]
    if unplaced:
        print(f"scan_target: error: no 1.0 register near {unplaced[0]}", file=sys.stderr)
        return 1

    # stitch each added register in front of the nearest 1.0 scan register
    position = {name: (chain, index) for chain, flops in chains.items() for index, name in enumerate(flops)}
    inserts = defaultdict(list)
    for name in added:
        x, y = places[name]
        nearest = min(on_chain, key=lambda other: math.hypot(components[other][1] - x, components[other][2] - y))
        inserts[nearest].append(name)
    new_chains = {}
    for chain, flops in chains.items():
        order = []
        for name in flops:
            target = components[name][1:]
            order += sorted(inserts.get(name, []),
                            key=lambda new: -math.hypot(places[new][0] - target[0], places[new][1] - target[1]))
            order.append(name)
        new_chains[chain] = order

    # scan connections
    q_nets = {}
    extra_wires = []
    for name, instance in registers.items():
        if "Q" not in instance.pins or instance.pins["Q"] == "":
            wire = f"scan_q_{len(extra_wires)}"
            extra_wires.append(wire)
            instance.pins["Q"] = wire
        q_nets[name] = instance.pins["Q"]
    for chain, order in new_chains.items():
        previous = f"scan_in[{chain}]"
        for name in order:
            instance = registers[name]
            instance.cell = components[name][0] if name in components else scan_map[instance.cell]
            instance.pins["SCE"] = options.enable
            instance.pins["SCD"] = previous
            previous = q_nets[name]
        # the output buffer of the port takes the last register in place of the tie
        drivers = [i for i, pin in instances_by_net[f"scan_out[{chain}]"] if pin in ("X", "Y", "Q", "L_LO", "L_HI")]
        if len(drivers) != 1 or drivers[0].cell.split("_")[1] != "buf":
            print(f"scan_target: error: scan_out[{chain}] is not driven by one buffer", file=sys.stderr)
            return 1
        drivers[0].pins["A"] = previous

    with open(options.out, "w") as handle:
        handle.write("// ECO target: new synthesized netlist with the 1.0 scan chains, by scripts/eco/scan_target.py\n")
        handle.write(header + "\n")
        for declaration in declarations:
            handle.write(f"  {declaration} ;\n")
        for wire in extra_wires:
            handle.write(f"  wire {wire};\n")
        for instance in instances:
            connections = ",\n".join(f"    .{pin}({net} )" for pin, net in instance.pins.items())
            handle.write(f"  {instance.cell} {escaped(instance.name)} (\n{connections}\n  );\n")
        handle.write("endmodule\n")

    for chain in sorted(new_chains):
        order = new_chains[chain]
        print(f"scan chain {chain}: {len(order)} flops, ends on {order[-1]}")
    for nearest, names in sorted(inserts.items()):
        for name in names:
            print(f"added register {name} stitched before {nearest} on chain {position[nearest][0]}")
    print(f"scan_target: {len(registers)} registers, {len(added)} added and stitched, "
          f"chains of {min(map(len, new_chains.values()))} to {max(map(len, new_chains.values()))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
