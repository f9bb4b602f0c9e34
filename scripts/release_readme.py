#!/usr/bin/env python3
"""Release notes of the hand-off views"""

import argparse
import os
import re
import sys

TOP = "orkney_aj"


def describe(name):
    """What a view holds, from its name"""
    rules = [
        (rf"{TOP}\.lef$", "abstract, every routing layer and the keep-out obstructed"),
        (rf"{TOP}_(\w+?)\.sdc$", "stand-alone constraints of the {0} mode"),
        (rf"{TOP}_(func|shift)_(\w+)\.lib$", "timing model of the {0} mode at {1}"),
        (r"scan_chains\.csv$", "order of the registers in each of the eleven chains"),
        (r"SHA256SUMS$", "SHA-256 of every view, here and in the build"),
        (rf"{TOP}\.gds$", "layout"),
        (rf"{TOP}\.v$", "netlist without tap and fill cells"),
        (rf"{TOP}\.pg\.v$", "netlist with every cell and the supply pins"),
        (rf"{TOP}_(\w+)\.spef$", "parasitics at {0}"),
    ]
    modes = {"func": "functional", "shift": "scan shift"}
    for pattern, text in rules:
        match = re.match(pattern, name)
        if match:
            return text.format(*[modes.get(group, group) for group in match.groups()])
    raise ValueError(f"no description for {name}")


def table(rows, headings):
    widths = [max(len(row[column]) for row in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(headings), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", nargs="+", required=True, help="files copied into the release folder")
    parser.add_argument("--sums", required=True, help="SHA256SUMS of every view")
    parser.add_argument("--run", required=True, help="run that built the views")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Split the checksummed views into those copied here and those that stay in the build
    try:
        sums = [line.split() for line in open(args.sums) if line.strip()]
        kept = [(f"``{name}``", describe(name)) for name in args.views]
        build = [(f"``{name}``", describe(name), value[:16]) for value, name in sums if name not in args.views]
    except (OSError, ValueError) as error:
        print(f"release_readme: FAIL {error}")
        return 1
    if not build:
        print(f"release_readme: FAIL {args.sums} lists no view that stays in the build")
        return 1

    text = [
        "Release 2.0 views",
        "=================",
        "",
        f"These files were written by ``make handoff-views`` in run {args.run} and copied",
        f"here at commit ``{args.commit}`` by ``make release-2.0``, which also writes this",
        "file. Do not edit them.",
        "",
    ]
    text += table(kept, ("File", "Contents"))
    text += [
        "",
        "The views below stay in the build folder. Their checksums, and those of",
        "the files above, are in ``SHA256SUMS``. A SPEF file is hashed without its",
        "``*DATE`` line, which changes at every extraction.",
        "",
    ]
    text += table(build, ("File", "Contents", "SHA-256, first 16"))
    text += [
        "",
        "``doc/integration.rst`` says how to use each view.",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"release_readme: {args.out}, {len(kept)} views here and {len(build)} in the build")
    return 0


if __name__ == "__main__":
    sys.exit(main())
