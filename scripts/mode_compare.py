#!/usr/bin/env python3
"""Functional timing of one stage before and after its shift-mode hold repair; exit 1 on a loss, 2 on a bad log."""

import argparse
import re
import sys

LINE = re.compile(r"^(\S+) (func setup|port \S+|func hold|shift hold) (\S+) (-?\d+\.\d+)$")


def read_figures(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL mode compare: {path}: {error.strerror}") from None
    figures = {}
    for line in lines:
        if line.startswith("FAIL"):
            print(line)
            sys.exit(2)
        match = LINE.match(line)
        if match:
            figures[(match.group(2), match.group(3))] = float(match.group(4))
    if not any(kind == "func setup" for kind, _ in figures):
        print(f"FAIL mode compare: {path} gives no functional setup figure")
        sys.exit(2)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("stage")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = read_figures(args.before)
    after = read_figures(args.after)
    failures = 0
    print(f"{args.stage}: figure, before and after the shift hold repair (ns)")
    for key in before:
        if key not in after:
            print(f"FAIL mode compare: {args.after} lacks {' '.join(key)}")
            sys.exit(2)
        kind, where = key
        change = after[key] - before[key]
        verdict = ""
        if kind == "func setup" and change < -args.tolerance:
            verdict = f"  FAIL functional setup fell by {-change:.4f} ns"
        elif kind.startswith("port") and after[key] < 0.0:
            verdict = "  FAIL port budget missed"
        if verdict:
            failures += 1
        print(f"  {kind:24s} {where:5s} {before[key]:8.4f} {after[key]:8.4f} {change:+8.4f}{verdict}")
    print(f"mode compare {args.stage}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
