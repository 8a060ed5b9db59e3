#!/usr/bin/env python3
import hashlib
import os
import re
import sys


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def scale_values(group, factor):
    def scale(match):
        numbers = [f"{float(value) * factor:.5f}" for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'
    return re.sub(r'"([-0-9.eE+,]+)"', scale, group)


def main():
    if len(sys.argv) != 6:
        print("usage: handoff_setup_scaled.py SOURCE TARGET CORNER PORT FACTOR", file=sys.stderr)
        return 2
    source, target, corner, port, factor = sys.argv[1:5] + [float(sys.argv[5])]
    manifests = [name for name in os.listdir(source) if name.endswith("_manifest.sha256")]
    models = [name for name in os.listdir(source) if name.endswith(f"_{corner}.lib")]
    if len(manifests) != 1 or len(models) != 1:
        print(f"{source}: expected one manifest and one {corner} model", file=sys.stderr)
        return 2
    # the other views are linked, not copied
    os.makedirs(target)
    for name in os.listdir(source):
        if name not in manifests + models:
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))

    with open(os.path.join(source, models[0])) as handle:
        text = handle.read()
    pin = re.search(r'\bpin\s*\(\s*"' + re.escape(port) + r'"\s*\)\s*\{', text)
    if not pin:
        print(f"{models[0]}: no pin {port}", file=sys.stderr)
        return 2
    end = block_end(text, pin.end() - 1)
    body = text[pin.start():end]
    scaled = 0
    for timing in list(re.finditer(r"\btiming\s*\(\s*\)\s*\{", body))[::-1]:
        group_end = block_end(body, timing.end() - 1)
        group = body[timing.start():group_end]
        if re.search(r"timing_type\s*:\s*setup_rising\s*;", group):
            body = body[:timing.start()] + scale_values(group, factor) + body[group_end:]
            scaled += 1
    if scaled == 0:
        print(f"{models[0]}: {port} has no setup arc", file=sys.stderr)
        return 2
    text = text[:pin.start()] + body + text[end:]
    with open(os.path.join(target, models[0]), "w") as handle:
        handle.write(text)

    # the manifest takes the new model's sum, so that only the timing comparison can find the change
    digest = hashlib.sha256(text.encode()).hexdigest()
    with open(os.path.join(source, manifests[0])) as handle:
        lines = handle.read().splitlines()
    lines = [f"{digest}  {models[0]}" if line.endswith(f"  {models[0]}") else line for line in lines]
    with open(os.path.join(target, manifests[0]), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{port}: {scaled} setup arc of {models[0]} scaled by {factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
