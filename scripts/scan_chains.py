#!/usr/bin/env python3
"""Scan chain list from a gate-level netlist"""

import argparse
import csv
import re
import sys

# cells that pass a chain on unchanged or inverted, with their data input and output
PASS_CELLS = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv)_\d+$")
INVERTING = re.compile(r"__(inv|clkinv|bufinv)_\d+$")


def read_netlist(path):
    """Instances with their master and pin connections, and the output assigns."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    instances = {}
    for master, name, body in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        instances[name.lstrip("\\")] = (master, {pin: net.lstrip("\\").strip() for pin, net in pins.items()})
    assigns = {left.lstrip("\\").strip(): right.lstrip("\\").strip()
               for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text)}
    if not instances:
        sys.exit(f"FAIL: no cell instances in {path}")
    return instances, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=11)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances, assigns = read_netlist(args.netlist)
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    outputs = {right: left for left, right in assigns.items()}
    print(f"Read {len(instances)} cells from {args.netlist}")

    def next_elements(net, depth=0):
        """Scan flops whose SCD the net reaches through pass cells, and scan outputs, with inversions."""
        found = []
        if net.startswith("scan_out[") or outputs.get(net, "").startswith("scan_out["):
            found.append(("port", net if net.startswith("scan_out[") else outputs[net], depth))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if pin == "SCD":
                found.append(("flop", name, depth))
            elif PASS_CELLS.search(master) and pin == "A" and depth < 8:
                output = pins.get("X", pins.get("Y"))
                inverted = 1 if INVERTING.search(master) else 0
                found += [(kind, target, level + inverted)
                          for kind, target, level in next_elements(output, depth)] if output else []
        return found

    rows = []
    faults = 0
    for chain in range(args.chains):
        net = f"scan_in[{chain}]"
        order = []
        inversions = 0
        while True:
            found = next_elements(net)
            if len(found) != 1:
                print(f"FAIL chain {chain}: after {len(order)} flops, {len(found)} next elements from {net}")
                faults += 1
                break
            kind, target, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    print(f"FAIL chain {chain}: ends at {target}")
                    faults += 1
                break
            order.append(target)
            master, pins = instances[target]
            net = pins.get("Q") or pins.get("Q_N")
            if net is None:
                print(f"FAIL chain {chain}: {target} has no output")
                faults += 1
                break
        print(f"Chain {chain}: {len(order)} flops, {inversions} inversions")
        rows += [(chain, position, name) for position, name in enumerate(order)]

    if faults:
        sys.exit(f"scan-chains: FAILED with {faults} faults, no list written")
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "position", "register"])
        writer.writerows(rows)
    print(f"Wrote {len(rows)} flops in {args.chains} chains to {args.out}")


if __name__ == "__main__":
    main()
