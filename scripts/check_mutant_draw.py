#!/usr/bin/env python3
# Mutant draw against its bars

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Hold one mutant draw of sign-off to its bars.")
    parser.add_argument("report", type=pathlib.Path, help="report.json of a sign-off run with --only mutants")
    parser.add_argument("--draw", required=True, help="name of the draw, for the messages")
    parser.add_argument("--seconds", type=float, help="wall time of the run, printed with the counts")
    parser.add_argument("--pending", type=pathlib.Path, help="open items, where a row KEY lists a known miss")
    parser.add_argument("--key", help="row of the open items that lists this draw")
    args = parser.parse_args()

    # a listed miss stays open, and a row under which nothing fails must go
    listed = None
    if args.pending and args.key and args.pending.is_file():
        for line in args.pending.read_text().splitlines():
            if line.split(maxsplit=1)[:1] == [args.key]:
                listed = line

    # read the report
    if not args.report.is_file():
        print(f"mutant-draws: draw {args.draw}: FAIL, {args.report} not found")
        return 1
    try:
        report = json.loads(args.report.read_text())
        check = report["checks"]["mutants"]
        items = {item["name"]: item for item in check["items"]}
    except (ValueError, KeyError, TypeError) as error:
        print(f"mutant-draws: draw {args.draw}: FAIL, no mutant check in {args.report} ({error})")
        return 1

    # both bars must be judged and passed
    failed = False
    for name in ("all", "control"):
        item = items.get(name)
        if item is None:
            print(f"mutant-draws: draw {args.draw}: FAIL, no '{name}' item in {args.report}")
            failed = True
            continue
        verdict = "passed" if item.get("status") == "pass" else "FAIL"
        print(f"mutant-draws: draw {args.draw}, {name}: {verdict}, {item.get('text', '')}")
        failed = failed or item.get("status") != "pass"
    if check.get("status") != "pass":
        failed = True
    for note in check.get("notes", []):
        print(f"mutant-draws: draw {args.draw}: {note}")
    if args.seconds is not None:
        print(f"mutant-draws: draw {args.draw} took {args.seconds:.0f} s")
    if failed and listed:
        print(f"mutant-draws: draw {args.draw}: OPEN, listed in {args.pending}: {listed}")
        return 0
    if not failed and listed:
        print(f"mutant-draws: draw {args.draw}: FAIL, the draw passes, so the row {args.key} in {args.pending} must go")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
