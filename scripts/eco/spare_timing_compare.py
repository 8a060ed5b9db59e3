#!/usr/bin/env python3
"""Judge the metal-only change's timing against the base layout's, from flow/spare_timing.tcl reports."""
import argparse
import re
import sys

NEW_HOLD_MIN_NS = 0.08
SAME_NS = 0.00005


def read_report(path):
    report = {"setup": None, "new_setup": None, "hold": {}, "new_hold": [], "new_counts": {}, "touched": set()}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            fields = line.split()
            if re.match(r"touched \S+$", line):
                report["touched"].add(fields[1])
            elif re.match(r"setup func slow [0-9.]+ -?[0-9.]+$", line):
                report["setup"] = (float(fields[3]), float(fields[4]))
            elif line == "new setup func slow none":
                report["new_setup"] = None
            elif re.match(r"new setup func slow -?[0-9.]+ \S+ \S+$", line):
                report["new_setup"] = (float(fields[4]), fields[5], fields[6])
            elif re.match(r"hold (func|scan_shift) (slow|fast) -?[0-9.]+ \S+$", line):
                report["hold"][(fields[1], fields[2], fields[4])] = float(fields[3])
            elif re.match(r"new hold (func|scan_shift) (slow|fast) -?[0-9.]+ \S+ \S+$", line):
                report["new_hold"].append((fields[2], fields[3], float(fields[4]), fields[5], fields[6]))
            elif re.match(r"new hold paths (func|scan_shift) (slow|fast) [0-9]+$", line):
                report["new_counts"][(fields[3], fields[4])] = int(fields[5])
            else:
                sys.exit(f"FAIL {path}:{number}: line not understood: {line}")
    if report["setup"] is None:
        sys.exit(f"FAIL {path}: no setup line")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="report of the base layout")
    parser.add_argument("change", help="report of the changed layout at the first grade")
    parser.add_argument("grades", nargs="*", help="setup-only reports of the changed layout at other grades")
    args = parser.parse_args()

    base = read_report(args.base)
    change = read_report(args.change)
    failures = []

    # setup at every grade
    for path, report in [(args.change, change)] + [(path, read_report(path)) for path in args.grades]:
        period, slack = report["setup"]
        print(f"setup at {period:.3f} ns: worst {slack:+.4f} ns ({path})")
        if slack < 0:
            failures.append(f"setup at {period:.3f} ns is {slack:+.4f} ns")
    if change["new_setup"] is None:
        failures.append("no setup path passes the change")
    else:
        slack, start, end = change["new_setup"]
        print(f"new paths, setup at {change['setup'][0]:.3f} ns: worst {slack:+.4f} ns, {start} to {end}")

    # hold on the new paths
    for mode in ("func", "scan_shift"):
        for corner in ("slow", "fast"):
            count = change["new_counts"].get((mode, corner))
            paths = [entry for entry in change["new_hold"] if entry[:2] == (mode, corner)]
            if not count or not paths:
                failures.append(f"no hold path passes the change in {mode} at {corner}")
                continue
            worst = min(paths, key=lambda entry: entry[2])
            print(f"new paths, hold {mode} {corner}: {count} paths, worst {worst[2]:+.4f} ns, {worst[3]} to {worst[4]}")
            for entry in paths:
                if entry[2] < NEW_HOLD_MIN_NS:
                    failures.append(f"new path hold {entry[2]:+.4f} ns under {NEW_HOLD_MIN_NS} ns in {mode} at "
                                    f"{corner}: {entry[3]} to {entry[4]}")

    # hold of every other path against the base
    # The new wires load the nets they tap and couple to their neighbours, clock leaves among them,
    # so many old paths move by a few picoseconds. An old path may fall only while it keeps the new
    # paths' floor, and one already under that floor may not fall at all.
    if not change["touched"]:
        failures.append("no endpoint lies downstream of a changed net")
    new_ends = {}
    for mode, corner, slack, start, end in change["new_hold"]:
        key = (mode, corner, end)
        new_ends[key] = min(slack, new_ends.get(key, slack))
    compared = touched = coupled = 0
    worst_fall = {"downstream of a changed net": (0.0, None), "elsewhere": (0.0, None)}
    for key, slack in sorted(change["hold"].items()):
        if key not in base["hold"]:
            if key not in new_ends:
                failures.append(f"hold endpoint {key[2]} in {key[0]} at {key[1]} is timed only after the change, "
                                f"and not by a new path")
            continue
        compared += 1
        before = base["hold"][key]
        fall = before - slack
        if fall <= SAME_NS:
            continue
        kind = "downstream of a changed net" if key[2] in change["touched"] else "elsewhere"
        if kind == "elsewhere":
            coupled += 1
        else:
            touched += 1
        if fall > worst_fall[kind][0]:
            worst_fall[kind] = (fall, key)
        if slack < min(before, NEW_HOLD_MIN_NS) - SAME_NS:
            failures.append(f"hold at {key[2]} in {key[0]} at {key[1]} fell from {before:+.4f} to {slack:+.4f} ns")
    print(f"hold of {compared} endpoints compared with the base: {touched} lower downstream of a changed net, "
          f"{coupled} lower elsewhere")
    for kind, (fall, key) in worst_fall.items():
        if key is not None:
            print(f"largest fall, {kind}: {fall * 1000:.1f} ps at {key[2]} in {key[0]} at {key[1]}")
    lost = [key for key in base["hold"] if key not in change["hold"]]
    for key in lost:
        failures.append(f"hold endpoint {key[2]} in {key[0]} at {key[1]} is no longer timed")
    print(f"{len(lost)} endpoints no longer timed")
    for mode in ("func", "scan_shift"):
        for corner in ("slow", "fast"):
            before = min((s for k, s in base["hold"].items() if k[:2] == (mode, corner)), default=None)
            after = min((s for k, s in change["hold"].items() if k[:2] == (mode, corner)), default=None)
            if before is None or after is None:
                failures.append(f"no hold endpoint in {mode} at {corner}")
                continue
            print(f"worst hold {mode} {corner}: base {before:+.4f} ns, after the change {after:+.4f} ns")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"spare timing: {'FAIL' if failures else 'pass'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
