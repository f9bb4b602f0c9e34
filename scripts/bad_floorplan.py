#!/usr/bin/env python3
"""Copy of a placed DEF with one floorplan fault, for the floorplan check's demonstration"""

import argparse
import re
import sys


def component_line(lines, name):
    """Index of the COMPONENTS line that places an instance, matched without DEF escapes"""
    for index, line in enumerate(lines):
        match = re.match(r"\s*-\s+(\S+)\s+\S+", line)
        if match and match.group(1).replace("\\", "") == name and re.search(r"\+\s+(PLACED|FIRM|FIXED)", line):
            return index
    sys.exit(f"bad_floorplan: no placed instance {name}")


def move(line, dx, dy):
    def shifted(match):
        return f"{match.group(1)} ( {int(match.group(2)) + dx} {int(match.group(3)) + dy} )"
    return re.sub(r"(\+\s+(?:PLACED|FIRM|FIXED))\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", shifted, line, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--fault", required=True, choices=["missing", "orientation", "halo", "cell", "band", "load"])
    parser.add_argument("--macro", required=True, help="instance of the macro that the fault concerns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    lines = text.split("\n")
    index = component_line(lines, arguments.macro)

    # Apply the fault to the macro or to a cell beside it
    if arguments.fault == "missing":
        escaped = lines[index].split()[1]
        text = text.replace(escaped + " ", escaped + "_renamed ")
        lines = text.split("\n")
    elif arguments.fault == "orientation":
        lines[index] = re.sub(r"\)\s+N\s*;", ") FS ;", lines[index]) if re.search(r"\)\s+N\s*;", lines[index]) \
            else re.sub(r"\)\s+FS\s*;", ") N ;", lines[index])
    elif arguments.fault == "halo":
        lines[index] = move(lines[index], 0, units)
    elif arguments.fault == "band":
        lines[index] = move(lines[index], 0, -30 * units)
    else:
        # Find the cells on the macro's dout1[0] net, or on its write clock buffer
        macro = arguments.macro
        nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M).group(1).split(";")
        loads = []
        for statement in nets:
            terms = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)",
                                                                              statement.split(" + ")[0])]
            if (macro, "dout1[0]") in terms:
                loads = [inst for inst, pin in terms if inst != macro and inst != "PIN"]
        if not loads:
            sys.exit(f"bad_floorplan: no load found on {macro}/dout1[0]")
        cell = component_line(lines, loads[0])
        if arguments.fault == "load":
            lines[cell] = move(lines[cell], -30 * units, 0)
        else:
            macro_y = int(re.search(r"\(\s*-?\d+\s+(-?\d+)\s*\)", lines[index]).group(1))
            cell_y = int(re.search(r"\(\s*-?\d+\s+(-?\d+)\s*\)", lines[cell]).group(1))
            lines[cell] = move(lines[cell], 0, -2 * units if cell_y > macro_y else 2 * units)
        print(f"bad_floorplan: moved {loads[0]}")

    open(arguments.out, "w").write("\n".join(lines))
    print(f"bad_floorplan: {arguments.fault} fault on {arguments.macro} written to {arguments.out}")


if __name__ == "__main__":
    main()
