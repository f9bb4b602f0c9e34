#!/usr/bin/env python3
"""Stand-alone hand-off constraints against the sign-off timing"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

TOP = "orkney_aj"
TOLERANCE_NS = 0.010
SESSION_SECONDS = 1200
REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def port_environment(config):
    """Driver cell and load of the ports named "*" in the sign-off configuration"""
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    for port in settings.get("timing", {}).get("port", []):
        if port.get("name") == "*" and "driver" in port and "load_ff" in port:
            return port["driver"], port["load_ff"]
    raise ValueError(f"{config} gives no driver and load_ff for the ports named '*'")


def read_slacks(path, sides=("max", "min")):
    """{(side, role, pin): slack} and {side: worst} from the tab-separated slack lines"""
    ends = {}
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "slack" and len(fields) == 5:
                key = (fields[1], fields[2], fields[4])
                ends[key] = min(float(fields[3]), ends.get(key, float("inf")))
            elif fields[0] == "slack" and len(fields) == 7:
                key = (fields[1], fields[2], fields[5])
                ends[key] = min(float(fields[4]), ends.get(key, float("inf")))
    missing = [side for side in sides if side not in worst]
    if missing or not ends:
        raise ValueError(f"{path} lacks the worst slack or the endpoints")
    return ends, worst


def read_constraints(path):
    """Commands of a written SDC, one a line, with the reference pins left out"""
    text = open(path).read().replace("\\\n", " ")
    commands = {}
    for line in text.split("\n"):
        line = re.sub(r"\s+", " ", line).strip()
        if not line or line.startswith("#"):
            continue
        line = REFERENCE_PIN.sub("-reference_pin *", line)
        commands[line] = commands.get(line, 0) + 1
    if not commands:
        raise ValueError(f"{path} holds no command")
    return commands


def run_session(args, mode, corner, sdc, libs, driver, load):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ,
                       CHECK_OUT=folder, CHECK_LIBS=" ".join(libs), CHECK_NETLIST=args.netlist,
                       CHECK_DRIVER=driver, CHECK_LOAD_FF=str(load), CHECK_SDC=sdc,
                       CHECK_SPEF=args.spef.replace("%", corner))
    command = [args.timer, "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/check_handoff_sdc.tcl"]
    log = os.path.join(folder, "session.log")
    print(f"  timing {mode} {corner} in {log}", flush=True)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return folder, f"timed out after {SESSION_SECONDS} s"
    text = open(log).read()
    if status != 0 or "check_handoff_sdc: done" not in text:
        tail = " | ".join(text.strip().split("\n")[-3:])
        return folder, f"exit {status}: {tail}"
    return folder, None


def compare(args, mode, corner, folder, figures):
    signoff = os.path.join(args.signoff, "timing", mode, corner)
    label = f"{mode} {corner}"
    ends, worst = read_slacks(os.path.join(folder, "slacks.tsv"))
    signoff_ends, _ = read_slacks(os.path.join(signoff, "sta.tsv"), sides=())
    rows = []

    # Worst setup and hold against the sign-off figures
    for side, word in (("max", "setup"), ("min", "hold")):
        name = f"{word}_slack_{mode}_{corner}_ns"
        if name not in figures:
            fail(f"{label}: the sign-off report has no figure {name}")
            continue
        difference = worst[side] - figures[name]
        rows.append((mode, corner, word, figures[name], worst[side], difference))
        if abs(difference) > args.tolerance:
            fail(f"{label}: worst {word} slack {worst[side]:.4f} ns against sign-off's {figures[name]:.4f} ns")

    # Every endpoint, with its check, against the sign-off session's own
    missing = sorted(set(signoff_ends) - set(ends))
    extra = sorted(set(ends) - set(signoff_ends))
    if missing:
        fail(f"{label}: {len(missing)} endpoint checks that sign-off times are untimed, such as "
             + ", ".join(f"{side} {role} {pin}" for side, role, pin in missing[:3]))
    if extra:
        fail(f"{label}: {len(extra)} endpoint checks that sign-off does not time, such as "
             + ", ".join(f"{side} {role} {pin}" for side, role, pin in extra[:3]))
    apart = sorted(((abs(ends[key] - signoff_ends[key]), key) for key in set(ends) & set(signoff_ends)), reverse=True)
    beyond = [item for item in apart if item[0] > args.tolerance]
    if beyond:
        fail(f"{label}: {len(beyond)} endpoint slacks differ by more than {args.tolerance * 1000:.0f} ps, "
             f"most at {beyond[0][1][2]} ({beyond[0][1][1]}, {beyond[0][0] * 1000:.1f} ps)")
    largest = apart[0][0] if apart else 0.0
    print(f"  {label}: {len(ends)} endpoint checks, largest difference {largest * 1000:.1f} ps")

    # Constraints as the timer holds them, reference pins aside
    own = read_constraints(os.path.join(folder, "effective.sdc"))
    theirs = read_constraints(os.path.join(signoff, "effective.sdc"))
    lost = sorted(set(theirs) - set(own))
    added = sorted(set(own) - set(theirs))
    if lost or added:
        fail(f"{label}: the constraints as read differ from sign-off's in {len(lost)} + {len(added)} lines, "
             f"such as '{(lost + added)[0][:120]}'")
    else:
        print(f"  {label}: the same {sum(own.values())} constraints as read at sign-off")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc-dir", required=True, help="folder of orkney_aj_MODE.sdc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the views came from")
    parser.add_argument("--spef", required=True, help="parasitics, with %% for the corner")
    parser.add_argument("--signoff", default="build/signoff/orkney_aj", help="sign-off output folder")
    parser.add_argument("--config", default="signoff/orkney_aj.toml")
    parser.add_argument("--libs", nargs="+", required=True, help="cell Liberty with %% for the corner, then the memories'")
    parser.add_argument("--runs", nargs="+", required=True, help="MODE:CORNER")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS, help="ns")
    parser.add_argument("--drop-line", default="", help="MODE:N leaves line N of that mode's file out of a copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Gather the sign-off figures, the port environment and the constraint files
    print(f"check_handoff_sdc: {args.sdc_dir} against {args.signoff}")
    try:
        with open(os.path.join(args.signoff, "report.json")) as handle:
            report = json.load(handle)
        figures = report["figures"]
        driver, load = port_environment(args.config)
        with open(args.def_file, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except (OSError, KeyError, ValueError) as error:
        print(f"  FAIL {error}")
        return 1
    if shutil.which(args.timer) is None:
        print(f"  FAIL the timer {args.timer} is not installed")
        return 1

    # Compare only with a sign-off run of the same layout
    signed = [name for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
    if not any(report["inputs"][name] == digest for name in signed):
        print(f"  FAIL the sign-off run read {' '.join(signed) or 'no DEF'}, not {args.def_file} as it is now")
        return 1
    print(f"  sign-off run of the same layout ({digest[:12]})")
    os.makedirs(args.out, exist_ok=True)
    files = {}
    for run in args.runs:
        mode = run.split(":")[0]
        path = os.path.join(args.sdc_dir, f"{TOP}_{mode}.sdc")
        if not os.path.isfile(path):
            print(f"  FAIL {path} is missing")
            return 1
        files[mode] = os.path.abspath(path)

    # Copy one file with a line left out, to see the check fail
    if args.drop_line:
        mode, number = args.drop_line.split(":")
        lines = open(files[mode]).read().split("\n")
        print(f"  leaving out line {number} of {os.path.basename(files[mode])}: {lines[int(number) - 1][:100]}")
        del lines[int(number) - 1]
        files[mode] = os.path.join(os.path.abspath(args.out), f"{TOP}_{mode}_dropped.sdc")
        with open(files[mode], "w") as handle:
            handle.write("\n".join(lines))

    # Time each mode and corner in a session of its own
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = {}
        for run in args.runs:
            mode, corner = run.split(":")
            libs = [lib.replace("%", corner) for lib in args.libs]
            sessions[run] = pool.submit(run_session, args, mode, corner, files[mode], libs, driver, load)
        for run in args.runs:
            mode, corner = run.split(":")
            folder, error = sessions[run].result()
            print(f"{mode} {corner}")
            if error:
                fail(f"{mode} {corner}: the timer session failed, {error}")
                continue
            try:
                rows += compare(args, mode, corner, folder, figures)
            except (OSError, ValueError) as error:
                fail(f"{mode} {corner}: {error}")

    # Table of the worst slacks
    print()
    print(f"{'mode':6} {'corner':14} {'check':6} {'sign-off':>9} {'own':>9} {'difference':>11}")
    for mode, corner, word, theirs, own, difference in rows:
        print(f"{mode:6} {corner:14} {word:6} {theirs:9.4f} {own:9.4f} {difference * 1000:8.1f} ps")
    if failures:
        print(f"check_handoff_sdc: FAIL, {len(failures)} finding(s)")
        return 1
    print("check_handoff_sdc: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
