#!/usr/bin/env python3
"""Release notes of the hand-off views"""

import argparse
import csv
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
        (r"scan_chains\.csv$", "order of the registers in each of the eleven chains, with the clock gate of each"),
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


def chain_table(path):
    """Registers, gated registers and clock gates of each chain in a scan chain list"""
    chains = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["chain", "position", "register", "clock_gate"]:
            raise ValueError(f"{path} does not start with the header chain,position,register,clock_gate")
        for row in reader:
            if len(row) != 4 or not row[0].isdigit():
                raise ValueError(f"{path}: can't read {row}")
            registers, gated, gates = chains.setdefault(int(row[0]), [0, 0, set()])
            chains[int(row[0])][0] += 1
            chains[int(row[0])][1] += 1 if row[3] else 0
            gates.update(row[3].split())
    return [(str(chain), f"{registers:,}", f"{gated:,}", str(len(gates)))
            for chain, (registers, gated, gates) in sorted(chains.items())]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", nargs="+", required=True, help="files copied into the release folder")
    parser.add_argument("--sums", required=True, help="SHA256SUMS of every view")
    parser.add_argument("--run", required=True, help="run that built the views")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--release", required=True, help="release number, such as 2.1")
    parser.add_argument("--chains", required=True, help="the scan chain list copied here")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Split the checksummed views into those copied here and those that stay in the build
    try:
        sums = [line.split() for line in open(args.sums) if line.strip()]
        kept = [(f"``{name}``", describe(name)) for name in args.views]
        build = [(f"``{name}``", describe(name), value[:16]) for value, name in sums if name not in args.views]
        chains = chain_table(args.chains)
    except (OSError, ValueError) as error:
        print(f"release_readme: FAIL {error}")
        return 1
    if not build:
        print(f"release_readme: FAIL {args.sums} lists no view that stays in the build")
        return 1

    title = f"Release {args.release} views"
    text = [
        title,
        "=" * len(title),
        "",
        f"These files were written by ``make handoff-views`` in run {args.run} and copied",
        f"here at commit ``{args.commit}`` by ``make release-{args.release}``, which also writes this",
        "file. Do not edit them.",
        "",
    ]
    text += table(kept, ("File", "Contents"))
    text += [
        "",
        "Each row of ``scan_chains.csv`` names a register's chain and place on",
        "it, and the clock gates between the register's clock pin and its clock,",
        "nearest first; the column is empty where none is. By chain:",
        "",
    ]
    text += table(chains, ("Chain", "Registers", "Behind a gate", "Clock gates passed"))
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
