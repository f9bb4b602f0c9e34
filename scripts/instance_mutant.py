#!/usr/bin/env python3
# Instance mutant in a copy of the RTL

import argparse
import pathlib
import re
import sys


def find_module(folder, name):
    pattern = re.compile(r"^\s*module\s+" + re.escape(name) + r"\b", re.M)
    for path in sorted(folder.glob("*.sv")):
        if pattern.search(path.read_text()):
            return path
    sys.exit(f"instance-mutant: module {name} not found in {folder}")


def module_text(text, name):
    start = re.search(r"^\s*module\s+" + re.escape(name) + r"\b", text, re.M)
    end = text.index("endmodule", start.start()) + len("endmodule")
    return start.start(), end


def instance_module(text, instance):
    # the module name stands before an optional parameter list and the instance name
    pattern = re.compile(r"\b(\w+)(\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s*" + re.escape(instance) + r"\s*\(")
    found = [match for match in pattern.finditer(text) if match.group(1) not in ("module", "begin", "end")]
    if len(found) != 1:
        sys.exit(f"instance-mutant: {len(found)} instantiations of {instance}, expected one")
    return found[0]


def mutate_instance(folder, top, path, old, new):
    # Give every module along the path a copy of its own, so that only this instance changes
    parent = top
    for level, instance in enumerate(path.split(".")):
        parent_path = find_module(folder, parent)
        parent_text = parent_path.read_text()
        start, end = module_text(parent_text, parent)
        body = parent_text[start:end]
        match = instance_module(body, instance)
        child = match.group(1)
        copy_name = f"{child}_mutant{level}"
        body = body[:match.start(1)] + copy_name + body[match.end(1):]
        parent_path.write_text(parent_text[:start] + body + parent_text[end:])

        child_path = find_module(folder, child)
        child_text = child_path.read_text()
        child_start, child_end = module_text(child_text, child)
        copy = re.sub(r"(module\s+)" + re.escape(child) + r"\b", r"\g<1>" + copy_name,
                      child_text[child_start:child_end], count=1)
        child_path.write_text(child_text + "\n" + copy + "\n")
        print(f"instance-mutant: {instance} is now a {copy_name}, a copy of {child}")
        parent = copy_name

    # Change the text in the last copy
    module_path = find_module(folder, parent)
    text = module_path.read_text()
    start, end = module_text(text, parent)
    body = text[start:end]
    if body.count(old) != 1:
        sys.exit(f"instance-mutant: {old!r} found {body.count(old)} times in {parent}, expected once")
    module_path.write_text(text[:start] + body.replace(old, new) + text[end:])
    print(f"instance-mutant: {parent}: {old!r} changed to {new!r}")


def main():
    parser = argparse.ArgumentParser(description="Change text in one instance of a copy of the RTL.")
    parser.add_argument("--rtl", required=True, type=pathlib.Path, help="folder of the RTL copy, changed in place")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True, help="path below the top, such as u_noise.u_bank0.u_clock1")
    parser.add_argument("--old", required=True, help="text to change, found once in the module; \\n ends a line")
    parser.add_argument("--new", required=True)
    args = parser.parse_args()
    mutate_instance(args.rtl, args.top, args.instance, args.old.replace("\\n", "\n"), args.new.replace("\\n", "\n"))


if __name__ == "__main__":
    main()
