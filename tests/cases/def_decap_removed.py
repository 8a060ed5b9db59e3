#!/usr/bin/env python3
"""Copy a DEF without its first decap, and name it."""
import re
import sys


def main():
    source, target = sys.argv[1:3]
    removed = None
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            match = re.match(r"\s*- (decap_\d+) ", line)
            if match and removed is None:
                removed = match.group(1)
                continue
            count = re.match(r"^COMPONENTS (\d+) ;", line)
            out.write(f"COMPONENTS {int(count.group(1)) - 1} ;\n" if count else line)
    if removed is None:
        sys.exit(f"no decap in {source}")
    print(f"removed {removed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
