#!/usr/bin/env python3
# Swaps the scan inputs of two neighbours on one chain (a -> b -> c becomes a -> c, b -> b), which cuts b off its
# chain and shortens the chain by one. Prints the name of b, which the scan shift simulation must report.
import re
import sys

FLOP = re.compile(r"\b(sg13g2_sdfrbpq_\d+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.S)
NET = r"(\s*(?:\\\S+\s|[^\s()]+)\s*)"
SCD = re.compile(r"\.SCD\(" + NET + r"\)")
Q = re.compile(r"\.Q\(" + NET + r"\)")


def main():
    if len(sys.argv) != 3:
        print(f"usage: {sys.argv[0]} NETLIST.v BROKEN.v", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        text = handle.read()

    flops = []
    for found in FLOP.finditer(text):
        scd = SCD.search(found.group(3))
        q = Q.search(found.group(3))
        if scd and q:
            start = found.start(3) + scd.start(1)
            flops.append({"name": found.group(2).strip().lstrip("\\"), "q": q.group(1).strip(),
                          "scd": scd.group(1), "span": (start, start + len(scd.group(1)))})
    by_q = {flop["q"]: flop for flop in flops}
    by_scd = {flop["scd"].strip(): flop for flop in flops}

    # the first flop in the file that is fed by a flop and feeds one, both directly
    for middle in flops:
        if middle["scd"].strip() in by_q and middle["q"] in by_scd:
            following = by_scd[middle["q"]]
            break
    else:
        print(f"{sys.argv[0]}: no two scan flops joined directly in {sys.argv[1]}", file=sys.stderr)
        return 1

    edits = sorted([(middle["span"], following["scd"]), (following["span"], middle["scd"])], reverse=True)
    for (start, end), replacement in edits:
        text = text[:start] + replacement + text[end:]
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(middle["name"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
