#!/usr/bin/env python3
"""Points the patched copy's design.json at the copy's own RTL and testbench."""
import json
import sys


def moved(path, root):
    return f"{root}/{path}" if path.startswith(("rtl/", "tb/")) else path


def main():
    root = sys.argv[1].rstrip("/")
    with open(f"{root}/design.json") as handle:
        design = json.load(handle)
    design["files"] = [moved(path, root) for path in design["files"]]
    design["bench"]["files"] = [moved(path, root) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], root)
    with open(f"{root}/design.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
