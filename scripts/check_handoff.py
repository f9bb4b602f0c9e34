#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import os
import re
import sys

TOP = "orkney_aj"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SUPPLY_PINS = {"VDD", "VSS"}

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def passed(message):
    print(f"  ok   {message}")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def rtl_ports(path):
    """{port bit: direction} from the ANSI header of the top module"""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    match = re.search(rf"module\s+{TOP}\b.*?\((.*?)\);", text, re.S)
    if not match:
        raise ValueError(f"no module {TOP} in {path}")
    ports = {}
    direction = None
    msb = lsb = None
    for item in match.group(1).split(","):
        declared = re.match(
            r"\s*(input|output|inout)\s+(?:(?:logic|wire|reg)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*$", item)
        if declared:
            direction = declared.group(1)
            msb, lsb = (int(declared.group(2)), int(declared.group(3))) if declared.group(2) else (None, None)
            name = declared.group(4)
        else:
            name = item.strip()
            if not re.fullmatch(r"\w+", name) or direction is None:
                raise ValueError(f"can't read the port declaration '{item.strip()}' in {path}")
        for bit in expand(name, msb, lsb):
            ports[bit] = direction
    return ports


def compare(label, found, expected):
    """Fail where the names or directions of found differ from the RTL's ports"""
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(bit for bit in set(found) & set(expected) if found[bit] != expected[bit])
    if missing:
        fail(f"{label} lacks {len(missing)} port(s): {' '.join(missing[:8])}")
    if extra:
        fail(f"{label} has {len(extra)} pin(s) that the RTL lacks: {' '.join(extra[:8])}")
    if turned:
        fail(f"{label} gives another direction to {' '.join(turned[:8])}")
    if not (missing or extra or turned):
        passed(f"{label}: the same {len(expected)} bits as the RTL")


def check_present(directory, names):
    present = []
    for name in names:
        path = os.path.join(directory, name)
        if not os.path.isfile(path):
            fail(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            fail(f"{name} is empty")
        else:
            passed(f"{name} ({os.path.getsize(path):,} bytes)")
            present.append(name)
    return present


def check_gds(path):
    with open(path, "rb") as handle:
        header = handle.read(4)
        found = False
        tail = b""
        while not found:
            chunk = handle.read(1 << 24)
            if not chunk:
                break
            found = TOP.encode() in tail + chunk
            tail = chunk[-len(TOP):]
    if header != b"\x00\x06\x00\x02":
        fail(f"{os.path.basename(path)} does not start with a GDSII header record")
    elif not found:
        fail(f"{os.path.basename(path)} has no structure named {TOP}")
    else:
        passed(f"{os.path.basename(path)} is GDSII and holds {TOP}")


def check_lef(path, ports):
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{TOP}\s*$(.*?)^END\s+{TOP}\s*$", text, re.S | re.M)
    if not macro:
        fail(f"{os.path.basename(path)} has no macro {TOP}")
        return
    pins = {}
    supplies = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        name, body = match.groups()
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        pins[name] = direction.group(1).lower() if direction else "none"
    compare(f"{os.path.basename(path)} signal pins", pins, ports)
    if supplies:
        passed(f"{os.path.basename(path)} supply pins: {' '.join(sorted(supplies))}")
    else:
        fail(f"{os.path.basename(path)} has no supply pin")


def groups(text, kind):
    """(name, body) of each Liberty group of that kind, with its braces matched"""
    for match in re.finditer(rf'\b{kind}\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{{', text):
        depth = 1
        at = match.end()
        while depth and at < len(text):
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        yield match.group(1), text[match.end():at - 1]


def check_liberty(path, ports):
    text = open(path).read()
    label = os.path.basename(path)
    library = re.search(r'\blibrary\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    if not library or library.group(1) != label[:-len(".lib")]:
        fail(f"{label} names its library {library.group(1) if library else 'nothing'}, not after the file")
    cell = re.search(rf'\bcell\s*\(\s*"?{TOP}"?\s*\)', text)
    if not cell:
        fail(f"{label} has no cell {TOP}")
        return
    pins = {}
    arcs = 0
    for name, body in groups(text[cell.end():], "pin"):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
        pins[name] = direction.group(1) if direction else "none"
        arcs += len(re.findall(r'\brelated_pin\s*:\s*"?clk_core"?\s*;', body))
    signal_pins = {name: direction for name, direction in pins.items() if name not in SUPPLY_PINS}
    compare(f"{label} pins", signal_pins, ports)
    if arcs:
        passed(f"{label} has {arcs} arc(s) on clk_core")
    else:
        fail(f"{label} has no arc on clk_core")


def check_netlist(path, ports, supplies):
    label = os.path.basename(path)
    with open(path) as handle:
        head = []
        for line in handle:
            head.append(line)
            if re.match(r"\s*(wire|sky130_|\w+\s+\w+\s*\()", line) and len(head) > 1:
                break
    text = "".join(head)
    if not re.search(rf"^module\s+{TOP}\b", text, re.M):
        fail(f"{label} does not start with module {TOP}")
        return
    found = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        for bit in expand(name, int(msb) if msb else None, int(lsb) if lsb else None):
            found[bit] = direction
    expected = dict(ports)
    expected.update({name: "inout" for name in supplies})
    compare(f"{label} ports", found, expected)


SDC_COMMANDS = {"create_clock", "create_generated_clock", "set_propagated_clock", "set_clock_uncertainty",
                "set_case_analysis", "set_max_transition", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
                "set_false_path", "set_multicycle_path", "set_clock_groups", "set_disable_timing"}


def check_sdc(path):
    """Fail on Tcl that a plain SDC reader would not take"""
    label = os.path.basename(path)
    found = []
    commands = 0
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        commands += 1
        if line.split()[0] not in SDC_COMMANDS:
            found.append(f"line {number} runs {line.split()[0]}")
        elif "$" in re.sub(r"\{[^{}]*\}", "", line):
            found.append(f"line {number} reads a variable")
    if found:
        fail(f"{label} is not plain SDC: {', '.join(found[:3])}")
    elif not any(line.startswith("create_clock") for line in open(path)):
        fail(f"{label} creates no clock")
    else:
        passed(f"{label}: {commands} plain commands")


def check_spef(path):
    label = os.path.basename(path)
    nets = 0
    design = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
    if design != TOP:
        fail(f"{label} names the design '{design}', not {TOP}")
    elif nets == 0:
        fail(f"{label} has no net")
    else:
        passed(f"{label} has {nets:,} nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", default="build/handoff", help="hand-off folder")
    parser.add_argument("--rtl", default="rtl/orkney_aj.sv", help="top module's source")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--models", nargs="+", required=True, help="MODE_CORNER of each timing model")
    args = parser.parse_args()

    # Read the ports that every view must show
    print(f"check_handoff: {args.dir} against {args.rtl}")
    try:
        ports = rtl_ports(args.rtl)
    except (OSError, ValueError) as error:
        print(f"  FAIL {error}")
        return 1
    print(f"  {len(ports)} port bits in the RTL")

    # Find every view and reject empty ones
    print("views")
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.pg.v"]
    names += [f"{TOP}_{mode}.sdc" for mode in args.modes]
    names += [f"{TOP}_{corner}.spef" for corner in args.corners]
    names += [f"{TOP}_{model}.lib" for model in args.models]
    present = set(check_present(args.dir, names))
    path = lambda name: os.path.join(args.dir, name)

    # Compare the pins of each view with the RTL
    print("contents")
    if f"{TOP}.gds" in present:
        check_gds(path(f"{TOP}.gds"))
    if f"{TOP}.lef" in present:
        check_lef(path(f"{TOP}.lef"), ports)
    if f"{TOP}.v" in present:
        check_netlist(path(f"{TOP}.v"), ports, [])
    if f"{TOP}.pg.v" in present:
        check_netlist(path(f"{TOP}.pg.v"), ports, sorted(SUPPLY_PINS))
    for mode in args.modes:
        if f"{TOP}_{mode}.sdc" in present:
            check_sdc(path(f"{TOP}_{mode}.sdc"))
    for corner in args.corners:
        if f"{TOP}_{corner}.spef" in present:
            check_spef(path(f"{TOP}_{corner}.spef"))
    for model in args.models:
        if f"{TOP}_{model}.lib" in present:
            check_liberty(path(f"{TOP}_{model}.lib"), ports)

    if failures:
        print(f"check_handoff: FAIL, {len(failures)} finding(s)")
        return 1
    print("check_handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
