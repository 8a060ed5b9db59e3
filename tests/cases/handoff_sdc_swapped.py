#!/usr/bin/env python3
"""Bad input for the hand-off check: one grade's constraints replaced by another grade's.

Copies a hand-off folder, with NAME taking the text of OTHER and the manifest taking the new sum, so
that only the check of each grade's clock periods can find the change.
"""
import hashlib
import os
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: handoff_sdc_swapped.py SOURCE TARGET NAME OTHER", file=sys.stderr)
        return 2
    source, target, name, other = sys.argv[1:]
    manifests = [entry for entry in os.listdir(source) if entry.endswith("_manifest.sha256")]
    if len(manifests) != 1 or not os.path.isfile(os.path.join(source, name)) \
            or not os.path.isfile(os.path.join(source, other)):
        print(f"{source}: expected one manifest, {name} and {other}", file=sys.stderr)
        return 2
    # the other views are linked, not copied
    os.makedirs(target)
    for entry in os.listdir(source):
        if entry not in manifests + [name]:
            os.symlink(os.path.abspath(os.path.join(source, entry)), os.path.join(target, entry))
    with open(os.path.join(source, other), "rb") as handle:
        text = handle.read()
    with open(os.path.join(target, name), "wb") as handle:
        handle.write(text)

    digest = hashlib.sha256(text).hexdigest()
    with open(os.path.join(source, manifests[0])) as handle:
        lines = handle.read().splitlines()
    lines = [f"{digest}  {name}" if line.endswith(f"  {name}") else line for line in lines]
    with open(os.path.join(target, manifests[0]), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{name}: replaced by the text of {other}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
