#!/usr/bin/env python3
"""Timing models against the flat block in a small top"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tomllib

TOP = "orkney_aj"
TOLERANCE_NS = 0.030
PORT_CLOCKS = 18
SESSION_SECONDS = 1200
DELAY = re.compile(r"^set_(input|output)_delay (.*) -(min|max) ([-0-9.]+) \[get_ports (.+)\]$")
REFERENCE = re.compile(r"-clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]")

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def port_environment(config):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    for port in settings.get("timing", {}).get("port", []):
        if port.get("name") == "*" and "driver" in port and "load_ff" in port:
            return port["driver"], port["load_ff"]
    raise ValueError(f"{config} gives no driver and load_ff for the ports named '*'")


def block_ports(netlist):
    """[(direction, range, name)] from the header of the block's netlist"""
    ports = []
    with open(netlist) as handle:
        started = False
        for line in handle:
            if re.match(rf"^module\s+{TOP}\b", line):
                started = True
            elif started:
                match = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
                if match:
                    ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
                elif re.match(r"^\s*(wire|\w+\s+\\?\S+\s*\()", line):
                    break
    if not ports:
        raise ValueError(f"{netlist} has no port of module {TOP}")
    return ports


def port_bits(ports):
    bits = []
    for direction, width, name in ports:
        if width:
            msb, lsb = map(int, width.strip("[]").split(":"))
            bits += [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
        else:
            bits.append(name)
    return bits


def write_top(path, ports):
    lines = [f"module {TOP}_top ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def delayed_ports(sdc, bits):
    """Port bits that the mode gives an input or output delay"""
    found = set()
    for line in open(sdc):
        match = DELAY.match(line.strip())
        if match:
            for pattern in match.group(5).strip("{}").split():
                regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
                found.update(bit for bit in bits if regex.match(bit))
    return found


def top_constraints(sdc, arrivals, path):
    """The mode's clocks and port budgets for the top, each reference arrival added to its budget"""
    lines = []
    for line in open(sdc):
        line = line.strip()
        if line.split(" ")[0] in ("create_clock", "set_propagated_clock", "set_clock_uncertainty", "set_case_analysis"):
            lines.append(line)
            continue
        match = DELAY.match(line)
        if not match:
            continue
        kind, head, side, value, ports = match.groups()
        reference = REFERENCE.search(head)
        value = float(value)
        if reference:
            early, late = arrivals[reference.group(1)]
            arrival = late if side == "max" else early
            value = value + arrival if kind == "input" else value - arrival
            head = f"-clock {reference.group(1)}"
        lines.append(f"set_{kind}_delay {head} -{side} {value:.6f} [get_ports {ports}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(args, environment, log):
    command = [args.timer, "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/check_models.tcl"]
    print(f"  timing the {environment['CHECK_STAGE']} stage in {log}", flush=True)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=dict(os.environ, **environment), stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {SESSION_SECONDS} s"
    text = open(log).read()
    if status != 0 or f"check_models: {environment['CHECK_STAGE']} done" not in text:
        return f"exit {status}: {' | '.join(text.strip().split(chr(10))[-3:])}"
    return None


def read_stage(path):
    slacks, arrivals, checks = {}, {}, {"worst": [], "violators": [], "port_clocks": None}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            slacks[(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "reference":
            arrivals[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] in ("pulse", "period") and len(fields) == 7:
            kind, scope, pin, phase, required, actual, slack = fields
            checks[scope].append((kind, pin, phase, float(required), float(actual), float(slack)))
        elif fields[0] == "port_clocks" and len(fields) == 4:
            checks["port_clocks"] = tuple(int(value) for value in fields[1:])
    return slacks, arrivals, checks


def describe(check):
    """A pulse row gives the width needed and the width seen, a period row the period and the least one"""
    kind, pin, phase, first, second, slack = check
    if kind == "period":
        return f"period at {pin}: {second:.4f} ns needed, {first:.4f} ns given"
    return f"{phase} pulse at {pin}: {first:.4f} ns needed, {second:.4f} ns given"


def check_model(args, model, bits, ports, driver, load):
    mode, corner = model.split("_", 1)
    folder = os.path.join(args.out, model)
    os.makedirs(folder, exist_ok=True)
    sdc = os.path.join(args.dir, f"{TOP}_{mode}.sdc")
    library = os.path.join(args.dir, f"{TOP}_{model}.lib")
    for path in (sdc, library):
        if not os.path.isfile(path):
            return None, f"{path} is missing"
    libs = [lib.replace("%", corner) for lib in args.libs]
    checked = sorted(delayed_ports(sdc, bits) - set(args.async_ports))
    if not checked:
        return None, f"{os.path.basename(sdc)} gives no port a delay"
    references = []
    for line in open(sdc):
        match = REFERENCE.search(line)
        if match and match.group(1) not in references[::2]:
            references += [match.group(1), match.group(2)]
    common = dict(CHECK_OUT=folder, CHECK_DRIVER=driver, CHECK_LOAD_FF=str(load), CHECK_PORTS=" ".join(checked))

    # Time the flat block with the mode's own constraints
    error = run(args, dict(common, CHECK_STAGE="flat", CHECK_LIBS=" ".join(libs), CHECK_TOP=TOP,
                           CHECK_NETLIST=os.path.join(args.dir, f"{TOP}.v"), CHECK_SDC=os.path.abspath(sdc),
                           CHECK_SPEF=args.spef.replace("%", corner), CHECK_REFERENCES=" ".join(references)),
                os.path.join(folder, "flat.log"))
    if error:
        return None, f"flat session: {error}"
    flat, arrivals, flat_checks = read_stage(os.path.join(folder, "flat.tsv"))

    # Time the model in a top that gives its ports the same budgets, counted from the clock ports
    write_top(os.path.join(folder, "top.v"), ports)
    top_constraints(sdc, arrivals, os.path.join(folder, "top.sdc"))
    error = run(args, dict(common, CHECK_STAGE="model", CHECK_LIBS=" ".join(libs[:1] + [os.path.abspath(library)]),
                           CHECK_TOP=f"{TOP}_top", CHECK_NETLIST=os.path.join(folder, "top.v"),
                           CHECK_SDC=os.path.join(folder, "top.sdc")),
                os.path.join(folder, "model.log"))
    if error:
        return None, f"model session: {error}"
    own, _, own_checks = read_stage(os.path.join(folder, "model.tsv"))
    return (checked, flat, own, flat_checks, own_checks), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--models", nargs="+", required=True, help="MODE_CORNER")
    parser.add_argument("--spef", required=True, help="parasitics, with % for the corner")
    parser.add_argument("--config", default="signoff/orkney_aj.toml")
    parser.add_argument("--libs", nargs="+", required=True, help="cell Liberty with % for the corner, then the memories'")
    parser.add_argument("--async", dest="async_ports", nargs="*", default=[], help="ports that the models leave out")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS, help="ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the ports and the port environment
    print(f"check_models: {args.dir}, tolerance {args.tolerance * 1000:.0f} ps")
    try:
        driver, load = port_environment(args.config)
        ports = block_ports(os.path.join(args.dir, f"{TOP}.v"))
    except (OSError, ValueError) as error:
        print(f"  FAIL {error}")
        return 1
    if shutil.which(args.timer) is None:
        print(f"  FAIL the timer {args.timer} is not installed")
        return 1
    bits = port_bits(ports)

    # Compare every port with a budget, on both sides, model by model
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {model: pool.submit(check_model, args, model, bits, ports, driver, load) for model in args.models}
        summary = []
        for model in args.models:
            result, error = jobs[model].result()
            print(model)
            if error:
                fail(f"{model}: {error}")
                continue
            checked, flat, own, flat_checks, own_checks = result

            # The 18 port clocks must reach the macros inside the block, each pin by its own clock
            counts = flat_checks["port_clocks"]
            if counts is None:
                fail(f"{model}: the flat session wrote no count of port clocks")
            elif counts != (PORT_CLOCKS, PORT_CLOCKS, PORT_CLOCKS):
                fail(f"{model}: {counts[0]} port clocks, {counts[1]} macro clock pins, {counts[2]} of them "
                     f"reached by one port clock, where {PORT_CLOCKS} of each are planned")
            else:
                print(f"  {PORT_CLOCKS} port clocks, one on each macro clock pin of the flat block")

            # Pulse width and period at the clock pins, in the block and at the model's pins
            for name, checks in (("flat block", flat_checks), ("model", own_checks)):
                for check in checks["violators"]:
                    fail(f"{model}: the {name} misses the {describe(check)}")
                kinds = {check[0] for check in checks["worst"]}
                for kind in ("pulse", "period"):
                    if kind not in kinds:
                        fail(f"{model}: the {name} reports no {kind} check")
                for check in checks["worst"]:
                    print(f"  worst {name} {describe(check)}, slack {check[5]:.4f} ns")
            worst = {}
            largest = (0.0, "")
            for port in checked:
                for side in ("max", "min"):
                    key = (port, side)
                    if key not in flat and key not in own:
                        continue
                    if key not in flat or key not in own:
                        fail(f"{model}: {port} {side} is timed only in the {'model' if key in own else 'flat block'}")
                        continue
                    difference = own[key] - flat[key]
                    if abs(difference) > abs(largest[0]):
                        largest = (difference, f"{port} {side}")
                    if abs(difference) > args.tolerance:
                        fail(f"{model}: {port} {side} slack {own[key]:.4f} ns in the model, {flat[key]:.4f} ns flat")
                    for name, table in (("flat", flat), ("model", own)):
                        worst[(side, name)] = min(worst.get((side, name), float("inf")), table[key])
            print(f"  {len(checked)} ports, largest difference {largest[0] * 1000:+.1f} ps at {largest[1]}")
            summary.append((model, worst))

    # Table of the worst port slack on each side
    print()
    print(f"{'model':22} {'setup flat':>10} {'model':>8} {'hold flat':>10} {'model':>8}")
    for model, worst in summary:
        cells = [worst.get(key, float("nan")) for key in (("max", "flat"), ("max", "model"), ("min", "flat"), ("min", "model"))]
        print(f"{model:22} {cells[0]:10.4f} {cells[1]:8.4f} {cells[2]:10.4f} {cells[3]:8.4f}")
    if failures:
        print(f"check_models: FAIL, {len(failures)} finding(s)")
        return 1
    print("check_models: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
