#!/usr/bin/env python3
"""Power breakdown of a routed layout from the sign-off power check's per-instance table.

Reads power/instances.tsv (instance, cell, internal, switching, leakage, total in watts) and the final
netlist, and sums the power by unit, by register class and for the clock tree by level.

Register classes:
  gated       the register's clock comes from a clock gate (sg13g2_slgcp_1 or sg13g2_lgcp_1)
  enable      no clock gate; synthesis mapped it as a register with an enable ($_DFFE_ in its name),
              built as a multiplexer in front of a plain flip-flop
  every_edge  no clock gate and no enable: it loads on every clock edge
  spare       a spare flip-flop of the metal-only change reserve
Registers behind the AXI clock gate (the divided clock) are counted in their class with the tag axi.

Combinational cells carry no unit in a flat netlist: each is given the unit of the nearest register or
macro that it feeds (a breadth-first walk back from every register's and macro's inputs). Buffers that
the layout added on the clock are the clock tree; their level is the number of tree cells between them
and the root or their clock gate.
"""
import argparse
import json
import re
import sys
from collections import defaultdict, deque

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
REGISTER = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_IHPSG13_")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FILL = re.compile(r"^sg13g2_(fill|decap)")
AXI_GATE = "u_clock_divider.u_gate.u_cell"


class InputError(Exception):
    pass


def unit_of(name):
    name = name.lstrip("\\")
    if name.startswith("spare_"):
        return "spares"
    if "." not in name:
        return None
    unit = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "[*]", unit)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for m in INSTANCE.finditer(text):
        cell, name, body = m.group(1), m.group(2).strip().lstrip("\\"), m.group(3)
        pins = {p: n.strip().lstrip("\\") for p, n in PIN.findall(body)}
        cells[name] = (cell, pins)
    if not cells:
        raise InputError(f"{path}: no instance read")
    return cells


def read_power(path):
    power = {}
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(f, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 6:
                raise InputError(f"{path}:{number}: unparsed line")
            power[parts[0].lstrip("\\")] = (parts[1], float(parts[5]) * 1e3)
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("instances", help="the power check's power/instances.tsv")
    parser.add_argument("netlist", help="the final netlist that the power check ran on")
    parser.add_argument("--label", default="", help="a title line for the report")
    parser.add_argument("--report", help="the power check's report.json, for its figures by group")
    parser.add_argument("--json", help="also write the sums to this file")
    parser.add_argument("--reference", help="sums of an earlier run (from --json) to compare against")
    args = parser.parse_args()
    try:
        power = read_power(args.instances)
        cells = read_netlist(args.netlist)
    except (InputError, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    missing = [n for n, (c, _) in cells.items() if not FILL.match(c) and n not in power]
    if len(missing) > 0.01 * len(cells):
        print(f"power_breakdown: {len(missing)} netlist instances have no power row", file=sys.stderr)
        return 1

    # clock tree: walk from each register's, gate's and macro's clock pin up to the root or a gate
    tree_level = {}
    tree_branch = {}
    register_class = {}
    register_gate = {}

    def clock_path(net):
        path = []
        while net in driver:
            source = driver[net]
            cell, pins = cells[source]
            if BUFFER.match(cell):
                path.append(source)
                net = pins.get("A")
                continue
            return path, source
        return path, None

    for name, (cell, pins) in cells.items():
        clock_pin = "CLK" if (REGISTER.match(cell) or GATE.match(cell) or MACRO.match(cell)) else None
        if MACRO.match(cell):
            clock_pin = "A_CLK"
        if clock_pin is None or clock_pin not in pins:
            continue
        path, source = clock_path(pins[clock_pin])
        behind_gate = bool(source and GATE.match(cells[source][0]))
        for depth, buffer in enumerate(reversed(path)):
            tree_level[buffer] = max(tree_level.get(buffer, 0), depth)
            tree_branch[buffer] = "behind gates" if behind_gate else "root"
        if REGISTER.match(cell):
            gated_by = source if source and GATE.match(cells[source][0]) else None
            if name.startswith("spare_"):
                kind = "spare"
            elif gated_by and gated_by != AXI_GATE:
                kind = "gated"
            elif "$_DFFE_" in name:
                kind = "enable"
            else:
                kind = "every_edge"
            if gated_by == AXI_GATE:
                kind += " (axi)"
            register_class[name] = kind
            register_gate[name] = gated_by

    # combinational cells take the unit of the nearest register or macro that they feed
    unit = {}
    queue = deque()
    for name, (cell, pins) in cells.items():
        u = unit_of(name)
        if u and (REGISTER.match(cell) or MACRO.match(cell) or GATE.match(cell) or cell == "sg13g2_slgcp_1"):
            unit[name] = u
            queue.append(name)
    while queue:
        name = queue.popleft()
        cell, pins = cells[name]
        for pin, net in pins.items():
            if pin in OUTPUTS or pin in ("CLK", "A_CLK", "B_CLK"):
                continue
            source = driver.get(net)
            if source and source not in unit and not REGISTER.match(cells[source][0]) \
                    and source not in tree_level:
                unit[source] = unit[name]
                queue.append(source)

    groups = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(int))
    total = 0.0
    for name, (cell, mw) in power.items():
        total += mw
        if FILL.match(cell) and mw == 0.0:
            continue
        u = unit_of(name) if name not in unit else unit[name]
        if name in tree_level:
            u = "clock tree"
        elif u is None:
            u = "unattributed (layout buffers, ties, antennas)" if not FILL.match(cell) else "decaps"
        groups["unit"][u] += mw
        counts["unit"][u] += 1
        if name in register_class:
            groups["class"][register_class[name]] += mw
            counts["class"][register_class[name]] += 1
            groups["class unit"][(register_class[name], unit_of(name) or "top")] += mw
            counts["class unit"][(register_class[name], unit_of(name) or "top")] += 1
        if name in tree_level:
            key = (tree_branch[name], tree_level[name], cell)
            groups["tree"][key] += mw
            counts["tree"][key] += 1
        if GATE.match(cell):
            groups["class"]["clock gates"] += mw
            counts["class"]["clock gates"] += 1

    group_rows = []
    if args.report:
        try:
            figures = json.load(open(args.report))["figures"]
            for group in ("clock", "sequential", "combinational", "macro", "leakage", "internal", "switching"):
                group_rows.append((group, figures[f"{group}_power_mw"]))
        except (OSError, ValueError, KeyError) as error:
            print(f"power_breakdown: report {args.report}: {error}", file=sys.stderr)
            return 1

    sections = {
        "power check groups (mW)": group_rows,
        "by unit (mW, cells)": sorted(groups["unit"].items(), key=lambda kv: -kv[1]),
        "registers by class (mW, registers)": sorted(groups["class"].items(), key=lambda kv: -kv[1]),
        "registers by class and unit (mW, registers)":
            [(k[0] + " / " + k[1], mw) for k, mw in sorted(groups["class unit"].items(), key=lambda kv: (kv[0][0], -kv[1]))],
        "clock tree by branch, level and cell (mW, buffers)":
            [(f"{k[0]} level {k[1]} {k[2]}", mw) for k, mw in sorted(groups["tree"].items())],
    }
    section_counts = {
        "power check groups (mW)": {},
        "by unit (mW, cells)": counts["unit"],
        "registers by class (mW, registers)": counts["class"],
        "registers by class and unit (mW, registers)":
            {k[0] + " / " + k[1]: n for k, n in counts["class unit"].items()},
        "clock tree by branch, level and cell (mW, buffers)":
            {f"{k[0]} level {k[1]} {k[2]}": n for k, n in counts["tree"].items()},
    }
    if not group_rows:
        del sections["power check groups (mW)"]
    branches = []
    for branch in ("root", "behind gates"):
        keys = [k for k in groups["tree"] if k[0] == branch]
        branches.append((branch, sum(groups["tree"][k] for k in keys), sum(counts["tree"][k] for k in keys)))
    sections["clock tree by branch (mW, buffers)"] = [(b, mw) for b, mw, n in branches]
    section_counts["clock tree by branch (mW, buffers)"] = {b: n for b, mw, n in branches}

    summary = {"label": args.label, "total_mw": total,
               "sections": {name: {key: [mw, section_counts[name].get(key, 0)] for key, mw in rows}
                            for name, rows in sections.items()}}
    if args.json:
        with open(args.json, "w") as out:
            json.dump(summary, out, indent=1, sort_keys=True)
            out.write("\n")
    reference = None
    if args.reference:
        try:
            reference = json.load(open(args.reference))
            reference["sections"]
        except (OSError, ValueError, KeyError) as error:
            print(f"power_breakdown: reference {args.reference}: {error}", file=sys.stderr)
            return 1

    if args.label:
        print(args.label)
    if reference:
        print(f"total {total:.3f} mW over {len(power)} instances, {reference['total_mw']:.3f} mW in {reference['label']}")
    else:
        print(f"total {total:.3f} mW over {len(power)} instances")
    for name, rows in sections.items():
        print(f"\n## {name}" + (f", then {reference['label']} and the change" if reference else ""))
        keys = [key for key, mw in rows]
        if reference:
            keys += sorted(k for k in reference["sections"].get(name, {}) if k not in keys)
        values = dict(rows)
        for key in keys:
            line = f"{key:56s} {values.get(key, 0.0):8.3f} {section_counts[name].get(key, 0):7d}"
            if reference:
                before_mw, before_count = reference["sections"].get(name, {}).get(key, [0.0, 0])
                line += f" {before_mw:8.3f} {before_count:7d} {values.get(key, 0.0) - before_mw:+8.3f}"
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
