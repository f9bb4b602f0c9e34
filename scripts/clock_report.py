#!/usr/bin/env python3
"""Clock insertion and skew"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
from pathlib import Path

# insertion and skew limits in ns, by clock
LIMITS = {"clk_core": (3.5, 0.6)}

# memory clock pins, one for each port, counted as clk_core sinks
MACRO_CLOCK_PINS = 18
OTHER_LIMITS = (3.0, 0.5)
CLOCKS = ["clk_core", "clk_l1", "clk_l5", "clk_ring"]


def measure(args, mode, sdc, corner, libs, rules):
    """Run the measuring script for one mode and corner and return its clock lines."""
    log = Path(args.out).with_name(f"clock_{mode}_{corner}.log")
    env = dict(os.environ, REPORT_DB=args.db, REPORT_SDC=sdc, REPORT_LIBS=" ".join(libs),
               REPORT_RULES=rules, REPORT_GATE_PATTERN=args.gate_pattern)
    command = [args.tool, "-no_init", "-threads", str(args.threads), "-exit",
               str(Path(__file__).with_name("clock_report.tcl"))]
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"{mode}/{corner}: measuring failed, see {log}")
    lines = [line.split() for line in result.stdout.splitlines() if line.startswith(("CLOCK ", "MACROS "))]
    return {fields[1] if fields[0] == "CLOCK" else "macros": fields[2:] if fields[0] == "CLOCK" else fields[1:]
            for fields in lines}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="placed or routed database")
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--slow-rules", default="", help="extraction rules; estimates from placement without")
    parser.add_argument("--fast-rules", default="")
    parser.add_argument("--gate-pattern", default="sky130_fd_sc_hd__sdlclkp_*")
    parser.add_argument("--tool", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not Path(args.db).is_file():
        sys.exit(f"FAIL: no database at {args.db}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    corners = {"ss": (args.slow_libs, args.slow_rules), "ff": (args.fast_libs, args.fast_rules)}

    # Measure each mode at each corner in its own session
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for mode, sdc in args.mode:
            for corner, (libs, rules) in corners.items():
                print(f"Measuring {mode} at {corner}", flush=True)
                jobs[mode, corner] = pool.submit(measure, args, mode, sdc, corner, libs, rules)
    results = {key: job.result() for key, job in jobs.items()}

    # Judge each clock against its limits
    rows = []
    failures = []
    for (mode, corner), clocks in results.items():
        count, early, late = clocks.get("macros", ("0", "0", "0"))
        if int(count) != MACRO_CLOCK_PINS:
            failures.append(f"{mode}/{corner}: {count} memory clock pins among the clk_core sinks, "
                            f"not {MACRO_CLOCK_PINS}")
        rows.append(f"{mode:6} {corner:3} {'memories':9} {int(count):6d} {float(early):9.3f} {float(late):9.3f} "
                    f"{'':10} {float(late) - float(early):7.3f}  (within clk_core)")
        for clock in CLOCKS:
            if clock not in clocks:
                failures.append(f"{mode}/{corner}/{clock}: no sinks found")
                continue
            sinks, early, late, derated, early_pin, late_pin = clocks[clock]
            insertion_limit, skew_limit = LIMITS.get(clock, OTHER_LIMITS)
            skew = float(late) - float(early)
            verdict = "ok"
            if float(late) > insertion_limit or skew > skew_limit:
                verdict = "FAIL"
                failures.append(f"{mode}/{corner}/{clock}: insertion {float(late):.3f} ns (limit {insertion_limit}), "
                                f"skew {skew:.3f} ns (limit {skew_limit}), latest {late_pin}")
            rows.append(f"{mode:6} {corner:3} {clock:9} {int(sinks):6d} {float(early):9.3f} {float(late):9.3f} "
                        f"{float(derated):10.3f} {skew:7.3f} {insertion_limit:6.1f} {skew_limit:5.1f}  {verdict}")

    # Write the table, then the verdict
    # Insertion and skew are judged on the corner's own delays. The latest arrival with the timing
    # derates is printed beside them, since the derates stand for variation, not for the tree.
    header = "mode   cor clock      sinks  early_ns   late_ns derated_ns skew_ns ins_ns skew   result"
    text = "\n".join([header] + rows + [f"FAIL: {failure}" for failure in failures])
    Path(args.out).write_text(text + "\n")
    print(text)
    if failures:
        sys.exit(1)
    print("Clock trees within their insertion and skew limits")


if __name__ == "__main__":
    main()
