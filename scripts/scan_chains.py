#!/usr/bin/env python3
"""Scan chain list from a gate-level netlist, with the clock gate that each register's clock passes"""

import argparse
import csv
import re
import sys

# cells that pass a chain on unchanged or inverted, with their data input and output
PASS_CELLS = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv)_\d+$")
INVERTING = re.compile(r"__(inv|clkinv|bufinv)_\d+$")
# integrated clock gates, whose output is GCLK and clock input CLK
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK")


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
    drivers = {pins[pin]: name for name, (master, pins) in instances.items() for pin in OUTPUT_PINS if pin in pins}
    print(f"Read {len(instances)} cells from {args.netlist}")

    def clock_gates(register):
        """Clock gates between the register's clock pin and the clock's source, nearest first"""
        master, pins = instances[register]
        net = pins.get("CLK")
        gates = []
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            master, pins = instances[driver]
            if CLOCK_GATE.search(master):
                gates.append(driver)
                net = pins.get("CLK")
            elif PASS_CELLS.search(master) and "A" in pins:
                net = pins["A"]
            else:
                break
        else:
            sys.exit(f"FAIL: the clock of {register} runs through more than 64 cells")
        return gates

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
        gated = [(name, clock_gates(name)) for name in order]
        passed = sorted({gate for name, gates in gated for gate in gates})
        print(f"Chain {chain}: {len(order)} flops, {inversions} inversions, "
              f"{sum(1 for name, gates in gated if gates)} flops behind {len(passed)} clock gates")
        rows += [(chain, position, name, " ".join(gates)) for position, (name, gates) in enumerate(gated)]

    if faults:
        sys.exit(f"scan-chains: FAILED with {faults} faults, no list written")
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "position", "register", "clock_gate"])
        writer.writerows(rows)
    gates = {gate for row in rows for gate in row[3].split()}
    print(f"Wrote {len(rows)} flops in {args.chains} chains to {args.out}, "
          f"{sum(1 for row in rows if row[3])} of them behind {len(gates)} clock gates")


if __name__ == "__main__":
    main()
