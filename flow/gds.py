#!/usr/bin/env python3
"""GDS layer map and pin shapes"""

import argparse
import re
import sys

# the kit's metal fill layers, which the platform's layer map leaves out
FILL_LAYERS = {"met1": "36/28", "met2": "41/28", "met3": "34/28", "met4": "51/28", "met5": "59/28"}

# the kit's pin and drawing datatypes on each metal
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def write_layer_map(source, target):
    """Copy the platform's technology file with the fill layers added to each layer map that has entries."""
    text = open(source).read()
    entries = "".join(f";'{metal}.FILL : {layer}'" for metal, layer in FILL_LAYERS.items())
    text, count = re.subn(r"(layer_map\('[^)]*)\)</layer-map>", lambda match: match.group(1) + entries + ")</layer-map>",
                          text, flags=re.S)
    if count == 0:
        sys.exit(f"FAIL: no layer map found in {source}")
    open(target, "w").write(text)
    print(f"Added {len(FILL_LAYERS)} fill layers to the layer map in {target}")


def copy_pins(source, target):
    """Draw every top-level pin shape on its metal's drawing layer too, so that wires reach it."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    copied = 0
    for metal, layer in METAL_LAYERS.items():
        pins = layout.find_layer(layer, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        for shape in top.shapes(pins).each():
            top.shapes(drawing).insert(shape)
            copied += 1
        print(f"{metal}: {top.shapes(pins).size()} pin shapes")
    if copied == 0:
        sys.exit(f"FAIL: no pin shapes in {source}")
    # Write no dates, so that a rebuild of the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"Copied {copied} pin shapes to the drawing layers in {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["layer-map", "pins"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if args.step == "layer-map":
        write_layer_map(args.source, args.target)
    else:
        copy_pins(args.source, args.target)


if __name__ == "__main__":
    main()
