#!/usr/bin/env python3
"""Netlist copy with one clock gate's test input tied low."""

import argparse
import re
import sys

GATE = re.compile(r"^(\s*sky130_fd_sc_hd__sdlclkp_\d+\s+)(\S+)(\s*\()(.*?)(\);)", re.M | re.S)
TEST_INPUT = re.compile(r"\.SCE\(\s*([^)]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--gate", help="instance to change; by default the first gate that synthesis inferred")
    args = parser.parse_args()

    text = open(args.netlist).read()
    gates = list(GATE.finditer(text))
    print(f"scan-gate-demo: {len(gates)} clock gates in {args.netlist}")

    # Pick a synthesized gate, since the hand-placed ones sit in the clock_gate wrapper (u_cell).
    if args.gate:
        chosen = [gate for gate in gates if gate.group(2).lstrip("\\") == args.gate]
    else:
        chosen = [gate for gate in gates if not gate.group(2).endswith(".u_cell")]
    if not chosen:
        sys.exit(f"scan-gate-demo: no clock gate {args.gate or 'from synthesis'} found")
    gate = chosen[0]

    connection = TEST_INPUT.search(gate.group(4))
    if not connection:
        sys.exit(f"scan-gate-demo: gate {gate.group(2)} has no test input connection")
    if connection.group(1).startswith(("1'b", "0", "1")):
        sys.exit(f"scan-gate-demo: gate {gate.group(2)} has its test input tied already")

    # Tie the test input low in the copy.
    pins = gate.group(4)[:connection.start()] + ".SCE(1'b0)" + gate.group(4)[connection.end():]
    changed = text[:gate.start(4)] + pins + text[gate.end(4):]
    with open(args.copy, "w") as copy:
        copy.write(changed)
    print(f"scan-gate-demo: test input of {gate.group(2)} ({connection.group(1)}) tied low in {args.copy}")


if __name__ == "__main__":
    main()
