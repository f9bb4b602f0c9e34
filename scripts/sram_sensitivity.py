#!/usr/bin/env python3
"""SRAM read-time sensitivity at ss and hold at ff"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

CLASSES = ["dout1", "dout0", "addr1", "addr0", "din0", "wmask0", "csb1", "csb0", "web0"]
CLASS_LINE = re.compile(r"^CLASS (\S+) (\S+) (\S+) (\d+) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+)$")
VALUES = re.compile(r'(values\s*\()([^;]*?)(\)\s*;)', re.S)
NUMBER = re.compile(r"-?[\d.]+(?:e-?\d+)?")

# Macro derates of each case as (early, late). The typical case keeps the 10% of the constraints. The
# bounded read stands for ss, so it takes the 5% of every other cell. The two hold cases keep the
# constraints' early 10%, because the shortest read may come from a typical-only view or a factor.
CASES = {
    "typical": {"corner": "ss", "check": "max", "derate": None},
    "bound": {"corner": "ss", "check": "max", "derate": (0.95, 1.05)},
    "hold": {"corner": "ff", "check": "min", "derate": (0.90, 1.10)},
    "rise": {"corner": "ff", "check": "min", "derate": (0.90, 1.10)},
}

# Lines of a path report after its data arrival that the excerpt keeps
SUMS = re.compile(r"uncertainty|pessimism|library (setup|hold)|data required|data arrival|slack")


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
            numbers = [float(number) for number in NUMBER.findall(values.group(2))]
            changed = iter(change(numbers))
            text = NUMBER.sub(lambda _: f"{next(changed):.4f}", values.group(2))
            return values.group(1) + text + values.group(3)
        return VALUES.sub(replace_numbers, match.group(0), count=1)
    return re.sub(table + r"\s*\([^)]*\)\s*\{[^}]*\}", replace_table, group, flags=re.S)


def macro_name(path):
    """Return the cell name of a macro view."""
    match = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", Path(path).read_text())
    if not match:
        raise RuntimeError(f"{path}: no cell group")
    return match.group(1)


def view_copy(source, target, read_time, setup=None, hold_margin=None, edge="falling_edge"):
    """Write a copy of a macro view whose fastest read entry is read_time, with its setups raised to at
    least setup or its holds raised by hold_margin. The whole read table moves by one amount, so that
    the typical load dependence stays on top of the fastest entry. With edge rising_edge, the read arcs
    start from the rising edge instead."""
    text = source.read_text()
    pieces = []
    last = 0
    reads = setups = holds = 0
    for start, end in timing_groups(text):
        group = text[start:end]
        if re.search(r"timing_type\s*:\s*falling_edge", group):
            group = re.sub(r"falling_edge", edge, group)
            for table in ["cell_rise", "cell_fall"]:
                group = rewrite_values(group, table, lambda numbers: [n - min(numbers) + read_time for n in numbers])
            reads += 1
        elif setup is not None and re.search(r"timing_type\s*:\s*setup_rising", group):
            for table in ["rise_constraint", "fall_constraint"]:
                group = rewrite_values(group, table, lambda numbers: [max(n, setup) for n in numbers])
            setups += 1
        elif hold_margin is not None and re.search(r"timing_type\s*:\s*hold_rising", group):
            for table in ["rise_constraint", "fall_constraint"]:
                group = rewrite_values(group, table, lambda numbers: [n + hold_margin for n in numbers])
            holds += 1
        pieces.append(text[last:start] + group)
        last = end
    pieces.append(text[last:])
    if reads == 0 or (setup is not None and setups == 0) or (hold_margin is not None and holds == 0):
        raise RuntimeError(f"{source.name}: found {reads} read arcs, {setups} setup arcs and {holds} hold arcs")
    target.write_text("".join(pieces))
    changed = f"{setups} setups at least {setup} ns" if setup is not None else f"{holds} holds {hold_margin:+} ns"
    print(f"Wrote {target.name}: {reads} read arcs from {read_time:.3f} ns after the {edge}, {changed}",
          flush=True)


def per_type(text, types, name):
    """Read 'VALUE' or 'TYPE=VALUE ...' into a value for each macro type. A bare value applies to every
    type that is not named."""
    default = None
    values = {}
    for word in text.split():
        kind, _, number = word.rpartition("=")
        try:
            value = float(number)
        except ValueError:
            raise RuntimeError(f"{name}: {word} is not a number")
        if not kind:
            if default is not None:
                raise RuntimeError(f"{name}: more than one value for every type")
            default = value
        elif kind not in types:
            raise RuntimeError(f"{name}: {kind} is none of the macros {' '.join(types)}")
        else:
            values[kind] = value
    for kind in types:
        if kind not in values:
            if default is None:
                raise RuntimeError(f"{name}: no value for {kind}")
            values[kind] = default
    return values


def read_times(whole, measured, factor, margin, types, names):
    """Return each type's read time and how it was formed, from the whole value or from its parts."""
    if not measured.strip():
        values = per_type(whole, types, names[0])
        return {kind: (value, names[0]) for kind, value in values.items()}
    measured = per_type(measured, types, names[1])
    factor = per_type(factor, types, names[2])
    margin = per_type(margin, types, names[3])
    return {kind: (measured[kind] * factor[kind] * margin[kind],
                   f"{names[1]} {measured[kind]:.3f} x {names[2]} {factor[kind]:.3f} x {names[3]} {margin[kind]:.3f}")
            for kind in types}


def measure(args, case, libs, log):
    """Time one case in its own session and return its CLASS rows by instance and class, and its paths."""
    settings = CASES[case]
    fast = settings["corner"] == "ff"
    derate = settings["derate"]
    env = dict(os.environ, SENSITIVITY_CASE=case, SENSITIVITY_LAYOUT=args.layout,
               SENSITIVITY_SPEF=args.ff_spef if fast else args.spef, SENSITIVITY_SDC=args.sdc,
               SENSITIVITY_LEFS=" ".join(args.lefs), SENSITIVITY_CHECK=settings["check"],
               SENSITIVITY_DERATE=" ".join(str(value) for value in derate) if derate else "",
               SENSITIVITY_LIBS=" ".join([args.ff_cell_lib if fast else args.cell_lib] + libs))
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
    paths = {}
    group = None
    for line in result.stdout.splitlines():
        begin = re.match(r"^PATH (\w+) BEGIN$", line)
        if begin:
            group = begin.group(1)
            paths[group] = []
        elif line == "PATH END":
            group = None
        elif group:
            if "STA-1010" not in line:
                paths[group].append(line)
        elif line.startswith("CLASS"):
            match = CLASS_LINE.match(line)
            if not match:
                raise RuntimeError(f"{case}: unparsed line in {log}: {line}")
            inst, master, name, pins, open_pins, constant, worst, worst_pin, far_end, untimed = match.groups()
            rows[(inst, name)] = {"master": master, "pins": int(pins), "open": int(open_pins),
                                  "constant": int(constant), "worst": None if worst == "-" else float(worst),
                                  "pin": worst_pin, "far_end": far_end, "untimed": untimed}
    if group:
        raise RuntimeError(f"{case}: the {group} path report in {log} has no end")
    for name, lines in paths.items():
        (log.parent / f"{case}_{name}_path.txt").write_text("\n".join(lines) + "\n")
    print(f"{case}: {len(rows)} classes timed, {len(paths)} worst paths reported", flush=True)
    return rows, paths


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


def excerpt(lines):
    """Return the lines of a path report that show its ends, its data path without the clock tree, the
    capture clock pin and the sums."""
    ends = {}
    for line in lines:
        match = re.match(r"^(Startpoint|Endpoint): (\S+)", line)
        if match:
            ends[match.group(1)] = match.group(2)
    kept = []
    part = "head"
    for line in lines:
        text = line.strip()
        if not text or set(text) == {"-"}:
            continue
        if part == "head" and re.match(r"^(Startpoint|Endpoint|Path Type|Fanout)", text):
            kept.append(line)
        elif re.search(r"clock clk_\w+ \((rise|fall) edge\)", text):
            kept.append(line)
        elif part == "head" and (f" {ends.get('Startpoint')}/" in line or f" {ends.get('Startpoint')} (in)" in line):
            part = "data"
            kept.append(line)
        elif part == "data":
            kept.append(line)
            if "data arrival time" in text:
                part = "capture"
        elif part == "capture" and (f" {ends.get('Endpoint')}/" in line or SUMS.search(text)):
            if not kept or kept[-1] != line:
                kept.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="routed DEF, or a database that the tool reads")
    parser.add_argument("--lefs", nargs="*", default=[], help="technology, cell and macro LEFs for a DEF")
    parser.add_argument("--spef", required=True, help="slow-corner extraction of the layout")
    parser.add_argument("--ff-spef", required=True, help="fast-corner extraction of the layout")
    parser.add_argument("--sdc", required=True, help="functional constraints, read from the project root")
    parser.add_argument("--cell-lib", required=True, help="slow-corner standard cells")
    parser.add_argument("--ff-cell-lib", required=True, help="fast-corner standard cells")
    parser.add_argument("--sram-libs", nargs="+", required=True, help="typical macro views")
    parser.add_argument("--read-time", default="", help="bound on clock-to-dout at ss, ns, VALUE or TYPE=VALUE")
    parser.add_argument("--read-ss", default="", help="measured read at ss, ns; replaces --read-time")
    parser.add_argument("--read-factor", default="1", help="factor from the measurement to the typical view")
    parser.add_argument("--read-margin", default="1", help="margin factor on the longest read")
    parser.add_argument("--setup", required=True, help="bound on the input setups, ns")
    parser.add_argument("--min-read", default="", help="shortest clock-to-dout at ff, ns")
    parser.add_argument("--min-read-ff", default="", help="measured read at ff, ns; replaces --min-read")
    parser.add_argument("--min-read-margin", default="1", help="margin factor on the shortest read")
    parser.add_argument("--hold-margin", required=True, help="addition to the typical input holds, ns")
    parser.add_argument("--read-hold", default="", help="time that dout keeps its data after the rising edge"
                        " at ff, ns; not checked when empty")
    parser.add_argument("--instances", nargs="+", required=True, help="macro instances that must be found")
    parser.add_argument("--work", required=True, help="folder for the view copies, logs and paths")
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("--tool", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Check the inputs
    for file in [args.layout, args.spef, args.ff_spef, args.sdc, args.cell_lib, args.ff_cell_lib] + \
            args.sram_libs + args.lefs:
        if not Path(file).is_file():
            sys.exit(f"FAIL: {file} not found")
    if not args.layout.endswith(".odb") and not args.lefs:
        sys.exit("FAIL: a DEF needs its LEFs")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)

    # Form each macro type's read times and margins
    try:
        types = {macro_name(file): Path(file) for file in args.sram_libs}
        kinds = list(types)
        longest = read_times(args.read_time, args.read_ss, args.read_factor, args.read_margin, kinds,
                             ["SRAM_READ_TIME", "SRAM_READ_SS", "SRAM_READ_FACTOR", "SRAM_READ_MARGIN"])
        shortest = read_times(args.min_read, args.min_read_ff, args.read_factor, args.min_read_margin, kinds,
                              ["SRAM_MIN_READ", "SRAM_MIN_READ_FF", "SRAM_READ_FACTOR", "SRAM_MIN_READ_MARGIN"])
        setups = per_type(args.setup, kinds, "SRAM_SETUP")
        holds = per_type(args.hold_margin, kinds, "SRAM_HOLD_MARGIN")
        kept = per_type(args.read_hold, kinds, "SRAM_READ_HOLD") if args.read_hold.strip() else {}
    except RuntimeError as error:
        sys.exit(f"FAIL: {error}")
    for kind in kinds:
        if shortest[kind][0] <= 0 or shortest[kind][0] > longest[kind][0]:
            sys.exit(f"FAIL: {kind} has a shortest read of {shortest[kind][0]:.3f} ns, which must be above 0 and "
                     f"at most its longest read of {longest[kind][0]:.3f} ns")
        if setups[kind] < 0 or holds[kind] < 0 or kept.get(kind, 0) < 0:
            sys.exit(f"FAIL: {kind} has a negative setup bound, hold margin or read hold")

    # Write the view copies
    cases = {"typical": args.sram_libs, "bound": [], "hold": []}
    if kept:
        cases["rise"] = []
    try:
        for kind, file in types.items():
            target = work / file.name.replace(".lib", "_bound.lib")
            view_copy(file, target, longest[kind][0], setup=setups[kind])
            cases["bound"].append(str(target))
            target = work / file.name.replace(".lib", "_hold.lib")
            view_copy(file, target, shortest[kind][0], hold_margin=holds[kind])
            cases["hold"].append(str(target))
            if kept:
                target = work / file.name.replace(".lib", "_rise.lib")
                view_copy(file, target, kept[kind], hold_margin=holds[kind], edge="rising_edge")
                cases["rise"].append(str(target))
    except RuntimeError as error:
        sys.exit(f"FAIL: {error}")

    # Time the three cases side by side, one thread each
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        jobs = {}
        for case, libs in cases.items():
            print(f"Timing the {case} case", flush=True)
            jobs[case] = pool.submit(measure, args, case, libs, work / f"{case}.log")
        try:
            timed = {case: job.result() for case, job in jobs.items()}
        except RuntimeError as error:
            sys.exit(f"FAIL: {error}")
    results = {case: rows for case, (rows, _) in timed.items()}
    paths = {case: found for case, (_, found) in timed.items()}

    # Match the instances to the expected macros
    failures = []
    found = sorted({inst for rows in results.values() for inst, _ in rows})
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

    # State the figures that each macro type was timed with
    late = CASES["bound"]["derate"][1]
    early = CASES["hold"]["derate"][0]
    lines = ["Macro views, ns",
             f"{'type':34} {'read':>6} {'setup':>6} {'shortest':>8} {'hold +':>6} {'kept':>6}  read formed from"]
    for kind in kinds:
        held = f"{kept[kind]:6.3f}" if kept else f"{'-':>6}"
        lines.append(f"{kind:34} {longest[kind][0]:6.3f} {setups[kind]:6.3f} {shortest[kind][0]:8.3f} "
                     f"{holds[kind]:6.3f} {held}  {longest[kind][1]}; {shortest[kind][1]}")
    lines += ["Each read table moves by one amount to start at its figure, and keeps the typical load dependence.",
              f"Macro derate: typical as the constraints, bounded read late {late}, shortest read early {early}.", ""]

    # Tabulate the worst setup slack of each class, with the longest read that dout still meets
    header = (f"{'macro':12} {'class':7} {'pins':>4} {'typical':>9} {'bound':>9} {'read met':>9}  worst pin, far end"
              f" (bound)")
    lines += ["Setup slack at ss in ns, typical view and bounded read", header]
    for name, inst in instances.items():
        for class_name in CLASSES:
            key = (inst, class_name)
            typical = judge("typical", key, results["typical"].get(key), failures)
            bound = judge("bound", key, results["bound"].get(key), failures)
            row = results["bound"].get(key) or {}
            met = "-"
            if class_name.startswith("dout") and row.get("worst") is not None:
                met = f"{longest[row['master']][0] + row['worst'] / late:.2f}"
            where = f"{row.get('pin', '-')} {row.get('far_end', '-')}" if row.get("worst") is not None else ""
            lines.append(f"{name:12} {class_name:7} {row.get('pins', 0):4d} {typical:>9} {bound:>9} {met:>9}  {where}")

    # Tabulate the worst hold slack of each class. A read meets down to the shortest read it tolerates,
    # and an input meets up to the largest hold margin it tolerates.
    header = f"{'macro':12} {'class':7} {'pins':>4} {'hold':>9} {'limit':>9}  worst pin, far end"
    lines += ["", "Hold slack at ff in ns, shortest read and raised input holds; the limit is the shortest read",
              "that dout meets, or the largest hold margin that an input meets", header]
    for name, inst in instances.items():
        for class_name in CLASSES:
            key = (inst, class_name)
            hold = judge("hold", key, results["hold"].get(key), failures)
            row = results["hold"].get(key) or {}
            limit = "-"
            if row.get("worst") is not None:
                if class_name.startswith("dout"):
                    limit = f"{shortest[row['master']][0] - row['worst'] / early:.2f}"
                else:
                    limit = f"{holds[row['master']] + row['worst']:.2f}"
            where = f"{row.get('pin', '-')} {row.get('far_end', '-')}" if row.get("worst") is not None else ""
            lines.append(f"{name:12} {class_name:7} {row.get('pins', 0):4d} {hold:>9} {limit:>9}  {where}")

    # Tabulate the hold of the read data that changes after the rising edge, when its figure is given
    lines.append("")
    if not kept:
        lines.append("Read data after the rising edge at ff: not checked, since SRAM_READ_HOLD is not given")
    else:
        lines += ["Hold slack at ff in ns of dout changing after the rising edge; the limit is the shortest",
                  "time that dout must keep its data",
                  f"{'macro':12} {'class':7} {'pins':>4} {'hold':>9} {'limit':>9}  worst pin, far end"]
        for name, inst in instances.items():
            for class_name in ["dout1", "dout0"]:
                key = (inst, class_name)
                hold = judge("rise", key, results["rise"].get(key), failures)
                row = results["rise"].get(key) or {}
                limit = "-"
                where = ""
                if row.get("worst") is not None:
                    limit = f"{kept[row['master']] - row['worst'] / early:.2f}"
                    where = f"{row['pin']} {row['far_end']}"
                lines.append(f"{name:12} {class_name:7} {row.get('pins', 0):4d} {hold:>9} {limit:>9}  {where}")

    # Add the excerpts of the worst paths
    titles = [("bound", "read", "Worst setup path of a read at ss, bounded read"),
              ("hold", "read", "Worst hold path of a read at ff, shortest read"),
              ("hold", "input", "Worst hold path into a macro at ff, raised holds")]
    if kept:
        titles.append(("rise", "read", "Worst hold path of read data after the rising edge at ff"))
    for case, group, title in titles:
        report = paths[case].get(group)
        if not report or not any("slack" in line for line in report):
            failures.append(f"{case}: no {group} path report")
            continue
        lines += ["", f"{title} (whole report in {work / f'{case}_{group}_path.txt'})"] + excerpt(report)

    # Write the tables, then the verdict
    text = "\n".join(lines + [f"FAIL: {failure}" for failure in failures])
    Path(args.out).write_text(text + "\n")
    print(text)
    if failures:
        sys.exit(1)
    print("Every macro path class is timed and met at the bounded read and the shortest read")


if __name__ == "__main__":
    main()
