#!/usr/bin/env python3
# Mutant equivalence proof

import argparse
import os
import re
import subprocess
import sys
import time


def say(message):
    print(f"prove-mutant: {message}", flush=True)


def mutate(source, module, line, old, new):
    lines = source.splitlines(keepends=True)
    if line < 1 or line > len(lines):
        raise SystemExit(f"prove-mutant: line {line} is outside the file")
    if lines[line - 1].count(old) != 1:
        raise SystemExit(f"prove-mutant: '{old}' does not appear exactly once on line {line}: {lines[line - 1].strip()}")
    lines[line - 1] = lines[line - 1].replace(old, new)
    mutated, count = re.subn(rf"^module\s+{module}\b", f"module {module}_mutated", "".join(lines), flags=re.M)
    if count != 1:
        raise SystemExit(f"prove-mutant: module {module} not found")
    return mutated


def run(command, folder, log, seconds):
    with open(os.path.join(folder, log), "w") as handle:
        try:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Prove a mutated copy of a module equal to the module.")
    parser.add_argument("--file", required=True, help="RTL file of the module")
    parser.add_argument("--module", required=True)
    parser.add_argument("--line", type=int, required=True)
    parser.add_argument("--old", required=True, help="text on the line that the mutant changes")
    parser.add_argument("--new", required=True, help="text that replaces it")
    parser.add_argument("--include", action="append", default=[], help="package or submodule file, read first")
    parser.add_argument("--wrapper", help="formal top that compares MODULE with MODULE_mutated by its own assertions")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--multiclock", action="store_true",
                        help="model every clock edge, for wrappers that drive several clocks or a negative edge")
    parser.add_argument("--scorr", choices=("aig", "gia"), default="aig",
                        help="register merging before PDR; gia is faster on miters that hold memories")
    args = parser.parse_args()

    # write the two copies
    root = os.getcwd()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        if name in ("original.sv", "mutated.sv", "miter.ys", "miter.il", "prove.sby", "yosys.log", "sby.log"):
            os.remove(os.path.join(out, name))
    with open(args.file) as handle:
        source = handle.read()
    with open(os.path.join(out, "original.sv"), "w") as handle:
        handle.write(source)
    with open(os.path.join(out, "mutated.sv"), "w") as handle:
        handle.write(mutate(source, args.module, args.line, args.old, args.new))
    say(f"{args.file}:{args.line} of {args.module}, '{args.old}' becomes '{args.new}'")

    # Build the miter. Every register and memory word of both copies starts at zero, as after reset.
    includes = " ".join(os.path.join(root, path) for path in args.include)
    if args.wrapper:
        top = os.path.splitext(os.path.basename(args.wrapper))[0]
        read = (f"read_slang --top {top} {includes} original.sv mutated.sv {os.path.join(root, args.wrapper)}\n"
                f"proc\nrename {top} miter\n")
        say(f"comparing by the assertions of {args.wrapper}")
    else:
        read = (f"read_slang --top {args.module} --top {args.module}_mutated {includes} original.sv mutated.sv\n"
                f"proc\nmiter -equiv -flatten -make_assert {args.module} {args.module}_mutated miter\n")
        say("comparing every output in every cycle")
    with open(os.path.join(out, "miter.ys"), "w") as handle:
        handle.write(read + "hierarchy -top miter\nflatten\nmemory_map\nsetundef -zero -init\nopt_clean\nwrite_rtlil miter.il\n")
    status = run(["yosys", "-q", "-l", "yosys.log", "miter.ys"], out, "yosys.out", args.seconds)
    if status != 0 or not os.path.exists(os.path.join(out, "miter.il")):
        say(f"FAILED: the miter was not built, see {out}/yosys.log")
        return 2

    # Merge the registers that the two copies share before PDR. Without that step PDR splits its effort
    # between the outputs by the wall clock, and one miter took from 20 s to over 600 s on a loaded machine.
    clocking = "multiclock on\n" if args.multiclock else ""
    merge = "&get -n; &scorr; &put;" if args.scorr == "gia" else "scorr;"
    with open(os.path.join(out, "prove.sby"), "w") as handle:
        handle.write(f"[options]\nmode prove\n{clocking}\n[engines]\nabc {merge} dc2; pdr\n\n[script]\nread_rtlil miter.il\n"
                     "prep -top miter\n\n[files]\nmiter.il\n")
    say("running the proof")
    started = time.monotonic()
    cpu_before = os.times()
    status = run(["sby", "-f", "prove.sby"], out, "sby.log", args.seconds)
    cpu_after = os.times()
    cpu = (cpu_after.children_user - cpu_before.children_user) + (cpu_after.children_system - cpu_before.children_system)
    say(f"proof took {time.monotonic() - started:.1f} s, {cpu:.1f} s of processor time")
    with open(os.path.join(out, "sby.log")) as handle:
        log = handle.read()
    if status is None:
        say(f"FAILED: no answer within {args.seconds} s")
        return 2
    if "DONE (PASS" in log and status == 0:
        say("PROVED: the mutant changes no compared output")
        return 0
    failed = re.search(r"failed assertion .*?step (\d+)", log)
    if "DONE (FAIL" in log and failed:
        say(f"NOT EQUIVALENT: an assertion fails at step {failed.group(1)}, trace in {out}/prove/engine_0")
        return 1
    say(f"FAILED: no verdict from the proof, see {out}/sby.log")
    return 2


if __name__ == "__main__":
    sys.exit(main())
