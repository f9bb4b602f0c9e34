#!/usr/bin/env python3
"""Global route overflow against the listed figure"""

import argparse
import re
import sys

# The README's row gives each release's figure. A release may show at most what an earlier one listed
# until the target of none is met, so the ceiling is the least count of tracks and of edges in the row.
ROW = "Global routing overflow"
FIGURE = re.compile(r"^(\d+) tracks? on (\d+) edges? over the adjusted capacity\b")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def table_columns(lines, row_index):
    """Column spans of the simple table that holds the row, from its border line above the row."""
    for index in range(row_index, -1, -1):
        if re.fullmatch(r"=+( +=+)+", lines[index]):
            return [(match.start(), match.end()) for match in re.finditer(r"=+", lines[index])]
    fail("no table border above the overflow row")


def ceiling(readme):
    lines = open(readme).read().splitlines()
    rows = [index for index, line in enumerate(lines) if line.startswith(ROW)]
    if len(rows) != 1:
        fail(f"{len(rows)} rows '{ROW}' in {readme}, need one")
    spans = table_columns(lines, rows[0])
    if len(spans) < 3:
        fail("the targets table has no release column")
    row_lines = [lines[rows[0]]]
    for line in lines[rows[0] + 1:]:
        if not line.strip() or not line[:spans[0][1]].strip() == "" or line.startswith("="):
            break
        row_lines.append(line)
    figures = []
    for start, end in spans[2:]:
        # the last column runs to the end of its line
        cells = [line[start:] if (start, end) == spans[-1] else line[start:end] for line in row_lines]
        text = " ".join(cell.strip() for cell in cells).strip()
        if text.startswith("none"):
            figures.append((0, 0, text))
            continue
        match = FIGURE.match(text)
        if not match:
            fail(f"cannot read the figure '{text}' of row '{ROW}'")
        figures.append((int(match.group(1)), int(match.group(2)), text))
    return min(figure[0] for figure in figures), min(figure[1] for figure in figures), figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--figure", required=True, help="the overflow reading: 'tracks T edges E hard H'")
    parser.add_argument("--readme", required=True)
    args = parser.parse_args()
    try:
        text = open(args.figure).read().strip()
    except OSError as error:
        fail(f"cannot read {args.figure}: {error}")
    match = re.fullmatch(r"tracks (\d+) edges (\d+) hard (\d+)", text)
    if not match:
        fail(f"cannot read the overflow reading '{text}'")
    tracks, edges, hard = (int(value) for value in match.groups())
    most_tracks, most_edges, figures = ceiling(args.readme)
    for figure in figures:
        print(f"listed: {figure[2]}")
    print(f"ceiling: {most_tracks} tracks on {most_edges} edges; layout: {tracks} tracks on {edges} edges, "
          f"{hard} with more wires than free tracks")
    if hard:
        fail(f"{hard} gcell edges have more wires than free tracks")
    if tracks > most_tracks or edges > most_edges:
        fail(f"the global route ends {tracks} tracks over on {edges} gcell edges, over the listed "
             f"{most_tracks} tracks on {most_edges} edges")
    print("PASS: global route overflow within the listed figure")


if __name__ == "__main__":
    main()
