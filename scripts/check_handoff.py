#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import csv
import os
import re
import sys

from check_floorplan import read_config
from checksums import digest

TOP = "orkney_aj"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SUPPLY_PINS = {"VDD", "VSS"}
KEEPOUT_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
PHYSICAL_CELL = re.compile(r"__(tapvpwrvgnd|fill|decap)_\d+$")
FLIP_FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df\w*_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(")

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


def note(message):
    print(f"  note {message}")


def keepout_box(def_file, config_file):
    """Keep-out from the floorplan settings, rounded to the rows as the floorplan rounds it"""
    config = read_config(config_file)
    die = None
    rows = []
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                die = [int(value) / 1000 for value in match.groups()]
            match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)", line)
            if match:
                rows.append([int(value) / 1000 for value in match.groups()])
            if line.startswith("COMPONENTS"):
                break
    if die is None or not rows:
        raise ValueError(f"{def_file} gives no die area or no rows")
    setting = lambda name: float(config[name])
    row_height = 2.72
    site_width = min(row[2] for row in rows)
    x0, y0 = min(row[0] for row in rows), min(row[1] for row in rows)
    space = setting("CORE_SPACE")
    x1 = x0 + int((space + setting("CORE_WIDTH") - x0) / site_width + 1e-6) * site_width
    y1 = y0 + int((space + setting("CORE_HEIGHT") - y0) / row_height + 1e-6) * row_height
    left = x1 - setting("KEEPOUT_WIDTH_FRACTION") * (x1 - x0)
    left = x0 + int((left - x0) / site_width) * site_width
    bottom = y1 - setting("KEEPOUT_HEIGHT_FRACTION") * (y1 - y0)
    bottom = y0 + int((bottom - y0) / row_height) * row_height
    return die, [left, bottom, die[2], die[3]]


def covered_area(rects, box):
    """Area of box that the union of rects covers"""
    clipped = [[max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])] for r in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({value for r in clipped for value in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        height, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                height += high - low
                top = high
            elif high > top:
                height += high - top
                top = high
        area += height * (right - left)
    return area


def inside(rect, box, tolerance=1e-3):
    return (rect[0] >= box[0] - tolerance and rect[1] >= box[1] - tolerance
            and rect[2] <= box[2] + tolerance and rect[3] <= box[3] + tolerance)


def overlaps(rect, box, tolerance=1e-3):
    return (min(rect[2], box[2]) - max(rect[0], box[0]) > tolerance
            and min(rect[3], box[3]) - max(rect[1], box[1]) > tolerance)


def layer_rects(body):
    """{layer: [rect]} of a LEF PORT or OBS body"""
    rects = {}
    layer = None
    for line in body.split("\n"):
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and layer:
            rects.setdefault(layer, []).append([float(value) for value in match.groups()])
    return rects


def check_keepout(label, size, pin_shapes, obstructions, keepout):
    """The keep-out obstructed on every layer that the floorplan closes, with no pin in it"""
    outline = [0.0, 0.0, size[0], size[1]]
    box_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    open_layers = []
    for layer in KEEPOUT_LAYERS:
        area = covered_area(obstructions.get(layer, []), keepout)
        if area < box_area * (1 - 1e-9):
            open_layers.append(f"{layer} ({100 * (1 - area / box_area):.1f}% open)")
    box_text = f"({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f}) um"
    if open_layers:
        fail(f"{label} leaves the keep-out {box_text} open on {', '.join(open_layers)}")
    else:
        passed(f"{label} obstructs the keep-out {box_text} on {' '.join(KEEPOUT_LAYERS)}")
    in_keepout = sorted({name for name, layer, rect in pin_shapes if overlaps(rect, keepout)})
    if in_keepout:
        fail(f"{label} has pins in the keep-out: {' '.join(in_keepout[:8])}")
    else:
        passed(f"{label} has no pin in the keep-out")

    # Obstructions stay inside the outline, so that the chip can reach every pin on its edge
    beyond = sorted({layer for layer, rects in obstructions.items() for rect in rects if not inside(rect, outline)})
    if beyond:
        fail(f"{label} obstructs {' '.join(beyond)} past its outline of {size[0]:g} by {size[1]:g} um")
    else:
        passed(f"{label} obstructions lie inside the outline")
    for name in sorted({name for name, layer, rect in pin_shapes if not inside(rect, outline)}):
        note(f"{label} pin {name} reaches past the outline, as in the layout")


def check_lef(path, ports, keepout):
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{TOP}\s*$(.*?)^END\s+{TOP}\s*$", text, re.S | re.M)
    if not macro:
        fail(f"{os.path.basename(path)} has no macro {TOP}")
        return
    pins = {}
    supplies = []
    pin_shapes = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        name, body = match.groups()
        pin_shapes += [(name, layer, rect) for layer, rects in layer_rects(body).items() for rect in rects]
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
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1), re.S | re.M)
    if not size or not obstruction:
        fail(f"{os.path.basename(path)} has no {'SIZE' if not size else 'OBS'} statement")
        return
    check_keepout(os.path.basename(path), [float(size.group(1)), float(size.group(2))], pin_shapes,
                  layer_rects(obstruction.group(1)), keepout)


def groups(text, kind):
    """(name, body) of each Liberty group of that kind, with its braces matched"""
    for match in re.finditer(rf'\b{kind}\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{{', text):
        depth = 1
        at = match.end()
        while depth and at < len(text):
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        yield match.group(1), text[match.end():at - 1]


def check_liberty(path, ports, corner):
    text = open(path).read()
    label = os.path.basename(path)
    library = re.search(r'\blibrary\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    if not library or library.group(1) != label[:-len(".lib")]:
        fail(f"{label} names its library {library.group(1) if library else 'nothing'}, not after the file")
    temperature, voltage = corner_conditions(corner)
    found = [re.search(rf"\bnom_{name}\s*:\s*([-0-9.]+)\s*;", text) for name in ("temperature", "voltage")]
    if not all(found) or (float(found[0].group(1)), float(found[1].group(1))) != (temperature, voltage):
        fail(f"{label} is not at {temperature:g} C and {voltage:.2f} V, the conditions of {corner}")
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


def netlist_cells(path):
    """{instance: master} of every cell in a flat netlist"""
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def check_physical_cells(logic, power):
    """Taps and fill only in the power-aware netlist, which holds every other cell as well"""
    taps = lambda cells: sorted(name for name, master in cells.items() if PHYSICAL_CELL.search(master))
    in_logic, in_power = taps(logic), taps(power)
    if in_logic:
        fail(f"{TOP}.v holds {len(in_logic)} tap or fill cells, such as {in_logic[0]}")
    elif not in_power:
        fail(f"{TOP}.pg.v holds no tap or fill cell")
    else:
        passed(f"{TOP}.pg.v holds {len(in_power):,} tap and fill cells, {TOP}.v none")
    missing = sorted(set(logic) - set(power))
    if missing:
        fail(f"{TOP}.pg.v lacks {len(missing)} cells of {TOP}.v, such as {missing[0]}")
    elif len(power) - len(in_power) != len(logic):
        fail(f"{TOP}.pg.v has {len(power) - len(in_power) - len(logic)} logic cells that {TOP}.v lacks")
    else:
        passed(f"both netlists hold the same {len(logic):,} logic cells")


def check_scan_chains(path, cells, chains, flags):
    """Every flip-flop of the netlist once on a chain, the excision-flag registers by name, and every
    clock gate of the netlist named beside the registers that it clocks"""
    label = os.path.basename(path)
    registers = {name for name, master in cells.items() if FLIP_FLOP.match(master)}
    clock_gates = {name for name, master in cells.items() if CLOCK_GATE.match(master)}
    listed = []
    chain_list = []
    gates_of = {}
    order = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["chain", "position", "register", "clock_gate"]:
            fail(f"{label} does not start with the header chain,position,register,clock_gate")
            return
        for number, row in enumerate(reader, 2):
            if len(row) != 4 or not row[0].isdigit() or not row[1].isdigit():
                fail(f"{label}:{number}: can't read {row}")
                return
            order.setdefault(int(row[0]), []).append(int(row[1]))
            chain_list.append(int(row[0]))
            listed.append(row[2])
            for gate in row[3].split():
                gates_of.setdefault(gate, []).append(int(row[0]))
    seen = set()
    twice = sorted({name for name in listed if name in seen or seen.add(name)})
    if twice:
        fail(f"{label} lists {len(twice)} registers twice, such as {twice[0]}")
    if sorted(order) != list(range(chains)):
        fail(f"{label} has chains {sorted(order)}, not 0 to {chains - 1}")
    broken = [chain for chain, positions in order.items() if positions != list(range(len(positions)))]
    if broken:
        fail(f"{label} skips or repeats positions on chain {broken[0]}")
    unlisted = sorted(registers - set(listed))
    unknown = sorted(set(listed) - registers)
    if unlisted:
        fail(f"{label} leaves out {len(unlisted)} of the netlist's {len(registers):,} flip-flops, such as "
             + " ".join(unlisted[:3]))
    if unknown:
        fail(f"{label} lists {len(unknown)} registers that the netlist lacks, such as {unknown[0]}")
    if not (twice or unlisted or unknown):
        passed(f"{label}: every one of the {len(registers):,} flip-flops once, on {len(order)} chains")
    chain_of = {name.split("$")[0]: chain for chain, name in zip(chain_list, listed)}
    absent = [flag for flag in flags if flag not in chain_of]
    if absent:
        fail(f"{label} leaves out {len(absent)} of the {len(flags)} excision-flag registers: {' '.join(absent)}")
    elif flags:
        chains_used = sorted({chain_of[flag] for flag in flags})
        passed(f"{label}: the {len(flags)} excision-flag registers are on chains {' '.join(map(str, chains_used))}")
    not_gates = sorted(set(gates_of) - clock_gates)
    unnamed = sorted(clock_gates - set(gates_of))
    if not_gates:
        fail(f"{label} names {len(not_gates)} clock gates that are no clock gate cell of the netlist, such as "
             f"{not_gates[0]}")
    if unnamed:
        fail(f"{label} names {len(unnamed)} of the netlist's {len(clock_gates)} clock gates beside no register, "
             f"such as {unnamed[0]}")
    if not (not_gates or unnamed):
        passed(f"{label}: each of the {len(clock_gates)} clock gates beside the registers it clocks, "
               f"{sum(len(set(chains)) for chains in gates_of.values())} gate and chain pairs")


def corner_conditions(corner):
    """(temperature, voltage) that a corner's name gives, such as ff_n40C_1v95"""
    match = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        raise ValueError(f"can't read the corner name {corner}")
    temperature = float(match.group(2)) * (-1 if match.group(1) else 1)
    return temperature, float(f"{match.group(3)}.{match.group(4)}")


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


def check_sums(path, names):
    """Every view listed once in the checksums"""
    listed = []
    for number, line in enumerate(open(path), 1):
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
        if not match:
            fail(f"SHA256SUMS:{number}: can't read '{line.strip()}'")
            return
        listed.append((match.group(2), match.group(1)))
    missing = sorted(set(names) - {name for name, _ in listed})
    folder = os.path.dirname(path)
    changed = [name for name, value in listed
               if not os.path.isfile(os.path.join(folder, name)) or digest(os.path.join(folder, name)) != value]
    if missing:
        fail(f"SHA256SUMS leaves out {' '.join(missing)}")
    elif len({name for name, _ in listed}) != len(listed):
        fail("SHA256SUMS lists a view twice")
    elif changed:
        fail(f"SHA256SUMS does not match {' '.join(changed)}")
    else:
        passed(f"SHA256SUMS lists all {len(listed)} views, each as it is now")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", default="build/handoff", help="hand-off folder")
    parser.add_argument("--rtl", default="rtl/orkney_aj.sv", help="top module's source")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--models", nargs="+", required=True, help="MODE_CORNER of each timing model")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the views came from")
    parser.add_argument("--config", default="flow/config.mk", help="floorplan settings with the keep-out")
    parser.add_argument("--chains", type=int, default=11)
    parser.add_argument("--flags", nargs="*", default=[], help="registers that the scan chain list must name")
    args = parser.parse_args()

    # Read the ports that every view must show
    print(f"check_handoff: {args.dir} against {args.rtl}")
    try:
        ports = rtl_ports(args.rtl)
    except (OSError, ValueError) as error:
        print(f"  FAIL {error}")
        return 1
    print(f"  {len(ports)} port bits in the RTL")
    try:
        die, keepout = keepout_box(args.def_file, args.config)
    except (OSError, KeyError, ValueError) as error:
        print(f"  FAIL keep-out: {error}")
        return 1
    print(f"  keep-out ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f}) um in a die of "
          f"{die[2] - die[0]:g} by {die[3] - die[1]:g} um")

    # Every mode needs a model at every corner
    planned = [f"{mode}_{corner}" for mode in args.modes for corner in args.corners]
    unplanned = [model for model in planned if model not in args.models]
    if unplanned:
        fail(f"no timing model is written for {' '.join(unplanned)}")

    # Find every view and reject empty ones
    print("views")
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.pg.v"]
    names += [f"{TOP}_{mode}.sdc" for mode in args.modes]
    names += [f"{TOP}_{corner}.spef" for corner in args.corners]
    names += [f"{TOP}_{model}.lib" for model in sorted(set(args.models) | set(planned))]
    names += ["scan_chains.csv", "SHA256SUMS"]
    present = set(check_present(args.dir, names))
    path = lambda name: os.path.join(args.dir, name)

    # Compare the pins of each view with the RTL
    print("contents")
    if f"{TOP}.gds" in present:
        check_gds(path(f"{TOP}.gds"))
    if f"{TOP}.lef" in present:
        check_lef(path(f"{TOP}.lef"), ports, keepout)
    if f"{TOP}.v" in present:
        check_netlist(path(f"{TOP}.v"), ports, [])
    if f"{TOP}.pg.v" in present:
        check_netlist(path(f"{TOP}.pg.v"), ports, sorted(SUPPLY_PINS))
    logic = netlist_cells(path(f"{TOP}.v")) if f"{TOP}.v" in present else {}
    if logic and f"{TOP}.pg.v" in present:
        check_physical_cells(logic, netlist_cells(path(f"{TOP}.pg.v")))
    if logic and "scan_chains.csv" in present:
        check_scan_chains(path("scan_chains.csv"), logic, args.chains, args.flags)
    for mode in args.modes:
        if f"{TOP}_{mode}.sdc" in present:
            check_sdc(path(f"{TOP}_{mode}.sdc"))
    for corner in args.corners:
        if f"{TOP}_{corner}.spef" in present:
            check_spef(path(f"{TOP}_{corner}.spef"))
    for model in sorted(set(args.models) | set(planned)):
        if f"{TOP}_{model}.lib" in present:
            check_liberty(path(f"{TOP}_{model}.lib"), ports, model.split("_", 1)[1])
    if "SHA256SUMS" in present:
        check_sums(path("SHA256SUMS"), [name for name in present if name != "SHA256SUMS"])

    if failures:
        print(f"check_handoff: FAIL, {len(failures)} finding(s)")
        return 1
    print("check_handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
