#!/usr/bin/env python3
"""Check that a rebuilt file has the digest that a released build gave."""
import hashlib
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_digest.py DIGEST_FILE FILE")
    digest_file, path = sys.argv[1:]
    expected = [line.split()[0] for line in open(digest_file) if line.strip() and not line.startswith("#")]
    if len(expected) != 1:
        print(f"FAIL base digest: {digest_file} holds {len(expected)} digests, not one")
        return 1
    md5 = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            md5.update(block)
    actual = md5.hexdigest()
    if actual != expected[0]:
        print(f"FAIL base digest: {path} gives {actual}, the release gave {expected[0]}")
        return 1
    print(f"base digest: {path} is the released one ({actual})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
