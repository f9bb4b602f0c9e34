#!/usr/bin/env python3
"""Design description of a patched copy, with its paths seen from the project root."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True, help="root of the patched copy, relative to the project")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    copy = pathlib.PurePosixPath(args.copy)
    source = pathlib.Path(args.copy) / "design.json"
    design = json.loads(source.read_text())

    # point every file of the copy's description into the copy
    def inside(path):
        if not (pathlib.Path(args.copy) / path).exists():
            sys.exit(f"revision_design: {path} is not in {args.copy}")
        return str(copy / path)

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench.get("inc", [])]
    bench["data"] = [inside(path) for path in bench.get("data", [])]

    # the bench reads its cases from the copy
    cases = copy / "tests/cases"
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    design["model"] = inside(design["model"])
    if "flow" in design:
        design["flow"]["config"] = "flow/config.mk"
        design["flow"]["sdc"] = [inside(path) for path in design["flow"]["sdc"]]

    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"revision_design: {args.out} from {source}, {len(design['files'])} RTL files, "
          f"{len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
