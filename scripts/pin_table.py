#!/usr/bin/env python3
"""Pin table from a routed DEF"""

import argparse
import csv
import re
import sys
from pathlib import Path

EDGE_ORDER = ["west", "north", "east", "south"]

# DEF orientations as maps of a shape's offset from the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def read_pins(path):
    """Die box, units and the statements of the PINS section, reading no further"""
    units = None
    die = None
    statements = []
    in_pins = False
    pending = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            if not in_pins:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = float(match.group(1))
                match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
                if match:
                    die = [float(value) for value in match.groups()]
                if re.match(r"\s*PINS\s+\d+\s*;", line):
                    in_pins = True
                    declared = int(line.split()[1])
                continue
            if re.match(r"\s*END\s+PINS", line):
                break
            pending += " " + line.strip()
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                statements.append(statement.strip())
        else:
            raise SystemExit(f"pin-table: {path} has no complete PINS section")
    if units is None or die is None:
        raise SystemExit(f"pin-table: {path} lacks UNITS or DIEAREA before its pins")
    if pending.strip():
        raise SystemExit(f"pin-table: unterminated statement at the end of the pins: {pending.strip()[:80]}")
    if len(statements) != declared:
        raise SystemExit(f"pin-table: PINS declares {declared} pins, {len(statements)} statements found")
    die = [value / units for value in die]
    return units, die, statements


def parse_pin(statement, units):
    """Name, direction, use and the absolute shapes of one pin statement"""
    head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
    if not head:
        raise ValueError(f"unparsed pin statement: {statement[:80]}")
    name = head.group(1).replace("\\", "")
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
    use = re.search(r"\+\s+USE\s+(\S+)", statement)
    if re.search(r"\+\s+(POLYGON|VIA)\b", statement):
        raise ValueError(f"{name}: polygon or via shapes are not read")
    ports = re.split(r"\+\s+PORT\b", statement)
    ports = ports[1:] if len(ports) > 1 else ports
    shapes = []
    for port in ports:
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        rects = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                           r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        layers = re.findall(r"\+\s+LAYER\s+", port)
        if len(places) != 1 or not rects or len(rects) != len(layers):
            raise ValueError(f"{name}: a port with {len(places)} placements and {len(rects)} of {len(layers)} "
                             f"shapes read")
        x, y, orientation = places[0]
        if orientation not in ORIENTATIONS:
            raise ValueError(f"{name}: orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, *corners in rects:
            x0, y0, x1, y1 = (float(value) for value in corners)
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            box = [(float(x) + min(ax, bx)) / units, (float(y) + min(ay, by)) / units,
                   (float(x) + max(ax, bx)) / units, (float(y) + max(ay, by)) / units]
            shapes.append((layer, box))
    return {"name": name, "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def edge_of(box, die, tolerance):
    """The one die edge that a shape reaches, or None with the reason"""
    distance = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    edges = [edge for edge, gap in distance.items() if gap <= tolerance]
    if not edges:
        nearest = min(distance, key=distance.get)
        return None, f"{distance[nearest]:.3f} um inside the {nearest} edge"
    if len(edges) > 1:
        return None, f"in the corner of the {' and '.join(edges)} edges"
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    along = y if edges[0] in ("west", "east") else x
    low, high = (die[1], die[3]) if edges[0] in ("west", "east") else (die[0], die[2])
    if not low <= along <= high:
        return None, f"beyond the end of the {edges[0]} edge"
    return edges[0], ""


def bus_name(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def span(values):
    low, high = min(values), max(values)
    return f"{low:,.2f}" if high - low < 0.005 else f"{low:,.2f} to {high:,.2f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="reStructuredText tables to write")
    parser.add_argument("--bits", help="CSV with one line per signal pin")
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest gap to the die edge in um")
    arguments = parser.parse_args()

    # Read the pins
    print(f"pin-table: reading {arguments.def_file}")
    units, die, statements = read_pins(arguments.def_file)
    print(f"pin-table: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(statements)} pins")
    pins = []
    for statement in statements:
        try:
            pins.append(parse_pin(statement, units))
        except ValueError as error:
            fail(str(error))

    # Place every shape on an edge
    signals = []
    supplies = []
    for pin in pins:
        placed = []
        for layer, box in pin["shapes"]:
            edge, reason = edge_of(box, die, arguments.tolerance)
            if edge is None:
                fail(f"{pin['name']}: {layer} shape at ({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f}) "
                     f"um is {reason}")
                continue
            placed.append((edge, layer, box))
        if not placed:
            continue
        if pin["use"] in ("POWER", "GROUND"):
            supplies.extend((pin["name"], edge, layer, box) for edge, layer, box in placed)
            continue
        if len({(edge, layer) for edge, layer, _ in placed}) > 1:
            fail(f"{pin['name']}: shapes on {sorted({(edge, layer) for edge, layer, _ in placed})}")
            continue
        edge, layer, box = placed[0]
        signals.append({"name": pin["name"], "direction": pin["direction"].lower(), "edge": edge, "layer": layer,
                        "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2})
    print(f"pin-table: {len(signals)} signal pins and {len(supplies)} supply shapes placed on edges")
    if not signals:
        fail("no signal pin found")

    # Group the buses, ordered along each edge
    groups = {}
    for pin in signals:
        base, index = bus_name(pin["name"])
        key = (base, pin["direction"], pin["edge"], pin["layer"])
        groups.setdefault(key, []).append((index, pin))

    def position(item):
        (_, _, edge, _), members = item
        along = [pin["y"] if edge in ("west", "east") else pin["x"] for _, pin in members]
        return EDGE_ORDER.index(edge), -max(along) if edge in ("west", "east") else min(along)

    rows = []
    for (base, direction, edge, layer), members in sorted(groups.items(), key=position):
        indices = [index for index, _ in members if index is not None]
        label = f"{base}[{max(indices)}:{min(indices)}]" if indices and len(members) > 1 else members[0][1]["name"]
        rows.append((f"``{label}``", direction, edge, layer, span([pin["x"] for _, pin in members]),
                     span([pin["y"] for _, pin in members])))

    # Sum up the supply shapes by net, edge and layer
    supply_rows = []
    for net in sorted({name for name, *_ in supplies}):
        for edge in EDGE_ORDER:
            for layer in sorted({layer for name, e, layer, _ in supplies if name == net and e == edge}):
                boxes = [box for name, e, l, box in supplies if name == net and e == edge and l == layer]
                vertical = edge in ("west", "east")
                centers = sorted((box[1] + box[3]) / 2 if vertical else (box[0] + box[2]) / 2 for box in boxes)
                widths = {round(box[3] - box[1] if vertical else box[2] - box[0], 3) for box in boxes}
                steps = {round(b - a, 3) for a, b in zip(centers, centers[1:])}
                supply_rows.append((f"``{net}``", edge, layer, len(boxes), "/".join(f"{w:.2f}" for w in sorted(widths)),
                                    span(centers), "/".join(f"{s:.2f}" for s in sorted(steps)) or "none"))

    # Write the tables
    if failures:
        Path(arguments.out).unlink(missing_ok=True)
        print(f"pin-table: FAILED with {len(failures)} faults, no table written")
        return 1
    text = [f"Die {die[2] - die[0]:,.2f} by {die[3] - die[1]:,.2f} um, origin at the south-west corner.", "",
            rst_table(["Pin", "Dir", "Edge", "Layer", "x, um", "y, um"], rows), "",
            rst_table(["Supply", "Edge", "Layer", "Pins", "Width, um", "Centers, um", "Pitch, um"], supply_rows), ""]
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(text))
    print(f"pin-table: {len(rows)} rows written to {arguments.out}")
    if arguments.bits:
        with open(arguments.bits, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["name", "direction", "edge", "layer", "x_um", "y_um"])
            for pin in sorted(signals, key=lambda pin: (EDGE_ORDER.index(pin["edge"]), pin["name"])):
                writer.writerow([pin["name"], pin["direction"], pin["edge"], pin["layer"], f"{pin['x']:.3f}",
                                 f"{pin['y']:.3f}"])
        print(f"pin-table: {len(signals)} pins written to {arguments.bits}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
