#!/usr/bin/env python3
"""SRAM read-time sensitivity at ss"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

CLASSES = ["dout1", "dout0", "addr1", "addr0", "din0", "wmask0", "csb1", "csb0", "web0"]
# late derate of the bounded macros, as the timing session sets it
BOUND_DERATE = 1.05
CLASS_LINE = re.compile(r"^CLASS (\S+) (\S+) (\S+) (\d+) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+)$")
VALUES = re.compile(r'(values\s*\()([^;]*?)(\)\s*;)', re.S)


def timing_groups(text):
    """Yield the start and end of every timing() group of a Liberty text."""
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        yield match.start(), position


def rewrite_values(group, table, change):
    """Apply change to the numbers of one named table inside a timing group."""
    def replace_table(match):
        def replace_numbers(values):
            numbers = [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", values.group(2))]
            changed = iter(change(numbers))
            text = re.sub(r"-?[\d.]+(?:e-?\d+)?", lambda _: f"{next(changed):.4f}", values.group(2))
            return values.group(1) + text + values.group(3)
        return VALUES.sub(replace_numbers, match.group(0), count=1)
    return re.sub(table + r"\s*\([^)]*\)\s*\{[^}]*\}", replace_table, group, flags=re.S)


def bound_view(source, target, read_time, setup):
    """Write a copy of a macro view whose read starts at read_time and whose setups are at least setup."""
    text = source.read_text()
    pieces = []
    last = 0
    reads = setups = 0
    for start, end in timing_groups(text):
        group = text[start:end]
        if re.search(r"timing_type\s*:\s*falling_edge", group):
            group = rewrite_values(group, "cell_rise", lambda numbers: [n - min(numbers) + read_time for n in numbers])
            group = rewrite_values(group, "cell_fall", lambda numbers: [n - min(numbers) + read_time for n in numbers])
            reads += 1
        elif re.search(r"timing_type\s*:\s*setup_rising", group):
            group = rewrite_values(group, "rise_constraint", lambda numbers: [max(n, setup) for n in numbers])
            group = rewrite_values(group, "fall_constraint", lambda numbers: [max(n, setup) for n in numbers])
            setups += 1
        pieces.append(text[last:start] + group)
        last = end
    pieces.append(text[last:])
    if reads == 0 or setups == 0:
        raise RuntimeError(f"{source.name}: found {reads} read arcs and {setups} setup arcs")
    target.write_text("".join(pieces))
    print(f"Bounded view {target.name}: {reads} read arcs at {read_time} ns, {setups} setups at {setup} ns",
          flush=True)


def measure(args, case, sram_libs, log):
    """Time one case in its own session and return its CLASS rows by instance and class."""
    env = dict(os.environ, SENSITIVITY_CASE=case, SENSITIVITY_LAYOUT=args.layout, SENSITIVITY_SPEF=args.spef,
               SENSITIVITY_SDC=args.sdc, SENSITIVITY_LEFS=" ".join(args.lefs),
               SENSITIVITY_LIBS=" ".join([args.cell_lib] + sram_libs))
    command = [args.tool, "-no_init", "-threads", "1", "-exit", str(Path(__file__).with_name("sram_sensitivity.tcl"))]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{case}: the timing session ran past {args.timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SESSION DONE" not in result.stdout:
        raise RuntimeError(f"{case}: the timing session failed, see {log}")

    # Accept no message but the clocks' missing common period, so that a SPEF of another layout is caught
    messages = sorted({line.strip() for line in (result.stdout + result.stderr).splitlines()
                       if re.search(r"\b(WARNING|ERROR)\b", line) and "STA-1010" not in line})
    if messages:
        raise RuntimeError(f"{case}: {len(messages)} messages in {log}, first {messages[0]}")
    rows = {}
    for line in result.stdout.splitlines():
        if not line.startswith("CLASS"):
            continue
        match = CLASS_LINE.match(line)
        if not match:
            raise RuntimeError(f"{case}: unparsed line in {log}: {line}")
        inst, master, name, pins, open_pins, constant, worst, worst_pin, far_end, untimed = match.groups()
        rows[(inst, name)] = {"master": master, "pins": int(pins), "open": int(open_pins),
                              "constant": int(constant), "worst": None if worst == "-" else float(worst),
                              "pin": worst_pin, "far_end": far_end, "untimed": untimed}
    print(f"{case}: {len(rows)} classes timed", flush=True)
    return rows


def judge(case, key, row, failures):
    """Return the class's slack text and add its faults to failures."""
    inst, name = key
    if row is None:
        failures.append(f"{case}: {inst} {name} not reported")
        return "missing"
    if row["pins"] == 0:
        failures.append(f"{case}: {inst} has no {name} pins")
        return "no pins"
    if row["untimed"] != "-":
        untimed = row["untimed"].split(",")
        failures.append(f"{case}: {inst} {name} has {len(untimed)} pins without a path, first {untimed[0]}")
    if row["worst"] is None:
        if row["open"] == row["pins"]:
            return "open"
        if row["open"] + row["constant"] == row["pins"]:
            return "constant"
        return "no path"
    if row["worst"] < 0:
        failures.append(f"{case}: {inst} {name} fails by {row['worst']:.3f} ns at {row['pin']}")
    return f"{row['worst']:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="routed DEF, or a database that the tool reads")
    parser.add_argument("--lefs", nargs="*", default=[], help="technology, cell and macro LEFs for a DEF")
    parser.add_argument("--spef", required=True, help="slow-corner extraction of the layout")
    parser.add_argument("--sdc", required=True, help="functional constraints, read from the project root")
    parser.add_argument("--cell-lib", required=True, help="slow-corner standard cells")
    parser.add_argument("--sram-libs", nargs="+", required=True, help="typical macro views")
    parser.add_argument("--read-time", type=float, required=True, help="bound on clock-to-dout, ns")
    parser.add_argument("--setup", type=float, required=True, help="bound on the input setups, ns")
    parser.add_argument("--instances", nargs="+", required=True, help="macro instances that must be found")
    parser.add_argument("--work", required=True, help="folder for the bounded views and the logs")
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("--tool", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Check the inputs
    for file in [args.layout, args.spef, args.sdc, args.cell_lib] + args.sram_libs + args.lefs:
        if not Path(file).is_file():
            sys.exit(f"FAIL: {file} not found")
    if not args.layout.endswith(".odb") and not args.lefs:
        sys.exit("FAIL: a DEF needs its LEFs")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)

    # Write the bounded views
    bound_libs = []
    for file in args.sram_libs:
        target = work / Path(file).name.replace(".lib", "_bound.lib")
        try:
            bound_view(Path(file), target, args.read_time, args.setup)
        except RuntimeError as error:
            sys.exit(f"FAIL: {error}")
        bound_libs.append(str(target))

    # Time both cases side by side, one thread each
    cases = {"typical": args.sram_libs, "bound": bound_libs}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {}
        for case, libs in cases.items():
            print(f"Timing the {case} case", flush=True)
            jobs[case] = pool.submit(measure, args, case, libs, work / f"{case}.log")
        try:
            results = {case: job.result() for case, job in jobs.items()}
        except RuntimeError as error:
            sys.exit(f"FAIL: {error}")

    # Match the instances to the expected macros
    failures = []
    found = sorted({inst for inst, _ in results["typical"]} | {inst for inst, _ in results["bound"]})
    instances = {}
    for name in args.instances:
        matches = [inst for inst in found if inst == name or inst.startswith(name + ".")]
        if len(matches) != 1:
            failures.append(f"macro {name} matched {len(matches)} instances")
        else:
            instances[name] = matches[0]
    for inst in found:
        if inst not in instances.values():
            failures.append(f"macro {inst} is not among the expected instances")

    # Tabulate the worst slack of each class, with the longest read that dout still meets
    header = (f"{'macro':12} {'class':7} {'pins':>4} {'typical':>9} {'bound':>9} {'read met':>9}  worst pin, far end"
              f" (bound)")
    lines = [f"Setup slack at ss in ns, typical view and read time {args.read_time} ns, setups {args.setup} ns",
             header]
    for name, inst in instances.items():
        for class_name in CLASSES:
            key = (inst, class_name)
            typical = judge("typical", key, results["typical"].get(key), failures)
            bound = judge("bound", key, results["bound"].get(key), failures)
            row = results["bound"].get(key) or {}
            longest = "-"
            if class_name.startswith("dout") and row.get("worst") is not None:
                longest = f"{args.read_time + row['worst'] / BOUND_DERATE:.2f}"
            where = f"{row.get('pin', '-')} {row.get('far_end', '-')}" if row.get("worst") is not None else ""
            lines.append(f"{name:12} {class_name:7} {row.get('pins', 0):4d} {typical:>9} {bound:>9} {longest:>9}  "
                         f"{where}")

    # Write the table, then the verdict
    text = "\n".join(lines + [f"FAIL: {failure}" for failure in failures])
    Path(args.out).write_text(text + "\n")
    print(text)
    if failures:
        sys.exit(1)
    print("Every macro path class is timed and met at both read times")


if __name__ == "__main__":
    main()
