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


class DefError(Exception):
    pass


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "dict for {master count} $spare_group { puts \"cell $master $count\" }\n"
        "puts \"tie_low $spare_tie_low\"\n"
        "puts \"tie_high $spare_tie_high\"\n"
        "puts \"tie_loads $spare_tie_loads\"\n"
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
                cells[macro] = {"inputs": 0, "clocked": False, "antenna": False}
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
                for inst, pin in CONNECTION.findall(text.split(" + ")[0]):
                    if inst.startswith("spare_") and pin in ("CLK", "SCD"):
                        nets[(inst, pin)] = name
    if units is None:
        raise DefError(f"{path}: no UNITS line")
    if declared is None or declared != len(components):
        raise DefError(f"{path}: {len(components)} components read, {declared} declared")
    return units, components, nets


def main():
    parser = argparse.ArgumentParser(description="write the spare cells of a layout as a table")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--settings", default="flow/settings.tcl")
    options = parser.parse_args()
    try:
        settings = read_settings(options.settings)
        cells = read_cell_pins(settings["cell_lef"])
        mix = group_mix(settings, cells)
    except (OSError, ValueError) as error:
        print(f"spare_list: {error}", file=sys.stderr)
        return 1
    unit_groups = ["spare_" + unit.removeprefix("u_") for unit in settings["units"]]
    flop_types = {short_type(master) for master in settings["cells"] if cells[master]["clocked"]}

    try:
        units, components, nets = read_def(options.def_file)
    except OSError as error:
        print(f"spare_list: {error}", file=sys.stderr)
        return 1
    except DefError as error:
        print(f"spare_list: {error}", file=sys.stderr)
        return 2

    rows = []
    counts = {}
    strays = []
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
        clocked = kind in flop_types
        rows.append([group, name, kind, f"{int(x) / units:.2f}", f"{int(y) / units:.2f}", orient,
                     plain(nets.get((name, "CLK"), "open")) if clocked else "-",
                     plain(nets.get((name, "SCD"), "open")) if clocked else "-"])

    faults = [f"spare cell {name} belongs to no group" for name in strays]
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
    heading = ["group", "cell", "type", "x_um", "y_um", "orient", "clock_net", "scan_in_net"]
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    with open(options.output, "w") as handle:
        handle.write(f"# generated by scripts/handoff/spare_list.py from {options.def_file}\n")
        handle.write(f"# {len(rows)} spare cells in {len(order)} groups, x and y of the lower-left corner, "
                     "net names without the DEF's escapes\n")
        for row in [heading] + rows:
            handle.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    print(f"spare list: {len(rows)} cells in {len(order)} groups, {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
