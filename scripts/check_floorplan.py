#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys
from collections import Counter

PIN_SIDES = [
    (r"^(l1_|l5_|clk_l1$|clk_l5$)", "west"),
    (r"^cor_", "east"),
    (r"^(ring_|rst_|scan_|clk_ring$)", "south"),
    (r"^clk_core$", "north"),
]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
GRID_LAYERS = {"met1", "met4", "met5"}
UTILIZATION_TARGET = 45.0

# The clock tree and repair add cells, so a placed design may lie up to 12 points below the target; a
# routed one must lie within a point of it
PLACED_UTILIZATION_SPAN = 12.0
ROUTED_UTILIZATION_SPAN = 1.0

# DEF orientations and where a side of the macro's own outline ends up in the layout
ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
SIDE_MAP = {
    "R0": {"north": "north", "south": "south", "east": "east", "west": "west"},
    "MX": {"north": "south", "south": "north", "east": "east", "west": "west"},
    "R180": {"north": "south", "south": "north", "east": "west", "west": "east"},
    "MY": {"north": "north", "south": "south", "east": "west", "west": "east"},
}

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def passed(message):
    print(f"  ok   {message}")


def read_config(path):
    settings = {}
    text = re.sub(r"\\\n", " ", open(path).read())
    for line in text.split("\n"):
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_lef_outputs(path):
    """Output pins of each cell"""
    outputs = {}
    for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", open(path).read(), re.S):
        outputs[match.group(1)] = {pin.group(1) for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", match.group(2), re.S)
                                   if re.search(r"DIRECTION\s+OUTPUT", pin.group(2))}
    return outputs


def read_lef_pins(path, cells):
    """Centre of the first shape of each pin of the named cells, in the cell's own frame"""
    pins = {}
    for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", open(path).read(), re.S):
        if match.group(1) not in cells:
            continue
        for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", match.group(2), re.S):
            rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
            if rect:
                x0, y0, x1, y1 = map(float, rect.groups())
                pins[(match.group(1), pin.group(1))] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return pins


def read_pin_capacitance(path, cells):
    """Capacitance in fF of every input pin of the named cells"""
    text = open(path).read()
    caps = {}
    for cell in cells:
        start = text.find(f'cell ("{cell}")')
        if start < 0:
            continue
        end = text.find("\n    cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        for pin in re.finditer(r'pin \("(\w+)"\)\s*\{(.*?)\n\s{8}\}', body, re.S):
            cap = re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin.group(2))
            if cap:
                caps[(cell, pin.group(1))] = float(cap.group(1)) * 1000.0
    return caps


def wire_capacitance_per_um(path):
    """Signal wire capacitance in fF/um that the flow's placement estimate uses"""
    text = open(path).read()
    layer = re.search(r"set_wire_rc\s+-signal\s+-layer\s+(\S+)", text).group(1)
    cap = re.search(rf"set_layer_rc\s+-layer\s+{layer}\s+-capacitance\s+(\S+)", text).group(1)
    return layer, float(cap) * 1000.0


def transform(point, size, orientation):
    """A point of a cell's frame in the layout, for the DEF orientations that rows and macros use"""
    x, y = point
    width, height = size
    return {"N": (x, y), "FS": (x, height - y), "S": (width - x, height - y), "FN": (width - x, y)}[orientation]


def read_macro_pin_sides(path):
    """Side of the macro's own outline on which each pin group lies, by majority"""
    text = open(path).read()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    sides = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        body = match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        x0, y0, x1, y1 = map(float, rect.groups())
        distance = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        group = re.sub(r"\[\d+\]$", "", match.group(1))
        sides.setdefault(group, Counter())[min(distance, key=distance.get)] += 1
    return {group: counts.most_common(1)[0][0] for group, counts in sides.items()}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design = {"units": units, "die": die}

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count_x), int(count_y), float(step_x) / units))
    design["rows"] = rows

    components = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        components.append((match.group(1).replace("\\", ""), match.group(2), location))
    design["components"] = components

    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        ports = statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]
        for port in ports:
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                continue
            px, py = float(place.group(1)), float(place.group(2))
            for rect in re.finditer(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                    r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                layer, lx0, ly0, lx1, ly1 = rect.groups()
                if place.group(3) == "N":
                    x = (px + (float(lx0) + float(lx1)) / 2) / units
                    y = (py + (float(ly0) + float(ly1)) / 2) / units
                else:
                    x, y = px / units, py / units
                pins.append((match.group(1).replace("\\", ""), use.group(1) if use else "SIGNAL", layer, x, y))
    design["pins"] = pins

    blockages = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            kind = re.match(r"\s*-\s+(LAYER|PLACEMENT)\s*(\S*)", statement)
            if not kind:
                continue
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                box = [float(v) / units for v in rect.groups()]
                layer = kind.group(2) if kind.group(1) == "LAYER" else None
                partial = "+ PARTIAL" in statement or "+ SOFT" in statement
                blockages.append((kind.group(1), layer, partial, box))
    design["blockages"] = blockages

    wires = []
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            net = re.match(r"\s*-\s+(\S+)", statement)
            if not net:
                continue
            # Special wires end flush with their points and are widened across their direction only
            for segment in re.finditer(
                    r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\S+))?\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)"
                    r"(?:\s+\(\s*(\S+)\s+(\S+)[^)]*\))?", statement):
                layer, width, shape, x0, y0, x1, y1 = segment.groups()
                x0, y0 = float(x0) / units, float(y0) / units
                x1 = x0 if x1 in (None, "*") else float(x1) / units
                y1 = y0 if y1 in (None, "*") else float(y1) / units
                half = float(width) / units / 2
                across_x = half if x0 == x1 else 0.0
                across_y = half if y0 == y1 else 0.0
                kind = "via" if float(width) == 0 else (shape or "WIRE")
                wires.append((net.group(1), layer, [min(x0, x1) - across_x, min(y0, y1) - across_y,
                                                    max(x0, x1) + across_x, max(y0, y1) + across_y], kind))
    design["special_wires"] = wires

    routed_layers = Counter()
    signal_segments = []
    connections = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            net = re.match(r"\s*-\s+(\S+)", statement)
            if not net:
                continue
            head = statement.split(" + ")[0]
            connections[net.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            for path in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)(.*?)(?=\bNEW\b|$)", statement, re.S):
                routed_layers[path.group(1)] += 1
                previous = None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path.group(2)):
                    if not re.match(r"^(-?\d+|\*)$", x) or not re.match(r"^(-?\d+|\*)$", y):
                        continue
                    x = previous[0] if x == "*" else float(x) / units
                    y = previous[1] if y == "*" else float(y) / units
                    if previous:
                        signal_segments.append((path.group(1), [min(previous[0], x), min(previous[1], y),
                                                                max(previous[0], x), max(previous[1], y)]))
                    else:
                        signal_segments.append((path.group(1), [x, y, x, y]))
                    previous = (x, y)
    design["routed_layers"] = routed_layers
    design["signal_segments"] = signal_segments
    design["connections"] = connections
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(box, area):
    """A wire segment, possibly of zero width, inside an area"""
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3] or (
        (box[0] == box[2] or box[1] == box[3]) and area[0] < box[2] and box[0] < area[2]
        and area[1] < box[3] and box[1] < area[3]) or (
        area[0] < box[0] < area[2] and area[1] < box[1] < area[3])


def covers(outer, inner, tolerance=0.01):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def union_area(boxes):
    xs = sorted({v for box in boxes for v in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, limit):
    return [max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3])]


def check_chains(design, outputs, figures):
    """Follow each chain from scan_out back to scan_in, through buffers, and hold it to one clock"""
    masters = {name: master for name, master, _ in design["components"]}
    net_of = {}
    driver_of = {}
    for net, terms in design["connections"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN" or pin in outputs.get(masters.get(inst), ()):
                driver_of.setdefault(net, []).append((inst, pin))

    def source(net, through):
        """Driver of a net, passing cells whose input pin is given by through(master)"""
        for _ in range(64):
            drivers = [d for d in driver_of.get(net, []) if d[0] != "PIN" or not d[1].startswith("scan_out")]
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            input_pin = through(masters.get(inst, ""), pin) if inst != "PIN" else None
            if input_pin is None:
                return drivers[0]
            net = net_of.get((inst, input_pin))
        return None

    def buffer_input(master, pin):
        return "A" if re.search(r"__(buf|bufbuf|bufinv|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|clkinvlp)_\d+$",
                                master) else None

    def clock_input(master, pin):
        if re.search(r"__(buf|bufbuf|bufinv|clkbuf|clkdlybuf\w*|inv|clkinv|clkinvlp)_\d+$", master):
            return "A"
        if re.search(r"__s?dlclkp", master) and pin == "GCLK":
            return "CLK"
        return None

    scan_flops = [name for name, master in masters.items() if re.match(r"sky130_fd_sc_hd__se?df", master)]
    chained = set()
    lengths = {}
    clocks = {}
    for chain in range(11):
        port = f"scan_out[{chain}]"
        net = next((n for n, terms in design["connections"].items() if ("PIN", port) in terms), None)
        node = source(net, buffer_input) if net else None
        flops = []
        while node and node[0] != "PIN" and node[0] in masters and node[1] == "Q" and node[0] not in chained:
            flops.append(node[0])
            chained.add(node[0])
            node = source(net_of.get((node[0], "SCD")), buffer_input)
        head = node[1] if node and node[0] == "PIN" else None
        if head != f"scan_in[{chain}]" or not flops:
            fail(f"chain {chain}: {len(flops)} flops traced from {port}, ending at {head or node}")
            continue
        domains = Counter()
        for flop in flops:
            root = source(net_of.get((flop, "CLK")), clock_input)
            domains[root[1] if root and root[0] == "PIN" else "unknown"] += 1
        lengths[chain] = len(flops)
        clocks[chain] = domains
        planned = "clk_core" if chain < 8 else {8: "clk_l1", 9: "clk_l5", 10: "clk_ring"}[chain]
        if set(domains) != {planned}:
            fail(f"chain {chain}: clocks {dict(domains)}, planned {planned} alone")
        enable = Counter()
        for flop in flops:
            root = source(net_of.get((flop, "SCE")), buffer_input)
            enable[root[1] if root and root[0] == "PIN" else "other"] += 1
        if set(enable) != {"scan_en"}:
            fail(f"chain {chain}: shift enables from {dict(enable)}")
    unchained = [f for f in scan_flops if f not in chained]
    (passed if not unchained else fail)(f"{len(chained)} scan flops in 11 chains, {len(unchained)} outside them")
    core_lengths = [lengths[c] for c in range(8) if c in lengths]
    if len(core_lengths) == 8:
        spread = 100.0 * (max(core_lengths) - min(core_lengths)) / max(core_lengths)
        (passed if spread <= 1.0 else fail)(f"clk_core chains of {min(core_lengths)} to {max(core_lengths)} flops "
                                            f"({spread:.2f}% apart, at most 1%)")
    for chain in range(8, 11):
        if chain in lengths:
            passed(f"chain {chain}: {lengths[chain]} flops on {next(iter(clocks[chain]))}")
    figures.update({f"chain_{chain}_flops": length for chain, length in lengths.items()})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--report")
    parser.add_argument("--signoff-report", help="sign-off's report.json, whose utilisation_pct is shown beside")
    parser.add_argument("--unscanned", nargs="*", default=[],
                        help="registers that a functional ECO left off the chains, each of which must be a plain flop")
    arguments = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sram_lef_dir = f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros/lef"
    config = read_config(arguments.config)
    print(f"Reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    sram_lefs = sorted(f"{sram_lef_dir}/{name}" for name in os.listdir(sram_lef_dir)
                       if name.startswith("sky130_sram_"))
    cell_lef = f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
    sizes = read_lef_sizes([cell_lef] + sram_lefs)
    figures = {}

    # Read the pins and capacitances that the dout1 loads need, at ss, where the limit binds
    masters = {name: master for name, master, _ in design["components"]}
    sram_masters = {master for master in masters.values() if master.startswith("sky130_sram_")}
    macro_pins = {}
    for master in sram_masters:
        macro_pins.update(read_lef_pins(f"{sram_lef_dir}/{master}.lef", {master}))
    load_masters = {masters.get(inst) for terms in design["connections"].values()
                    if any(pin.startswith("dout1") and masters.get(inst) in sram_masters for inst, pin in terms)
                    for inst, pin in terms if masters.get(inst) not in sram_masters}
    load_masters.discard(None)
    cell_pins = read_lef_pins(cell_lef, load_masters)
    pin_caps = read_pin_capacitance(f"{pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
                                    load_masters)
    wire_layer, wire_cap = wire_capacitance_per_um(f"{flow_home}/platforms/sky130hd/setRC.tcl")
    print(f"dout1 loads: {len(load_masters)} cell types, wire at {wire_cap:.4f} fF/um ({wire_layer})")

    def setting(name):
        if name not in config:
            fail(f"setting {name} missing from {arguments.config}")
            return 0.0
        return float(config[name])

    # Find the core from the rows' origin and the settings, rounded down to whole sites and rows as the
    # flow does, since rows are cut short at the east strip and the keep-out
    rows = design["rows"]
    row_height = 2.72
    site_width = min(r[5] for r in rows)
    core = [min(r[1] for r in rows), min(r[2] for r in rows)]
    space = setting("CORE_SPACE")
    core.append(core[0] + int((space + setting("CORE_WIDTH") - core[0]) / site_width + 1e-6) * site_width)
    core.append(core[1] + int((space + setting("CORE_HEIGHT") - core[1]) / row_height + 1e-6) * row_height)
    if max(r[1] + r[3] * r[5] for r in rows) > core[2] + 0.01 or max(r[2] for r in rows) + row_height > core[3] + 0.01:
        fail("rows reach past the core that the settings give")
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die = design["die"]
    print(f"Outline: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    ratio = core_width / core_height
    if 1.5 <= ratio <= 1.7:
        passed(f"aspect ratio {ratio:.3f}")
    else:
        fail(f"aspect ratio {ratio:.3f}, outside 1.5 to 1.7")

    # Find the memories of each slot by instance name
    slots = []
    for slot in config.get("MEMORY_SLOTS", "").split():
        name, column, level, orientation = slot.split(":")
        slots.append({"name": name, "column": int(column), "level": level, "planned": orientation})
    if len(slots) != 9:
        fail(f"{len(slots)} memory slots in {arguments.config}, planned nine")
    placed = {}
    for name, master, location in design["components"]:
        if master.startswith("sky130_sram_"):
            placed[name] = (master, location)
    print("Macros")
    for extra in sorted(set(placed) - {slot["name"] for slot in slots}):
        fail(f"macro {extra} has no slot")
    for slot in slots:
        if slot["name"] not in placed or placed[slot["name"]][1] is None:
            fail(f"{slot['name']}: no placed macro")
            continue
        master, (x, y, orientation) = placed[slot["name"]]
        width, height = sizes[master]
        slot.update(master=master, box=[x, y, x + width, y + height], size=(width, height),
                    orientation=ORIENTATIONS.get(orientation, orientation), def_orientation=orientation)
    if failures:
        return finish(arguments, figures)

    # Keep-out box from the settings, as the flow rounds it
    keepout_x = core[2] - setting("KEEPOUT_WIDTH_FRACTION") * core_width
    keepout_x = core[0] + int((keepout_x - core[0]) / 0.46) * 0.46
    keepout_y = core[3] - setting("KEEPOUT_HEIGHT_FRACTION") * core_height
    keepout_y = core[1] + int((keepout_y - core[1]) / row_height) * row_height
    keepout = [keepout_x, keepout_y, die[2], die[3]]
    halo = setting("MACRO_HALO")
    dout1_halo = (setting("DOUT1_HALO_MIN"), setting("DOUT1_HALO_MAX"))

    # Check the orientation of each macro and that dout1 faces its capture band, the write port a channel
    for slot in slots:
        name = slot["name"]
        if slot["orientation"] != slot["planned"]:
            fail(f"{name}: orientation {slot['orientation']}, planned {slot['planned']}")
            continue
        pin_sides = read_macro_pin_sides(f"{sram_lef_dir}/{slot['master']}.lef")
        layout = {group: SIDE_MAP[slot["orientation"]][side] for group, side in pin_sides.items()}
        slot["read_side"] = layout.get("dout1")
        slot["write_side"] = layout.get("din0")
        if {slot["read_side"], slot["write_side"]} != {"north", "south"}:
            fail(f"{name}: dout1 on the {slot['read_side']} edge and din0 on the {slot['write_side']} edge")
            del slot["read_side"]
            continue
        passed(f"{name}: {slot['orientation']} in column {slot['column']}, {slot['level']} level, "
               f"dout1 on the {slot['read_side']} edge")
        top = slot["box"][3]
        grid_offset = (top - setting("MACRO_TOP_OFFSET")) % setting("MACRO_TOP_GRID")
        if min(grid_offset, setting("MACRO_TOP_GRID") - grid_offset) > 0.05:
            fail(f"{name}: top edge {top:.2f} is not {config.get('MACRO_TOP_OFFSET')} um above a multiple of "
                 f"{config.get('MACRO_TOP_GRID')} um")
        for edge, distance in (("west", slot["box"][0] - core[0]), ("east", core[2] - slot["box"][2])):
            if 0.01 < distance < 14.0:
                fail(f"{name}: {distance:.2f} um from the core's {edge} edge leaves rows without taps")
        if overlap(slot["box"], keepout):
            fail(f"{name}: overlaps the keep-out")
    if any("read_side" not in slot for slot in slots):
        return finish(arguments, figures)

    # Find what each macro edge faces across its column: another macro, the keep-out or the core edge
    def facing(slot, side):
        box = slot["box"]
        if side == "north":
            limit, what = core[3], "the core edge"
            if box[0] < keepout_x + 0.01 and box[2] > keepout_x - 0.01 or box[2] > keepout_x:
                limit, what = keepout_y, "the keep-out"
            for other in slots:
                ob = other["box"]
                if other is not slot and ob[0] < box[2] and box[0] < ob[2] and ob[1] >= box[3] - 0.01 and ob[1] < limit:
                    limit, what = ob[1], other
            return limit - box[3], what
        limit, what = core[1], "the core edge"
        for other in slots:
            ob = other["box"]
            if other is not slot and ob[0] < box[2] and box[0] < ob[2] and ob[3] <= box[1] + 0.01 and ob[3] > limit:
                limit, what = ob[3], other
        return box[1] - limit, what

    # Check channels, passes, capture bands and gaps
    print("Channels")
    for slot in slots:
        space, what = facing(slot, slot["write_side"])
        if isinstance(what, dict):
            minimum, label = setting("READ_PASS"), f"pass to {what['name']}"
        else:
            minimum, label = setting("WRITE_CHANNEL"), f"write channel to {what}"
        (passed if space >= minimum else fail)(f"{slot['name']}: {label} {space:.2f} um (at least {minimum:g})")
        space, what = facing(slot, slot["read_side"])
        if not isinstance(what, dict):
            fail(f"{slot['name']}: dout1 faces {what}")
        elif what["read_side"] == slot["write_side"]:
            minimum = setting("CAPTURE_BAND")
            (passed if space >= minimum else fail)(
                f"{slot['name']}: dout1 faces the dout1 of {what['name']} across {space:.2f} um (at least {minimum:g})")
        else:
            minimum = setting("READ_PASS")
            (passed if space >= minimum else fail)(
                f"{slot['name']}: dout1 faces the write edge of {what['name']} across {space:.2f} um (at least {minimum:g})")
    for slot in slots:
        neighbours = [other for other in slots if other["box"][0] >= slot["box"][2] - 0.01
                      and other["box"][1] < slot["box"][3] and slot["box"][1] < other["box"][3]]
        if neighbours:
            right = min(neighbours, key=lambda other: other["box"][0])
            gap = right["box"][0] - slot["box"][2]
            minimum = setting("MACRO_GAP")
            (passed if gap >= minimum else fail)(f"gap {slot['name']} to {right['name']} {gap:.2f} um (at least {minimum:g})")
    beside = [slot for slot in slots if slot["box"][3] > keepout_y and slot["box"][2] <= keepout_x]
    strip = keepout_x - max(slot["box"][2] for slot in beside) if beside else 0.0
    minimum = setting("KEEPOUT_STRIP")
    (passed if strip >= minimum else fail)(f"strip before the keep-out {strip:.2f} um (at least {minimum:g})")
    east_strip = core[2] - max(slot["box"][2] for slot in slots)
    minimum = setting("EAST_STRIP")
    (passed if east_strip >= minimum else fail)(f"east strip {east_strip:.2f} um (at least {minimum:g})")
    figures.update(keepout_strip_um=strip, east_strip_um=east_strip)

    # Check the halos: the rows beyond each dout1 edge start 1 to 2 um from it, and no cell stands
    # within the halo of the other edges
    print("Halos")
    cell_boxes = []
    for name, master, location in design["components"]:
        if location and master in sizes and not master.startswith("sky130_sram_"):
            width, height = sizes[master]
            cell_boxes.append((name, [location[0], location[1], location[0] + width, location[1] + height]))
    for slot in slots:
        box = slot["box"]
        pins = [transform(point, slot["size"], slot["def_orientation"]) for (cell, pin), point in macro_pins.items()
                if cell == slot["master"] and pin.startswith("dout1")]
        span = (box[0] + min(x for x, _ in pins), box[0] + max(x for x, _ in pins))
        rows_beyond = [r for r in rows if r[1] <= span[0] and r[1] + r[3] * r[5] >= span[1]]
        if slot["read_side"] == "north":
            distances = [r[2] - box[3] for r in rows_beyond if r[2] >= box[3] - 0.01]
        else:
            distances = [box[1] - (r[2] + row_height) for r in rows_beyond if r[2] + row_height <= box[1] + 0.01]
        first = min(distances) if distances else None
        slot["dout1_halo"] = first if first is not None else halo
        if first is None or not dout1_halo[0] - 0.01 <= first <= dout1_halo[1] + 0.01:
            fail(f"{slot['name']}: first row beyond dout1 at {first if first is None else round(first, 2)} um, "
                 f"not {dout1_halo[0]:g} to {dout1_halo[1]:g} um")
        else:
            passed(f"{slot['name']}: dout1 halo {first:.2f} um")
        keep = [box[0] - halo, box[1] - (dout1_halo[0] if slot["read_side"] == "south" else halo),
                box[2] + halo, box[3] + (dout1_halo[0] if slot["read_side"] == "north" else halo)]
        inside = [name for name, cell_box in cell_boxes if overlap(cell_box, keep)]
        (passed if not inside else fail)(f"{slot['name']}: {len(inside)} cells in its halo"
                                         + (f", such as {inside[0]}" if inside else ""))

    # Check the load of each dout1 net: the capture register's pin and the wire to it, estimated as the
    # placement estimate does
    print("Read data loads")
    components = {name: (master, location) for name, master, location in design["components"]}
    load_limit = setting("DOUT1_LOAD_FF")
    worst = (0.0, None)
    over = []
    for slot in slots:
        for net, terms in design["connections"].items():
            if not any(inst == slot["name"] and pin.startswith("dout1") for inst, pin in terms):
                continue
            driver = next(pin for inst, pin in terms if inst == slot["name"] and pin.startswith("dout1"))
            loads = [(inst, pin) for inst, pin in terms if inst != slot["name"]]
            x0, y0 = transform(macro_pins[(slot["master"], driver)], slot["size"], slot["def_orientation"])
            x0, y0 = x0 + slot["box"][0], y0 + slot["box"][1]
            load = 0.0
            for inst, pin in loads:
                master, location = components.get(inst, (None, None))
                if (master, pin) not in cell_pins or (master, pin) not in pin_caps or not location:
                    fail(f"{slot['name']}/{driver}: load {inst}/{pin} ({master}) has no placed pin or capacitance")
                    continue
                x1, y1 = transform(cell_pins[(master, pin)], sizes[master], location[2])
                x1, y1 = x1 + location[0], y1 + location[1]
                load += pin_caps[(master, pin)] + (abs(x1 - x0) + abs(y1 - y0)) * wire_cap
            if load > worst[0]:
                worst = (load, f"{slot['name']}/{driver}")
            if load > load_limit:
                over.append(f"{slot['name']}/{driver} {load:.2f} fF")
    figures["dout1_load_ff"] = worst[0]
    (passed if not over else fail)(f"worst dout1 load {worst[0]:.2f} fF at {worst[1]} (at most {load_limit:g} fF), "
                                   f"{len(over)} over" + (f": {', '.join(over[:4])}" if over else ""))

    # Check the keep-out: no rows, cells, straps or pins, and blockages for cells and every layer
    print(f"Keep-out from ({keepout_x:.2f}, {keepout_y:.2f})")
    core_keepout = clip(keepout, core)
    rows_inside = [r for r in rows if overlap([r[1], r[2], r[1] + r[3] * r[5], r[2] + row_height], core_keepout)]
    cells_inside = [c for c in design["components"] if c[2] and c[1] in sizes
                    and overlap([c[2][0], c[2][1], c[2][0] + sizes[c[1]][0], c[2][1] + sizes[c[1]][1]], core_keepout)]
    straps_inside = [w for w in design["special_wires"] if w[3] != "via" and overlap(w[2], keepout)]
    pins_inside = [p for p in design["pins"] if keepout[0] < p[3] < keepout[2] and keepout[1] < p[4] < keepout[3]]
    for label, items in (("rows", rows_inside), ("cells", cells_inside), ("supply wires", straps_inside),
                         ("pins", pins_inside)):
        (passed if not items else fail)(f"{len(items)} {label} in the keep-out")
    hard = [b for b in design["blockages"] if b[0] == "PLACEMENT" and not b[2] and covers(b[3], core_keepout)]
    (passed if hard else fail)("placement blockage over the keep-out")
    # A routed DEF keeps no routing blockages, so there the wires themselves are checked
    wires_inside = [w for w in design["signal_segments"] if touches(w[1], keepout)]
    (passed if not wires_inside else fail)(f"{len(wires_inside)} signal wire segments in the keep-out")
    if not design["signal_segments"]:
        blocked_layers = {b[1] for b in design["blockages"] if b[0] == "LAYER" and covers(b[3], core_keepout)}
        missing = [layer for layer in SIGNAL_LAYERS + ["met5"] if layer not in blocked_layers]
        (passed if not missing else fail)("routing blockage over the keep-out"
                                          + (f", missing on {missing}" if missing else ""))

    # Check the pin sides
    print("Pins")
    for name, use, layer, x, y in design["pins"]:
        if use in ("POWER", "GROUND"):
            if x > die[0] + 2.01 and x < die[2] - 2.01:
                fail(f"supply pin {name} at ({x:.1f}, {y:.1f}) is not at a west or east strap end")
            if layer != "met5":
                fail(f"supply pin {name} on {layer}, not met5")
            continue
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        planned = next((s for pattern, s in PIN_SIDES if re.search(pattern, name)), None)
        if planned is None:
            fail(f"pin {name} has no planned side")
        elif side != planned:
            fail(f"pin {name} on the {side} edge, planned {planned}")
        if layer not in SIGNAL_LAYERS:
            fail(f"pin {name} on {layer}, above the signal layers")
        if name == "clk_core" and not (keepout_x - 100.0 <= x <= keepout_x):
            fail(f"clk_core at x = {x:.1f}, not just west of the keep-out at {keepout_x:.1f}")
    signal_pins = [p for p in design["pins"] if p[1] not in ("POWER", "GROUND")]
    supply_pins = [p for p in design["pins"] if p[1] in ("POWER", "GROUND")]
    if not signal_pins:
        fail("no signal pins placed")
    if not supply_pins:
        fail("no supply pins")
    print(f"  {len(signal_pins)} signal pins and {len(supply_pins)} supply pins checked")

    # Check the routing layers, in the settings and in the layout
    print("Layers")
    for name, expected in (("MIN_ROUTING_LAYER", "met1"), ("MAX_ROUTING_LAYER", "met4")):
        value = config.get(name)
        (passed if value == expected else fail)(f"{name} = {value} (planned {expected})")
    clock_layer = config.get("MIN_CLK_ROUTING_LAYER")
    if clock_layer not in SIGNAL_LAYERS:
        fail(f"MIN_CLK_ROUTING_LAYER = {clock_layer} lies outside the signal layers")
    above = {layer: count for layer, count in design["routed_layers"].items() if layer not in ["li1"] + SIGNAL_LAYERS}
    (passed if not above else fail)(f"signal wiring above met4: {above or 'none'}")
    grid_layers = {w[1] for w in design["special_wires"] if w[3] in ("STRIPE", "FOLLOWPIN", "RING", "WIRE")}
    stray = grid_layers - GRID_LAYERS
    (passed if grid_layers and not stray else fail)(f"supply wiring on {sorted(grid_layers)}")

    # Check flop types
    print("Scan")
    masters = Counter(c[1] for c in design["components"])
    scan = sum(n for m, n in masters.items() if re.match(r"sky130_fd_sc_hd__s(e)?df", m))
    figures["scan_flops"] = scan
    listed = set(arguments.unscanned)
    plain = Counter(c[1] for c in design["components"]
                    if re.match(r"sky130_fd_sc_hd__e?df", c[1]) and c[0] not in listed)
    (passed if not plain else fail)(f"{scan} scan flops, plain flops: {dict(plain) or 'none'}")
    if listed:
        found = {c[0]: c[1] for c in design["components"] if c[0] in listed}
        missing = sorted(listed - set(found))
        scanned = sorted(name for name, master in found.items() if not re.match(r"sky130_fd_sc_hd__e?df", master))
        (passed if not missing and not scanned else fail)(
            f"{len(found)} registers left off the chains by the ECO, as listed"
            + (f"; missing {missing}" if missing else "") + (f"; not plain flops {scanned}" if scanned else ""))
        figures["unscanned_flops"] = len(found)
    if scan == 0:
        fail("no scan flops")
    check_chains(design, read_lef_outputs(cell_lef), figures)

    # Measure utilization of the free core, without macros, halos and keep-out, and as sign-off counts it
    print("Utilization")
    cell_area = tap_area = macro_area = 0.0
    unknown = set()
    for name, master, location in design["components"]:
        if master not in sizes:
            unknown.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("sky130_sram_"):
            macro_area += area
        elif re.search(r"__(fill|decap|fakediode|lpflow_decap)", master):
            continue
        elif "tapvpwrvgnd" in master:
            tap_area += area
        else:
            cell_area += area
    if unknown:
        fail(f"cells without a LEF size: {sorted(unknown)}")
    # Each macro's halo is 10 um on its sides and write edge and the distance to the first row on its
    # dout1 edge. The plan's estimate took 10 um all round, which is reported beside it.
    excluded = []
    for slot in slots:
        north_halo = slot["dout1_halo"] if slot["read_side"] == "north" else halo
        south_halo = slot["dout1_halo"] if slot["read_side"] == "south" else halo
        box = slot["box"]
        excluded.append(clip([box[0] - halo, box[1] - south_halo, box[2] + halo, box[3] + north_halo], core))
    excluded.append(core_keepout)
    available = core_width * core_height - union_area(excluded)
    free_utilization = 100.0 * (cell_area + tap_area) / available
    uniform = [clip([m["box"][0] - halo, m["box"][1] - halo, m["box"][2] + halo, m["box"][3] + halo], core)
               for m in slots] + [core_keepout]
    uniform_available = core_width * core_height - union_area(uniform)
    figures["free_core_utilization_uniform_halo_pct"] = 100.0 * (cell_area + tap_area) / uniform_available
    signoff_utilization = 100.0 * (cell_area + tap_area + macro_area) / (core_width * core_height)
    figures.update(cell_area_um2=cell_area, tap_area_um2=tap_area, macro_area_um2=macro_area,
                   available_area_um2=available, free_core_utilization_pct=free_utilization,
                   utilisation_pct=signoff_utilization)
    print(f"  standard cells {cell_area:.0f} um2, taps {tap_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"  core less macros with their halos and the keep-out: {available:.0f} um2")
    print(f"  with {halo:g} um halos all round: {uniform_available:.0f} um2, "
          f"{figures['free_core_utilization_uniform_halo_pct']:.1f}% utilization")
    print(f"  utilisation_pct as sign-off counts it: {signoff_utilization:.1f}%")
    if arguments.signoff_report:
        signoff_figure = read_signoff_figure(arguments.signoff_report, "utilisation_pct")
        figures["signoff_utilisation_pct"] = signoff_figure
        print(f"  utilisation_pct in sign-off's report: {signoff_figure:.1f}%")
    stage = "routed" if design["signal_segments"] else "placed"
    # The routed cells are held to the target within a point either way, since the cell area moves
    # by about 2% between builds of the same RTL; before the tree and repair they fill less
    if design["signal_segments"]:
        low = UTILIZATION_TARGET - ROUTED_UTILIZATION_SPAN
        high = UTILIZATION_TARGET + ROUTED_UTILIZATION_SPAN
    else:
        low = UTILIZATION_TARGET - PLACED_UTILIZATION_SPAN
        high = UTILIZATION_TARGET + ROUTED_UTILIZATION_SPAN
    (passed if low <= free_utilization <= high else fail)(
        f"utilization of the free core {free_utilization:.1f}% ({stage}: {low:g} to {high:g}%)")
    return finish(arguments, figures)


def read_signoff_figure(path, name):
    """Find one figure in sign-off's report, wherever the report keeps it."""
    import json

    def search(node):
        if isinstance(node, dict):
            if isinstance(node.get(name), (int, float)):
                return float(node[name])
            node = list(node.values())
        if isinstance(node, list):
            for item in node:
                found = search(item)
                if found is not None:
                    return found
        return None

    try:
        found = search(json.load(open(path)))
    except (OSError, ValueError) as error:
        fail(f"sign-off report {path} unreadable: {error}")
        return float("nan")
    if found is None:
        fail(f"no {name} in {path}")
        return float("nan")
    return found


def finish(arguments, figures):
    if arguments.report:
        with open(arguments.report, "w") as report:
            for key, value in figures.items():
                report.write(f"{key} {value:.2f}\n" if isinstance(value, float) else f"{key} {value}\n")
            for failure in failures:
                report.write(f"FAIL {failure}\n")
    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
