#!/usr/bin/env python3
"""Verdict of a Poppy run with SDF"""

import argparse
import re
import sys

SDF_LINE = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<mtm>\w+), scope (?P<scope>\S+)\): "
    r"cells (?P<cells>\d+)/(?P<cells_total>\d+) matched \((?P<missing>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopath>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\);"
    r".*skipped constructs (?P<skipped>\d+); parse errors (?P<errors>\d+)"
)
TCHK_LINE = re.compile(r"^\[tchk\] timing checks \(([^)]*)\): (\d+) violation\(s\)")
RESET_LINE = re.compile(r"^reset_log: (\w+) asserted at (\d+) ps$")
EXPECTED_LINE = re.compile(r"^expected_violation: (\w+) at (\d+) ps$")
EXPECTED_CHECKS = {"hold": ("$setup", "$hold", "$setuphold"), "width": ("$width",)}
REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def fail(message):
    print(f"sdf-verdict: FAIL, {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True, help="the simulator's timing-check report")
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit code")
    parser.add_argument("--reset-window-ps", type=int, default=0, help="0: the bench logs no resets")
    parser.add_argument("--first-stage", help="regular expression of synchronizer first stages")
    parser.add_argument("--shown", type=int, default=10)
    args = parser.parse_args()

    try:
        log = open(args.log, errors="replace").read().splitlines()
    except OSError as error:
        return fail(f"no log: {error}")
    failures = 0

    # bench verdict
    if args.status == 124:
        failures += fail("the run was stopped at its time limit")
    elif args.status != 0:
        failures += fail(f"the simulator exited with {args.status}")
    if "BENCH PASS" not in log:
        failures += fail("the bench printed no BENCH PASS")
    if any("BENCH FAIL" in line for line in log):
        failures += fail("the bench printed BENCH FAIL")

    # annotation: every cell, path, wire and check of the SDF must land
    annotations = [SDF_LINE.match(line) for line in log if line.startswith("[sdf]")]
    if len(annotations) != 1 or annotations[0] is None:
        failures += fail(f"expected one readable SDF summary, found {len(annotations)}")
    else:
        sdf = {key: (int(value) if value.isdigit() else value) for key, value in annotations[0].groupdict().items()}
        print(f"sdf-verdict: {sdf['file']} ({sdf['mtm']}) on {sdf['scope']}: {sdf['cells']} cells, "
              f"{sdf['iopath_applied']} paths, {sdf['wires_applied']} wires, {sdf['checks_applied']} checks applied")
        if sdf["cells"] != sdf["cells_total"] or sdf["missing"] or sdf["mismatch"]:
            failures += fail(f"{sdf['cells']} of {sdf['cells_total']} cells matched")
        for total, applied in (("iopath", "iopath_applied"), ("wires", "wires_applied"), ("checks", "checks_applied")):
            if sdf[total] != sdf[applied]:
                failures += fail(f"{sdf[applied]} of {sdf[total]} {total} rows applied")
        if sdf["unresolved"] or sdf["skipped"] or sdf["errors"]:
            failures += fail(f"{sdf['unresolved']} unresolved, {sdf['skipped']} skipped, {sdf['errors']} parse errors")
        if sdf["iopath"] == 0 or sdf["checks"] == 0:
            failures += fail("the SDF holds no paths or no checks")

    # timing checks
    summaries = [TCHK_LINE.match(line) for line in log if line.startswith("[tchk]")]
    summaries = [match for match in summaries if match]
    if len(summaries) != 1:
        return fail(f"expected one timing-check summary, found {len(summaries)}") + failures
    counted = int(summaries[0].group(2))

    resets = [(match.group(1), int(match.group(2))) for match in map(RESET_LINE.match, log) if match]
    if args.reset_window_ps and not resets:
        failures += fail("no reset assertion was logged, so the reset windows are unknown")
    expected = [[match.group(1), int(match.group(2)), 0] for match in map(EXPECTED_LINE.match, log) if match]

    try:
        rows = open(args.report, errors="replace").read().splitlines()
    except OSError as error:
        return fail(f"no timing-check report: {error}") + failures
    if not rows or rows[0].split("\t") != REPORT_HEADER:
        return fail(f"the report {args.report} has no header of the expected columns") + failures

    first_stage = re.compile(args.first_stage) if args.first_stage else None
    classes = {"expected": [], "reset": [], "synchronizer": [], "other": []}
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        if len(fields) != len(REPORT_HEADER) or not fields[0].isdigit():
            failures += fail(f"{args.report}:{number}: unreadable row '{row}'")
            continue
        time_ps = int(fields[0])
        instance = fields[1]
        after_reset = [name for name, start in resets if start <= time_ps <= start + args.reset_window_ps]
        planted = [entry for entry in expected if abs(entry[1] - time_ps) <= 2 and fields[3] in EXPECTED_CHECKS[entry[0]]]
        if planted:
            planted[0][2] += 1
            classes["expected"].append(fields)
        elif first_stage and first_stage.search(instance):
            classes["synchronizer"].append(fields)
        elif after_reset:
            classes["reset"].append(fields)
        else:
            classes["other"].append(fields)
    listed = sum(len(members) for members in classes.values())
    if listed != counted:
        failures += fail(f"the summary counts {counted} violations and the report lists {listed}")

    print(f"sdf-verdict: {counted} timing-check violations: {len(classes['other'])} failing, "
          f"{len(classes['synchronizer'])} at synchronizer first stages, "
          f"{len(classes['reset'])} within {args.reset_window_ps} ps of a reset assertion, "
          f"{len(classes['expected'])} planted by the bench")
    for name in ("expected", "synchronizer", "reset", "other"):
        for fields in classes[name][:args.shown]:
            print(f"  {name}: {fields[0]} ps {fields[1]} {fields[2]} {fields[3]} limit {fields[6]} short by {fields[7]}")
    for check, time_ps, found in expected:
        if found != 1:
            failures += fail(f"the {check} violation planted at {time_ps} ps was reported {found} times")
    if classes["other"]:
        failures += fail(f"{len(classes['other'])} timing-check violations outside the synchronizers and reset windows")

    if failures:
        return 1
    print("sdf-verdict: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
