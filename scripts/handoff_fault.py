#!/usr/bin/env python3
"""Hand-off views with one fault"""

import argparse
import os
import re
import shutil
import sys

TOP = "orkney_aj"
FLAG_REGISTER = "u_ring.excision_flags[1]"
PORT_CLOCK = "port_fb_l1_read"
CLOCK_GATE = "u_ring.u_cg_registers.u_cell"


def open_keepout(source, target):
    """Drop the met3 obstruction, which opens the keep-out on that layer"""
    lines = open(source).read().split("\n")
    kept = []
    obstructions = dropping = False
    for line in lines:
        if re.match(r"\s*OBS\s*$", line):
            obstructions = True
        elif obstructions and re.match(r"\s*END\s*$", line):
            obstructions = False
        if obstructions and re.match(r"\s*LAYER\s+", line):
            dropping = re.match(r"\s*LAYER\s+met3\s*;", line) is not None
        if not dropping:
            kept.append(line)
    if len(kept) == len(lines):
        raise ValueError(f"{source} has no met3 obstruction")
    open(target, "w").write("\n".join(kept))


def drop_flag(source, target):
    """Take one excision-flag register off the list and close the gap in its chain"""
    rows = [line.rstrip("\n").split(",") for line in open(source)]
    found = [row for row in rows[1:] if row[2].split("$")[0] == FLAG_REGISTER]
    if len(found) != 1:
        raise ValueError(f"{source} lists {FLAG_REGISTER} {len(found)} times")
    chain, position = found[0][0], int(found[0][1])
    kept = [rows[0]]
    for row in rows[1:]:
        if row is found[0]:
            continue
        if row[0] == chain and int(row[1]) > position:
            row = [row[0], str(int(row[1]) - 1)] + row[2:]
        kept.append(row)
    open(target, "w").write("".join(",".join(row) + "\n" for row in kept))


def drop_gate(source, target):
    """Leave one clock gate's name out beside every register that it clocks"""
    rows = [line.rstrip("\n").split(",") for line in open(source)]
    found = [row for row in rows[1:] if CLOCK_GATE in row[3].split()]
    if not found:
        raise ValueError(f"{source} names {CLOCK_GATE} beside no register")
    for row in found:
        row[3] = " ".join(gate for gate in row[3].split() if gate != CLOCK_GATE)
    open(target, "w").write("".join(",".join(row) + "\n" for row in rows))


def drop_port_clock(source, target):
    lines = open(source).read().split("\n")
    kept = [line for line in lines if not line.startswith(f"create_generated_clock -name {PORT_CLOCK} ")]
    if len(kept) != len(lines) - 1:
        raise ValueError(f"{source} does not declare {PORT_CLOCK} once")
    open(target, "w").write("\n".join(kept))


FAULTS = {
    "keepout": (f"{TOP}.lef", open_keepout),
    "flag": ("scan_chains.csv", drop_flag),
    "gate": ("scan_chains.csv", drop_gate),
    "model": (f"{TOP}_shift_tt_025C_1v80.lib", None),
    "pulse": (f"{TOP}_func_ss_100C_1v60.lib", None),
    "port-clock": (f"{TOP}_func.sdc", drop_port_clock),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Link every view but the one that the fault changes or leaves out
    name, change = FAULTS[args.fault]
    source = os.path.abspath(args.dir)
    if not os.path.isfile(os.path.join(source, name)):
        print(f"handoff_fault: FAIL {os.path.join(source, name)} is missing")
        return 1
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for view in sorted(os.listdir(source)):
        if os.path.isfile(os.path.join(source, view)) and view != name:
            os.symlink(os.path.join(source, view), os.path.join(args.out, view))

    # Write the changed view, if any
    try:
        if change:
            change(os.path.join(source, name), os.path.join(args.out, name))
    except (OSError, ValueError) as error:
        print(f"handoff_fault: FAIL {error}")
        return 1
    print(f"handoff_fault: {args.fault} in {args.out} ({name} {'changed' if change else 'left out'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
