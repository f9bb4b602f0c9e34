#!/usr/bin/env python3
"""Abstract against a released abstract"""

import argparse
import re
import sys
from pathlib import Path

# Lines that follow the cells behind a pin, not the pin itself
CELL_KEYS = ("ANTENNA",)


def read_abstract(path):
    """Return the macro's outline lines, each pin's lines and the obstruction lines, in order."""
    if not Path(path).is_file():
        sys.exit(f"FAIL: no abstract at {path}")
    outline = []
    pins = {}
    obstructions = []
    macro = None
    section = None
    pin = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = " ".join(raw.split())
        if not line or line.startswith("#"):
            continue
        if line.startswith("MACRO "):
            macro = line.split()[1]
            section = "outline"
            continue
        if macro is None:
            continue
        if line == f"END {macro}":
            section = None
            continue
        if line.startswith("PIN "):
            pin = line.split()[1]
            pins[pin] = []
            section = "pin"
            continue
        if section == "pin" and line == f"END {pin}":
            section = "outline"
            continue
        if line == "OBS":
            section = "obstruction"
            continue
        if section == "obstruction" and line == "END":
            section = "outline"
            continue
        if section == "outline":
            outline.append(line)
        elif section == "pin":
            pins[pin].append(line)
        elif section == "obstruction":
            obstructions.append(line)
        elif section is None and line != "END LIBRARY":
            sys.exit(f"FAIL: {path}:{number}: line outside the macro: {raw.strip()}")
    if macro is None or not outline or not pins:
        sys.exit(f"FAIL: {path}: no macro with an outline and pins")
    return macro, outline, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="abstract of the release")
    parser.add_argument("--built", required=True, help="abstract of this build")
    parser.add_argument("--report", help="file for the comparison")
    args = parser.parse_args()

    print(f"Comparing {args.built} with {args.released}", flush=True)
    released = read_abstract(args.released)
    built = read_abstract(args.built)
    failures = []
    lines = []

    # Compare the macro name, size and class
    if released[0] != built[0]:
        failures.append(f"macro {built[0]}, released {released[0]}")
    if released[1] != built[1]:
        failures.append(f"outline {built[1]}, released {released[1]}")

    # Compare every pin's shapes and kinds, and count the antenna lines that changed
    for name in sorted(set(released[2]) | set(built[2])):
        if name not in built[2]:
            failures.append(f"pin {name} missing")
            continue
        if name not in released[2]:
            failures.append(f"pin {name} not in the release")
            continue
        own = [line for line in built[2][name] if not line.startswith(CELL_KEYS)]
        old = [line for line in released[2][name] if not line.startswith(CELL_KEYS)]
        if own != old:
            failures.append(f"pin {name} differs in shape, layer, direction or use")
        own_cells = [line for line in built[2][name] if line.startswith(CELL_KEYS)]
        old_cells = [line for line in released[2][name] if line.startswith(CELL_KEYS)]
        if own_cells != old_cells:
            lines.append(f"pin {name}: antenna areas differ ({len(old_cells)} lines released, {len(own_cells)} built)")

    # Compare the obstructions, which carry the keep-out
    if released[3] != built[3]:
        failures.append(f"obstructions differ ({len(released[3])} lines released, {len(built[3])} built)")

    lines.insert(0, f"pins {len(built[2])}, outline lines {len(built[1])}, obstruction lines {len(built[3])}")
    verdict = [f"FAIL: {failure}" for failure in failures] or ["PASS: outline, pins and obstructions equal the release"]
    text = "\n".join(lines + verdict) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
