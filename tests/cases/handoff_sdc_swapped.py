#!/usr/bin/env python3
"""Bad input for the hand-off check: one grade's constraints replaced by another grade's.

Copies a hand-off folder, with NAME taking the text of OTHER and the manifest taking the new sum, so
that only the check of each grade's clock periods can find the change. A part with one grade has no
other constraints to take, so with --period NAME keeps its own text with that clk period instead.
"""
import argparse
import hashlib
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(usage="handoff_sdc_swapped.py SOURCE TARGET NAME (OTHER | --period NS)")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("name")
    parser.add_argument("other", nargs="?")
    parser.add_argument("--period", type=float)
    options = parser.parse_args()
    source, target, name, other = options.source, options.target, options.name, options.other
    if (other is None) == (options.period is None):
        parser.error("give either OTHER or --period")
    manifests = [entry for entry in os.listdir(source) if entry.endswith("_manifest.sha256")]
    if len(manifests) != 1 or not os.path.isfile(os.path.join(source, name)) \
            or (other is not None and not os.path.isfile(os.path.join(source, other))):
        print(f"{source}: expected one manifest, {name}{'' if other is None else ' and ' + other}", file=sys.stderr)
        return 2
    # the other views are linked, not copied
    os.makedirs(target)
    for entry in os.listdir(source):
        if entry not in manifests + [name]:
            os.symlink(os.path.abspath(os.path.join(source, entry)), os.path.join(target, entry))
    with open(os.path.join(source, other or name), "rb") as handle:
        text = handle.read()
    if options.period is not None:
        clock = re.compile(rb"^(create_clock -name clk -period )[0-9.]+( )", re.M)
        if len(clock.findall(text)) != 1:
            print(f"{source}/{name}: no single create_clock of clk", file=sys.stderr)
            return 2
        text = clock.sub(rb"\g<1>" + f"{options.period:.4f}".encode() + rb"\g<2>", text)
    with open(os.path.join(target, name), "wb") as handle:
        handle.write(text)

    digest = hashlib.sha256(text).hexdigest()
    with open(os.path.join(source, manifests[0])) as handle:
        lines = handle.read().splitlines()
    lines = [f"{digest}  {name}" if line.endswith(f"  {name}") else line for line in lines]
    with open(os.path.join(target, manifests[0]), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if other is None:
        print(f"{name}: clk period set to {options.period:.4f} ns")
    else:
        print(f"{name}: replaced by the text of {other}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
