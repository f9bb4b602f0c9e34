#!/usr/bin/env python3
"""Run-time copies of the SRAM macro views"""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]

# gate area given to every macro input, so that the router's antenna repair sees the long nets into the macros
ANTENNA_GATE_AREA = 0.06


def liberty_copy(text):
    """Drop the 0.04 ns max_transition of the address and mask pins, which no cell of the kit meets."""
    lines = text.split("\n")
    kept, removed = [], 0
    for line in lines:
        if re.fullmatch(r"\s*max_transition\s*:\s*0\.04\s*;\s*", line):
            removed += 1
            continue
        kept.append(line)
    return "\n".join(kept), removed


def lef_copy(text):
    """Add an antenna gate area to each input pin, which the kit's LEF leaves out."""
    out, added = [], 0
    for line in text.split("\n"):
        out.append(line)
        match = re.fullmatch(r"(\s*)DIRECTION\s+INPUT\s*;\s*", line)
        if match:
            out.append(f"{match[1]}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;")
            added += 1
    return "\n".join(out), added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/synth/kit", help="folder for the copies")
    args = parser.parse_args()

    # locate the kit
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A")
    macros = pdk / "libs.ref" / "sky130_sram_macros"
    if not macros.is_dir():
        sys.exit(f"kit_views: no SRAM macros in {macros}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # write one Liberty and one LEF copy per macro
    for name in MACROS:
        lib_text, removed = liberty_copy((macros / "lib" / f"{name}_TT_1p8V_25C.lib").read_text())
        if removed == 0:
            sys.exit(f"kit_views: {name}: no 0.04 ns pin limit found, the kit view has changed")
        (out / f"{name}_TT_1p8V_25C.lib").write_text(lib_text)
        lef_text, added = lef_copy((macros / "lef" / f"{name}.lef").read_text())
        if added == 0:
            sys.exit(f"kit_views: {name}: no input pin found in the LEF")
        (out / f"{name}.lef").write_text(lef_text)
        print(f"kit_views: {name}: {removed} pin limits dropped, {added} input pins with antenna area")

    print(f"kit_views: copies in {out}")


if __name__ == "__main__":
    main()
