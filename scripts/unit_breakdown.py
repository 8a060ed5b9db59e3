#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

STANDARD_CELL = re.compile(r"^sg13g2_")
REGISTER_CELL = re.compile(r"^sg13g2_s?df")
VARIANT = re.compile(r"(\$v?\d+|__[0-9a-f]+)$")

# wrappers are summed by kind, units are shown by instance
WRAPPERS = {
    "hdr_sram_256x32": "table memory wrappers",
    "hdr_sram_512x64": "line, band and grid memory wrappers",
    "hdr_sram_256x64": "line, band and grid memory wrappers",
    "hdr_clock_mux": "clock and reset wrappers",
    "hdr_reset_sync": "clock and reset wrappers",
}

# each register's scan twin, as the flow's scan swap makes it
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbpq_2",
}
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
LIBERTY_AREA = re.compile(r"^\s*area\s*:\s*([\d.]+)\s*;")

SECTION = re.compile(r"^=== (.+) ===$")
PORTS = re.compile(r"^\s*\d+\s+-\s+(ports|port bits)$")
CELLS = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+cells$")
CELL = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)$")
SUBMODULES = re.compile(r"^\s*(\d+)\s+-\s+submodules$")
SUBMODULE = re.compile(r"^\s*(\d+)\s+-\s+(\S+)$")
MODULE_AREA = re.compile(r"^\s*Chip area for (top )?module '\\?(.+)': ([\d.]+)$")
SEQUENTIAL_AREA = re.compile(r"^\s*of which used for sequential elements: ([\d.]+) \([\d.]+%\)$")
HIERARCHY = "design hierarchy"


class InputError(Exception):
    pass


class Section:
    def __init__(self, name):
        self.name = name
        self.cells = None
        self.area = None
        self.leaves = Counter()
        self.leaf_area = Counter()
        self.submodule_count = None
        self.submodules = Counter()
        self.module_area = None
        self.sequential_area = None
        self.top = None


def close_to(a, b, terms):
    return abs(a - b) <= 0.0005 * terms + 0.001


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    sections = {}
    section = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        match = SECTION.match(line)
        if match:
            if match.group(1) in sections:
                raise InputError(f"{where}: second section for {match.group(1)}")
            section = sections[match.group(1)] = Section(match.group(1))
            continue
        if section is None:
            raise InputError(f"{where}: line before the first section: {line.strip()}")
        if PORTS.match(line):
            continue
        if match := CELLS.match(line):
            section.cells = int(match.group(1))
            section.area = float(match.group(2))
        elif match := CELL.match(line):
            section.leaves[match.group(3)] += int(match.group(1))
            section.leaf_area[match.group(3)] += float(match.group(2))
        elif match := SUBMODULES.match(line):
            section.submodule_count = int(match.group(1))
        elif match := SUBMODULE.match(line):
            section.submodules[match.group(2)] += int(match.group(1))
        elif match := MODULE_AREA.match(line):
            section.module_area = float(match.group(3))
            if match.group(1):
                section.top = match.group(2)
        elif match := SEQUENTIAL_AREA.match(line):
            section.sequential_area = float(match.group(1))
        else:
            raise InputError(f"{where}: line not understood: {line.strip()}")

    if HIERARCHY not in sections:
        raise InputError(f"{path}: no section '{HIERARCHY}'")
    for section in sections.values():
        check_section(path, section)
    return sections


def check_section(path, section):
    where = f"{path}: {section.name}"
    for figure in ("cells", "area", "module_area", "sequential_area"):
        if getattr(section, figure) is None:
            raise InputError(f"{where}: no {figure.replace('_', ' ')}")
    if sum(section.leaves.values()) != section.cells:
        raise InputError(f"{where}: cells by type add up to {sum(section.leaves.values())}, "
                         f"the module holds {section.cells}")
    terms = len(section.leaves)
    if not close_to(sum(section.leaf_area.values()), section.area, terms):
        raise InputError(f"{where}: areas by type add up to {sum(section.leaf_area.values()):.3f}, "
                         f"the module holds {section.area:.3f}")
    if not close_to(section.module_area, section.area, 1):
        raise InputError(f"{where}: chip area {section.module_area:.3f} against cell area {section.area:.3f}")
    register_area = sum(area for cell, area in section.leaf_area.items() if REGISTER_CELL.match(cell))
    if not close_to(register_area, section.sequential_area, terms):
        raise InputError(f"{where}: register cells hold {register_area:.3f} um2, "
                         f"the sequential area is {section.sequential_area:.3f}")
    if sum(section.submodules.values()) != (section.submodule_count or 0):
        raise InputError(f"{where}: submodules add up to {sum(section.submodules.values())}, "
                         f"the module lists {section.submodule_count or 0}")


def twin_areas(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    areas = {}
    cell = None
    for line in lines:
        if match := LIBERTY_CELL.match(line):
            cell = match.group(1)
        elif cell and (match := LIBERTY_AREA.match(line)):
            areas.setdefault(cell, float(match.group(1)))
    missing = sorted(name for name in set(SCAN_TWINS) | set(SCAN_TWINS.values()) if name not in areas)
    if missing:
        raise InputError(f"{path}: no area for {', '.join(missing)}")
    return {cell: areas[twin] - areas[cell] for cell, twin in SCAN_TWINS.items()}


def top_instances(path, top, modules):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    body = re.search(r"^module\s+\\?" + re.escape(top) + r"\s*\((.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise InputError(f"{path}: no module {top}")
    instances = []
    for match in re.finditer(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body.group(1), re.M):
        module = match.group(1).lstrip("\\")
        if module in modules:
            instances.append((match.group(2).lstrip("\\"), module))
    return instances


class Part:
    def __init__(self, name, module):
        self.name = name
        self.module = module
        self.leaves = Counter()
        self.area = Counter()
        self.lines = 0

    def add(self, sections, module, times=1, seen=()):
        if module in seen:
            raise InputError(f"module {module} holds itself")
        section = sections.get(module)
        if section is None:
            raise InputError(f"no section for module {module}")
        for cell, count in section.leaves.items():
            self.leaves[cell] += count * times
            self.area[cell] += section.leaf_area[cell] * times
            self.lines += times
        for submodule, count in section.submodules.items():
            self.add(sections, submodule, times * count, seen + (module,))
        return self


def main():
    parser = argparse.ArgumentParser(description="Standard cells by unit of a synthesis that keeps the units.")
    parser.add_argument("report", help="cell usage by module")
    parser.add_argument("netlist", help="synthesized netlist, for the instance names of the top")
    parser.add_argument("--rst", action="store_true", help="print a list-table")
    parser.add_argument("--liberty", help="Liberty file whose areas give a column with every register as its scan twin")
    args = parser.parse_args()

    try:
        growth = twin_areas(args.liberty) if args.liberty else None
        sections = read_report(args.report)
        whole = sections[HIERARCHY]
        top = whole.top
        if top is None or top not in sections:
            raise InputError(f"{args.report}: no section for the top module")

        # leaf cells of every instance of the top, and the top's own
        parts = []
        instances = top_instances(args.netlist, top, set(sections) - {top, HIERARCHY})
        found = Counter(module for _, module in instances)
        if found != sections[top].submodules:
            raise InputError(f"{args.netlist}: instances of the top {dict(found)} differ from "
                             f"the report's {dict(sections[top].submodules)}")
        for instance, module in instances:
            parts.append(Part(instance, module).add(sections, module))
        top_glue = Part("top glue", top)
        top_glue.leaves = Counter(sections[top].leaves)
        top_glue.area = Counter(sections[top].leaf_area)
        top_glue.lines = len(sections[top].leaves)
        parts.append(top_glue)

        # every cell of the whole design lies in exactly one part
        summed = Counter()
        for part in parts:
            summed.update(part.leaves)
        if summed != whole.leaves:
            difference = {cell: summed[cell] - whole.leaves[cell] for cell in set(summed) | set(whole.leaves)
                          if summed[cell] != whole.leaves[cell]}
            raise InputError(f"{args.report}: the parts do not add up to the design's total: {difference}")
        parts_area = sum(sum(part.area.values()) for part in parts)
        if not close_to(parts_area, whole.area, sum(part.lines for part in parts) + len(whole.leaves)):
            raise InputError(f"{args.report}: the parts hold {parts_area:.3f} um2, the design {whole.area:.3f}")
    except InputError as error:
        sys.exit(f"unit_breakdown: {error}")

    rows = {}
    for part in parts:
        base = VARIANT.sub("", part.module)
        label = WRAPPERS.get(base, part.name)
        row = rows.setdefault(label, {"modules": [], "instances": [], "cells": 0, "registers": 0, "area": 0.0,
                                      "scan_area": 0.0})
        row["instances"].append(part.name)
        if base not in row["modules"]:
            row["modules"].append(base)
        for cell, count in part.leaves.items():
            if not STANDARD_CELL.match(cell):
                continue
            row["cells"] += count
            row["area"] += part.area[cell]
            row["scan_area"] += part.area[cell] + (count * growth.get(cell, 0.0) if growth else 0.0)
            if REGISTER_CELL.match(cell):
                row["registers"] += count

    total_cells = sum(row["cells"] for row in rows.values())
    total_registers = sum(row["registers"] for row in rows.values())
    total_area = sum(row["area"] for row in rows.values())
    total_scan_area = sum(row["scan_area"] for row in rows.values())
    units = sorted((label for label in rows if label not in WRAPPERS.values() and label != "top glue"),
                   key=lambda label: -rows[label]["cells"])
    wrappers = sorted({label for label in WRAPPERS.values() if label in rows}, key=lambda label: -rows[label]["cells"])
    code = (lambda name: f"``{name}``") if args.rst else (lambda name: name)
    table = []
    for label in units + wrappers + ["top glue"]:
        row = rows[label]
        if label in WRAPPERS.values():
            label = f"{label} ({len(row['instances'])})"
        elif label != "top glue":
            label = code(label)
        table.append((label, ", ".join(code(module) for module in row["modules"]), f"{row['cells']:,}",
                      f"{row['registers']:,}", f"{row['area']:,.0f}",
                      f"{100 * row['cells'] / total_cells:.1f}", f"{100 * row['area'] / total_area:.1f}")
                     + ((f"{row['scan_area']:,.0f}",) if growth else ()))
    table.append(("total", "", f"{total_cells:,}", f"{total_registers:,}", f"{total_area:,.0f}", "100.0", "100.0")
                 + ((f"{total_scan_area:,.0f}",) if growth else ()))
    heading = ("Part", "Module", "Cells", "Registers", "Area (um2)", "Cells (%)", "Area (%)") \
        + (("Scan area (um2)",) if growth else ())

    if args.rst:
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        for line in [heading] + table:
            print(f"   * - {line[0]}")
            for value in line[1:]:
                print(f"     - {value}".rstrip())
    else:
        widths = [max(len(line[column]) for line in [heading] + table) for column in range(len(heading))]
        for line in [heading] + table:
            print("  ".join(value.ljust(widths[0]) if column == 0 else value.rjust(widths[column])
                            for column, value in enumerate(line)))


if __name__ == "__main__":
    main()
