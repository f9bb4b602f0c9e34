#!/usr/bin/env python3
# Power breakdown by unit and class

import argparse
import collections
import csv
import json
import math
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["registers", "clock tree", "combinational", "macros", "other"]
CLOCK_TREE = "clock tree"
TOP_LEVEL = "top level"
NO_UNIT = "no unit"

# Pins that a clock reaches, and the outputs of the kit's cells and the memory macro
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "SUM", "COUT", "GCLK", "HI", "LO", "dout0", "dout1"}
REGISTER = re.compile(r"(s?e?df|dl[xr])")
CLOCK_GATE = re.compile(r"s?dlclkp")
PHYSICAL = re.compile(r"(tapvpwrvgnd|fill|decap|diode)")
CELL_PREFIX = "sky130_fd_sc_hd__"


def fail(message):
    print(f"power-breakdown: FAIL, {message}")
    sys.exit(1)


def base_name(cell):
    return re.sub(r"_\d+$", "", cell.removeprefix(CELL_PREFIX))


def cell_class(cell, macro_cells):
    if cell in macro_cells or cell.startswith("sky130_sram"):
        return "macros"
    base = base_name(cell)
    if PHYSICAL.match(base):
        return "other"
    if REGISTER.match(base):
        return "registers"
    return None


def read_table(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    rows = []
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[: len(COLUMNS)] != COLUMNS:
            fail(f"{path}: the header is not {' '.join(COLUMNS)}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) < len(COLUMNS):
                fail(f"{path}:{number}: unparsed line {chr(9).join(fields)!r}")
            try:
                values = [float(value) for value in fields[2:6]]
            except ValueError:
                values = []
            if len(values) != 4 or not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: unparsed line {chr(9).join(fields)!r}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path}: the table holds no instance")
    return rows


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    # drop comments and declarations, and keep every instance statement
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s*|[^()]*?)\s*\)", re.S)
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = []
        for pin_name, net in pin.findall(body):
            net = net.strip()
            if not net:
                continue
            nets = [part.strip() for part in net.strip("{}").split(",")] if net.startswith("{") else [net]
            for single in nets:
                pins.append((pin_name, single.lstrip("\\").strip()))
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path}: no instance found in the netlist")
    return instances


def trace_clock_tree(instances, classes):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin_name, net in pins:
            if pin_name in OUTPUT_PINS:
                drivers[net] = name

    # walk back from every clock pin through the cells that drive it, stopping at ports and registers
    tree = set()
    # The enable of a clock gate is its GATE pin, which is no clock pin there, unlike a latch's.
    pending = []
    for cell, pins in instances.values():
        gate = CLOCK_GATE.match(base_name(cell))
        pending += [net for pin_name, net in pins if pin_name in CLOCK_PINS and not (gate and pin_name == "GATE")]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or classes.get(driver) in ("registers", "macros"):
            continue
        tree.add(driver)
        cell, pins = instances[driver]
        gate = CLOCK_GATE.match(base_name(cell))
        for pin_name, input_net in pins:
            if pin_name in OUTPUT_PINS or (gate and pin_name != "CLK"):
                continue
            pending.append(input_net)
    return tree


def unit_of_name(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] == "u_fft" and len(parts) > 2 and re.fullmatch(r"u_[sm]\d+", parts[1]):
        return f"u_fft.{parts[1]}"
    return parts[0]


def attribute_units(instances, classes, tree):
    units = {}
    for name in instances:
        unit = unit_of_name(name)
        if unit is None and classes.get(name) in ("registers", "macros"):
            unit = TOP_LEVEL
        elif unit is None and name in tree:
            unit = CLOCK_TREE
        if unit is not None:
            units[name] = unit

    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin_name, net in pins:
            if pin_name in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)

    # Count a cell without a unit in its name in the unit that most of its loads belong to, through
    # other such cells, and where its loads are only ports, in that of its drivers.
    forward = {}
    for start in instances:
        if start in units or start in forward:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in forward:
                continue
            outputs = [net for pin_name, net in instances[name][1] if pin_name in OUTPUT_PINS]
            fanout = [load for net in outputs for load in loads[net]]
            if not expanded:
                active.add(name)
                stack.append((name, True))
                for load in fanout:
                    if load not in units and load not in forward and load not in active:
                        stack.append((load, False))
                continue
            votes = collections.Counter()
            for load in fanout:
                vote = units.get(load, forward.get(load))
                if vote not in (None, CLOCK_TREE):
                    votes[vote] += 1
            forward[name] = votes.most_common(1)[0][0] if votes else None
            active.discard(name)
    for name, unit in forward.items():
        if unit is not None:
            units[name] = unit
    backward = [name for name in instances if name not in units]
    while backward:
        left = []
        for name in backward:
            votes = collections.Counter()
            for pin_name, net in instances[name][1]:
                if pin_name not in OUTPUT_PINS and net in drivers:
                    vote = units.get(drivers[net])
                    if vote not in (None, CLOCK_TREE):
                        votes[vote] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
            else:
                left.append(name)
        if len(left) == len(backward):
            break
        backward = left
    for name in backward:
        units[name] = NO_UNIT
    return units


def read_macro_power(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    stated = limits.get("power", {}).get("macro_mw", {})
    if not stated:
        fail(f"{path}: no [power] macro_mw")
    return stated


def unit_order(unit):
    fixed = {CLOCK_TREE: 2, TOP_LEVEL: 1, NO_UNIT: 3}
    if unit in fixed:
        return (fixed[unit], unit)
    match = re.fullmatch(r"u_fft\.u_([sm])(\d+)", unit)
    if match:
        return (0, "u_fft", match.group(1) == "m", int(match.group(2)))
    return (0, unit, False, 0)


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power breakdown by unit and class")
    parser.add_argument("table", help="power by instance (instance, cell, internal_w, switching_w, leakage_w, total_w)")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the same layout")
    parser.add_argument("--limits", required=True, help="sign-off limits with the stated macro power")
    parser.add_argument("--report", help="sign-off report.json to compare the classes with")
    parser.add_argument("--title", default="Power breakdown")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    # read the inputs
    rows = read_table(args.table)
    print(f"power-breakdown: {len(rows)} instances in {args.table}")
    stated = read_macro_power(args.limits)
    instances = read_netlist(args.netlist)
    print(f"power-breakdown: {len(instances)} instances in {args.netlist}")
    report = None
    if args.report:
        try:
            report = json.load(open(args.report))["checks"]["power"]["figures"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"{args.report}: no power figures ({error})")

    # classify every instance
    classes = {}
    for name, (cell, pins) in instances.items():
        kind = cell_class(cell, stated)
        if kind is not None:
            classes[name] = kind
    tree = trace_clock_tree(instances, classes)
    units = attribute_units(instances, classes, tree)
    print(f"power-breakdown: {len(tree)} clock tree cells traced from the clock pins")

    # sum by unit and class, with the stated macro power on top of what the view gives
    by_unit = collections.defaultdict(lambda: collections.Counter())
    by_class = collections.Counter()
    counts = collections.Counter()
    registers = collections.Counter()
    for name, cell, internal, switching, leakage, total in rows:
        kind = cell_class(cell, stated)
        if kind is None:
            if name not in instances:
                fail(f"{name} ({cell}) of the table is not in the netlist")
            kind = CLOCK_TREE if name in tree else "combinational"
        unit = units.get(name, NO_UNIT)
        milliwatts = total * 1e3
        if kind == "macros":
            if cell not in stated:
                fail(f"no stated power for macro {cell} in {args.limits}")
            milliwatts += stated[cell]
        by_unit[unit][kind] += milliwatts
        by_class[kind] += milliwatts
        counts[kind] += 1
        if kind == "registers":
            registers[unit] += 1
    logic = sum(by_class[kind] for kind in CLASSES if kind != "macros")
    total = sum(by_class.values())
    print(f"power-breakdown: total {total:.2f} mW, macros {by_class['macros']:.2f} mW, logic {logic:.2f} mW")

    # unit table
    unit_rows = []
    for unit in sorted(by_unit, key=unit_order):
        power = by_unit[unit]
        unit_rows.append([f"``{unit}``" if unit.startswith("u_") else unit, f"{registers[unit]:,}",
                          *[f"{power[kind]:.2f}" for kind in CLASSES], f"{sum(power.values()):.2f}"])
    unit_rows.append(["total", f"{counts['registers']:,}", *[f"{by_class[kind]:.2f}" for kind in CLASSES],
                      f"{total:.2f}"])
    unit_text = rst_table(["Unit", "Registers", "Registers (mW)", "Clock tree", "Combinational", "Macros", "Other",
                           "Total (mW)"], unit_rows)

    # class table, against sign-off's figures where given
    figures = {"registers": "sequential_power_mw", "clock tree": "clock_power_mw",
               "combinational": "combinational_power_mw", "macros": "macro_power_mw"}
    class_rows = []
    for kind in CLASSES:
        row = [kind, f"{counts[kind]:,}", f"{by_class[kind]:.2f}"]
        if report is not None:
            key = figures.get(kind)
            if key is not None and key not in report:
                fail(f"{args.report}: no {key}")
            value = report[key]["value"] if key else 0.0
            row += [f"{value:.2f}", f"{by_class[kind] - value:+.2f}"]
        class_rows.append(row)
    logic_row = ["logic", f"{sum(counts[kind] for kind in CLASSES if kind != 'macros'):,}", f"{logic:.2f}"]
    total_row = ["total", f"{sum(counts.values()):,}", f"{total:.2f}"]
    if report is not None:
        for key in ("power_mw", "macro_power_mw"):
            if key not in report:
                fail(f"{args.report}: no {key}")
        signoff_logic = report["power_mw"]["value"] - report["macro_power_mw"]["value"]
        logic_row += [f"{signoff_logic:.2f}", f"{logic - signoff_logic:+.2f}"]
        total_row += [f"{report['power_mw']['value']:.2f}", f"{total - report['power_mw']['value']:+.2f}"]
    class_rows += [logic_row, total_row]
    class_header = ["Class", "Cells", "Power (mW)"] + (["Sign-off (mW)", "Difference"] if report else [])
    class_text = rst_table(class_header, class_rows)

    # write both files
    with open(args.rst, "w") as handle:
        handle.write(f"{args.title}\n{'=' * len(args.title)}\n\n")
        handle.write(f"Written by scripts/power_breakdown.py from {args.table}.\n\n")
        handle.write(class_text + "\n\n" + unit_text + "\n")
    result = {
        "generator": "scripts/power_breakdown.py",
        "table": args.table,
        "netlist": args.netlist,
        "total_mw": total,
        "logic_mw": logic,
        "classes_mw": {kind: by_class[kind] for kind in CLASSES},
        "cells": {kind: counts[kind] for kind in CLASSES},
        "units_mw": {unit: {kind: by_unit[unit][kind] for kind in CLASSES} for unit in sorted(by_unit, key=unit_order)},
        "unit_registers": dict(registers),
        "macro_stated_mw": stated,
    }
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)
    print(class_text)
    print(unit_text)
    print(f"power-breakdown: {args.rst} and {args.json} written")


if __name__ == "__main__":
    main()
