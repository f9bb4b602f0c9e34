#!/usr/bin/env python3
"""SRAM paths with the project's views: reads at ss with resistance, holds at ff"""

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

# The case times the layout at ss with the project's views, each read longer by the resistance factor.
# The macros keep the constraints' derate, as in sign-off.
CASES = {
    "resistance": {"corner": "ss", "check": "max", "derate": None},
    "hold": {"corner": "ff", "check": "min", "derate": None},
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


def scaled_copy(source, target, factor):
    """Write a copy of a macro view whose read arcs from the falling edge are longer by factor."""
    text = source.read_text()
    pieces = []
    last = 0
    reads = 0
    for start, end in timing_groups(text):
        group = text[start:end]
        if re.search(r"timing_type\s*:\s*falling_edge", group):
            for table in ["cell_rise", "cell_fall"]:
                group = rewrite_values(group, table, lambda numbers: [n * factor for n in numbers])
            reads += 1
        pieces.append(text[last:start] + group)
        last = end
    pieces.append(text[last:])
    if reads == 0:
        raise RuntimeError(f"{source.name}: no read arc from the falling edge")
    target.write_text("".join(pieces))
    print(f"Wrote {target.name}: {reads} read arcs times {factor:.3f}", flush=True)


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
    failing = []
    failing_count = None
    group = None
    for line in result.stdout.splitlines():
        if line.startswith("FAILING END "):
            failing_count = int(line.split()[2])
            continue
        if line.startswith("FAILING "):
            words = line.split()
            if len(words) != 4:
                raise RuntimeError(f"{case}: unparsed line in {log}: {line}")
            failing.append((words[1], words[2], float(words[3])))
            continue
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
    if failing_count is None or failing_count != len(failing):
        raise RuntimeError(f"{case}: the list of failing endpoints in {log} is missing or cut")
    for name, lines in paths.items():
        (log.parent / f"{case}_{name}_path.txt").write_text("\n".join(lines) + "\n")
    print(f"{case}: {len(rows)} classes timed, {len(paths)} worst paths reported, {len(failing)} endpoints fail",
          flush=True)
    return rows, paths, failing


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
    parser.add_argument("--sram-libs", nargs="+", required=True, help="the project's slow-corner macro views")
    parser.add_argument("--ff-sram-libs", nargs="+", required=True, help="the project's fast-corner macro views")
    parser.add_argument("--read-factor", required=True, help="resistance factor on the read, VALUE or TYPE=VALUE")
    parser.add_argument("--open", nargs="*", default=[], help="classes whose setup misses are open items")
    parser.add_argument("--open-hold", nargs="*", default=[], help="classes whose hold misses at ff are open items")
    parser.add_argument("--instances", nargs="+", required=True, help="macro instances that must be found")
    parser.add_argument("--work", required=True, help="folder for the view copies, logs and paths")
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("--tool", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Check the inputs
    for file in [args.layout, args.spef, args.ff_spef, args.sdc, args.cell_lib, args.ff_cell_lib] + \
            args.sram_libs + args.ff_sram_libs + args.lefs:
        if not Path(file).is_file():
            sys.exit(f"FAIL: {file} not found")
    if not args.layout.endswith(".odb") and not args.lefs:
        sys.exit("FAIL: a DEF needs its LEFs")
    unknown = [name for name in args.open + args.open_hold if name not in CLASSES]
    if unknown:
        sys.exit(f"FAIL: {unknown[0]} is not a macro pin class")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)

    # Write the view copies with the longer reads
    try:
        types = {macro_name(file): Path(file) for file in args.sram_libs}
        factors = per_type(args.read_factor, list(types), "SRAM_READ_FACTOR")
        libs = []
        for kind, file in types.items():
            if factors[kind] < 1:
                raise RuntimeError(f"{kind}: a resistance factor of {factors[kind]} shortens the read")
            target = work / file.name.replace(".lib", "_resistance.lib")
            scaled_copy(file, target, factors[kind])
            libs.append(str(target))
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            slow = pool.submit(measure, args, "resistance", libs, work / "resistance.log")
            fast = pool.submit(measure, args, "hold", args.ff_sram_libs, work / "hold.log")
            rows, paths, failing = slow.result()
            hold_rows, hold_paths, hold_failing = fast.result()
    except RuntimeError as error:
        sys.exit(f"FAIL: {error}")

    # Match the instances to the expected macros
    failures = []
    found = sorted({inst for inst, _ in rows})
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

    lines = ["Macro views at ss, ns: the project's, with each read from the falling edge times its factor",
             f"{'type':34} {'factor':>6}"]
    lines += [f"{kind:34} {factors[kind]:6.3f}" for kind in types]
    lines += ["Macro derate: as the constraints.", ""]

    # Tabulate the worst setup slack of each class. A miss in an open class is reported, not failed.
    open_misses = []
    lines += ["Setup slack at ss in ns", f"{'macro':12} {'class':7} {'pins':>4} {'slack':>9}  worst pin, far end"]
    for name, inst in instances.items():
        for class_name in CLASSES:
            key = (inst, class_name)
            row = rows.get(key)
            before = len(failures)
            slack = judge("resistance", key, row, failures)
            if class_name in args.open and len(failures) == before + 1 and row and row["worst"] is not None \
                    and row["worst"] < 0 and failures[-1].endswith(f"at {row['pin']}"):
                failures.pop()
                open_misses.append(f"{name} {class_name} {row['worst']:+.3f}")
                slack += " open"
            where = f"{row['pin']} {row['far_end']}" if row and row["worst"] is not None else ""
            lines.append(f"{name:12} {class_name:7} {(row or {}).get('pins', 0):4d} {slack:>9}  {where}")

    # Every failing endpoint must be a read of an open class from a macro
    open_starts = 0
    for start, end, slack in failing:
        inst = start.rsplit("/", 1)[0] if "/" in start else start
        if inst in instances.values() and any(class_name in args.open for class_name in ["dout1", "dout0"]):
            open_starts += 1
            continue
        failures.append(f"endpoint {end} fails by {slack:.3f} ns from {start}, which is no open macro read")
    lines += ["", f"Failing endpoints at ss: {len(failing)}, of which {open_starts} are macro reads listed as open"]

    # Tabulate the worst hold slack at ff of each input class. A miss in an open class is reported.
    lines += ["", "Hold slack at ff in ns, the project's fast views",
              f"{'macro':12} {'class':7} {'pins':>4} {'slack':>9}  worst pin, far end"]
    for name, inst in instances.items():
        for class_name in CLASSES:
            if class_name.startswith("dout"):
                continue
            key = (inst, class_name)
            row = hold_rows.get(key)
            before = len(failures)
            slack = judge("hold", key, row, failures)
            if class_name in args.open_hold and len(failures) == before + 1 and row and row["worst"] is not None \
                    and row["worst"] < 0 and failures[-1].endswith(f"at {row['pin']}"):
                failures.pop()
                open_misses.append(f"{name} {class_name} hold {row['worst']:+.3f}")
                slack += " open"
            where = f"{row['pin']} {row['far_end']}" if row and row["worst"] is not None else ""
            lines.append(f"{name:12} {class_name:7} {(row or {}).get('pins', 0):4d} {slack:>9}  {where}")

    # Every hold miss must end at a macro input of an open class
    open_ends = 0
    for start, end, slack in hold_failing:
        inst, _, pin = end.rpartition("/")
        class_name = re.sub(r"\[\d+\]$", "", pin)
        if inst in instances.values() and class_name in args.open_hold:
            open_ends += 1
            continue
        failures.append(f"hold endpoint {end} fails by {slack:.3f} ns from {start}, which is no open macro input")
    lines += ["", f"Failing hold endpoints at ff: {len(hold_failing)}, of which {open_ends} are macro inputs listed as open"]

    # Add the excerpt of the worst read path
    report = paths.get("read")
    if not report or not any("slack" in line for line in report):
        failures.append("resistance: no read path report")
    else:
        lines += ["", f"Worst setup path of a read at ss (whole report in {work / 'resistance_read_path.txt'})"]
        lines += excerpt(report)

    report = hold_paths.get("input")
    if not report or not any("slack" in line for line in report):
        failures.append("hold: no path report into a macro")
    else:
        lines += ["", f"Worst hold path into a macro at ff (whole report in {work / 'hold_input_path.txt'})"]
        lines += excerpt(report)

    # Write the tables, then the verdict
    text = "\n".join(lines + [f"FAIL: {failure}" for failure in failures])
    Path(args.out).write_text(text + "\n")
    print(text)
    if failures:
        sys.exit(1)
    print(f"Every macro path class is timed; {len(open_misses)} classes miss and are open, every other path meets")


if __name__ == "__main__":
    main()
