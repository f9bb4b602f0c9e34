#!/usr/bin/env python3
"""Kit SRAM netlist with the bit cells' devices as the layout draws them"""

import argparse
from pathlib import Path

CELLS = ("sky130_fd_bd_sram__openram_dp_cell", "sky130_fd_bd_sram__openram_dp_cell_replica",
         "sky130_fd_bd_sram__openram_dp_cell_dummy")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the kit's SPICE netlist of the macro")
    parser.add_argument("out", help="run-time copy")
    args = parser.parse_args()

    # Drop the drain-only NMOS pair of each bit cell. The kit's netlist lists it beside the tap under
    # the poly on the same bit lines, while the layout draws one device there, so the extraction of the
    # layout can't match the netlist as shipped.
    lines = Path(args.source).read_text().splitlines()
    kept = []
    cell = None
    dropping = False
    dropped = {}
    for line in lines:
        words = line.split()
        if words and words[0].lower() == ".subckt":
            cell = words[1] if words[1] in CELLS else None
        elif words and words[0].lower() == ".ends":
            cell = None
        if cell and line.strip().lower() == "* drainonly nmos":
            dropping = True
            kept.append(line)
            continue
        if dropping:
            if not line.strip():
                dropping = False
            elif words[0][0] in "Xx" and "l=0.08" in line.lower():
                dropped[cell] = dropped.get(cell, 0) + 1
                continue
            else:
                raise SystemExit(f"sram_schematic: unexpected line in {cell}: {line}")
        kept.append(line)
    missing = [name for name in CELLS if dropped.get(name) != 2]
    if missing:
        raise SystemExit(f"sram_schematic: {', '.join(missing)} did not lose exactly two devices")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(kept) + "\n")
    print(f"sram_schematic: {Path(args.source).name}: dropped 2 devices in each of {len(CELLS)} bit cells")


if __name__ == "__main__":
    main()
