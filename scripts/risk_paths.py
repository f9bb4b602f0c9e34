#!/usr/bin/env python3
"""Worst routed paths of the timing risks"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Agreement with sign-off's own slacks, in ns
TOLERANCE = 0.002

MACROS = ["u_fb_l1", "u_fb_l5", "u_spectrum", "u_noise", "u_synthesis", "u_history"]
PORT_MODES = ["func", "shift"]

# Setup is judged at the slow corner and hold at the fast one
CORNERS = {"ss": "max", "ff": "min"}
CHECKS = {"max": "setup", "min": "hold"}
ROLES = {"max": {"setup", "output setup"}, "min": {"hold", "output hold"}}

KINDS = {"get_cells": "cells", "get_pins": "pins", "get_ports": "ports", "get_clocks": "clocks"}
MAX_DELAY = re.compile(r"set_max_delay\s+([\d.]+)\s+(?:-ignore_clock_latency\s+)?"
                       r"-from\s+\[(get_\w+)\s+(\{[^}]*\}|[^\]\s]+)\]"
                       r"(?:\s+-to\s+\[(get_\w+)\s+(\{[^}]*\}|[^\]\s]+)\])?\s*$")
ROW = re.compile(r"^\s*(-?\d+(?:\.\d+)?(?:\s+-?\d+(?:\.\d+)?)*)\s+(?:([v^])\s+)?([^\d\s\-].*)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")

# A table row is a pin with its cell, or one of the timer's own terms
PIN = re.compile(r"^\S+ \(\S+\)$")
TERM = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)"
                  r"|clock uncertainty|clock reconvergence pessimism|(input|output) external delay"
                  r"|library (setup|hold|recovery|removal) time|clock gating (setup|hold) time|max_delay|min_delay"
                  r"|data (arrival|required) time|time borrowed from endpoint|time given to startpoint)$")


class RiskError(Exception):
    pass


@dataclass
class Row:
    delay: float
    time: float
    edge: str
    description: str


@dataclass
class TimingPath:
    start: str
    start_note: str
    end: str
    end_note: str
    group: str
    arrival: list
    required: list
    slack: float
    source: str

    @property
    def end_pin(self):
        return self.arrival[-1].description.split(" (")[0]


@dataclass
class Risk:
    section: str
    group: str
    name: str
    modes: list
    start: tuple = None
    end: tuple = None
    hold_expected: bool = True
    capture_clock: str = ""
    found: dict = field(default_factory=dict)


@dataclass
class Corner:
    mode: str
    folder: Path
    side: str
    settings: dict
    facts: list
    worst: dict
    paths: list


def fail(message):
    raise RiskError(message)


def read_text(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


# Path reports

def parse_row(line, origin):
    match = ROW.match(line)
    if not match:
        fail(f"{origin}: unparsed line: {line.strip()}")
    numbers = [float(value) for value in match.group(1).split()]
    description = match.group(3).strip()
    pin = PIN.match(description) and match.group(2) and len(numbers) in (3, 5)
    term = TERM.match(description) and len(numbers) in (1, 2)
    if not pin and not term:
        fail(f"{origin}: unparsed line: {line.strip()}")
    delay = numbers[-2] if len(numbers) >= 2 else None
    return Row(delay, numbers[-1], match.group(2) or " ", description)


def parse_path(block, origin):
    lines = [line for line in block.splitlines() if line.strip()]
    fields = {}
    position = 0
    for key in ("Startpoint", "Endpoint"):
        match = re.match(rf"{key}: (\S+)(?: \((.*)\))?$", lines[position])
        if not match:
            fail(f"{origin}: expected {key} at: {lines[position].strip()}")
        name, note = match.group(1), match.group(2) or ""
        position += 1
        note_match = re.match(r"^\s+\((.*)\)$", lines[position])
        if note_match:
            note = note_match.group(1)
            position += 1
        fields[key] = (name, note)
    group = re.match(r"Path Group: (.*)$", lines[position])
    kind = re.match(r"Path Type: (max|min)$", lines[position + 1])
    if not group or not kind or not lines[position + 2].startswith("Fanout"):
        fail(f"{origin}: unparsed path header after {fields['Endpoint'][0]}")
    position += 3

    # Split the table at the arrival and required times, then read the slack
    arrival, required, slack = [], [], None
    section = arrival
    for line in lines[position:]:
        if set(line.strip()) == {"-"}:
            continue
        if SLACK.match(line):
            slack = float(SLACK.match(line).group(1))
            break
        row = parse_row(line, origin)
        if row.description == "data arrival time":
            if section is arrival:
                section = required
            continue
        if row.description == "data required time":
            section = None
            continue
        if section is not None:
            section.append(row)
    if slack is None or not arrival or not required:
        fail(f"{origin}: path to {fields['Endpoint'][0]} has no slack or no table")
    return TimingPath(fields["Startpoint"][0], fields["Startpoint"][1], fields["Endpoint"][0], fields["Endpoint"][1],
                group.group(1), arrival, required, slack, origin)


def parse_paths(text, origin):
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    return [parse_path(block, origin) for block in blocks[1:]]


def launch_index(path):
    for index, row in enumerate(path.arrival):
        if row.description.startswith((path.start + "/", path.start + " (")):
            return index
    fail(f"{path.source}: no launch point {path.start} in its path")


def start_pin(path):
    """The pin where the data leaves: a port, or the pin after the launching clock pin."""
    launch = launch_index(path)
    description = path.arrival[launch].description
    if description.endswith(" (in)") or launch + 1 >= len(path.arrival):
        return description.split(" (")[0]
    return path.arrival[launch + 1].description.split(" (")[0]


def excerpt(path):
    """A few lines of a path: launch, the first and slowest cells, capture, and the slack."""
    def line(row):
        delay = f"{row.delay:9.4f}" if row.delay is not None else " " * 9
        return f"{delay} {row.time:9.4f} {row.edge} {row.description}"

    launch = launch_index(path)
    first = path.arrival[0]
    shown = [line(first)] if launch > 0 and first.description.startswith("clock ") else []
    if launch > 0 and path.arrival[launch - 1].description == "input external delay":
        shown.append(line(path.arrival[launch - 1]))
    shown.append(line(path.arrival[launch]))
    data = path.arrival[launch + 1:]
    if len(data) <= 4:
        shown += [line(row) for row in data]
    else:
        slowest = max(range(1, len(data) - 1), key=lambda index: data[index].delay or 0.0)
        kept = sorted({0, slowest, len(data) - 1})
        for previous, index in zip([-1] + kept, kept):
            if index - previous > 1:
                skipped = index - previous - 1
                shown.append(f"{'':9} {'':9}   ... {skipped} more {'cell' if skipped == 1 else 'cells'}")
            shown.append(line(data[index]))

    # Capture side: the endpoint's clock pin and the check's own terms
    for row in path.required:
        own_clock = row.description.startswith(path.end + "/")
        term = not row.edge.strip() and not row.description.startswith("clock ")
        if own_clock or term or row.description.startswith(("clock uncertainty", "clock reconvergence")):
            shown.append(line(row))
    shown.append(f"{'':9} {path.slack:9.4f}   slack")
    return shown


# Sign-off's timing folder

def parse_settings(script):
    text = read_text(script)
    settings = {}
    for key in ("odb", "spef", "root"):
        match = re.search(rf'^set ::so::{key} "([^"]*)"', text, re.M)
        if not match:
            fail(f"{script}: no {key} setting")
        settings[key] = match.group(1)
    for key in ("libs", "sdc", "vars"):
        match = re.search(rf"^set ::so::{key} \[list ([^\]]*)\]", text, re.M)
        if not match:
            fail(f"{script}: no {key} list")
        settings[key] = re.findall(r'"([^"]*)"', match.group(1))
    if not settings["libs"] or not settings["sdc"]:
        fail(f"{script}: empty library or SDC list")
    return settings


def parse_facts(path):
    facts, worst, ended = [], {}, False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed slack line")
            side, role, port, slack, end, start = fields[1:]
            facts.append((side, role, port == "1", float(slack), end, start))
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "end":
            ended = True
    if not ended or set(worst) != {"max", "min"} or not facts:
        fail(f"{path}: incomplete, no end line, worst slacks or endpoint slacks")
    return facts, worst


def read_corner(signoff, report, mode, prefix, side):
    folders = sorted((signoff / "timing" / mode).glob(f"{prefix}_*"))
    if len(folders) != 1:
        fail(f"expected one {prefix} corner under {signoff / 'timing' / mode}, found {len(folders)}")
    folder = folders[0]
    settings = parse_settings(folder / "sta.tcl")
    facts, worst = parse_facts(folder / "sta.tsv")
    report_name = f"{CHECKS[side]}.rpt"
    paths = parse_paths(read_text(folder / report_name), f"{mode}/{folder.name}/{report_name}")
    if not paths:
        fail(f"{folder / report_name}: no paths")

    # The run's recorded figure and its endpoint table must agree
    key = f"{CHECKS[side]}_slack_{mode}_{folder.name}_ns"
    if key not in report.get("figures", {}):
        fail(f"report.json has no figure {key}")
    if abs(report["figures"][key] - worst[side]) > TOLERANCE:
        fail(f"{key} is {report['figures'][key]} in report.json but {worst[side]} in {folder / 'sta.tsv'}")
    return Corner(mode, folder, side, settings, facts, worst, paths)


# Risk classes

def glob_regex(patterns):
    return re.compile("|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns) + "$")


def read_risks(root):
    risks = []

    # Complex multipliers, all paths into their registers
    fft = read_text(root / "rtl" / "fft128.sv")
    multipliers = re.findall(r"^\s*fft_cmult\w*\s+(u_m\d+)\s*\(", fft, re.M)
    if not multipliers:
        fail("no complex multiplier instance found in rtl/fft128.sv")
    for name in multipliers:
        risks.append(Risk("core", "FFT complex multipliers", f"Multiplier u_fft.{name}", ["func"],
                          end=("pins", [f"u_fft.{name}.*/D"])))

    # SRAM reads, launched at the falling edge. Port 0 only writes, and its dout0 is unconnected.
    for macro in MACROS:
        risks.append(Risk("core", "SRAM read captures", f"Read of {macro} dout1 (estimate)", ["func"],
                          start=("pins", [f"{macro}.u_macro/dout1[*]"])))

    # Peak search loop of every tracker
    package = read_text(root / "rtl" / "orkney_pkg.sv")
    count = re.search(r"TRACKERS_PER_BAND\s*=\s*(\d+)\s*;", package)
    if not count:
        fail("no TRACKERS_PER_BAND in rtl/orkney_pkg.sv")
    for band in ("l1", "l5"):
        for index in range(int(count.group(1))):
            prefix = f"u_trackers_{band}.g_tracker[{index}].u_tracker"
            registers = [f"{prefix}.{register}*/D" for register in ("found", "peak_pn", "peak_bin")]
            risks.append(Risk("core", "Tracker compare and hold", f"Tracker u_trackers_{band}.g_tracker[{index}]",
                              ["func"], end=("pins", registers)))

    # Core reset release from its synchronizer and the unit copies
    risks.append(Risk("core", "Core reset recovery", "Core reset release", ["func"],
                      start=("cells", ["u_rst_core.stage[1]*", "unit_reset*"]),
                      end=("pins", ["*/RESET_B", "*/SET_B"]), capture_clock="clk_core"))

    # Port paths in both modes
    ports = [
        ("L1 sample inputs", "l1_i, l1_q", ("ports", ["l1_i[*]", "l1_q[*]"]), None),
        ("L5 sample inputs", "l5_i, l5_q", ("ports", ["l5_i[*]", "l5_q[*]"]), None),
        ("Correlator outputs", "cor_*", None, ("ports", ["cor_*"])),
        ("Ring inputs", "ring_in_data, ring_in_valid", ("ports", ["ring_in_data[*]", "ring_in_valid"]), None),
        ("Ring outputs", "ring_out_data, ring_out_valid", None, ("ports", ["ring_out_data[*]", "ring_out_valid"])),
    ]
    for group, name, start, end in ports:
        risks.append(Risk("ports", group, f"{group} ({name})", PORT_MODES, start=start, end=end))

    # Bounded crossings, one class for each set_max_delay, whose hold checks the SDC drops
    crossings = root / "constraints" / "crossings.sdc"
    for number, line in enumerate(read_text(crossings).splitlines(), 1):
        if not line.startswith("set_max_delay"):
            continue
        match = MAX_DELAY.match(line)
        if not match or match.group(2) not in KINDS or (match.group(4) and match.group(4) not in KINDS):
            fail(f"{crossings}:{number}: unparsed set_max_delay")
        start = (KINDS[match.group(2)], match.group(3).strip("{}").split())
        end = (KINDS[match.group(4)], match.group(5).strip("{}").split()) if match.group(4) else None
        name = ", ".join(start[1]) + (" to " + ", ".join(end[1]) if end else "") + f" ({match.group(1)} ns)"
        risks.append(Risk("crossings", "Bounded crossings", name, ["func"], start=start, end=end,
                          hold_expected=False))
    return risks


def settle_from_report(risk, corner):
    """The worst path of an endpoint class, where sign-off's endpoint table and path report hold it."""
    if risk.start or not risk.end:
        return None
    matcher = glob_regex(risk.end[1])
    rows = [fact for fact in corner.facts
            if fact[0] == corner.side and fact[1] in ROLES[corner.side] and matcher.match(fact[4])]
    if not rows:
        return None
    worst = min(rows, key=lambda fact: fact[3])
    for path in corner.paths:
        launched = worst[5] == path.start or worst[5].startswith(path.start + "/")
        if path.end_pin == worst[4] and launched and abs(path.slack - worst[3]) < 1e-3:
            return path
    return None


# Own timer session

def tcl_spec(spec):
    if not spec:
        return "{}"
    return "{" + " ".join("{" + word + "}" for word in [spec[0]] + spec[1]) + "}"


def run_session(args, corner, risks, work):
    name = f"{corner.mode}_{corner.folder.name}"
    queries = work / f"{name}.queries"
    lines = []
    for index, risk in enumerate(risks):
        if corner.mode in risk.modes:
            lines.append(f"q{index} {corner.side} {tcl_spec(risk.start)} {tcl_spec(risk.end)}")
    queries.write_text("\n".join(lines) + "\n")

    settings = corner.settings
    for key in ("odb", "spef"):
        if not Path(settings[key]).is_file():
            fail(f"{name}: missing {settings[key]}")
    env = dict(os.environ, RISK_LIBS=" ".join(settings["libs"]), RISK_DB=settings["odb"],
               RISK_SPEF=settings["spef"], RISK_SDC=" ".join(settings["sdc"]), RISK_VARS=" ".join(settings["vars"]),
               RISK_ROOT=settings["root"], RISK_QUERIES=str(queries.resolve()), OMP_NUM_THREADS="1")
    command = [args.tool, "-no_splash", "-no_init", "-threads", "1", "-exit",
               str(Path(__file__).resolve().with_name("risk_paths.tcl"))]
    log = work / f"{name}.log"
    print(f"risk_paths: timing {corner.mode} at {corner.folder.name}, log in {log}", flush=True)
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name}: timer session ran past {args.timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "risk_paths: done" not in result.stdout:
        fail(f"{name}: timer session failed, see {log}")
    return result.stdout


def parse_session(text, corner, risks):
    worst = {side: float(value) for side, value in re.findall(r"^worst slack (max|min) (-?[\d.]+)", text, re.M)}
    if set(worst) != {"max", "min"}:
        fail(f"{corner.mode}/{corner.folder.name}: session gave no worst slacks")
    found = {}
    sections = re.findall(r"^risk_paths: query (q\d+) (max|min)\n(.*?)^risk_paths: end \1$", text, re.M | re.S)
    for label, side, body in sections:
        risk = risks[int(label[1:])]
        origin = f"{corner.mode}/{corner.folder.name} session {risk.name}"
        paths = parse_paths(body, origin)
        if not paths and "No paths found." not in body:
            fail(f"{origin}: unparsed report")
        found[int(label[1:])] = min(paths, key=lambda path: path.slack) if paths else None
    expected = [risk for risk in risks if corner.mode in risk.modes]
    if len(found) != len(expected):
        fail(f"{corner.mode}/{corner.folder.name}: {len(found)} of {len(expected)} queries answered")
    return worst, found


# The record

def format_slack(path):
    return f"{path.slack:+.3f}" if path else "dropped"


SECTIONS = {
    "core": ("Core paths",
             "A multiplier's class holds every path into its registers, and a tracker's the paths into its found, "
             "peak_pn and peak_bin registers. A memory read starts at the macro's dout1 pins, since port 0 only "
             "writes and dout0 is unconnected. The core reset release runs from the synchronizer's last stage "
             "and the unit reset copies to the reset and set pins of the clk_core registers, and its figures are "
             "recovery and removal slack."),
    "ports": ("Ports", "Each group of sample, correlator and ring ports, in the functional and the scan shift mode."),
    "crossings": ("Crossings", "Each set_max_delay of the crossing constraints. Their hold checks are dropped in "
                  "the SDC, because the two clocks have no fixed phase."),
}


def write_record(args, report, corners, risks, sessions, out):
    slow = next(corner.folder.name for corner in corners.values() if corner.side == "max")
    fast = next(corner.folder.name for corner in corners.values() if corner.side == "min")
    title = f"Risk paths of layout run {args.run}"
    lines = [
        title,
        "=" * len(title),
        "",
        f"Generated by ``scripts/risk_paths.py`` (``make risk-paths``) from the sign-off run of layout "
        f"{args.run}, commit {args.commit}, whose verdict was {report.get('verdict', 'not recorded')}. "
        "Do not edit it by hand.",
        "",
        f"These tables give the worst routed slack of each timing risk of Orkney-AJ, setup at {slow} and hold "
        f"at {fast}, with the parasitics, constraints and on-chip variation of sign-off. A class holds the "
        "paths that end at the registers or ports it names, or start at the pins it names. The source column "
        "tells, for setup and then hold, whether the figure is read from the sign-off reports or comes from "
        "the script's own timer session. That session reads the same database, parasitics and SDC as "
        f"sign-off and must reproduce its worst slacks within {TOLERANCE * 1000:.0f} ps (see Reproduction). "
        "The memory reads rest on the SRAMs' typical-only timing views, so their figures are estimates. "
        "The typical corner is not read.",
        "",
    ]

    # One table for each section
    header = ["Class", "Mode", "Setup (ns)", "Hold (ns)", "Source", "Worst setup path"]
    for section, (heading, text) in SECTIONS.items():
        table = []
        for risk in risks:
            if risk.section != section:
                continue
            for mode in risk.modes:
                setup = risk.found.get((mode, "max"))
                hold = risk.found.get((mode, "min"))
                sources = "/".join("report" if path and path.source.endswith(".rpt") else "session"
                                   for path in (setup, hold))
                table.append([risk.name, mode, format_slack(setup), format_slack(hold),
                              sources, f"{start_pin(setup)} to {setup.end_pin}"])
        lines += [heading, "-" * len(heading), "", text, ""]
        lines += rst_table(header, table)
        lines.append("")

    # Excerpts, the worst setup and hold path of each group
    lines += [
        "Worst paths",
        "-----------",
        "",
        "Each excerpt shows the launch, the first and the slowest cell of the data path, the endpoint, the "
        "capture clock pin with the check's own terms, and the slack, in ns.",
        "",
    ]
    groups = {}
    for risk in risks:
        for (mode, side), path in risk.found.items():
            best = groups.get((risk.group, side))
            if path and (best is None or path.slack < best[1].slack):
                groups[(risk.group, side)] = (mode, path)
    for group in dict.fromkeys(risk.group for risk in risks):
        for side in ("max", "min"):
            if (group, side) not in groups:
                continue
            mode, path = groups[(group, side)]
            corner = slow if side == "max" else fast
            lines += [f"{group}, {CHECKS[side]} in {mode} at {corner}, ``{start_pin(path)}`` to "
                      f"``{path.end_pin}``::", ""]
            lines += ["    " + row for row in excerpt(path)]
            lines.append("")

    # Reproduction of sign-off's worst slacks
    lines += ["Reproduction", "------------", ""]
    rows = []
    for key, (worst, _) in sessions.items():
        corner = corners[key]
        for side in ("max", "min"):
            rows.append([corner.mode, corner.folder.name, CHECKS[side], f"{corner.worst[side]:.6f}",
                         f"{worst[side]:.6f}", f"{(worst[side] - corner.worst[side]) * 1000:+.1f}"])
    if rows:
        lines += ["Each own session's worst slacks against those of sign-off.", ""]
        lines += rst_table(["Mode", "Corner", "Check", "Sign-off (ns)", "Session (ns)", "Difference (ps)"], rows)
    else:
        lines.append("No own session ran, since the sign-off reports held every worst path.")
    out.write_text("\n".join(lines) + "\n")


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff/orkney_aj", help="sign-off run folder, read only")
    parser.add_argument("--root", default=".", help="project root whose RTL and crossing constraints give the "
                        "classes. The sessions source the SDC that sign-off recorded.")
    parser.add_argument("--run", required=True, help="layout run that the sign-off run judged")
    parser.add_argument("--commit", required=True, help="commit of that layout run")
    parser.add_argument("--work", default="build/risk_paths", help="folder for the session logs")
    parser.add_argument("--out", default="runs/risk_paths.rst")
    parser.add_argument("--tool", default="openroad")
    parser.add_argument("--jobs", type=int, default=2, help="sessions side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    args = parser.parse_args()

    signoff, root, work = Path(args.signoff), Path(args.root), Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read the sign-off run
    print(f"risk_paths: reading {signoff}", flush=True)
    report = json.loads(read_text(signoff / "report.json"))
    risks = read_risks(root)
    modes = sorted({mode for risk in risks for mode in risk.modes})
    corners = {}
    for mode in modes:
        for prefix, side in CORNERS.items():
            corners[(mode, side)] = read_corner(signoff, report, mode, prefix, side)
            print(f"risk_paths: {mode} {CHECKS[side]} worst {corners[(mode, side)].worst[side]:+.4f} ns "
                  f"at {corners[(mode, side)].folder.name}", flush=True)

    # Take what the sign-off reports settle
    pending = set()
    for risk in risks:
        for mode in risk.modes:
            for side in ("max", "min"):
                path = settle_from_report(risk, corners[(mode, side)])
                if path:
                    risk.found[(mode, side)] = path
                else:
                    pending.add((mode, side))
    settled = sum(len(risk.found) for risk in risks)
    print(f"risk_paths: {settled} class figures from the sign-off reports, "
          f"{len(pending)} sessions needed", flush=True)

    # Time the rest in own sessions, and hold each to sign-off's worst slacks
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = {key: pool.submit(run_session, args, corners[key], risks, work) for key in sorted(pending)}
        for key, job in jobs.items():
            sessions[key] = parse_session(job.result(), corners[key], risks)
    failures = []
    for key, (worst, found) in sessions.items():
        corner = corners[key]
        for side in ("max", "min"):
            difference = worst[side] - corner.worst[side]
            print(f"risk_paths: {corner.mode} {corner.folder.name} {CHECKS[side]} session {worst[side]:+.6f}, "
                  f"sign-off {corner.worst[side]:+.6f}", flush=True)
            if abs(difference) > TOLERANCE:
                failures.append(f"{corner.mode}/{corner.folder.name}: session's worst {CHECKS[side]} "
                                f"{worst[side]:.6f} differs from sign-off's {corner.worst[side]:.6f}")
        for index, risk in enumerate(risks):
            if corner.mode not in risk.modes:
                continue
            path = found[index]
            known = risk.found.get(key)
            if known and (not path or abs(known.slack - path.slack) > TOLERANCE):
                failures.append(f"{risk.name} {corner.mode} {CHECKS[corner.side]}: session "
                                f"{path.slack if path else 'no path'} against report {known.slack}")
            if not known:
                risk.found[key] = path

    # Every class must match a path, ending on its capture clock
    for risk in risks:
        for mode in risk.modes:
            for side in ("max", "min"):
                path = risk.found.get((mode, side))
                if not path and (side == "max" or risk.hold_expected):
                    failures.append(f"{risk.group} {risk.name}: no {CHECKS[side]} path in {mode}")
                if path and risk.capture_clock and not path.end_note.endswith("clock " + risk.capture_clock):
                    failures.append(f"{risk.name}: worst {CHECKS[side]} path ends on another clock: {path.end_note}")
                if path:
                    launch_index(path)
    if failures:
        fail("\n".join(failures))

    write_record(args, report, corners, risks, sessions, Path(args.out))
    for risk in risks:
        for mode in risk.modes:
            setup, hold = risk.found.get((mode, "max")), risk.found.get((mode, "min"))
            print(f"risk_paths: {risk.name} {mode} setup {format_slack(setup)} hold {format_slack(hold)}",
                  flush=True)
    print(f"risk_paths: wrote {args.out}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except RiskError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
