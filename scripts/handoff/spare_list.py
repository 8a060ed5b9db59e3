#!/usr/bin/env python3
import argparse
import math
import re
import subprocess
import sys

COMPONENT = re.compile(
    r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)?"
    r"(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW))? ;$"
)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LATTICE_GROUP = re.compile(r"^(spare_t\d+_\d+)_")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
SPARE_LINE = re.compile(r"^spare\s+(\S+)\s+(\S.*)$")
PIN_LINE = re.compile(r"^pin\s+(\S+)\s+\S+\s+\S+$")
MOVE_LINE = re.compile(r"^move\s+\S+\s+\S+\s+\S+$")


class DefError(Exception):
    pass


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "dict for {master count} $spare_group { puts \"cell $master $count\" }\n"
        "puts \"tie_low $spare_tie_low\"\n"
        "puts \"tie_high $spare_tie_high\"\n"
        "puts \"tie_loads $spare_tie_loads\"\n"
        "puts \"clock_gate $spare_clock_gate\"\n"
        "puts \"cell_lef $cell_lef\"\n"
        "foreach unit $spare_units { puts \"unit $unit\" }\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise ValueError(f"{path} not read: {result.stderr.strip()}")
    settings = {"cells": {}, "units": []}
    for line in result.stdout.splitlines():
        key, *values = line.split()
        if key == "cell":
            settings["cells"][values[0]] = int(values[1])
        elif key == "unit":
            settings["units"].append(values[0])
        else:
            settings[key] = values[0]
    return settings


# input signal pins, a clock pin and the antenna class, for each cell of the library
def read_cell_pins(path):
    cells = {}
    macro = pin = None
    direction = use = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"inputs": 0, "clocked": False, "antenna": False, "outputs": set()}
            elif macro and words[0] == "CLASS":
                cells[macro]["antenna"] = "ANTENNACELL" in words
            elif macro and words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "END" and words[1:] == [pin]:
                if direction == "INPUT" and use == "SIGNAL":
                    cells[macro]["inputs"] += 1
                    cells[macro]["clocked"] |= pin == "CLK"
                elif direction == "OUTPUT":
                    cells[macro]["outputs"].add(pin)
                pin = None
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    return cells


def group_mix(settings, cells):
    mix = {}
    tied = 0
    for master, count in settings["cells"].items():
        if master not in cells:
            raise ValueError(f"spare cell {master} is not in {settings['cell_lef']}")
        mix[short_type(master)] = count
        if cells[master]["clocked"]:
            tied += count
        elif not cells[master]["antenna"]:
            tied += count * cells[master]["inputs"]
    mix[short_type(settings["tie_low"])] = math.ceil(tied / int(settings["tie_loads"]))
    mix[short_type(settings["tie_high"])] = 1
    return mix


def short_type(master):
    return master.removeprefix("sg13g2_")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    components = []
    declared = None
    nets = {}
    members = {}
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                if match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", stripped):
                    units = int(match.group(1))
                elif match := re.match(r"COMPONENTS (\d+) ;", stripped):
                    section, declared = "components", int(match.group(1))
                elif re.match(r"NETS \d+ ;", stripped):
                    section = "nets"
                continue
            if section == "components":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = COMPONENT.match(line.rstrip("\n"))
                if not match:
                    raise DefError(f"{path}:{number}: component not understood: {stripped}")
                components.append(match.groups())
                continue
            if stripped.startswith("END NETS"):
                break
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1]
                members[name] = CONNECTION.findall(text.split(" + ")[0])
                for inst, pin in members[name]:
                    if inst.startswith("spare_") and pin in ("CLK", "SCD", "GATE"):
                        nets[(inst, pin)] = name
    if units is None:
        raise DefError(f"{path}: no UNITS line")
    if declared is None or declared != len(components):
        raise DefError(f"{path}: {len(components)} components read, {declared} declared")
    return units, components, nets, members


# the spare lines of a metal-only change list; pin and move lines are read for their form alone
def read_change_list(path):
    functions = {}
    owners = []
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if match := SPARE_LINE.match(text):
                if match.group(1) in functions:
                    faults.append(f"{path}:{number}: spare {match.group(1)} listed twice")
                functions[match.group(1)] = match.group(2)
            elif match := PIN_LINE.match(text):
                owners.append((number, match.group(1)))
            elif not MOVE_LINE.match(text):
                faults.append(f"{path}:{number}: line not understood: {text}")
    faults += [f"{path}:{number}: pin of {name}, which no spare line names"
               for number, name in owners if name not in functions]
    if not functions:
        faults.append(f"{path} names no spare")
    return functions, faults


# A spare is in use when an input leaves the ties, or an output or diode reaches more than the next
# scan input, buffers on the shift path followed.
def spare_uses(name, master, own_pins, cells, masters, members, pin_nets, ties, clock_gate, tie_low):
    # a clock gate is in use once its GATE leaves the low tie; GCLK always clocks the group's flops
    if master == clock_gate:
        net = own_pins.get("GATE")
        drivers = [masters.get(inst) for inst, _ in members.get(net, []) if inst != name]
        return [] if tie_low in drivers else [f"GATE on {plain(net) if net else 'no net'}"]
    uses = []
    for pin, net in sorted(own_pins.items()):
        if pin in ("CLK", "SCD", "SCE"):
            continue
        others = [connection for connection in members[net] if connection != (name, pin)]
        if not others:
            continue
        if cells[master]["antenna"]:
            uses.append(f"diode on {plain(net)}")
        elif pin in cells[master]["outputs"]:
            if beyond_chain(others, masters, members, pin_nets):
                uses.append(f"{pin} drives {plain(net)}")
        elif not any(masters.get(inst) in ties for inst, _ in others):
            uses.append(f"{pin} on {plain(net)}")
    return uses


def beyond_chain(loads, masters, members, pin_nets, depth=0):
    for inst, pin in loads:
        if inst == "PIN":
            if not pin.startswith("scan_out"):
                return True
            continue
        kind = BUFFER.match(masters.get(inst, ""))
        if kind and pin == "A" and depth < 100:
            output = (inst, "X" if kind.group(1) == "buf" else "Y")
            net = pin_nets.get(output)
            if net and beyond_chain([load for load in members[net] if load != output], masters, members, pin_nets,
                                    depth + 1):
                return True
        elif pin != "SCD":
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="write the spare cells of a layout as a table")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--change-list", help="metal-only change list whose spare lines name the spares put to use")
    options = parser.parse_args()
    try:
        settings = read_settings(options.settings)
        cells = read_cell_pins(settings["cell_lef"])
        mix = group_mix(settings, cells)
        functions, faults = read_change_list(options.change_list) if options.change_list else ({}, [])
    except (OSError, ValueError) as error:
        print(f"spare_list: {error}", file=sys.stderr)
        return 1
    if faults:
        for fault in faults:
            print(f"spare_list: {fault}", file=sys.stderr)
        return 1
    unit_groups = ["spare_" + unit.removeprefix("u_") for unit in settings["units"]]
    gate_type = short_type(settings["clock_gate"])
    flop_types = {short_type(master) for master in settings["cells"] if cells[master]["clocked"]} - {gate_type}

    try:
        units, components, nets, members = read_def(options.def_file)
    except OSError as error:
        print(f"spare_list: {error}", file=sys.stderr)
        return 1
    except DefError as error:
        print(f"spare_list: {error}", file=sys.stderr)
        return 2

    rows = []
    counts = {}
    strays = []
    used = {}
    for name, master, status, x, y, orient in components:
        if not name.startswith("spare_"):
            continue
        match = LATTICE_GROUP.match(name)
        group = match.group(1) if match else max(
            (unit for unit in unit_groups if name.startswith(unit + "_")), key=len, default=None)
        if group is None:
            strays.append(name)
            continue
        if status is None:
            print(f"spare_list: {options.def_file}: spare cell {name} is not placed", file=sys.stderr)
            return 1
        kind = short_type(master)
        counts.setdefault(group, {}).setdefault(kind, 0)
        counts[group][kind] += 1
        clocked = kind in flop_types or kind == gate_type
        rows.append([group, name, kind, f"{int(x) / units:.2f}", f"{int(y) / units:.2f}", orient,
                     plain(nets.get((name, "CLK"), "open")) if clocked else "-",
                     plain(nets.get((name, "SCD"), "open")) if kind in flop_types else "-",
                     plain(nets.get((name, "GATE"), "open")) if kind == gate_type else "-"])
        if options.change_list:
            rows[-1].append(functions.get(name, "-"))
            if name in functions:
                used.setdefault(group, {}).setdefault(kind, 0)
                used[group][kind] += 1

    faults = [f"spare cell {name} belongs to no group" for name in strays]
    faults += gate_faults(rows, components, members, gate_type, flop_types)
    if options.change_list:
        faults += check_uses(functions, components, members, rows, cells, settings)
    if not rows:
        faults.append(f"no spare cell in {options.def_file}")
    for group in unit_groups:
        if group not in counts:
            faults.append(f"group {group} is missing")
    for group, found in sorted(counts.items()):
        short = [f"{kind} {found.get(kind, 0)} of {count}" for kind, count in mix.items() if found.get(kind, 0) < count]
        if short:
            faults.append(f"group {group} short of its mix: {', '.join(short)}")
    if faults:
        for fault in faults:
            print(f"spare_list: {fault}", file=sys.stderr)
        return 1

    lattice = [group for group in counts if LATTICE_GROUP.match(group + "_")]
    order = sorted(lattice, key=lambda group: [int(part) for part in re.findall(r"\d+", group)]) + \
        [group for group in unit_groups if group in counts]
    rows.sort(key=lambda row: (order.index(row[0]), row[1]))
    heading = ["group", "cell", "type", "x_um", "y_um", "orient", "clock_net", "scan_in_net", "gate_net"]
    summary = []
    if options.change_list:
        heading.append("function")
        summary = spares_left(counts, used, mix, order)
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    with open(options.output, "w") as handle:
        if options.change_list:
            handle.write(f"# generated by scripts/handoff/spare_list.py from {options.def_file} "
                         f"and {options.change_list}\n")
        else:
            handle.write(f"# generated by scripts/handoff/spare_list.py from {options.def_file}\n")
        handle.write(f"# {len(rows)} spare cells in {len(order)} groups, x and y of the lower-left corner, "
                     "net names without the DEF's escapes\n")
        handle.write(f"# each group's flops are clocked from its {gate_type}, whose GATE net is a low tie until "
                     "a change uses them\n")
        for line in summary:
            handle.write(f"# {line}\n")
        for row in [heading] + rows:
            handle.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    print(f"spare list: {len(rows)} cells in {len(order)} groups, {options.output}")
    for line in summary:
        print(f"spare list: {line}")
    return 0


# every spare flop hangs on its own group's clock gate, through buffers at most
def gate_faults(rows, components, members, gate_type, flop_types):
    masters = {name: master for name, master, *_ in components}
    drivers = {}
    for net, connections in members.items():
        for inst, pin in connections:
            if pin in ("X", "Y", "GCLK") and inst in masters:
                drivers[net] = (inst, pin)
    pin_nets = {(inst, pin): net for net, connections in members.items() for inst, pin in connections}
    gates = {row[0]: row[1] for row in rows if row[2] == gate_type}
    faults = []
    for row in rows:
        if row[2] not in flop_types:
            continue
        group, name = row[0], row[1]
        net = pin_nets.get((name, "CLK"))
        source = None
        for _ in range(100):
            source = drivers.get(net)
            if source is None or not BUFFER.match(masters[source[0]]):
                break
            net = pin_nets.get((source[0], "A"))
        if group not in gates or source != (gates[group], "GCLK"):
            found = f"{plain(source[0])}/{source[1]}" if source else "no driver"
            faults.append(f"spare flop {name} is clocked from {found}, not its group's clock gate")
    return faults


# listed spares must be spare cells in use, and every other spare must be unused
def check_uses(functions, components, members, rows, cells, settings):
    masters = {name: master for name, master, *_ in components}
    ties = {settings["tie_low"], settings["tie_high"]}
    grouped = {row[1] for row in rows}
    pin_nets = {}
    spare_pins = {}
    for net, connections in members.items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
            if inst in grouped:
                spare_pins.setdefault(inst, {})[pin] = net
    faults = []
    for name, function in functions.items():
        if name not in masters:
            faults.append(f"used spare {name} ({function}) is not in the layout")
        elif name not in grouped or masters[name] in ties:
            faults.append(f"used spare {name} ({function}) is a {short_type(masters[name])}, not a spare cell of a group")
        elif not spare_uses(name, masters[name], spare_pins.get(name, {}), cells, masters, members, pin_nets, ties,
                            settings["clock_gate"], settings["tie_low"]):
            faults.append(f"used spare {name} ({function}) is still tied and open in the layout")
    for name in sorted(grouped - set(functions)):
        if masters[name] in ties:
            continue
        uses = spare_uses(name, masters[name], spare_pins.get(name, {}), cells, masters, members, pin_nets, ties,
                          settings["clock_gate"], settings["tie_low"])
        if uses:
            faults.append(f"spare {name} is in use but not in the change list: {', '.join(uses)}")
    return faults


# unused spares by type, and the groups that the change leaves short of their mix
def spares_left(counts, used, mix, order):
    total_used = sum(sum(kinds.values()) for kinds in used.values())
    left = []
    for kind in mix:
        placed = sum(found.get(kind, 0) for found in counts.values())
        taken = sum(kinds.get(kind, 0) for kinds in used.values())
        left.append(f"{kind} {placed - taken} of {placed}")
    lines = [f"{total_used} used by the change list; unused by type: {', '.join(left)}"]
    for group in order:
        short = [f"{kind} {counts[group].get(kind, 0) - used.get(group, {}).get(kind, 0)} of {count}"
                 for kind, count in mix.items()
                 if counts[group].get(kind, 0) - used.get(group, {}).get(kind, 0) < count]
        if short:
            lines.append(f"group {group} short after the change: {', '.join(short)}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
