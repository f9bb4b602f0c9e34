#!/usr/bin/env python3
"""Recovery and removal on the asynchronous reset pins"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# An exception leaves a slack this large where no check applies
UNCHECKED = 1e20


def measure(args, corner, libs, rules):
    """Run the measuring script at one corner and return (clock, recovery, removal, pin) rows."""
    log = Path(args.out).with_name(f"reset_{corner}.log")
    env = dict(os.environ, REPORT_DB=args.db, REPORT_SDC=args.sdc, REPORT_LIBS=" ".join(libs), REPORT_RULES=rules)
    command = [args.tool, "-no_init", "-threads", str(args.threads), "-exit",
               str(Path(__file__).with_name("reset_timing.tcl"))]
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"{corner}: measuring failed, see {log}")
    rows = []
    for line in result.stdout.splitlines():
        if line.startswith("RESET "):
            _, clocks, recovery, removal, pin = line.split(maxsplit=4)
            rows.append((clocks, float(recovery), float(removal), pin))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--slow-rules", required=True)
    parser.add_argument("--fast-rules", required=True)
    parser.add_argument("--tool", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not Path(args.db).is_file():
        sys.exit(f"FAIL: no database at {args.db}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    corners = {"ss": (args.slow_libs, args.slow_rules), "ff": (args.fast_libs, args.fast_rules)}

    # Measure each corner in its own session
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {}
        for corner, (libs, rules) in corners.items():
            print(f"Measuring recovery and removal at {corner}", flush=True)
            jobs[corner] = pool.submit(measure, args, corner, libs, rules)
        results = {corner: job.result() for corner, job in jobs.items()}

    # Summarize by corner and clock, keeping the worst pin of each check
    # Pins whose removal check an exception drops are the synchronizers' first flops on a reset port,
    # whose recovery is a bound on the port's wire. The others take a registered reset copy.
    lines = ["corner clock       pins  recovery_ns  copy_recovery_ns  removal_ns  port_pins  worst recovery pin"]
    failures = []
    for corner, rows in results.items():
        if not rows:
            failures.append(f"{corner}: no asynchronous pins found")
        groups = defaultdict(list)
        for row in rows:
            groups[row[0] or "none"].append(row)
        for clock, group in sorted(groups.items()):
            recovery = min(group, key=lambda row: row[1])
            checked = [row for row in group if abs(row[2]) < UNCHECKED]
            removal = min(checked, key=lambda row: row[2]) if checked else None
            unchecked_recovery = [row for row in group if abs(row[1]) >= UNCHECKED]
            if clock == "none":
                failures.append(f"{corner}: {len(group)} pins on no clock, first {group[0][3]}")
            if unchecked_recovery:
                failures.append(f"{corner}/{clock}: {len(unchecked_recovery)} pins without a recovery check, "
                                f"first {unchecked_recovery[0][3]}")
            if recovery[1] < 0:
                failures.append(f"{corner}/{clock}: recovery slack {recovery[1]:.3f} ns at {recovery[3]}")
            if removal and removal[2] < 0:
                failures.append(f"{corner}/{clock}: removal slack {removal[2]:.3f} ns at {removal[3]}")
            removal_text = f"{removal[2]:11.3f}" if removal else "          -"
            copy_text = f"{min(row[1] for row in checked):17.3f}" if checked else "                -"
            lines.append(f"{corner:6} {clock:10} {len(group):6d} {recovery[1]:12.3f} {copy_text} {removal_text} "
                         f"{len(group) - len(checked):10d}  {recovery[3]}")

    # Write the table, then the verdict
    text = "\n".join(lines + [f"FAIL: {failure}" for failure in failures])
    Path(args.out).write_text(text + "\n")
    print(text)
    if failures:
        sys.exit(1)
    print("Recovery and removal met on every asynchronous pin")


if __name__ == "__main__":
    main()
