#!/usr/bin/env python3
"""Write the supply feed points that the IR-drop analysis assumes.

The chip's TopMetal2 supply straps run east-west across the block and land on the
block's upright TopMetal1 straps.  Each net gets a TopMetal2 strap every PITCH um,
VDD and VSS half a pitch apart, and a feed point wherever such a strap crosses a
TopMetal1 strap of its own net.
"""
import argparse
import re
import sys


def straps(def_path):
    units = None
    die = None
    found = {"VDD": set(), "VSS": set()}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                shape = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if shape and net in found:
                    x1, y1, x2, y2 = (int(value) for value in shape.groups())
                    if x1 == x2:
                        found[net].add((x1, min(y1, y2), max(y1, y2)))
    if units is None or die is None:
        sys.exit(f"{def_path}: no UNITS or DIEAREA line")
    return units, die, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--pitch", type=float, default=150.0)
    args = parser.parse_args()

    units, die, found = straps(args.def_file)
    height = (die[3] - die[1]) / units
    lines = [
        f"# written by scripts/power_sources.py from {args.def_file}; do not edit",
        f"# chip TopMetal2 straps every {args.pitch:g} um for each net, VDD and VSS half a pitch apart",
        "[power]",
    ]
    for index, net in enumerate(("VDD", "VSS")):
        full = sorted(x for x, low, high in found[net] if (high - low) / units > 0.9 * height)
        if not full:
            sys.exit(f"{args.def_file}: no full-height TopMetal1 strap on {net}")
        low = max(low for x, low, high in found[net] if x in full) / units
        high = min(high for x, low, high in found[net] if x in full) / units
        points = []
        y = low + args.pitch / 2.0 + index * args.pitch / 2.0
        while y < high:
            points.extend(f'["TopMetal1", {x / units:.3f}, {y:.3f}]' for x in full)
            y += args.pitch
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
        print(f"{net}: {len(full)} straps, {len(points)} feed points")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
