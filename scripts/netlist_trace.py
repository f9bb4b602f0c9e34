#!/usr/bin/env python3
"""Netlist simulation trace"""

import argparse
import bisect
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}
SEQUENTIAL = re.compile(r"__(sdf|sedf|df|dl|edf)|sky130_sram_")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
TOKEN = re.compile(r"\\\S+|[\w$']+(?:\[\d+\])?|[.(){},]")
WIDTH = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def connections(body):
    """pin to net of one instance, with each bit of a concatenation as its own pin"""
    pins = {}
    tokens = TOKEN.findall(body)
    index = 0
    while index < len(tokens):
        if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
            pin = tokens[index + 1]
            index += 3
            nets = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] not in "{},":
                    nets.append(plain(tokens[index]))
                index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        index += 1
    return pins


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.driver = {}
        self.cells = {}
        self.outputs = []
        self.inputs = set()
        for match in WIDTH.finditer(text):
            direction, msb, lsb, name = match.groups()
            bits = [name] if msb is None else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
            if direction == "output":
                self.outputs += bits
            else:
                self.inputs.update(bits)
        for cell, name, body in INSTANCE.findall(text):
            pins = connections(body)
            name = plain(name)
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or re.match(r"dout[01]\[", pin):
                    self.driver[net] = name
        if not self.cells:
            sys.exit(f"netlist_trace: no cells read from {path}")

    def inputs_of(self, instance):
        cell, pins = self.cells[instance]
        return [(pin, net) for pin, net in sorted(pins.items())
                if pin not in OUTPUT_PINS and not pin.startswith("dout") and "'" not in net]


class Dump:
    """Value changes of chosen signals from a VCD file, bits split out of vectors"""

    def __init__(self, path, wanted=None):
        self.changes = {}
        codes = {}
        scope = []
        with open(path) as vcd:
            for line in vcd:
                if line.startswith("$scope"):
                    scope.append(line.split()[2])
                elif line.startswith("$upscope"):
                    scope.pop()
                elif line.startswith("$var"):
                    parts = line.split()
                    width, code, reference = int(parts[2]), parts[3], parts[4]
                    path_name = ".".join(scope[3:] + [plain(reference)])
                    names = [path_name] if width == 1 else [f"{path_name}[{width - 1 - i}]" for i in range(width)]
                    if len(parts) > 6 and width > 1:
                        msb, lsb = (int(x) for x in parts[5].strip("[]").split(":"))
                        step = 1 if lsb <= msb else -1
                        names = [f"{path_name}[{msb - step * i}]" for i in range(width)]
                    if wanted is None or any(n in wanted for n in names):
                        codes.setdefault(code, []).append(names)
                        for n in names:
                            self.changes.setdefault(n, [])
                elif line.startswith("$enddefinitions"):
                    break
            time = 0
            for line in vcd:
                first = line[0]
                if first == "#":
                    time = int(line[1:])
                    continue
                if first in "bB":
                    value, code = line[1:].split()
                elif first in "01xXzZ":
                    value, code = first, line[1:].strip()
                else:
                    continue
                for names in codes.get(code, ()):
                    value = value.lower().rjust(len(names), "x" if value[0] in "xX" else "0")
                    for name, bit in zip(names, value[-len(names):]):
                        history = self.changes[name]
                        if history and history[-1][0] == time:
                            history[-1] = (time, bit)
                        elif not history or history[-1][1] != bit:
                            history.append((time, bit))

    def value(self, name, time):
        history = self.changes.get(name)
        if not history:
            return "?"
        index = bisect.bisect_right(history, (time, "~")) - 1
        return history[index][1] if index >= 0 else "?"

    def became(self, name, time):
        """time at which the signal took the value it has at time"""
        history = self.changes.get(name, [])
        index = bisect.bisect_right(history, (time, "~")) - 1
        return history[index][0] if index >= 0 else None


def report_unknowns(args):
    names = args.signals
    if not names and args.netlist:
        names = Netlist(args.netlist).outputs
    dump = Dump(args.vcd, set(names) if names else None)
    after = int(args.after_ns * 1000)
    until = int(args.until_ns * 1000) if args.until_ns else None
    names = names or sorted(dump.changes)
    missing = [name for name in names if not dump.changes.get(name)]
    if missing:
        print(f"netlist_trace: {len(missing)} signals not in the dump, first {missing[0]}")
        return 1
    first = []
    for name in names:
        if dump.value(name, after) in "xz":
            first.append((after, name))
            continue
        for time, bit in dump.changes[name]:
            if time > after and (until is None or time <= until) and bit in "xz":
                first.append((time, name))
                break
    first.sort()
    print(f"netlist_trace: {len(names)} signals read, {len(first)} unknown at or after {args.after_ns} ns")
    for time, name in first[:args.limit]:
        print(f"  {time / 1000:.3f} ns  {name}")
    return 1 if first else 0


def report_divergence(args):
    netlist = Netlist(args.netlist)
    registers = {}
    for instance, (cell, pins) in netlist.cells.items():
        if SEQUENTIAL.search(cell) and "Q" in pins:
            registers[pins["Q"]] = instance
    gates = Dump(args.netlist_vcd, set(registers))
    reference = Dump(args.rtl_vcd, set(registers))
    after = int(args.after_ns * 1000)
    shared = [n for n in registers if gates.changes.get(n) and reference.changes.get(n)]
    print(f"netlist_trace: {len(registers)} registers in the netlist, {len(shared)} found in both dumps")
    found = []
    for name in shared:
        times = sorted({t for t, _ in gates.changes[name] + reference.changes[name] if t > after})
        for time in times:
            if gates.value(name, time) != reference.value(name, time):
                found.append((time, name))
                break
    found.sort()
    for time, name in found[:args.limit]:
        print(f"  {time / 1000:.3f} ns  {name}: netlist {gates.value(name, time)}, RTL {reference.value(name, time)}")
    if not found:
        print("netlist_trace: no register differs")
    return 1 if found else 0


def walk_fanin(args):
    netlist = Netlist(args.netlist)
    start = args.net
    if start not in netlist.driver and start not in netlist.inputs:
        sys.exit(f"netlist_trace: net {start} has no driver in the netlist")
    seen = set()
    order = []

    # collect the cone down to registers and ports
    def visit(net, depth):
        order.append((depth, net))
        if net in seen or depth >= args.depth:
            return
        seen.add(net)
        instance = netlist.driver.get(net)
        if instance is None:
            return
        cell, _ = netlist.cells[instance]
        if SEQUENTIAL.search(cell) and depth > 0:
            return
        for _, source in netlist.inputs_of(instance):
            visit(source, depth + 1)

    visit(start, 0)
    dump = None
    time = None
    if args.vcd:
        dump = Dump(args.vcd, {net for _, net in order})
        time = int(args.time_ns * 1000)
    for depth, net in order:
        instance = netlist.driver.get(net)
        if instance is None:
            where = "port" if net in netlist.inputs else "undriven"
        else:
            where = f"{netlist.cells[instance][0]} {instance}"
        value = ""
        if dump is not None:
            since = dump.became(net, time)
            value = f" = {dump.value(net, time)}" + (f" since {since / 1000:.3f} ns" if since is not None else "")
        print(f"{'  ' * depth}{net}{value}  <- {where}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    unknowns = commands.add_parser("unknowns", help="first unknown value of each signal")
    unknowns.add_argument("--vcd", required=True)
    unknowns.add_argument("--netlist", help="take the netlist's output ports when no signal is named")
    unknowns.add_argument("--after-ns", type=float, default=0.0)
    unknowns.add_argument("--until-ns", type=float)
    unknowns.add_argument("--limit", type=int, default=20)
    unknowns.add_argument("signals", nargs="*")

    divergence = commands.add_parser("diverge", help="first register bit that differs from the RTL run")
    divergence.add_argument("--netlist", required=True)
    divergence.add_argument("--netlist-vcd", required=True)
    divergence.add_argument("--rtl-vcd", required=True)
    divergence.add_argument("--after-ns", type=float, default=0.0)
    divergence.add_argument("--limit", type=int, default=20)

    fanin = commands.add_parser("fanin", help="cone of a net down to registers and ports")
    fanin.add_argument("--netlist", required=True)
    fanin.add_argument("--net", required=True)
    fanin.add_argument("--depth", type=int, default=12)
    fanin.add_argument("--vcd")
    fanin.add_argument("--time-ns", type=float, default=0.0)

    args = parser.parse_args()
    handlers = {"unknowns": report_unknowns, "diverge": report_divergence, "fanin": walk_fanin}
    sys.exit(handlers[args.command](args))


if __name__ == "__main__":
    main()
