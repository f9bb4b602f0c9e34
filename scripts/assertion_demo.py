#!/usr/bin/env python3
# Checks shown failing on bad copies of the RTL

import argparse
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

from instance_mutant import mutate_instance


def replace_once(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"assertion-demo: {old!r} found {text.count(old)} times in {path}, expected once")
    path.write_text(text.replace(old, new))
    print(f"assertion-demo: {path.name}: {old!r} changed to {new!r}")


def make_copy(case, design, bench, folder):
    rtl = folder / "rtl"
    if folder.exists():
        shutil.rmtree(folder)
    rtl.mkdir(parents=True)
    for path in design["files"]:
        shutil.copy(path, rtl)
    old = case["old"].replace("\\n", "\n")
    new = case["new"].replace("\\n", "\n")

    # change one instance, one RTL file or the bench
    if "instance" in case:
        mutate_instance(rtl, design["top"], case["instance"], old, new)
    elif "file" in case:
        replace_once(rtl / case["file"], old, new)
    elif case.get("bench") in bench:
        copy = folder / pathlib.Path(case["bench"]).name
        shutil.copy(case["bench"], copy)
        replace_once(copy, old, new)
        bench = [str(copy) if path == case["bench"] else path for path in bench]
    else:
        sys.exit("assertion-demo: a case changes an instance, a file of the RTL or a bench file")
    return [str(rtl / pathlib.Path(path).name) for path in design["files"]] + bench


def main():
    parser = argparse.ArgumentParser(description="Run the bench on bad copies of the RTL and expect each check to fail.")
    parser.add_argument("--cases", required=True, type=pathlib.Path, help="JSON table of the bad copies")
    parser.add_argument("--case", action="append", required=True, help="name of a case to run")
    parser.add_argument("--design", default="design.json", type=pathlib.Path)
    parser.add_argument("--simulate", required=True, help="simulator command line, without files and plusargs")
    parser.add_argument("--bench", nargs="+", required=True, help="models and bench files, after the RTL")
    parser.add_argument("--plusargs", default="", help="added to every run")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seconds", type=int, default=300)
    args = parser.parse_args()

    cases = json.loads(args.cases.read_text())
    design = json.loads(args.design.read_text())
    failed = []
    for name in args.case:
        if name not in cases:
            sys.exit(f"assertion-demo: no case {name} in {args.cases}")
        case = cases[name]
        folder = args.out / name
        print(f"assertion-demo: {name}: {case['about']}")
        files = make_copy(case, design, args.bench, folder)

        # run the bench on the copy
        command = shlex.split(args.simulate) + files + shlex.split(case["run"]) + shlex.split(args.plusargs)
        log = folder / "run.log"
        started = time.monotonic()
        with open(log, "w") as handle:
            try:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.seconds).returncode
            except subprocess.TimeoutExpired:
                status = None
        seconds = time.monotonic() - started
        text = log.read_text(errors="replace")

        # the run must fail, and for the expected reason
        passed = status == 0 and re.search(r"^BENCH PASS", text, re.M) and not re.search(r"BENCH FAIL", text)
        found = re.search(case["expect"], text)
        if status is None:
            print(f"assertion-demo: {name}: FAILED, no end within {args.seconds} s, see {log}")
            failed.append(name)
        elif passed:
            print(f"assertion-demo: {name}: FAILED, {case['run']} passed on the bad copy in {seconds:.0f} s, see {log}")
            failed.append(name)
        elif not found:
            print(f"assertion-demo: {name}: FAILED, {case['run']} failed without '{case['expect']}', see {log}")
            failed.append(name)
        else:
            print(f"assertion-demo: {name}: {case['run']} failed on the check, as it must ({seconds:.0f} s)")
            print(f"  {found.group(0)}")

    print(f"assertion-demo: {len(args.case) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
