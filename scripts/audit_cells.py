#!/usr/bin/env python3
"""Approved-list audit of a gate netlist (Verilog) or a layout (DEF).

Every instance must be of a cell that the kit's LEF defines and that the don't-use list does not name, or of a
module that the netlist itself defines. Exit 0 when all are, 1 when any instance is off the list, 2 when an
input can't be read or holds a statement that the audit does not understand.
"""

import argparse
import glob
import os
import re
import sys
from collections import Counter

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
DEFAULT_LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "*.lef"),
]

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "timeunit", "timeprecision",
}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*(?:\[[^\]]*\]\s*)?\((.*)\)$", re.S)


class InputError(Exception):
    pass


def read_list(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not names:
        raise InputError(f"{path}: the don't-use list is empty")
    return set(names)


def read_lef_masters(patterns):
    masters = set()
    files = sorted({name for pattern in patterns for name in glob.glob(pattern)})
    if not files:
        raise InputError(f"no LEF file found for {' '.join(patterns)}")
    for path in files:
        with open(path) as handle:
            masters.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    if not masters:
        raise InputError(f"no MACRO in {' '.join(files)}")
    return masters


def verilog_instances(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"`\w+[^\n]*", " ", text)

    modules = {}
    instances = []
    module = None
    # endmodule carries no semicolon, so it is split off first
    for chunk in re.split(r"\bendmodule\b", text):
        for statement in chunk.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            head = re.match(r"^module\s+(" + IDENTIFIER + ")", statement)
            if head:
                module = head.group(1)
                modules[module] = 0
                continue
            if module is None:
                raise InputError(f"{path}: statement outside a module: {statement[:80]}")
            word = re.match(r"^\w+", statement)
            if word and word.group(0) in DECLARATIONS:
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise InputError(f"{path}: statement not understood in {module}: {statement[:80]}")
            master, name = found.group(1), found.group(2)
            instances.append((f"{module}/{name.lstrip(chr(92))}", master))
            modules[module] += 1
        module = None
    if not modules:
        raise InputError(f"{path}: no module")
    return instances, set(modules)


def def_instances(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    instances = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"^-\s+(\S+)\s+(\S+)", statement)
        if not found:
            raise InputError(f"{path}: component not understood: {statement[:80]}")
        instances.append((found.group(1).replace("\\", ""), found.group(2)))
    if len(instances) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} and lists {len(instances)}")
    return instances, set()


def main():
    parser = argparse.ArgumentParser(description="approved-list audit")
    parser.add_argument("design", nargs="+", help="gate netlist (.v) or layout (.def)")
    parser.add_argument("--dont-use", required=True, help="don't-use list, one cell a line")
    parser.add_argument("--lef", action="append", help="LEF files (patterns) that define the kit's cells")
    parser.add_argument("--report", help="also write the offending instances to this file")
    options = parser.parse_args()

    try:
        dont_use = read_list(options.dont_use)
        known = read_lef_masters(options.lef or DEFAULT_LEFS)
        offending = []
        for path in options.design:
            if path.endswith(".def") or path.endswith(".def.gz"):
                instances, modules = def_instances(path)
            else:
                instances, modules = verilog_instances(path)
            cells = [(name, master) for name, master in instances if master not in modules]
            if not cells:
                raise InputError(f"{path}: no cell instance")
            for name, master in cells:
                if master in dont_use:
                    offending.append((path, name, master, "on the don't-use list"))
                elif master not in known:
                    offending.append((path, name, master, "not a cell of the kit"))
            print(f"audit: {path}: {len(cells)} instances of {len({m for _, m in cells})} masters")
    except (InputError, OSError) as error:
        print(f"audit: error: {error}", file=sys.stderr)
        return 2

    lines = [f"{path}\t{name}\t{master}\t{reason}" for path, name, master, reason in offending]
    for line in lines:
        print(line)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    if offending:
        for master, count in sorted(Counter(master for _, _, master, _ in offending).items()):
            print(f"audit: {count} instances of {master}")
        print(f"audit: FAIL, {len(offending)} instances off the approved list")
        return 1
    print("audit: PASS, every instance is on the approved list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
