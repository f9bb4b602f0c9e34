#!/usr/bin/env python3
"""Group delay and output rate of the workload run."""

import argparse
import re
import sys

# figure name, limit, sense (the figure must not exceed, or must reach, the limit), unit
TARGETS = [
    ("group_delay_samples", 384.0, "at most", "sample periods"),
    ("output_msps", 10.2, "at least", "MSa/s"),
]


def read_figures(path):
    figures = {}
    verdicts = []
    with open(path, errors="replace") as log:
        for line in log:
            match = re.match(r"\s*FIGURE\s+(\S+)\s+(\S+)", line)
            if match:
                figures[match.group(1)] = match.group(2)
            if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                verdicts.append(line.strip())
    return figures, verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the testbench's workload run")
    args = parser.parse_args()

    try:
        figures, verdicts = read_figures(args.log)
    except OSError as error:
        print(f"group delay: cannot read the workload log: {error}")
        return 1
    print(f"group delay: reading {args.log}")

    # A figure from a failed run is not used.
    failures = 0
    if not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
        print("group delay: the workload run did not end in BENCH PASS")
        failures += 1

    print(f"{'Figure':<22}{'Measured':>12}  {'Target':<30}Result")
    for name, limit, sense, unit in TARGETS:
        text = figures.get(name)
        if text is None:
            print(f"{name:<22}{'missing':>12}  {sense + ' ' + str(limit) + ' ' + unit:<30}FAIL")
            failures += 1
            continue
        try:
            value = float(text)
        except ValueError:
            print(f"{name:<22}{text:>12}  {sense + ' ' + str(limit) + ' ' + unit:<30}FAIL (not a number)")
            failures += 1
            continue
        met = value <= limit if sense == "at most" else value >= limit
        print(f"{name:<22}{value:>12.4f}  {sense + ' ' + str(limit) + ' ' + unit:<30}{'pass' if met else 'FAIL'}")
        if not met:
            failures += 1

    print(f"group delay: {'passed' if failures == 0 else 'FAILED'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
