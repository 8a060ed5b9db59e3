#!/usr/bin/env python3
"""The clocks of one mode, with their periods, from a grade's limits.

The hand-off constraints are written at these periods and checked against them, so that both follow
the limits that the sign-off command judges the grade by.
"""
import argparse
import sys
import tomllib


def grade_clocks(path, mode):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    clocks = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if mode in clock.get("modes", []):
            clocks[clock["name"]] = float(clock["period_ns"])
    if not clocks:
        raise ValueError(f"{path}: no clock of mode {mode}")
    return clocks


def main():
    parser = argparse.ArgumentParser(description="print a clock's period from a grade's limits")
    parser.add_argument("limits")
    parser.add_argument("mode")
    parser.add_argument("clock")
    options = parser.parse_args()
    try:
        clocks = grade_clocks(options.limits, options.mode)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"grade_clocks: {error}", file=sys.stderr)
        return 1
    if options.clock not in clocks:
        print(f"grade_clocks: {options.limits}: no clock {options.clock} in mode {options.mode}", file=sys.stderr)
        return 1
    print(f"{clocks[options.clock]:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
