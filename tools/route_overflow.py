#!/usr/bin/env python3
"""Global route overflow after the last repair"""

import argparse
import re
import sys

# laypnr ends an incremental route with GRT-9010 where every edge over the adjusted capacity has free
# tracks, with its message of edges that have more wires than free tracks where some have none, and with
# nothing or GRT-1279 where no overflow is left. A quiet route counts as none only when the log runs on
# to the stage's next step and report, and any line between that it does not know fails.
ROUTE = re.compile(r"^global_route -end_incremental\b")
NEXT_STEP = "Estimate parasitics..."
STAGE_END = re.compile(r"^Report metrics stage 5, global route")
ADJUSTED = re.compile(r"^\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; "
                      r"all have free tracks\.$")
HARD = re.compile(r"Incremental routing left (\d+) tracks of overflow above the least that the routes held; "
                  r"(\d+) gcell edges have more wires than free tracks")
NONE_LEFT = re.compile(r"^\[WARNING GRT-1279\] This global route stored no congestion markers\.")
KNOWN = [
    re.compile(r"^\[INFO GRT-0752\] Incremental routing of \d+ nets left an overflow of \d+\. "),
    re.compile(r"^wrote \S+congestion\S*\.rpt sha256=[0-9a-f]+ generated-by: laypnr "),
    re.compile(r"^\[INFO LPN-0001\] global_route: wall "),
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="the global route stage's log (5_1_grt.log)")
    args = parser.parse_args()
    print(f"route_overflow: reading {args.log}", file=sys.stderr)
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")

    starts = [index for index, line in enumerate(lines) if ROUTE.match(line)]
    if not starts:
        fail(f"no incremental global route in {args.log}")
    start = starts[-1]
    try:
        end = lines.index(NEXT_STEP, start)
    except ValueError:
        fail(f"{args.log} ends before the step after its last global route")
    if not any(STAGE_END.match(line) for line in lines[end:]):
        fail(f"{args.log} ends before the stage's report")

    tracks = edges = hard = 0
    readings = 0
    for line in lines[start + 1:end]:
        match = ADJUSTED.match(line)
        if match:
            edges, tracks = int(match.group(1)), int(match.group(2))
            readings += 1
            continue
        match = HARD.search(line)
        if match:
            tracks, hard = int(match.group(1)), int(match.group(2))
            edges = max(edges, hard)
            readings += 1
            continue
        if NONE_LEFT.match(line) or any(pattern.match(line) for pattern in KNOWN):
            continue
        fail(f"unparsed line after the last global route: {line}")
    if readings > 1:
        fail("more than one overflow reading after the last global route")
    print(f"tracks {tracks} edges {edges} hard {hard}")


if __name__ == "__main__":
    main()
