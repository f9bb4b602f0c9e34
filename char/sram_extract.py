#!/usr/bin/env python3
"""SRAM macro layout extraction"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

MAGIC_SCRIPT = """crashbackups stop
if {{[catch {{
drc off
gds read "{gds}"
if {{[cellname list exists "{cell}"] eq 0}} {{ error {{the cell was not read}} }}
load "{cell}"
select top cell
expand
puts "UNIT [cif scale out]"
extract do local
ext2spice lvs
ext2spice hierarchy off
ext2spice subcircuit top on
ext2spice cthresh 0
extract no resistance
extract do aliases
extract all
ext2spice -o "{spice}"
}} problem]}} {{ puts "Error: $problem" }} else {{ puts "\\nSCRIPT FINISHED" }}
quit -noprompt
"""


def flatten(source, target, cell):
    """Write the layout flat, with the top cell's labels alone.

    Subcells repeat label names such as Q and vdd on nets that are not joined, and the flat extraction
    would merge nets of the same name, so their labels are dropped before the hierarchy is flattened."""
    layout = db.Layout()
    layout.read(str(source))
    top = layout.cell(cell)
    if top is None:
        raise RuntimeError(f"{source}: no cell {cell}")
    for child in layout.each_cell():
        if child.cell_index() == top.cell_index():
            continue
        for layer in layout.layer_indexes():
            texts = [shape for shape in child.shapes(layer).each() if shape.is_text()]
            for shape in texts:
                child.shapes(layer).erase(shape)
    top.flatten(-1, True)
    labels = sorted({shape.text_string for layer in layout.layer_indexes()
                     for shape in top.shapes(layer).each() if shape.is_text()})
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(str(target), options)
    return labels


def schematic_ports(path, cell):
    """Return the port list of the macro in the kit's SPICE netlist."""
    text = re.sub(r"\n\+", " ", Path(path).read_text())
    for line in text.splitlines():
        words = line.split()
        if len(words) > 2 and words[0].lower() == ".subckt" and words[1] == cell:
            return words[2:]
    raise RuntimeError(f"{path}: no subcircuit {cell}")


def write_netlist(raw, target, cell, ports):
    """Write Magic's flat netlist as the macro's subcircuit, ports in the schematic's order.

    The substrate node is the ground port, as the macro's substrate taps tie it there."""
    text = re.sub(r"\n\+", " ", Path(raw).read_text())
    ground = ports[-1]
    body = []
    nets = set()
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("*") or words[0].lower() in (".subckt", ".ends", ".end"):
            continue
        line = re.sub(r"(?<=\s)VSUBS(?=\s|$)", ground, line)
        words = line.split()
        if words[0][0] in "Xx":
            nets.update(words[1:5])
        elif words[0][0] in "Cc":
            nets.update(words[1:3])
        body.append(line.split(" $ ")[0].rstrip())
    missing = [port for port in ports if port not in nets]
    if missing:
        raise RuntimeError(f"{raw}: ports with no net: {', '.join(missing[:8])}")
    header = [f"* {cell} extracted from the kit's layout with capacitance only", f".subckt {cell} {' '.join(ports)}"]
    Path(target).write_text("\n".join(header + body + [f".ends {cell}", ""]))
    devices = sum(1 for line in body if line[0] in "Xx")
    capacitors = sum(1 for line in body if line[0] in "Cc")
    return devices, capacitors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--cell", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = Path(args.pdk_root) / "sky130A/libs.ref/sky130_sram_macros"
    work = Path(args.work).resolve() / args.cell
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Flatten the layout
    flat = work / "flat.gds"
    labels = flatten(kit / "gds" / f"{args.cell}.gds", flat, args.cell)
    ports = schematic_ports(kit / "spice" / f"{args.cell}.spice", args.cell)
    unlabelled = [port for port in ports if port not in labels]
    if unlabelled:
        sys.exit(f"sram_extract: ports without a label in the layout: {', '.join(unlabelled)}")
    print(f"{args.cell}: flattened with {len(labels)} top-level labels in {time.time() - start:.0f} s", flush=True)

    # Extract with capacitance only
    script = work / "extract.tcl"
    raw = work / "flat.spice"
    script.write_text(MAGIC_SCRIPT.format(gds=flat, cell=args.cell, spice=raw))
    rcfile = Path(args.pdk_root) / "sky130A/libs.tech/magic/sky130A.magicrc"
    with open(work / "magic.log", "w") as log:
        result = subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile", str(rcfile), str(script)], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT, env=dict(os.environ, PDK_ROOT=args.pdk_root))
    output = (work / "magic.log").read_text(errors="replace")
    if result.returncode != 0 or "SCRIPT FINISHED" not in output or not raw.is_file():
        sys.exit(f"sram_extract: Magic failed on {args.cell}, see {work / 'magic.log'}")

    # Name the ports as the schematic does
    devices, capacitors = write_netlist(raw, args.out, args.cell, ports)
    print(f"{args.cell}: {devices} devices and {capacitors} capacitors in {args.out}, "
          f"{time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
