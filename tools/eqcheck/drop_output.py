#!/usr/bin/env python3
"""Turns output ports of a flat netlist into plain wires, for an equivalence check whose reference lacks them."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: drop_output.py NETLIST OUTPUT PORT..", file=sys.stderr)
        return 2
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            print(f"drop_output.py: {source} declares output {port} {count} times", file=sys.stderr)
            return 1
        header = re.compile(r"(\bmodule\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
        found = header.search(text)
        names = [name.strip() for name in found.group(2).split(",")]
        if port not in names:
            print(f"drop_output.py: {port} is not in the port list of {source}", file=sys.stderr)
            return 1
        names.remove(port)
        text = text[:found.start(2)] + ", ".join(names) + text[found.end(2):]
    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
