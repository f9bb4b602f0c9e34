#!/usr/bin/env python3
"""Stand-alone hand-off constraints"""

import argparse
import os
import re
import sys

CONTROL_WORDS = {"if", "foreach", "set", "source", "unset", "proc"}
LEFT_OUT = ["set_driving_cell", "set_load", "set_timing_derate"]
INNER_COMMAND = re.compile(r"(?:^|[{;])\s*((?:create|set)_\w+)", re.M)


def read_record(path):
    calls = []
    references = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "call" and len(fields) == 4:
                calls.append({"file": fields[1], "line": int(fields[2]), "text": fields[3], "used": False})
            elif fields[0] == "reference" and len(fields) == 6:
                clock, pin, corner, mean, at = fields[1:]
                references.setdefault(clock, {"pin": pin, "corners": {}})["corners"][corner] = (float(mean), float(at))
            else:
                raise ValueError(f"{path}:{number}: can't read '{line.strip()}'")
    if not calls:
        raise ValueError(f"{path} holds no constraint call")
    return calls, references


def complete(text):
    """True where braces, brackets and quotes of a Tcl command are closed"""
    depth = 0
    quoted = False
    at = 0
    while at < len(text):
        char = text[at]
        if char == "\\":
            at += 2
            continue
        if char == '"' and depth == 0:
            quoted = not quoted
        elif char in "{[" and not quoted:
            depth += 1
        elif char in "}]" and not quoted:
            depth -= 1
        at += 1
    return depth == 0 and not quoted and not text.rstrip().endswith("\\")


def items(path):
    """Blank lines, comments and whole commands of a Tcl file, each with its first and last line"""
    lines = open(path).read().split("\n")
    number = 0
    while number < len(lines):
        line = lines[number]
        if not line.strip():
            yield "blank", number + 1, number + 1, line
            number += 1
        elif line.lstrip().startswith("#"):
            yield "comment", number + 1, number + 1, line.strip()
            number += 1
        else:
            first = number
            text = line
            while not complete(text) and number + 1 < len(lines):
                number += 1
                text += "\n" + lines[number]
            if not complete(text):
                raise ValueError(f"{path}:{first + 1}: command does not end")
            yield "command", first + 1, number + 1, text
            number += 1


class Renderer:
    def __init__(self, calls, root, left_out):
        self.calls = calls
        self.root = root
        self.left_out = set(left_out)
        self.paragraphs = []

    def calls_in(self, path, first, last):
        found = []
        commands = set()
        for call in self.calls:
            if call["file"] == path and first <= call["line"] <= last and not call["used"]:
                call["used"] = True
                commands.add(call["text"].split()[0])
                if call["text"].split()[0] not in self.left_out:
                    found.append(call["text"])
        return found, commands

    def render(self, path, inlined):
        path = os.path.normpath(os.path.join(self.root, path))
        comments, kept, lines = [], [], []
        title = inlined
        commanded = False

        def close():
            if lines:
                self.paragraphs.append(kept + lines)
            return [], [], []

        for kind, first, last, text in items(path):
            if kind == "blank":
                if comments and not lines and not commanded and not title:
                    self.paragraphs.append(comments)
                comments, kept, lines = close()
                title = commanded = False
            elif kind == "comment":
                if lines:
                    comments, kept, lines = close()
                comments.append(text)
            elif text.split()[0] == "source":
                comments, kept, lines = close()
                target = text.split()[1]
                if not os.path.isabs(target):
                    self.render(target, True)
            else:
                commanded = True
                command = text.split()[0]
                found, recorded = self.calls_in(path, first, last)
                if not found and command not in CONTROL_WORDS and command not in self.left_out:
                    raise ValueError(f"{path}:{first}: '{command}' left no constraint in the record")

                # Fail where a loop or branch holds a constraint command that left no call, which a
                # command missing from the writer's wrappers would do
                if command in CONTROL_WORDS:
                    inner = set(INNER_COMMAND.findall(text)) - recorded
                    if inner:
                        raise ValueError(f"{path}:{first}: '{command}' left no call of {' '.join(sorted(inner))} "
                                         "in the record")
                if found and not lines:
                    kept, comments = comments, []
                lines += found
        close()

    def unused(self):
        return [call for call in self.calls if not call["used"]]


def header(references, corners):
    text = [
        "# Port budgets count from the clock arrival at one register of the port's clock (-reference_pin), so",
        "# that a timer that reads this file with the block's netlist and parasitics takes the arrival of the",
        "# corner that it times. Each reference register is the one nearest its clock's mean arrival at every",
        "# corner. The mean arrival over the clock's registers and the reference register's own, in ns, with",
        "# the drivers and derates of the block's sign-off:",
        "#",
        "#   " + "clock".ljust(10) + "".join(corner.ljust(19) for corner in corners) + "reference pin",
    ]
    for clock in sorted(references):
        reference = references[clock]
        cells = []
        for corner in corners:
            mean, at = reference["corners"][corner]
            cells.append(f"{mean:.4f} {at:.4f}".ljust(19))
        text.append("#   " + clock.ljust(10) + "".join(cells) + reference["pin"])
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="calls written by handoff_sdc.tcl")
    parser.add_argument("--sdc", required=True, help="the mode's constraint file")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the calls and the reference registers
    print(f"handoff_sdc: {args.sdc} from {args.record}")
    try:
        calls, references = read_record(args.record)
    except (OSError, ValueError) as error:
        print(f"handoff_sdc: FAIL {error}")
        return 1
    for clock, reference in references.items():
        missing = [corner for corner in args.corners if corner not in reference["corners"]]
        if missing:
            print(f"handoff_sdc: FAIL no arrival of {clock} at {' '.join(missing)}")
            return 1

    # Walk the mode's files with their comments, replacing each command by the calls it made
    renderer = Renderer(calls, os.getcwd(), LEFT_OUT)
    try:
        renderer.render(args.sdc, False)
    except (OSError, ValueError) as error:
        print(f"handoff_sdc: FAIL {error}")
        return 1
    unused = renderer.unused()
    if unused:
        for call in unused[:5]:
            print(f"handoff_sdc: FAIL {call['file']}:{call['line']} is in no file of the mode: {call['text']}")
        return 1

    # Put the title first, then the reference arrivals, then the constraints
    paragraphs = renderer.paragraphs
    title = paragraphs.pop(0) if paragraphs and all(line.startswith("#") for line in paragraphs[0]) else []
    if references:
        paragraphs.insert(0, header(references, args.corners))
    paragraphs.insert(1 if references else 0, [
        "# Port drivers and loads and the 5% on-chip variation are not set here. The timer of the chip sets",
        "# them for its own drivers, wires and derates.",
    ])
    text = "\n\n".join("\n".join(paragraph) for paragraph in [title] + paragraphs if paragraph) + "\n"
    for word in ("source ", "$::", "if {", "foreach "):
        if any(line.startswith(word) for line in text.split("\n")):
            print(f"handoff_sdc: FAIL the output still holds '{word.strip()}'")
            return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    commands = sum(1 for line in text.split("\n") if line and not line.startswith("#"))
    print(f"handoff_sdc: {commands} commands written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
