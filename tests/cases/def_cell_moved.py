#!/usr/bin/env python3
"""Copy a DEF with its first placed standard cell moved one site east, and name that cell."""
import re
import sys

SITE_DBU = 480


def main():
    source, target = sys.argv[1:3]
    moved = None
    with open(source) as inp, open(target, "w") as out:
        in_components = False
        for line in inp:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            match = re.match(r"(\s*- (\S+) sg13g2_\w+ .*\+ PLACED \( )(\d+)( \d+ \).*)$", line) if in_components else None
            if match and moved is None:
                moved = match.group(2)
                line = f"{match.group(1)}{int(match.group(3)) + SITE_DBU}{match.group(4)}\n"
            out.write(line)
    if moved is None:
        sys.exit(f"no placed standard cell in {source}")
    print(f"moved {moved} by one site")
    return 0


if __name__ == "__main__":
    sys.exit(main())
