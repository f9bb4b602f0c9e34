#!/usr/bin/env python3
"""Congestion map from global-route guides"""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

LAYERS = ["met1", "met2", "met3", "met4"]


def read_pitches(tech_lef):
    """Track pitch and direction of each routing layer, in microns."""
    pitches = {}
    layer = None
    for line in open(tech_lef):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*PITCH\s+([\d.]+)", line)
        if match and layer in LAYERS:
            pitches.setdefault(layer, {})["pitch"] = float(match.group(1))
        match = re.match(r"\s*DIRECTION\s+(\w+)", line)
        if match and layer in LAYERS:
            pitches.setdefault(layer, {})["direction"] = match.group(1)
    missing = [name for name in LAYERS if "pitch" not in pitches.get(name, {})]
    if missing:
        sys.exit(f"FAIL: no pitch for {missing} in {tech_lef}")
    return pitches


def read_adjustments(script):
    """Layer adjustments that the global-route script sets."""
    adjustments = dict(re.findall(r"set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)", open(script).read()))
    missing = [name for name in LAYERS if name not in adjustments]
    if missing:
        sys.exit(f"FAIL: no adjustment for {missing} in {script}")
    return {name: float(value) for name, value in adjustments.items()}


def read_def(def_file):
    """Die box and the macros' boxes, in database units, with the units per micron."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    for name, master, x, y in re.findall(r"- (\S+) (sky130_sram\S+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", text):
        macros.append((master, int(x), int(y)))
    return units, die, macros


def read_guides(guide_file):
    """Yield (net, x0, y0, x1, y1, layer) for every guide box."""
    count = 0
    net = None
    for line in open(guide_file):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5 and fields[4] in LAYERS:
            count += 1
            yield net, int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]
    if count == 0:
        sys.exit(f"FAIL: no guide boxes on {LAYERS} in {guide_file}")


def color(ratio):
    """Blue through green and yellow to red as the use of a gcell rises to its capacity."""
    stops = [(0.0, (20, 30, 90)), (0.5, (40, 160, 70)), (0.8, (240, 220, 40)), (1.0, (230, 40, 30))]
    ratio = np.clip(ratio, 0.0, 1.0)
    result = np.zeros(ratio.shape + (3,), dtype=np.float64)
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        mask = (ratio >= low) & (ratio <= high)
        weight = ((ratio - low) / (high - low))[mask][:, None]
        result[mask] = np.array(low_color) * (1 - weight) + np.array(high_color) * weight
    return result.astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--route-script", required=True, help="script that sets the layer adjustments")
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--scale", type=int, default=3, help="pixels per gcell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pitches = read_pitches(args.tech_lef)
    adjustments = read_adjustments(args.route_script)
    units, die, macros = read_def(args.def_file)
    sizes = {}
    for lef in args.macro_lefs:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S):
            sizes[name] = (float(width) * units, float(height) * units)

    # Take the gcell size from the guide boxes
    print(f"Reading guides from {args.guides}")
    boxes = list(read_guides(args.guides))
    gcell = min(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1, _ in boxes[:1000])
    columns = (die[2] - die[0]) // gcell + 1
    rows = (die[3] - die[1]) // gcell + 1
    print(f"{len(boxes)} guide boxes, gcells of {gcell / units:.2f} um, {columns} by {rows}")

    # Count a track for each net that runs along a layer's direction through a gcell, once per net.
    # Boxes of a single gcell are pin access and vias, which take no track across a gcell edge.
    demand = {name: np.zeros((rows, columns)) for name in LAYERS}
    used = set()
    for net, x0, y0, x1, y1, layer in boxes:
        column0, column1 = (x0 - die[0]) // gcell, (x1 - die[0]) // gcell
        row0, row1 = (y0 - die[1]) // gcell, (y1 - die[1]) // gcell
        along = column1 - column0 if pitches[layer]["direction"] == "HORIZONTAL" else row1 - row0
        if along < 2:
            continue
        for row in range(row0, row1):
            for column in range(column0, column1):
                if (net, layer, row, column) not in used:
                    used.add((net, layer, row, column))
                    demand[layer][row, column] += 1

    # Divide by the tracks that the adjustments leave, and keep the fullest layer of each gcell
    ratio = np.zeros((rows, columns))
    for layer in LAYERS:
        capacity = gcell / units / pitches[layer]["pitch"] * (1 - adjustments[layer])
        ratio = np.maximum(ratio, demand[layer] / capacity)
    print(f"Fullest gcell at {ratio.max():.2f} of its adjusted tracks by this count, {np.count_nonzero(ratio > 1.0)} gcells above 1")

    pixels = color(ratio)
    for master, x, y in macros:
        if master not in sizes:
            sys.exit(f"FAIL: no size for {master}")
        width, height = sizes[master]
        column0, row0 = int((x - die[0]) / gcell), int((y - die[1]) / gcell)
        column1, row1 = int((x + width - die[0]) / gcell), int((y + height - die[1]) / gcell)
        shade = pixels[row0:row1, column0:column1].astype(np.float64) * 0.35 + 90
        pixels[row0:row1, column0:column1] = shade.astype(np.uint8)
    pixels = np.repeat(np.repeat(pixels[::-1], args.scale, axis=0), args.scale, axis=1)
    write_png(args.out, pixels)
    print(f"Wrote {args.out}")


if __name__ == "__main__":
    main()
