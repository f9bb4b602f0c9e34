#!/usr/bin/env python3
"""SRAM view check demonstration"""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def scale_numbers(text, factor, first_only=False):
    """Scale every number of a quoted table row, or only the first of each row."""
    def row(match):
        numbers = match.group(1).split(", ")
        count = 1 if first_only else len(numbers)
        numbers = [f"{float(value) * factor:.4f}" if index < count else value for index, value in enumerate(numbers)]
        return '"' + ", ".join(numbers) + '"'
    return re.sub(r'"([^"]*)"', row, text)


def table_span(text, pin, table):
    start = text.index(f"{table}(CELL_TABLE)", text.index(f"pin({pin}){{"))
    return start, text.index(");", start)


def raise_table(text):
    start, end = table_span(text, "dout1[0]", "cell_rise")
    return text[:start] + scale_numbers(text[start:end], 1.2) + text[end:]


def raise_zero_load(text):
    start, end = table_span(text, "dout1[0]", "cell_rise")
    return text[:start] + scale_numbers(text[start:end], 1.2, first_only=True) + text[end:]


def lower_limit(text):
    start = text.index("max_transition", text.index("pin(dout1[0]){"))
    end = text.index(";", start)
    value = float(text[start:end].split(":")[1])
    return text[:start] + f"max_transition : {value * 0.9:.4f}" + text[end:]


def clock_limit_line(text, clock):
    pin = text.index(f"pin({clock}){{")
    start = text.index("max_transition", pin)
    if start > text.index("internal_power", pin):
        raise RuntimeError(f"{clock} states no max_transition")
    return text.rindex("\n", 0, start) + 1, text.index("\n", start) + 1


def drop_clock_limit(text):
    start, end = clock_limit_line(text, "clk0")
    return text[:start] + text[end:]


def wrong_clock_limit(text):
    start, end = clock_limit_line(text, "clk1")
    return text[:start] + "        max_transition : 0.7500;\n" + text[end:]


def drop_zero_load(text):
    """Drop the first load of the output grid and of every output table, as the views had it before."""
    template = text.index("lu_table_template(CELL_TABLE)")
    start = text.index("index_2(", template)
    end = text.index(");", start)
    if '"0.0000, ' not in text[start:end]:
        raise RuntimeError("the output grid has no zero-load point")
    text = text[:start] + text[start:end].replace('"0.0000, ', '"') + text[end:]
    text = re.sub(r"min_capacitance : 0\.0000;", "min_capacitance : 0.0010;", text)
    pieces = re.split(r"((?:cell_rise|cell_fall|rise_transition|fall_transition)\(CELL_TABLE\) \{.*?\);)", text,
                      flags=re.S)
    return "".join(re.sub(r'"[^"]*"', lambda row: '"' + row.group(0)[1:].split(", ", 1)[1], piece) if index % 2
                   else piece for index, piece in enumerate(pieces))


# Case, change, the failure that must appear, and the failures allowed beside it
CASES = [
    ("table", raise_table, r"dout1\[0\] read delay", None),
    ("limit", lower_limit, r"dout1\[0\] max_transition", None),
    ("zero_load", raise_zero_load, r"dout1\[0\] read delay at [\d.]+ ns, 0\.0 fF", None),
    ("no_zero_load", drop_zero_load, r"output tables start at 1 fF",
     r", 0\.0 fF:|dout\d\[\d+\] max_transition"),
    ("clock_missing", drop_clock_limit, r"clk0 max_transition None", None),
    ("clock_wrong", wrong_clock_limit, r"clk1 max_transition 0\.75", None),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check command, after --")
    args = parser.parse_args()
    command = args.check[1:] if args.check[:1] == ["--"] else args.check
    view = Path(args.view)
    original = view.read_text()
    problems = []
    for name, change, needed, allowed in CASES:
        folder = Path(args.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / view.name
        try:
            text = change(original)
        except (ValueError, RuntimeError) as error:
            problems.append(f"{name}: the view cannot be changed ({error})")
            continue
        if text == original:
            problems.append(f"{name}: the change left the view as it was")
            continue
        copy.write_text(text)

        # Run the check on the changed copy
        print(f"sram-views-own-check-demo: checking {copy}", flush=True)
        log = folder / "check.log"
        with open(log, "w") as handle:
            result = subprocess.run(command + ["--views", str(copy)], stdout=handle, stderr=subprocess.STDOUT)
        failures = [line for line in log.read_text().splitlines() if line.startswith("FAIL ")]
        matching = [line for line in failures if re.search(needed, line)]
        others = [line for line in failures if not re.search(needed, line)
                  and not (allowed and re.search(allowed, line))]
        for line in matching[:2]:
            print(f"  {line}")
        if result.returncode == 0:
            problems.append(f"{name}: the check passed the changed view")
        elif not matching:
            problems.append(f"{name}: no failure matches '{needed}', see {log}")
        elif others:
            problems.append(f"{name}: {len(others)} failures for another reason, first '{others[0]}'")
        else:
            print(f"  {name}: refused, {len(failures)} failures, {len(matching)} for the change", flush=True)
    for line in problems:
        print(f"sram-views-own-check-demo: {line}")
    if problems:
        sys.exit(1)
    print(f"sram-views-own-check-demo: the check refused all {len(CASES)} changed views, each for its change")


if __name__ == "__main__":
    main()
