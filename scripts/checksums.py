#!/usr/bin/env python3
"""SHA-256 of the hand-off views that stay build products"""

import argparse
import hashlib
import os
import sys


def digest(path):
    """Hash a file, leaving out a SPEF's *DATE line, which changes at every extraction."""
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if path.endswith(".spef") and line.startswith(b"*DATE"):
                continue
            sha.update(line)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    lines = []
    for path in args.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"FAIL: {path} is missing or empty")
        lines.append(f"{digest(path)}  {os.path.basename(path)}\n")
        print(lines[-1], end="")
    open(args.out, "w").writelines(lines)


if __name__ == "__main__":
    main()
