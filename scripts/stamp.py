#!/usr/bin/env python3
# Content stamp for a build stage

import glob
import hashlib
import os
import sys


def main():
    stamp = sys.argv[1]
    names = []
    values = []
    arguments = iter(sys.argv[2:])
    for pattern in arguments:
        if pattern == "--value":
            values.append(next(arguments))
            continue
        matches = sorted(glob.glob(pattern))
        names.extend(matches if matches else [pattern])

    # hash names and contents, so that a touched file with the same content changes nothing
    digest = hashlib.sha256()
    for value in values:
        digest.update(b"value\0" + value.encode() + b"\0")
    for name in names:
        digest.update(name.encode() + b"\0")
        if os.path.isfile(name):
            with open(name, "rb") as handle:
                digest.update(handle.read())
        else:
            digest.update(b"missing")
    value = digest.hexdigest() + "\n"

    # rewrite the stamp only when the hash moves
    old = None
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != value:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value)
    print(stamp)


if __name__ == "__main__":
    main()
