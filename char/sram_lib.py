#!/usr/bin/env python3
"""SRAM macro Liberty views"""

import argparse
import concurrent.futures
import heapq
import json
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sram_read import (device_subcircuits, evaluate, flat_netlist, liberty_thresholds, local_parameters,  # noqa: E402
                       reduce_flat_array, write_atomic)

MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8",
          "sky130_sram_1kbyte_1rw1r_8x1024_8"]
CORNERS = {"ss_100C_1v60": ("ss", 1.60, 100.0), "ff_n40C_1v95": ("ff", 1.95, -40.0),
           "tt_025C_1v80": ("tt", 1.80, 25.0)}

# Index grids of the views, ns and pF
CLOCK_SLEWS = [0.03, 0.08, 0.16, 0.3, 0.5]
# An unconnected dout pin sits at the zero-load point, which must be simulated: below the first load the
# timer extrapolates past the largest table slew, which each pin states as its max_transition
LOADS = [0.0, 0.001, 0.002, 0.004, 0.008, 0.016, 0.032]
# The data slews of the constraint tables reach the design's transition limit of 0.75 ns
CONSTRAINT_CLOCK_SLEWS = [0.03, 0.16, 0.5]
CONSTRAINT_DATA_SLEWS = [0.03, 0.25, 0.75]

# Clock high and low times of the read runs, ns, by process. At ss, 100 C the extracted macros take
# about 7.5 ns after the falling edge to read and up to 6.5 ns after the rising edge to return to
# zero, so both times are long there; the runs at ss use three clock slews to keep them near half an
# hour.
READ_HIGH = {"ss": 10.0, "tt": 8.0, "ff": 4.0}
READ_LOW = {"ss": 12.0, "tt": 8.0, "ff": 4.0}
READ_CLOCK_SLEWS = {"ss": [0.03, 0.16, 0.5], "tt": CLOCK_SLEWS, "ff": CLOCK_SLEWS}


# ---------------------------------------------------------------------------------------------------------------
# Simulation slots

class Slots:
    """Let at most a given number of simulations run at once, the lowest priority number first."""

    def __init__(self, count):
        self.condition = threading.Condition()
        self.free = count
        self.waiting = []
        self.tickets = 0

    def acquire(self, priority):
        with self.condition:
            ticket = (priority, self.tickets)
            self.tickets += 1
            heapq.heappush(self.waiting, ticket)
            while self.free == 0 or self.waiting[0] != ticket:
                self.condition.wait()
            heapq.heappop(self.waiting)
            self.free -= 1
            self.condition.notify_all()

    def release(self):
        with self.condition:
            self.free += 1
            self.condition.notify_all()


SLOTS = Slots(6)
NETLIST_LOCKS = {}
NETLIST_LOCK = threading.Lock()


def netlist_lock(path):
    with NETLIST_LOCK:
        return NETLIST_LOCKS.setdefault(str(path), threading.Lock())


# ---------------------------------------------------------------------------------------------------------------
# Netlist and devices

def kit_folder(pdk_root):
    return Path(pdk_root) / "sky130A/libs.ref/sky130_sram_macros"


def netlist_ports(path, cell):
    """Return the port list of the macro's subcircuit."""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 2 and words[0].lower() == ".subckt" and words[1] == cell:
                return words[2:]
    raise RuntimeError(f"{path}: no subcircuit {cell}")


def share_devices(netlist_text, models, process):
    """Copy each device once for every value of the instance parameters that its model cards read.

    ngspice copies a device subcircuit's model cards into every instance, which for the binned
    nfet_01v8 and pfet_01v8 costs about a second per transistor. Cards at the top level are shared.
    They read the drain resistance (swx_nrds), which depends on the instance's width, so each width
    gets its own copy with that value as a number; every other parameter stays on the instance."""
    used = sorted(set(re.findall(r"\bsky130_fd_pr__\w+", netlist_text)))
    definitions = device_subcircuits(models, process, used)
    variants = []
    for name, definition in definitions.items():
        cards_start = re.search(r"^\.model", definition, re.M | re.I)
        if not cards_start:
            continue
        ends = re.search(r"^\.ends.*$", definition, re.M | re.I)
        body = definition[:cards_start.start()]
        cards = definition[cards_start.start():ends.start()]
        local = local_parameters(body)
        read = sorted({word.lower() for expression in re.findall(r"\{([^}]*)\}", cards)
                       for word in re.findall(r"[A-Za-z_]\w*", expression)} & set(local))
        model_names = sorted(set(re.findall(r"^\.model\s+(\S+?)(?:\.\d+)?\s", cards, re.M | re.I)))
        pattern = re.compile(r"^(X\S+(?:\s+\S+){4}\s+)" + name + r"((?:\s+\w+\s*=\s*\S+)*)\s*$", re.M | re.I)
        keys = {}

        def key_of(match):
            given = {key.lower(): value for key, value in re.findall(r"(\w+)\s*=\s*(\S+)", match.group(2))}
            values = {}
            pending = dict(local)
            pending.update(given)
            for _ in range(len(pending) + 1):
                for key, value in list(pending.items()):
                    try:
                        values[key] = float(evaluate(value.strip("{}"), values))
                        del pending[key]
                    except (KeyError, RuntimeError, SyntaxError, ZeroDivisionError):
                        pass
            missing = [key for key in read if key not in values]
            if missing:
                raise RuntimeError(f"{name}: model cards read {', '.join(missing)}, which the instance does not fix")
            key = tuple(f"{values[key]:.6g}" for key in read)
            if key not in keys:
                keys[key] = (f"{name}__v{len(keys)}", {item: values[item] for item in read})
            return keys[key][0]

        netlist_text = pattern.sub(lambda match: match.group(1) + key_of(match) + match.group(2), netlist_text)
        for key, (variant, values) in keys.items():
            subcircuit = re.sub(r"^(\.subckt\s+)" + name, r"\g<1>" + variant, body, count=1, flags=re.I | re.M)
            shared = re.sub(r"\{([^}]*)\}", lambda match: "{" + re.sub(
                r"[A-Za-z_]\w*", lambda word: f"{values[word.group(0).lower()]:.6g}"
                if word.group(0).lower() in values else word.group(0), match.group(1)) + "}", cards)
            for model in model_names:
                renamed = f"{variant}__{model}"
                subcircuit = re.sub(r"(\s)" + re.escape(model) + r"(\s)", r"\g<1>" + renamed + r"\2", subcircuit)
                shared = re.sub(r"^(\.model\s+)" + re.escape(model) + r"(\.\d+)?(\s)", r"\g<1>" + renamed + r"\2\3",
                                shared, flags=re.M | re.I)
            variants.append(subcircuit.rstrip() + f"\n.ends {variant}\n" + shared)
    return netlist_text, "\n".join(variants)


def prepare_netlist(extracted, cell, process, models, work):
    """Write the run-time netlist and device copies of one netlist and process, once."""
    work.mkdir(parents=True, exist_ok=True)
    stem = Path(extracted).stem
    netlist = work / f"{stem}__{process}.spice"
    devices = work / f"{stem}__{process}_devices.spice"
    if netlist.is_file() and devices.is_file() and netlist.stat().st_mtime > Path(extracted).stat().st_mtime:
        return netlist, devices
    text = Path(extracted).read_text()
    text, device_text = share_devices(text, models, process)
    write_atomic(devices, device_text)
    write_atomic(netlist, text)
    return netlist, devices


def register_netlist(extracted, cell, target, depth=9):
    """Write the part of the macro that the input registers and their clock buffers make up.

    From the clock and input pins, every net that a transistor gated by a kept net drives is kept, to
    the given depth, which reaches past each register's slave latch. Transistors gated by kept nets
    are kept with their wiring capacitance; a coupling capacitance to a net outside is taken to
    ground. The capture of the registers and the pins' charge depend on nothing else."""
    ports = netlist_ports(extracted, cell)
    rails = set(ports[-2:])
    lines = Path(extracted).read_text().splitlines()
    devices = [(index, line.split()) for index, line in enumerate(lines) if line[:1] in "Xx"]
    by_gate = {}
    for index, words in devices:
        by_gate.setdefault(words[2], []).append(words)
    kept = {port for port in ports if re.match(r"(din0|addr0|addr1|wmask0|csb0|csb1|web0|clk0|clk1)\b", port)}
    for _ in range(depth):
        grown = set(kept)
        for net in kept:
            for words in by_gate.get(net, []):
                grown.update(net for net in (words[1], words[3]) if net not in rails)
        kept = grown
    body = [lines[index] for index, words in devices if words[2] in kept]
    nets = set(kept)
    for line in body:
        words = line.split()
        nets.update((words[1], words[3]))
    ground = ports[-1]
    for line in lines:
        if line[:1] in "Cc":
            words = line.split()
            if words[1] in nets or words[2] in nets:
                first = words[1] if words[1] in nets or words[1] in rails else ground
                second = words[2] if words[2] in nets or words[2] in rails else ground
                if first != second:
                    body.append(f"{words[0]} {first} {second} {' '.join(words[3:])}")
    header = [f"* {cell}: input registers and clock buffers of the extracted layout",
              f".subckt {cell} {' '.join(ports)}"]
    write_atomic(Path(target), "\n".join(header + body + [f".ends {cell}", ""]))
    return sum(1 for line in body if line[:1] in "Xx")


def reduced_netlist(extracted, cell, target, kit):
    """Write the macro with the bit cells of every row but that of address 0 replaced by the devices
    that load the bit lines, and return the number of transistors."""
    ports, elements = flat_netlist(extracted, kit, cell)
    elements = reduce_flat_array(ports, elements)
    text = "\n".join([f"* {cell}: extracted layout, array reduced to the row of address 0",
                      f".subckt {cell} {' '.join(ports)}"] + elements + [f".ends {cell}", ""])
    write_atomic(Path(target), text)
    return sum(1 for line in elements if line[:1] in "Xx")


# ---------------------------------------------------------------------------------------------------------------
# Capture nodes of the input registers

def device_lines(path):
    """Return (name, drain, gate, source, body, model) of every transistor in the netlist."""
    devices = []
    with open(path) as handle:
        for line in handle:
            if line[:1] in "Xx":
                words = line.split()
                model = words[5]
                if "fet" in model:
                    devices.append((words[0], words[1], words[2], words[3], words[4], model))
    return devices


def capture_nodes(path, ports):
    """Return the master latch node of the register behind each input pin.

    The input pin drives the gates of the register's input pair only. Each of the pair's drains
    leads through one clocked device to the master node, which holds the inverse of the captured
    level while the clock is high."""
    supply, ground = ports[-2], ports[-1]
    rails = {supply, ground}
    devices = device_lines(path)
    by_gate = {}
    by_channel = {}
    for device in devices:
        by_gate.setdefault(device[2], []).append(device)
        for net in (device[1], device[3]):
            by_channel.setdefault(net, []).append(device)
    nodes = {}
    for port in ports:
        if not re.match(r"(din0|addr0|addr1|wmask0|csb0|csb1|web0)\b", port):
            continue
        pair = by_gate.get(port, [])
        masters = set()
        for device in pair:
            inner = device[3] if device[1] in rails else device[1]
            for other in by_channel.get(inner, []):
                if other is device:
                    continue
                far = other[3] if other[1] == inner else other[1]
                if far not in rails:
                    masters.add(far)
        if len(pair) != 2 or len(masters) != 1:
            raise RuntimeError(f"{path}: input {port} drives {len(pair)} gates and reaches {len(masters)} "
                               f"master nodes, not a register's input pair")
        nodes[port] = masters.pop()
    return nodes


# ---------------------------------------------------------------------------------------------------------------
# Decks

def ramp_points(events, vdd, initial, span):
    """Return PWL points for steps [(time of the 50% crossing, level, 10-90% slew)], times in ns."""
    level = initial
    points = [(0.0, level * vdd)]
    for when, new, slew in events:
        if new == level:
            continue
        full = slew / span
        start = when - full / 2
        if start <= points[-1][0]:
            raise RuntimeError(f"ramp at {when:.4f} ns overlaps the previous one")
        points.append((start, level * vdd))
        points.append((when + full / 2, new * vdd))
        level = new
    return " ".join(f"{t:.5f}n {v:.5f}" for t, v in points)


class Deck:
    """One transient of a whole extracted macro."""

    def __init__(self, cell, corner_name, netlist, devices, ports, models, thresholds):
        self.cell = cell
        self.corner_name = corner_name
        self.process, self.vdd, self.temp = CORNERS[corner_name]
        self.netlist = netlist
        self.devices = devices
        self.ports = ports
        self.models = models
        self.thresholds = thresholds
        self.span = thresholds["slew_upper_threshold_pct_rise"] - thresholds["slew_lower_threshold_pct_rise"]
        self.sources = {}
        self.loads = {}
        self.saved = []
        self.current = []

    def net(self, port):
        supply, ground = self.ports[-2], self.ports[-1]
        if port == supply:
            return "vsupply"
        if port == ground:
            return "0"
        return re.sub(r"\[(\d+)\]", r"_\1", port)

    def drive(self, port, events, initial=0):
        self.sources[port] = (events, initial)

    def load(self, port, picofarads):
        self.loads[port] = picofarads

    def save(self, node):
        self.saved.append(node)

    def text(self, stop, step, max_step, threads):
        lines = [f"{self.cell} {self.corner_name} characterization",
                 f".lib {self.models} {self.process}",
                 f".include {self.devices}",
                 f".include {self.netlist}",
                 f".temp {self.temp:g}",
                 ".options klu rshunt=1e15",
                 f"Vsupply vsupply 0 {self.vdd}"]
        nets = []
        for port in self.ports:
            net = self.net(port)
            nets.append(net)
            if port in self.sources:
                events, initial = self.sources[port]
                lines.append(f"V{net} {net} 0 PWL({ramp_points(events, self.vdd, initial, self.span)})")
            elif port in self.loads:
                if self.loads[port] > 0:
                    lines.append(f"Cload_{net} {net} 0 {self.loads[port]:.6g}p")
            elif port.startswith("dout"):
                continue
            elif port not in self.ports[-2:]:
                raise RuntimeError(f"input {port} has no source")
        lines.append(f"Xmacro {' '.join(nets)} {self.cell}")
        saved = [f"v({self.net(port)})" for port in self.sources] + \
                [f"v({self.net(port)})" for port in self.loads] + [f"v(xmacro.{node})" for node in self.saved] + \
                [f"i(v{self.net(port)})" for port in self.current]
        lines.append(".save " + " ".join(saved))
        lines.append(f".tran {step}n {stop:.4f}n 0 {max_step}n")
        lines += [".control", f"set num_threads={threads}", "set filetype=binary", "run", "write run.raw", "quit",
                  ".endc", ".end"]
        return "\n".join(lines) + "\n"


def read_raw(path):
    """Return the vectors of an ngspice binary raw file by lower-case name."""
    data = Path(path).read_bytes()
    marker = data.find(b"Binary:\n")
    if marker < 0:
        raise RuntimeError(f"{path}: not a binary raw file")
    header = data[:marker].decode(errors="replace").splitlines()
    count = points = None
    names = []
    for index, line in enumerate(header):
        if line.startswith("No. Variables:"):
            count = int(line.split(":")[1])
        elif line.startswith("No. Points:"):
            points = int(line.split(":")[1])
        elif line.startswith("Variables:"):
            for entry in header[index + 1:index + 1 + count]:
                names.append(entry.split()[1].lower())
    if "complex" in " ".join(header[:8]).lower():
        raise RuntimeError(f"{path}: complex data")
    values = numpy.frombuffer(data[marker + 8:marker + 8 + 8 * count * points], dtype="<f8")
    if values.size != count * points:
        raise RuntimeError(f"{path}: {values.size} values, expected {count * points}")
    table = values.reshape(points, count)
    return {name: table[:, column] for column, name in enumerate(names)}


def run_deck(deck_path, timeout, threads):
    """Simulate a deck and return its waveforms, failing on any simulator error."""
    log = deck_path.with_suffix(".log")
    raw = deck_path.parent / "run.raw"
    if raw.exists():
        raw.unlink()
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["ngspice", "-b", deck_path.name], cwd=deck_path.parent, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, OMP_NUM_THREADS=str(threads)))
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{deck_path}: ngspice ran past {timeout} s")
    output = log.read_text(errors="replace")
    if result.returncode != 0:
        raise RuntimeError(f"{deck_path}: ngspice exited with {result.returncode}, see {log}")
    # A floating metal piece makes the first operating point singular until gmin stepping settles it,
    # which ngspice reports as a warning; every other complaint voids the run
    for line in output.splitlines():
        if re.search(r"\berror\b|simulation interrupted|timestep too small|aborted|no convergence", line, re.I):
            raise RuntimeError(f"{deck_path}: simulator error '{line.strip()}', see {log}")
        if re.search(r"singular matrix", line, re.I) and not re.search(r"^Warning: singular matrix", line.strip()):
            raise RuntimeError(f"{deck_path}: simulator error '{line.strip()}', see {log}")
    if not raw.is_file():
        raise RuntimeError(f"{deck_path}: no waveforms written, see {log}")
    waves = read_raw(raw)
    return waves, time.time() - start


def crossing(time_ns, wave, level, after, direction, before=None):
    """Return the first time after a given time that a wave crosses a level in one direction, or None."""
    start = numpy.searchsorted(time_ns, after)
    end = len(time_ns) if before is None else numpy.searchsorted(time_ns, before)
    if end - start < 2:
        return None
    segment = wave[start:end] - level
    if direction > 0:
        hits = numpy.nonzero((segment[:-1] < 0) & (segment[1:] >= 0))[0]
    else:
        hits = numpy.nonzero((segment[:-1] > 0) & (segment[1:] <= 0))[0]
    if hits.size == 0:
        return None
    index = start + hits[0]
    t0, t1 = time_ns[index], time_ns[index + 1]
    v0, v1 = wave[index] - level, wave[index + 1] - level
    return float(t0 + (t1 - t0) * v0 / (v0 - v1))


def value_at(time_ns, wave, when):
    return float(numpy.interp(when, time_ns, wave))


# ---------------------------------------------------------------------------------------------------------------
# Runs

class Macro:
    """A macro's netlist, ports and buses at one corner."""

    def __init__(self, args, cell, corner_name):
        self.args = args
        self.cell = cell
        self.corner_name = corner_name
        self.process, self.vdd, self.temp = CORNERS[corner_name]
        self.extracted = Path(args.extracted.format(cell=cell))
        if not self.extracted.is_file():
            raise RuntimeError(f"no extracted netlist {self.extracted}")
        self.models = Path(args.pdk_root) / "sky130A/libs.tech/combined/sky130.lib.spice"
        self.ports = netlist_ports(self.extracted, cell)
        self.kit_view = kit_folder(args.pdk_root) / "lib" / f"{cell}_TT_1p8V_25C.lib"
        self.thresholds = liberty_thresholds(self.kit_view)
        self.work = Path(args.work).resolve()
        self.priority = 9

    def bus(self, name):
        bits = [int(re.match(name + r"\[(\d+)\]", port).group(1)) for port in self.ports
                if re.match(name + r"\[\d+\]$", port)]
        return [f"{name}[{bit}]" for bit in sorted(bits)]

    def deck(self, registers=False, reduced=False):
        source = self.extracted
        if reduced:
            source = self.work / "netlists" / f"{self.cell}__reduced.spice"
            with netlist_lock(source):
                if not source.is_file() or source.stat().st_mtime < self.extracted.stat().st_mtime:
                    source.parent.mkdir(parents=True, exist_ok=True)
                    reduced_netlist(self.extracted, self.cell, source, kit_folder(self.args.pdk_root))
        if registers:
            source = self.work / "netlists" / f"{self.cell}__registers.spice"
            with netlist_lock(source):
                if not source.is_file() or source.stat().st_mtime < self.extracted.stat().st_mtime:
                    source.parent.mkdir(parents=True, exist_ok=True)
                    count = register_netlist(self.extracted, self.cell, source)
                    print(f"  {self.cell}: {count} transistors in the input registers' netlist", flush=True)
        with netlist_lock(f"{source}__{self.process}"):
            netlist, devices = prepare_netlist(source, self.cell, self.process, self.models, self.work / "netlists")
        return Deck(self.cell, self.corner_name, netlist, devices, self.ports, self.models, self.thresholds)

    def run(self, deck, name, stop, step=0.005, max_step=0.05):
        folder = self.work / "runs" / self.cell / self.corner_name / name
        folder.mkdir(parents=True, exist_ok=True)
        path = folder / "deck.sp"
        text = deck.text(stop, step, max_step, self.args.threads)
        done = folder / "done.json"
        running = folder / "running"

        # Wait for a run of the same deck that another process has started
        while running.is_file() and not done.is_file():
            try:
                os.kill(int(running.read_text().split()[0]), 0)
            except (ProcessLookupError, ValueError):
                break
            time.sleep(30)

        # Reuse the waveforms of the same deck
        if done.is_file() and path.is_file() and path.read_text() == text and (folder / "run.raw").is_file():
            elapsed = json.loads(done.read_text())["seconds"]
            print(f"  {self.cell} {self.corner_name} {name}: reusing the run of {elapsed:.0f} s", flush=True)
            return read_raw(folder / "run.raw"), elapsed
        if done.exists():
            done.unlink()
        SLOTS.acquire(self.priority)
        try:
            path.write_text(text)
            running.write_text(f"{os.getpid()}\n")
            print(f"  {self.cell} {self.corner_name} {name}: simulating", flush=True)
            try:
                waves, elapsed = run_deck(path, self.args.timeout, self.args.threads)
            finally:
                running.unlink()
        finally:
            SLOTS.release()
        done.write_text(json.dumps({"seconds": round(elapsed)}) + "\n")
        print(f"  {self.cell} {self.corner_name} {name}: done in {elapsed:.0f} s", flush=True)
        return waves, elapsed


def level(value, vdd):
    """Return 1 or 0 for a settled node, or None between 10% and 90% of the supply."""
    if value > 0.9 * vdd:
        return 1
    if value < 0.1 * vdd:
        return 0
    return None


def read_run(macro, slews, assignment, name, high, low, reduced=False):
    """Write all ones on port 0, then read them back on both ports once per clock slew.

    Every read of ones returns each dout bit to zero after the rising edge and raises it again after
    the falling edge, so each cycle gives the falling-edge read and the rising-edge return of every
    bit at that cycle's clock slew. The first read cycle follows the write and a read of unwritten
    data, and its output edges differ from the later ones, so it is not used; a last cycle repeats
    its clock slew. Each dout bit carries the load that the assignment gives it."""
    deck = macro.deck(reduced=reduced)
    input_slew = 0.1
    start = 2.0
    period = high + low
    cycle_slews = [slews[0]] + list(slews) + [slews[0]]
    edges = [start + period * (number + 1) for number in range(len(cycle_slews))]
    stop = edges[-1] + period
    setup = high / 2

    # Clocks, one slew per cycle
    for clock in ("clk0", "clk1"):
        events = []
        for edge, slew in zip(edges, cycle_slews):
            events += [(edge, 1, slew), (edge + high, 0, slew)]
        deck.drive(clock, events)

    # Port 0 writes ones to address 0 at the first edge and reads them at every later edge
    deck.drive("csb0", [(edges[0] - setup, 0, input_slew), (edges[-1] + setup, 1, input_slew)], initial=1)
    deck.drive("web0", [(edges[0] - setup, 0, input_slew), (edges[1] - setup, 1, input_slew)], initial=1)
    for port in macro.bus("din0") + macro.bus("wmask0"):
        deck.drive(port, [], initial=1)
    for port in macro.bus("addr0"):
        deck.drive(port, [], initial=0)

    # Port 1 reads unwritten address 2 at the first edge, which precharges the floating bit lines
    deck.drive("csb1", [(edges[0] - setup, 0, input_slew), (edges[-1] + setup, 1, input_slew)], initial=1)
    for bit, port in enumerate(macro.bus("addr1")):
        deck.drive(port, [(edges[0] - setup, 1 if bit == 1 else 0, input_slew),
                          (edges[1] - setup, 0, input_slew)], initial=0)
    for port, load in assignment.items():
        deck.load(port, load)

    waves, elapsed = macro.run(deck, name, stop)
    time_ns = waves["time"] * 1e9
    vdd = macro.vdd
    upper = macro.thresholds["slew_upper_threshold_pct_rise"] * vdd
    lower = macro.thresholds["slew_lower_threshold_pct_rise"] * vdd
    middle = macro.thresholds["output_threshold_pct_rise"] * vdd
    clock_middle = macro.thresholds["input_threshold_pct_rise"] * vdd
    records = []
    for port, load in assignment.items():
        clock = "clk0" if port.startswith("dout0") else "clk1"
        clock_wave = waves[f"v({deck.net(clock)})"]
        wave = waves[f"v({deck.net(port)})"]
        first = None
        for number in range(1, len(edges)):
            edge = edges[number]
            slew = cycle_slews[number]
            fall_edge = edge + high

            # A large load can keep the output rising past the next rising edge, before its return to zero
            end = edge + period + 1.0
            clock_fall = crossing(time_ns, clock_wave, clock_middle, fall_edge - slew, -1)
            rise = crossing(time_ns, wave, middle, clock_fall, 1, end)
            rise_low = crossing(time_ns, wave, lower, clock_fall, 1, end)
            rise_high = crossing(time_ns, wave, upper, clock_fall, 1, end)
            if number == 1:
                if None not in (rise, rise_low, rise_high):
                    first = {"port": port, "arc": "read", "cycle": number, "clock_slew": slew, "load": load,
                             "delay": rise - clock_fall, "slew": rise_high - rise_low}
                continue

            # The run can end before the slowest output of the last read reaches its upper threshold; the
            # first read, at the same clock slew, then stands in for it
            if None in (rise, rise_low, rise_high) and number == len(edges) - 1 and rise_high is None \
                    and end > time_ns[-1] and first is not None:
                records.append(first)
            elif None in (rise, rise_low, rise_high):
                raise RuntimeError(f"{name}: {port} does not rise after the falling edge of read {number}")
            else:
                records.append({"port": port, "arc": "read", "cycle": number, "clock_slew": slew, "load": load,
                                "delay": rise - clock_fall, "slew": rise_high - rise_low})
            clock_rise = crossing(time_ns, clock_wave, clock_middle, edge - slew, 1)
            before = value_at(time_ns, wave, edge)
            if before < middle:
                raise RuntimeError(f"{name}: {port} is not high at edge {number}")
            fall = crossing(time_ns, wave, middle, clock_rise, -1, fall_edge + period / 4)
            fall_high = crossing(time_ns, wave, upper, clock_rise, -1, fall_edge + period / 4)
            fall_low = crossing(time_ns, wave, lower, clock_rise, -1, fall_edge + period / 4)
            if None in (fall, fall_high, fall_low):
                raise RuntimeError(f"{name}: {port} does not return to zero after edge {number}")
            if fall > clock_fall:
                raise RuntimeError(f"{name}: {port} returns to zero after the falling edge of read {number}")
            records.append({"port": port, "arc": "zero", "cycle": number, "clock_slew": slew, "load": load,
                            "delay": fall - clock_rise, "slew": fall_low - fall_high})
    return records, elapsed


def input_classes(macro):
    """Return the input classes of each port as {class: (clock, [pins])}."""
    classes = {}
    for name, clock in (("din0", "clk0"), ("addr0", "clk0"), ("wmask0", "clk0"), ("csb0", "clk0"), ("web0", "clk0"),
                        ("addr1", "clk1"), ("csb1", "clk1")):
        pins = macro.bus(name) or [name]
        if pins == [name] and name not in macro.ports:
            continue
        classes[name] = (clock, pins)
    return classes


def capacitance_run(macro, name):
    """Ramp one pin of every input class up and down alone, with the clocks low, and return each pin's
    charge over the swing, the mean of its rise and fall, in pF."""
    deck = macro.deck(registers=True)
    classes = input_classes(macro)
    pins = [pins[0] for _, pins in classes.values()] + ["clk0", "clk1"]
    slew = 0.1
    step = 1.5
    start = 2.0
    windows = {}
    # Keep both ports deselected but for their own chip select's pulse, so that the clock pulses only
    # load their pins
    for number, pin in enumerate(pins):
        rise = start + 2 * step * number
        idle = 1 if pin in ("csb0", "csb1") else 0
        deck.drive(pin, [(rise, 1 - idle, slew), (rise + step, idle, slew)], initial=idle)
        deck.current.append(pin)
        windows[pin] = (rise - step / 2, rise + step / 2, rise + 3 * step / 2)
    for _, other in classes.values():
        for pin in other[1:]:
            deck.drive(pin, [], initial=0)

    stop = start + 2 * step * len(pins) + step
    waves, elapsed = macro.run(deck, name, stop)
    time_ns = waves["time"] * 1e9
    values = {}
    for pin in pins:
        current = waves[f"i(v{deck.net(pin)})"]
        begin, middle, end = windows[pin]
        charges = []
        for low, high in ((begin, middle), (middle, end)):
            mask = (time_ns >= low) & (time_ns <= high)
            seconds = time_ns[mask] * 1e-9
            amperes = current[mask]
            charges.append(abs(float(numpy.sum((amperes[1:] + amperes[:-1]) * numpy.diff(seconds)) / 2)))
        values[pin] = sum(charges) / 2 / macro.vdd * 1e12
    return values, elapsed


# ---------------------------------------------------------------------------------------------------------------
# Liberty

def number(value):
    return f"{value:.4f}"


def index_text(values):
    return ", ".join(number(value) for value in values)


def table_text(name, template, rows, indent):
    """Return a Liberty table group with one quoted row per first index."""
    pad = " " * indent
    quoted = [f'"{", ".join(number(value) for value in row)}"' for row in rows]
    body = (", \\\n" + pad + "       ").join(quoted)
    return [f"{pad}{name}({template}) {{", f"{pad}    values({body});", f"{pad}}}"]


def kit_power(kit_text, pin):
    """Return the internal_power groups of a clock pin and the leakage of the kit's typical view."""
    block = re.search(r"pin\(" + pin + r"\)\{(.*?)\n    \}", kit_text, re.S)
    if not block:
        raise RuntimeError(f"the kit's view has no pin {pin}")
    groups = []
    for match in re.finditer(r"internal_power\(\)\{\s*when : \"([^\"]*)\";\s*rise_power\(scalar\)\{\s*values\(\"([^\"]*)\"\);"
                             r"\s*\}\s*fall_power\(scalar\)\{\s*values\(\"([^\"]*)\"\);", block.group(1)):
        groups.append((match.group(1), match.group(2), match.group(3)))
    if not groups:
        raise RuntimeError(f"the kit's view has no internal power on {pin}")
    return groups


def kit_scalar(kit_text, key):
    match = re.search(r"\b" + key + r"\s*:\s*([-\d.eE+]+)\s*;", kit_text)
    if not match:
        raise RuntimeError(f"the kit's view has no {key}")
    return match.group(1)


def write_view(path, cell, corner_name, figures, kit_text, source_note):
    """Write one Liberty view from the characterized figures."""
    process, vdd, temp = CORNERS[corner_name]
    library = f"{cell}__{corner_name}"
    clock_slews = figures["clock_slews"]
    loads = figures["loads"]
    constraint_clock = figures["constraint_clock_slews"]
    constraint_data = figures["constraint_data_slews"]
    widths = {name: int(re.search(r"type \((%s)\)\{.*?bit_width : (\d+);" % name, kit_text, re.S).group(2))
              for name in ("data", "addr", "wmask")}
    address_width = widths["addr"]
    word_width = widths["data"]
    lines = ["/*",
             f" * {cell} at {process}, {vdd:.2f} V, {temp:g} C",
             " * Generated by char/sram_lib.py from circuit simulation of the kit's layout, extracted",
             " * with capacitance only into",
             f" * {source_note},",
             " * with the device models of sky130A/libs.tech/combined/sky130.lib.spice. Reads are",
             " * simulated with the bit cells of every row but that of address 0 replaced by their bit",
             " * line load; setup, hold and pin capacitance on the input registers and clock buffers",
             " * alone. Pulse widths and periods are the shortest phases and period searched by",
             f" * simulation to {PULSE_RESOLUTION:g} ns at which every bit reads back right."]
    if figures.get("added_loads"):
        added = ", ".join(f"{load * 1000:g}" for load in figures["added_loads"])
        lines += [f" * The {added} fF points of the output tables were simulated later, in runs of their",
                  " * own, and added to the tables of the first characterization."]
    lines += [" * Internal power and leakage are copied from the kit's typical view and are not",
              " * characterized.",
              " */",
              f"library ({library}){{",
              '    delay_model : "table_lookup";',
              '    time_unit : "1ns" ;',
              '    voltage_unit : "1V" ;',
              '    current_unit : "1mA" ;',
              '    resistance_unit : "1kohm" ;',
              "    capacitive_load_unit(1, pF) ;",
              '    leakage_power_unit : "1mW" ;',
              '    pulling_resistance_unit :"1kohm" ;',
              f"    operating_conditions({corner_name}){{",
              "    process : 1.0 ;",
              f"    voltage : {vdd:.2f} ;",
              f"    temperature : {temp:g};",
              "    }",
              ""]
    for key in ("input_threshold_pct_fall", "output_threshold_pct_fall", "input_threshold_pct_rise",
                "output_threshold_pct_rise", "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall",
                "slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise"):
        lines.append(f"    {key} : {kit_scalar(kit_text, key)} ;")
    lines += ["",
              f"    nom_voltage : {vdd:.2f};",
              f"    nom_temperature : {temp:g};",
              "    nom_process : 1.0;",
              "    default_cell_leakage_power    : 0.0 ;",
              "    default_leakage_power_density : 0.0 ;",
              "    default_input_pin_cap    : 1.0 ;",
              "    default_inout_pin_cap    : 1.0 ;",
              "    default_output_pin_cap   : 0.0 ;",
              f"    default_max_transition   : {number(clock_slews[-1])} ;",
              "    default_fanout_load      : 1.0 ;",
              "    default_max_fanout   : 4.0 ;",
              "    default_connection_class : universal ;",
              "",
              f"    voltage_map ( VCCD1, {vdd:.2f} );",
              "    voltage_map ( VSSD1, 0 );",
              "",
              "    lu_table_template(CELL_TABLE){",
              "        variable_1 : input_net_transition;",
              "        variable_2 : total_output_net_capacitance;",
              f'        index_1("{index_text(clock_slews)}");',
              f'        index_2("{index_text(loads)}");',
              "    }",
              "",
              "    lu_table_template(CONSTRAINT_TABLE){",
              "        variable_1 : related_pin_transition;",
              "        variable_2 : constrained_pin_transition;",
              f'        index_1("{index_text(constraint_clock)}");',
              f'        index_2("{index_text(constraint_data)}");',
              "    }",
              "",
              f"    default_operating_conditions : {corner_name};",
              ""]
    for name in ("data", "addr", "wmask"):
        lines += [f"    type ({name}){{",
                  "    base_type : array;",
                  "    data_type : bit;",
                  f"    bit_width : {widths[name]};",
                  f"    bit_from : {widths[name] - 1};",
                  "    bit_to : 0;",
                  "    }",
                  ""]
    leakage = kit_scalar(kit_text, "cell_leakage_power")
    lines += [f"cell ({cell}){{",
              "    memory(){",
              "    type : ram;",
              f"    address_width : {address_width};",
              f"    word_width : {word_width};",
              "    }",
              "    interface_timing : true;",
              "    dont_use  : true;",
              "    map_only   : true;",
              "    dont_touch : true;",
              f"    area : {kit_scalar(kit_text, 'area')};",
              "",
              "    pg_pin(vccd1) {",
              "         voltage_name : VCCD1;",
              "         pg_type : primary_power;",
              "    }",
              "",
              "    pg_pin(vssd1) {",
              "         voltage_name : VSSD1;",
              "         pg_type : primary_ground;",
              "    }",
              "",
              "    /* leakage copied from the kit's typical view */",
              "    leakage_power () {",
              f"      value : {leakage};",
              "    }",
              f"    cell_leakage_power : {leakage};"]

    def constraints(label, clock):
        out = []
        for kind in ("setup", "hold"):
            out += ["        timing(){",
                    f"            timing_type : {kind}_rising;",
                    f'            related_pin  : "{clock}";']
            for direction, table in (("rise", 1), ("fall", 0)):
                rows = figures["constraints"][label][kind][str(table)]
                out += table_text(f"{direction}_constraint", "CONSTRAINT_TABLE", rows, 12)
            out.append("        }")
        return out

    def input_bus(label, bus_type, clock, width, extra):
        out = [f"    bus({label}){{",
               f"        bus_type  : {bus_type};",
               "        direction  : input;",
               f"        capacitance : {number(figures['capacitance'][label])};",
               f"        max_transition : {number(constraint_data[-1])};"]
        out += extra
        out.append(f"        pin({label}[{width - 1}:0]){{")
        out += ["    " + line for line in constraints(label, clock)]
        out += ["        }", "    }", ""]
        return out

    def input_pin(label, clock):
        out = [f"    pin({label}){{",
               "        direction  : input;",
               f"        capacitance : {number(figures['capacitance'][label])};",
               f"        max_transition : {number(constraint_data[-1])};"]
        out += constraints(label, clock)
        out += ["    }", ""]
        return out

    def output_bus(label, address, clock):
        arcs = figures["outputs"].get(label)
        out = [f"    bus({label}){{",
               "        bus_type  : data;",
               "        direction  : output;",
               f"        max_capacitance : {number(loads[-1])};",
               f"        min_capacitance : {number(loads[0])};",
               "        memory_read(){",
               f"            address : {address};",
               "        }"]
        if arcs is None:
            out += [f"        pin({label}[{word_width - 1}:0]){{", "        /* not characterized */", "        }"]
        # Give every bit its own tables, since the bits differ by more than one table allows
        for bit in range(word_width if arcs is not None else 0):
            tables = arcs[str(bit)]
            largest = max(max(max(row) for row in tables["read"]["slew"]),
                          max(max(row) for row in tables["zero"]["slew"]))
            out += [f"        pin({label}[{bit}]){{",
                    f"            max_transition : {number(largest)};",
                    "            timing(){",
                    "                timing_sense : non_unate;",
                    f'                related_pin : "{clock}";',
                    "                timing_type : falling_edge;"]
            out += table_text("cell_rise", "CELL_TABLE", tables["read"]["delay"], 16)
            out += table_text("rise_transition", "CELL_TABLE", tables["read"]["slew"], 16)
            out += ["            }",
                    "            /* return to zero after the rising edge, which ends the kept data */",
                    "            timing(){",
                    "                timing_sense : non_unate;",
                    f'                related_pin : "{clock}";',
                    "                timing_type : rising_edge;"]
            out += table_text("cell_fall", "CELL_TABLE", tables["zero"]["delay"], 16)
            out += table_text("fall_transition", "CELL_TABLE", tables["zero"]["slew"], 16)
            out += ["            }", "        }"]
        out += ["    }", ""]
        return out

    # Limit each clock to the largest slew that both its read and its constraint tables cover
    clock_limit = min(clock_slews[-1], constraint_clock[-1])

    def clock_pin(label, powers):
        pulse = figures["pulse"][label]
        out = [f"    pin({label}){{",
               "        clock             : true;",
               "        direction  : input;",
               f"        capacitance : {number(figures['capacitance'][label])};",
               f"        max_transition : {number(clock_limit)};",
               "        /* internal power copied from the kit's typical view */"]
        for when, rise, fall in powers:
            out += ["        internal_power(){",
                    f'            when : "{when}";',
                    "            rise_power(scalar){",
                    f'                values("{rise}");',
                    "            }",
                    "            fall_power(scalar){",
                    f'                values("{fall}");',
                    "            }",
                    "        }"]
        out += ["        timing(){",
                '            timing_type :"min_pulse_width";',
                f"            related_pin  : {label};",
                "            rise_constraint(scalar) {",
                f'                values("{number(pulse["high"])}");',
                "            }",
                "            fall_constraint(scalar) {",
                f'                values("{number(pulse["low"])}");',
                "            }",
                "         }",
                "        timing(){",
                '            timing_type :"minimum_period";',
                f"            related_pin  : {label};",
                "            rise_constraint(scalar) {",
                f'                values("{number(pulse["period"])}");',
                "            }",
                "            fall_constraint(scalar) {",
                f'                values("{number(pulse["period"])}");',
                "            }",
                "         }",
                "    }",
                ""]
        return out

    lines.append("")
    lines += input_bus("din0", "data", "clk0", word_width,
                       ["        memory_write(){", "            address : addr0;", "            clocked_on  : clk0;",
                        "        }"])
    lines += output_bus("dout0", "addr0", "clk0")
    lines += input_bus("addr0", "addr", "clk0", address_width, [])
    lines += input_bus("wmask0", "wmask", "clk0", widths["wmask"], [])
    lines += input_pin("csb0", "clk0")
    lines += input_pin("web0", "clk0")
    lines += clock_pin("clk0", kit_power(kit_text, "clk0"))
    lines += output_bus("dout1", "addr1", "clk1")
    lines += input_bus("addr1", "addr", "clk1", address_width, [])
    lines += input_pin("csb1", "clk1")
    lines += clock_pin("clk1", kit_power(kit_text, "clk1"))
    lines += ["    }", "}"]
    Path(path).write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------------------------------------------
# Characterization

def load_assignments(macro, rotation=0):
    """Return the load of every dout pin, each load on bits spread across the word, shifted by the rotation."""
    assignment = {}
    for bus in ("dout0", "dout1"):
        for bit, pin in enumerate(macro.bus(bus)):
            assignment[pin] = LOADS[(bit + rotation) % len(LOADS)]
    return assignment


def arc_tables(records, clock_slews, loads):
    """Return delay and slew tables of every dout bit and arc, with the spread of the repeated reads of one
    bit and the spread between bits at one point."""
    tables = {}
    spread = {}
    for bus in ("dout0", "dout1"):
        tables[bus] = {}
        rows_of = {}
        for row in records:
            if row["port"].startswith(bus + "["):
                key = (row["port"], row["arc"], round(row["clock_slew"], 6), round(row["load"], 9))
                rows_of.setdefault(key, []).append(row)
        bits = sorted({int(re.search(r"\[(\d+)\]", port).group(1)) for port, _, _, _ in rows_of})
        for bit in bits:
            port = f"{bus}[{bit}]"
            tables[bus][str(bit)] = {}
            for arc in ("read", "zero"):
                delay = []
                slew = []
                for clock_slew in clock_slews:
                    delay_row = []
                    slew_row = []
                    for load in loads:
                        found = rows_of.get((port, arc, round(clock_slew, 6), round(load, 9)), [])
                        if not found:
                            raise RuntimeError(f"{port} {arc}: no measurement at clock slew {clock_slew} ns "
                                               f"and load {load * 1000:g} fF")
                        delays = [row["delay"] for row in found]
                        slews = [row["slew"] for row in found]
                        delay_row.append(sum(delays) / len(delays))
                        slew_row.append(sum(slews) / len(slews))
                        key = f"{bus} {arc} repeat"
                        spread[key] = max(spread.get(key, 0.0),
                                          (max(delays) - min(delays)) / (max(delays) + min(delays)),
                                          (max(slews) - min(slews)) / (max(slews) + min(slews)))
                    delay.append(delay_row)
                    slew.append(slew_row)
                tables[bus][str(bit)][arc] = {"delay": delay, "slew": slew}
        for arc in ("read", "zero"):
            for quantity in ("delay", "slew"):
                largest = 0.0
                for row in range(len(clock_slews)):
                    for column in range(len(loads)):
                        values = [tables[bus][str(bit)][arc][quantity][row][column] for bit in bits]
                        largest = max(largest, (max(values) - min(values)) / (max(values) + min(values)))
                spread[f"{bus} {arc} {quantity} between bits"] = largest
    return tables, spread


PORT_CLOCKS = {"clk0": ("din0", "addr0", "wmask0", "csb0", "web0"), "clk1": ("addr1", "csb1")}
CONSTRAINT_PERIOD = {"ss": 4.0, "tt": 3.0, "ff": 3.0}
CONSTRAINT_WINDOW = {"ss": (-0.6, 1.4), "tt": (-0.4, 1.0), "ff": (-0.4, 0.9)}


def port_pins(macro, clock):
    """Return the input pins of one port, the classes interleaved so that each class spans a sweep."""
    classes = input_classes(macro)
    lists = [classes[label][1] for label in PORT_CLOCKS[clock] if label in classes]
    pins = []
    for index in range(max(len(pins) for pins in lists)):
        for pin_list in lists:
            if index < len(pin_list):
                pins.append(pin_list[index])
    return pins


def window_run(macro, windows, name):
    """Sweep every register of a port at once: in each cycle, the port's inputs toggle at offsets spread
    evenly over that port's window, one offset per pin.

    All registers of a port are the same cell on one clock net, and the extraction has no wire
    resistance, so they capture alike and a pin's offset stands for every pin. The windows are given
    per grid point and port; each grid point runs the data rising and then falling."""
    deck = macro.deck(registers=True)
    nodes = capture_nodes(macro.extracted, macro.ports)
    period = CONSTRAINT_PERIOD[macro.process]
    grid = sorted(windows)
    start = 2.0
    cycles = [(key, direction) for key in grid for direction in (1, 0)]
    edges = [start + period * (number + 1) for number in range(len(cycles))]
    stop = edges[-1] + period
    offsets = {}
    for clock in PORT_CLOCKS:
        pins = port_pins(macro, clock)
        events = []
        for edge, ((clock_slew, _), _) in zip(edges, cycles):
            events += [(edge, 1, clock_slew), (edge + period / 2, 0, clock_slew)]
        deck.drive(clock, events)
        for index, pin in enumerate(pins):
            pin_events = []
            for edge, (key, direction) in zip(edges, cycles):
                low, high = windows[key][clock]
                offset = round(low + (high - low) * index / max(len(pins) - 1, 1), 4)
                offsets[(pin, key)] = offset
                pin_events.append((edge + offset, direction, key[1]))
            deck.drive(pin, pin_events, initial=0)
            deck.save(nodes[pin])
    waves, elapsed = macro.run(deck, name, stop)
    time_ns = waves["time"] * 1e9
    found = {}
    for clock in PORT_CLOCKS:
        for number, (edge, (key, direction)) in enumerate(zip(edges, cycles)):
            rows = []
            for pin in port_pins(macro, clock):
                node = waves[f"v(xmacro.{nodes[pin]})".lower()]
                state = level(value_at(time_ns, node, edge + 0.4 * period), macro.vdd)
                captured = None if state is None else 1 - state
                rows.append((offsets[(pin, key)], "new" if captured == direction else
                             "old" if captured == 1 - direction else "none", pin))
            found[(clock, key, direction)] = sorted(rows)
    return found, elapsed


def contours(rows):
    """Return the latest offset before which every pin took the new level and the earliest after which
    every pin kept the old one, or None where the window misses a side."""
    last_new = None
    for offset, state, _ in rows:
        if state != "new":
            break
        last_new = offset
    first_old = None
    for offset, state, _ in reversed(rows):
        if state != "old":
            break
        first_old = offset
    return last_new, first_old


# Sweep step at which the windows stop narrowing, and the guard added to every setup and hold, ns. The
# contours move by 10 to 20 ps with the pattern in which the other inputs switch, since a register's
# input couples into the clock net that all registers of a port share.
CONSTRAINT_STEP = 0.025
CONSTRAINT_GUARD = 0.02


def characterize_constraints(macro, log):
    """Find the setup and hold of every input over the constraint grid by narrowing windows."""
    low, high = CONSTRAINT_WINDOW[macro.process]
    grid = [(clock, data) for clock in CONSTRAINT_CLOCK_SLEWS for data in CONSTRAINT_DATA_SLEWS]
    windows = {key: {clock: (low, high) for clock in PORT_CLOCKS} for key in grid}
    result = {}
    for stage in range(1, 4):
        found, seconds = window_run(macro, windows, f"constraints_{stage}")
        log.append((f"constraints_{stage}", seconds))
        narrow = {}
        done = True
        for key in grid:
            narrow[key] = {}
            for clock in PORT_CLOCKS:
                news = []
                olds = []
                for direction in (1, 0):
                    last_new, first_old = contours(found[(clock, key, direction)])
                    if last_new is None or first_old is None:
                        raise RuntimeError(f"{macro.cell} {macro.corner_name}: the window "
                                           f"{windows[key][clock][0]:+.3f} to {windows[key][clock][1]:+.3f} ns "
                                           f"of {clock} at slews {key} misses a contour")
                    result[(clock, key, direction)] = (last_new, first_old)
                    news.append(last_new)
                    olds.append(first_old)
                pins = len(port_pins(macro, clock))
                step = (windows[key][clock][1] - windows[key][clock][0]) / max(pins - 1, 1)
                if step > CONSTRAINT_STEP:
                    done = False
                narrow[key][clock] = (round(min(news) - 0.03, 3), round(max(olds) + 0.03, 3))
        if done:
            break
        windows = narrow
    tables = {}
    for clock, labels in PORT_CLOCKS.items():
        for label in labels:
            if label not in input_classes(macro):
                continue
            tables[label] = {"setup": {}, "hold": {}}
            for direction in (1, 0):
                tables[label]["setup"][str(direction)] = [
                    [CONSTRAINT_GUARD - result[(clock, (clock_slew, data_slew), direction)][0]
                     for data_slew in CONSTRAINT_DATA_SLEWS] for clock_slew in CONSTRAINT_CLOCK_SLEWS]
                tables[label]["hold"][str(direction)] = [
                    [result[(clock, (clock_slew, data_slew), direction)][1] + CONSTRAINT_GUARD
                     for data_slew in CONSTRAINT_DATA_SLEWS] for clock_slew in CONSTRAINT_CLOCK_SLEWS]
    return tables


def characterize(args, cell, corner_name, priority=9):
    """Run every simulation of one macro at one corner and write its figures."""
    macro = Macro(args, cell, corner_name)
    macro.priority = priority
    out = Path(args.work) / "figures" / f"{cell}__{corner_name}.json"
    out.parent.mkdir(parents=True, exist_ok=True)
    print(f"{cell} {corner_name}: characterizing", flush=True)
    log = []
    slews = READ_CLOCK_SLEWS[macro.process]

    # Start the reads and returns to zero, with the array reduced to the row of address 0, which
    # simulates about twenty times faster than the whole macro. Each run shifts the loads by one bit,
    # so that every bit is read at every load and gets tables of its own.
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=len(LOADS))
    futures = []
    if not args.inputs_only:
        futures = [pool.submit(read_run, macro, slews, load_assignments(macro, rotation), f"read_reduced_{rotation}",
                               READ_HIGH[macro.process], READ_LOW[macro.process], True)
                   for rotation in range(len(LOADS))]
    try:
        # Pin capacitance
        capacitance, seconds = capacitance_run(macro, "capacitance")
        log.append(("capacitance", seconds))
        for label, (_, pins) in input_classes(macro).items():
            capacitance[label] = capacitance.pop(pins[0])

        # Setup and hold
        constraints = characterize_constraints(macro, log)
        if args.inputs_only:
            print(f"{cell} {corner_name}: inputs done", flush=True)
            return None

        # Collect the reads
        records = []
        for rotation, future in enumerate(futures):
            rows, seconds = future.result()
            records += rows
            log.append((f"read_reduced_{rotation}", seconds))
    finally:
        pool.shutdown(wait=True)
    outputs, spread = arc_tables(records, slews, LOADS)

    figures = {"cell": cell, "corner": corner_name, "clock_slews": slews, "loads": LOADS,
               "constraint_clock_slews": CONSTRAINT_CLOCK_SLEWS, "constraint_data_slews": CONSTRAINT_DATA_SLEWS,
               "outputs": outputs, "spread": spread, "capacitance": capacitance, "constraints": constraints,
               "runs": dict(log)}
    write_atomic(out, json.dumps(figures, indent=1, sort_keys=True) + "\n")
    print(f"{cell} {corner_name}: figures in {out}", flush=True)
    return figures


def extend(args, cell, corner_name, priority=9):
    """Take every figure of a committed view and simulate only the loads of the grid that its output
    tables lack, one read run per load with every dout bit at that load."""
    macro = Macro(args, cell, corner_name)
    macro.priority = priority
    source = Path(args.out) / f"{cell}__{corner_name}.lib"
    out = Path(args.work) / "figures" / f"{cell}__{corner_name}.json"
    out.parent.mkdir(parents=True, exist_ok=True)
    figures = view_figures(source)
    slews = READ_CLOCK_SLEWS[macro.process]
    if [round(slew, 4) for slew in figures["clock_slews"]] != [round(slew, 4) for slew in slews]:
        raise RuntimeError(f"{source}: clock slews {figures['clock_slews']} are not those of the read runs {slews}")
    old_loads = [round(load, 6) for load in figures["loads"]]
    missing = [load for load in LOADS if round(load, 6) not in old_loads]
    print(f"{cell} {corner_name}: figures from {source}, simulating the loads "
          f"{', '.join(f'{load * 1000:g}' for load in missing) or 'none'} fF", flush=True)

    # Read at each missing load
    pins = macro.bus("dout0") + macro.bus("dout1")
    log = []
    records = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(len(missing), 1)) as pool:
        futures = [pool.submit(read_run, macro, slews, {pin: load for pin in pins}, f"read_reduced_{load * 1000:g}fF",
                               READ_HIGH[macro.process], READ_LOW[macro.process], True) for load in missing]
        for load, future in zip(missing, futures):
            rows, seconds = future.result()
            records += rows
            log.append((f"read_reduced_{load * 1000:g}fF", seconds))
    added, spread = arc_tables(records, slews, missing) if missing else ({}, {})

    # Merge the new columns into the committed tables
    loads = sorted(figures["loads"] + missing)
    for bus, bits in added.items():
        for bit, arcs in bits.items():
            for arc, quantities in arcs.items():
                for quantity, rows in quantities.items():
                    columns = {round(load, 6): [row[index] for row in figures["outputs"][bus][bit][arc][quantity]]
                               for index, load in enumerate(figures["loads"])}
                    columns.update({round(load, 6): [row[index] for row in rows] for index, load in enumerate(missing)})
                    table = [columns[round(load, 6)] for load in loads]
                    figures["outputs"][bus][bit][arc][quantity] = [list(row) for row in zip(*table)]
    figures.update(cell=cell, corner=corner_name, loads=loads, spread=spread, runs=dict(log), source=str(source),
                   added_loads=sorted(set(figures.get("added_loads", []) + missing)))
    write_atomic(out, json.dumps(figures, indent=1, sort_keys=True) + "\n")
    print(f"{cell} {corner_name}: figures in {out}", flush=True)
    return figures



# ---------------------------------------------------------------------------------------------------------------
# Pulse widths and period

# Clock and input slews, dout load, relaxed clock phases (high, low) and the first guesses of the
# failing and passing phases, ns and pF. Every guess is simulated before it is used as a bound.
PULSE_CLOCK_SLEW = 0.16
PULSE_INPUT_SLEW = 0.1
PULSE_LOAD = 0.004
PULSE_RELAXED = {"ss": (9.0, 10.0), "tt": (5.0, 6.5), "ff": (3.0, 4.5)}
PULSE_GUESS = {"ss": {"high": (1.0, 5.0), "low": (6.6, 8.2)},
               "tt": {"high": (0.6, 3.0), "low": (3.6, 5.0)},
               "ff": {"high": (0.4, 2.0), "low": (2.4, 3.8)}}
PULSE_WAYS = {"ss": {"high": 2, "low": 1}, "tt": {"high": 1, "low": 1}, "ff": {"high": 1, "low": 1}}
PULSE_RESOLUTION = 0.2
PULSE_FLOOR = 0.3


def pulse_plan(macro, clock, high, low):
    """Return the cycles of one pulse run as (high, low, clocks, {port: (operation, address, word)}).

    The relaxed cycles first write the words that the run reads back. Port 0 is then tested alone by
    writing a word and its complement to address 0 and reading each back, so that every write flips
    every bit; port 1 alone reads address 0, 1 and 0, which hold a word and its complement."""
    width = len(macro.bus("din0"))
    word = [bit % 2 == 0 for bit in range(width)]
    inverse = [not value for value in word]
    relaxed_high, relaxed_low = PULSE_RELAXED[macro.process]
    both = ("clk0", "clk1")
    if clock == "clk0":
        cycles = [(relaxed_high, relaxed_low, both, {"0": ("write", 0, inverse), "1": ("read", 2, None)})]
        tested = [{"0": ("write", 0, word)}, {"0": ("read", 0, word)}, {"0": ("write", 0, inverse)},
                  {"0": ("read", 0, inverse)}]
    else:
        cycles = [(relaxed_high, relaxed_low, both, {"0": ("write", 0, word), "1": ("read", 2, None)}),
                  (relaxed_high, relaxed_low, both, {"0": ("write", 1, inverse), "1": ("read", 2, None)})]
        tested = [{"1": ("read", 0, word)}, {"1": ("read", 1, inverse)}, {"1": ("read", 0, word)}]
    return cycles + [(high, low, (clock,), operations) for operations in tested]


def pulse_run(macro, clock, high, low):
    """Simulate one point of a search and return whether every read gave the right word, with the
    smallest margin from the output threshold and the first wrong bit."""
    deck = macro.deck(reduced=True)
    cycles = pulse_plan(macro, clock, high, low)
    vdd = macro.vdd
    start = 2.0
    rise = start + cycles[0][1] / 2 + 0.5
    rises = []
    for cycle_high, cycle_low, _, _ in cycles:
        rises.append((rise, cycle_high, cycle_low))
        rise += cycle_high + cycle_low
    final_rise = rise
    stop = final_rise + 0.5

    # Clocks
    for name in ("clk0", "clk1"):
        events = []
        for (when, cycle_high, _), (_, _, clocks, _) in zip(rises, cycles):
            if name in clocks:
                events += [(when, 1, PULSE_CLOCK_SLEW), (when + cycle_high, 0, PULSE_CLOCK_SLEW)]
        if name == clock:
            events.append((final_rise, 1, PULSE_CLOCK_SLEW))
        deck.drive(name, events)

    # Inputs change in the middle of the low phase before each rising edge
    pins = {}
    previous_low = cycles[0][1]
    for (when, _, cycle_low), (_, _, _, operations) in zip(rises, cycles):
        change = when - previous_low / 2
        previous_low = cycle_low
        for port in ("0", "1"):
            operation = operations.get(port)
            values = {f"csb{port}": 1 if operation is None else 0}
            if operation is not None:
                kind, address, data = operation
                for bit, pin in enumerate(macro.bus(f"addr{port}")):
                    values[pin] = (address >> bit) & 1
                if port == "0":
                    values["web0"] = 0 if kind == "write" else 1
                    if kind == "write":
                        for bit, pin in enumerate(macro.bus("din0")):
                            values[pin] = int(data[bit])
            for pin, value in values.items():
                pins.setdefault(pin, []).append((change, value, PULSE_INPUT_SLEW))
    initial = {"csb0": 1, "csb1": 1, "web0": 1}
    for pin, events in pins.items():
        deck.drive(pin, events, initial=initial.get(pin, 0))
    for pin in macro.bus("wmask0"):
        deck.drive(pin, [], initial=1)
    for pin in macro.bus("din0"):
        if pin not in pins:
            deck.drive(pin, [], initial=0)
    for port in macro.bus("dout0") + macro.bus("dout1"):
        deck.load(port, PULSE_LOAD)

    name = f"pulse_{clock}_high{high:.3f}_low{low:.3f}"
    waves, elapsed = macro.run(deck, name, stop)
    time_ns = waves["time"] * 1e9
    middle = macro.thresholds["output_threshold_pct_rise"] * vdd
    if time_ns[-1] < stop - 0.01:
        raise RuntimeError(f"{name}: the run ended at {time_ns[-1]:.3f} ns")

    # Sample every dout bit of each read at the next rising edge of its clock
    margin = None
    wrong = None
    sample_times = [when for when, _, _ in rises[1:]] + [final_rise]
    for sample, (_, _, clocks, operations), (when, _, _) in zip(sample_times, cycles, rises):
        if clock not in clocks:
            continue
        for port, (kind, address, data) in operations.items():
            if kind != "read" or data is None:
                continue
            for bit, pin in enumerate(macro.bus(f"dout{port}")):
                value = value_at(time_ns, waves[f"v({deck.net(pin)})"], sample)
                room = (value - middle) if data[bit] else (middle - value)
                if margin is None or room < margin:
                    margin = room
                if room <= 0 and wrong is None:
                    wrong = f"{pin} at {value:.3f} V for {int(data[bit])}, read of address {address} at {when:.2f} ns"
    if margin is None:
        raise RuntimeError(f"{name}: no read was checked")
    return {"high": round(high, 4), "low": round(low, 4), "pass": wrong is None, "margin": round(margin, 4),
            "wrong": wrong, "seconds": round(elapsed)}


def bisect_phase(macro, clock, quantity, guess, ways, to_phases, log):
    """Search the shortest passing value of one quantity between a failing and a passing point.

    Both guesses are simulated before they stand as bounds, and a guess on the wrong side moves the
    bracket outwards by its width."""
    points = {}
    lock = threading.Lock()

    def simulate(values):
        values = [value for value in values if value not in points]

        def one(value):
            high, low = to_phases(value)
            result = pulse_run(macro, clock, high, low)
            result["value"] = value
            with lock:
                points[value] = result
            print(f"{macro.cell} {macro.corner_name} {clock} {quantity} {value:.3f} ns "
                  f"(high {high:.3f}, low {low:.3f}): {'pass' if result['pass'] else 'fail'}, "
                  f"margin {result['margin']:+.3f} V{'' if result['pass'] else ', ' + result['wrong']}", flush=True)

        threads = [threading.Thread(target=one, args=(value,)) for value in values]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
        missing = [value for value in values if value not in points]
        if missing:
            raise RuntimeError(f"{macro.cell} {macro.corner_name} {clock} {quantity}: no result at "
                               f"{', '.join(f'{value:.3f}' for value in missing)} ns")

    low_guess, high_guess = guess
    while True:
        fails = [value for value, result in points.items() if not result["pass"]]
        passes = [value for value, result in points.items() if result["pass"]]
        failing = max(fails) if fails else low_guess
        passing = min((value for value in passes if value > failing), default=None)
        if passing is None:
            passing = max(high_guess, failing + PULSE_RESOLUTION)
        if passing - failing <= PULSE_RESOLUTION + 1e-9:
            needed = [value for value in (failing, passing) if value not in points]
            if not needed:
                break
            simulate(needed)
            if failing in points and points[failing]["pass"]:
                width = high_guess - low_guess
                high_guess = failing
                low_guess = max(PULSE_FLOOR, round(failing - width, 3))
                if failing <= PULSE_FLOOR:
                    raise RuntimeError(f"{macro.cell} {macro.corner_name} {clock} {quantity} passes at the floor")
            if passing in points and not points[passing]["pass"]:
                width = high_guess - low_guess
                low_guess = passing
                high_guess = round(passing + width, 3)
            continue
        step = (passing - failing) / (ways + 1)
        simulate([round(failing + step * index, 3) for index in range(1, ways + 1)])

    fails = sorted(value for value, result in points.items() if not result["pass"])
    passes = sorted(value for value, result in points.items() if result["pass"])
    order = sorted(points)
    monotonic = all(points[a]["pass"] <= points[b]["pass"] for a, b in zip(order, order[1:]))
    failing = max(fails)
    passing = min(value for value in passes if value > failing)
    log.append((f"{clock} {quantity}", sum(result["seconds"] for result in points.values())))
    return {"pass": passing, "fail": failing, "monotonic": monotonic,
            "points": [points[value] for value in order]}


def search_pulses(args, cell, corner_name, priority):
    """Search the shortest high phase, low phase and period of both clocks, and write them."""
    macro = Macro(args, cell, corner_name)
    macro.priority = priority
    out = Path(args.work) / "figures" / f"{cell}__{corner_name}__pulse.json"
    out.parent.mkdir(parents=True, exist_ok=True)
    relaxed_high, relaxed_low = PULSE_RELAXED[macro.process]
    guesses = PULSE_GUESS[macro.process]
    ways = PULSE_WAYS[macro.process]
    print(f"{cell} {corner_name}: searching pulse widths and periods", flush=True)
    found = {}
    log = []
    lock = threading.Lock()

    def one_clock(clock):
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            high_future = pool.submit(bisect_phase, macro, clock, "high", guesses["high"], ways["high"],
                                      lambda value: (value, relaxed_low), log)
            low_future = pool.submit(bisect_phase, macro, clock, "low", guesses["low"], ways["low"],
                                     lambda value: (relaxed_high, value), log)
            high = high_future.result()
            low = low_future.result()
        total = high["pass"] + low["pass"]
        share = high["pass"] / total
        period = bisect_phase(macro, clock, "period", (round(total - PULSE_RESOLUTION, 3), round(total, 3)), 1,
                              lambda value: (round(value * share, 4), round(value * (1 - share), 4)), log)
        with lock:
            found[clock] = {"high": high, "low": low, "period": period}

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for future in [pool.submit(one_clock, clock) for clock in ("clk0", "clk1")]:
            future.result()
    result = {"cell": cell, "corner": corner_name, "clock_slew": PULSE_CLOCK_SLEW, "load": PULSE_LOAD,
              "relaxed": PULSE_RELAXED[macro.process], "resolution": PULSE_RESOLUTION, "clocks": found,
              "pulse": {clock: {quantity: found[clock][quantity]["pass"] for quantity in ("high", "low", "period")}
                        for clock in found}}
    write_atomic(out, json.dumps(result, indent=1, sort_keys=True) + "\n")
    for clock in ("clk0", "clk1"):
        print(f"{cell} {corner_name} {clock}: " + ", ".join(
            f"{quantity} passes at {found[clock][quantity]['pass']:.3f} and fails at {found[clock][quantity]['fail']:.3f} ns"
            for quantity in ("high", "low", "period")), flush=True)
    return result


# ---------------------------------------------------------------------------------------------------------------
# Own check of the views

def parse_numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def table_values(block, name):
    match = re.search(r"\b" + name + r"\((?:CELL_TABLE|CONSTRAINT_TABLE)\)\s*\{\s*values\((.*?)\);", block, re.S)
    if not match:
        raise RuntimeError(f"no {name} table")
    return [parse_numbers(row) for row in re.findall(r'"([^"]*)"', match.group(1))]


def group_body(text, keyword, name):
    """Return the body of a Liberty group such as bus(dout1), by brace matching."""
    match = re.search(r"\b" + keyword + r"\(" + re.escape(name) + r"\)\s*\{", text)
    if not match:
        return None
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():index]
    raise RuntimeError(f"{keyword}({name}) is not closed")


def timing_groups(body):
    groups = []
    for match in re.finditer(r"timing\(\)\s*\{", body):
        depth = 0
        for index in range(match.end() - 1, len(body)):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
                if depth == 0:
                    groups.append(body[match.end():index])
                    break
    return groups


def parse_view(path):
    """Return the grids, arcs, constraints and capacitances of a view written by this script."""
    text = Path(path).read_text()
    view = {}
    for template, key in (("CELL_TABLE", "cell"), ("CONSTRAINT_TABLE", "constraint")):
        body = group_body(text, "lu_table_template", template)
        if body is None:
            raise RuntimeError(f"{path}: no template {template}")
        view[key] = [parse_numbers(re.search(r'index_%d\("([^"]*)"\)' % number, body).group(1)) for number in (1, 2)]
    view["outputs"] = {}
    view["max_transition"] = {}
    for bus in ("dout0", "dout1"):
        body = group_body(text, "bus", bus)
        if body is None:
            raise RuntimeError(f"{path}: no bus {bus}")
        for match in re.finditer(r"\bpin\((" + bus + r"\[(\d+)(?::(\d+))?\])\)\s*\{", body):
            pin_body = group_body(body, "pin", match.group(1))
            first = int(match.group(2))
            last = first if match.group(3) is None else int(match.group(3))
            arcs = {}
            for group in timing_groups(pin_body):
                kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
                if kind == "falling_edge":
                    arcs["read"] = {"delay": table_values(group, "cell_rise"),
                                    "slew": table_values(group, "rise_transition")}
                elif kind == "rising_edge":
                    arcs["zero"] = {"delay": table_values(group, "cell_fall"),
                                    "slew": table_values(group, "fall_transition")}
            limit = re.search(r"max_transition\s*:\s*([-\d.eE+]+)", pin_body)
            for bit in range(min(first, last), max(first, last) + 1):
                if arcs:
                    view["outputs"].setdefault(bus, {})[bit] = arcs
                if limit:
                    view["max_transition"].setdefault(bus, {})[bit] = float(limit.group(1))
    view["constraints"] = {}
    view["capacitance"] = {}
    view["pulse"] = {}
    view["clock_max_transition"] = {}
    for label in ("din0", "addr0", "wmask0", "csb0", "web0", "addr1", "csb1", "clk0", "clk1"):
        body = group_body(text, "bus", label) or group_body(text, "pin", label)
        if body is None:
            continue
        view["capacitance"][label] = parse_numbers(re.search(r"capacitance\s*:\s*([-\d.eE+]+)", body).group(1))[0]
        tables = {}
        for group in timing_groups(body):
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group).group(1)
            if kind in ("setup_rising", "hold_rising"):
                tables[kind.split("_")[0]] = {"1": table_values(group, "rise_constraint"),
                                              "0": table_values(group, "fall_constraint")}
            elif kind == "min_pulse_width":
                view["pulse"].setdefault(label, {}).update(high=scalar_value(group, "rise_constraint"),
                                                           low=scalar_value(group, "fall_constraint"))
            elif kind == "minimum_period":
                view["pulse"].setdefault(label, {})["period"] = scalar_value(group, "rise_constraint")
        if tables:
            view["constraints"][label] = tables
        if label.startswith("clk"):
            limit = re.search(r"max_transition\s*:\s*([-\d.eE+]+)", body)
            view["clock_max_transition"][label] = float(limit.group(1)) if limit else None
    return view


def scalar_value(block, name):
    match = re.search(r"\b" + name + r"\(scalar\)\s*\{\s*values\(\"([^\"]*)\"\);", block)
    if not match:
        raise RuntimeError(f"no scalar {name}")
    return float(match.group(1))


def view_figures(path):
    """Return the figures of a view written by this script, in the form that a characterization gives."""
    view = parse_view(path)
    clock_slews, loads = view["cell"]
    constraint_clock, constraint_data = view["constraint"]
    outputs = {bus: {str(bit): arcs for bit, arcs in bits.items()} for bus, bits in view["outputs"].items()}
    for clock in ("clk0", "clk1"):
        if set(view["pulse"].get(clock, {})) != {"high", "low", "period"}:
            raise RuntimeError(f"{path}: {clock} lacks a pulse width or period")
    note = re.search(r"The ([\d., ]+) fF points of the output tables were simulated later", Path(path).read_text())
    added = [float(load) / 1000 for load in note.group(1).split(",")] if note else []
    return {"added_loads": added, "clock_slews": clock_slews, "loads": loads,
            "constraint_clock_slews": constraint_clock, "constraint_data_slews": constraint_data,
            "outputs": outputs, "capacitance": view["capacitance"], "constraints": view["constraints"],
            "pulse": view["pulse"]}


def bilinear(rows_index, columns_index, table, row, column):
    """Interpolate a table bilinearly inside its index range."""
    table = numpy.array(table)
    by_column = [numpy.interp(row, rows_index, table[:, number]) for number in range(len(columns_index))]
    return float(numpy.interp(column, columns_index, by_column))


def check_limits(macro, view, failures, report):
    """See that the output tables start at zero load, that every dout pin states the largest slew of its own
    tables as its max_transition, and that each clock states the largest clock slew that its tables cover."""
    first_load = view["cell"][1][0]
    line = f"{macro.cell} {macro.corner_name} output tables start at {first_load * 1000:g} fF, zero load needed"
    report.append(line)
    if first_load != 0.0:
        failures.append(line)

    # Clock limits
    covered = min(view["cell"][0][-1], view["constraint"][0][-1])
    for clock in ("clk0", "clk1"):
        limit = view["clock_max_transition"].get(clock)
        line = (f"{macro.cell} {macro.corner_name} {clock} max_transition {limit}, "
                f"largest clock slew of its tables {covered:.4f} ns")
        report.append(line)
        if limit is None or abs(limit - covered) > 0.00005:
            failures.append(line)

    # Output limits
    for bus, bits in view["outputs"].items():
        for bit, arcs in sorted(bits.items()):
            largest = max(max(max(row) for row in arcs[arc]["slew"]) for arc in arcs)
            limit = view["max_transition"].get(bus, {}).get(bit)
            line = (f"{macro.cell} {macro.corner_name} {bus}[{bit}] max_transition {limit}, "
                    f"largest slew of its tables {largest:.4f} ns")
            report.append(line)
            if limit is None or abs(limit - largest) > 0.00005:
                failures.append(line)


def check_arcs(macro, view, failures, report):
    """Simulate the reads at one grid point and one point between grid points and compare every bit with
    its own tables."""
    slews, loads = view["cell"]
    grid_slew, between_slew = slews[1], (slews[0] + slews[1]) / 2
    grid_load, between_load = loads[-3], (loads[-4] + loads[-3]) / 2
    assignment = {}
    for bus in view["outputs"]:
        for bit, pin in enumerate(macro.bus(bus)):
            assignment[pin] = grid_load if bit % 2 == 0 else between_load

    # Read once at the loads above and once with every dout pin unconnected
    zero = {pin: 0.0 for pin in assignment}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = [pool.submit(read_run, macro, [grid_slew, between_slew], runs, name, READ_HIGH[macro.process],
                               READ_LOW[macro.process], reduced=True)
                   for runs, name in ((assignment, "check_read"), (zero, "check_read_zero"))]
        records = []
        for future in futures:
            try:
                records += future.result()[0]
            except RuntimeError as error:
                failures.append(f"{macro.cell} {macro.corner_name} reads: {error}")
    seen = set()
    for row in records:
        bus = row["port"].split("[")[0]
        bit = int(re.search(r"\[(\d+)\]", row["port"]).group(1))
        arcs = view["outputs"].get(bus, {}).get(bit)
        if arcs is None or row["arc"] not in arcs:
            failures.append(f"{macro.cell} {macro.corner_name}: {row['port']} {row['arc']} has no table")
            continue
        for quantity in ("delay", "slew"):
            table = bilinear(slews, loads, arcs[row["arc"]][quantity], row["clock_slew"], row["load"])
            measured = row[quantity]
            error = abs(measured - table)
            seen.add((bus, bit, row["arc"], quantity, round(row["clock_slew"], 4), row["load"] == 0.0))
            line = (f"{macro.cell} {macro.corner_name} {row['port']} {row['arc']} {quantity} at "
                    f"{row['clock_slew']:.3f} ns, {row['load'] * 1000:.1f} fF: view {table:.4f}, "
                    f"simulated {measured:.4f} ns ({100 * (measured - table) / table:+.1f}%)")
            report.append(line)
            if error > max(0.05 * abs(table), 0.002):
                failures.append(line)
    for bus, bits in view["outputs"].items():
        for bit, arcs in bits.items():
            for arc in arcs:
                for quantity in ("delay", "slew"):
                    for slew in (grid_slew, between_slew):
                        for unconnected in (False, True):
                            if (bus, bit, arc, quantity, round(slew, 4), unconnected) not in seen:
                                failures.append(f"{macro.cell} {macro.corner_name}: no {bus}[{bit}] {arc} {quantity} "
                                                f"measured at {slew:.3f} ns{' and zero load' if unconnected else ''}")


def check_constraints(macro, view, failures, report):
    """Run every input class at its setup and hold of one grid point, where it must capture, and 30%
    short of them, where it must not."""
    clock_slew, data_slew = view["constraint"][0][0], view["constraint"][1][0]
    tests = []
    for kind in ("setup", "hold"):
        for direction in ("1", "0"):
            for short in (False, True):
                tests.append((kind, direction, short))
    deck = macro.deck(registers=True)
    nodes = capture_nodes(macro.extracted, macro.ports)
    classes = input_classes(macro)
    period = CONSTRAINT_PERIOD[macro.process]
    start = 2.0
    edges = [start + period * (number + 1) for number in range(len(tests))]
    for clock in PORT_CLOCKS:
        events = []
        for edge in edges:
            events += [(edge, 1, clock_slew), (edge + period / 2, 0, clock_slew)]
        deck.drive(clock, events)
    plan = {}
    for label, (clock, pins) in classes.items():
        tables = view["constraints"].get(label)
        if tables is None:
            failures.append(f"{macro.cell} {macro.corner_name}: {label} has no constraints")
            continue
        level_now = 0
        events = []
        for edge, (kind, direction, short) in zip(edges, tests):
            value = tables[kind][direction][0][0]
            if short:
                value -= 0.3 * abs(value)
            target = int(direction)
            if kind == "setup":
                # Set the old level, then change to the new level the setup before the edge
                if level_now == target:
                    events.append((edge - period / 2 + 0.3, 1 - target, data_slew))
                events.append((edge - value, target, data_slew))
                level_now = target
            else:
                # Hold the old level through the edge and change it the hold after the edge
                old = 1 - target
                if level_now != old:
                    events.append((edge - period / 2 + 0.3, old, data_slew))
                events.append((edge + value, target, data_slew))
                level_now = target
            plan[(label, edge)] = (kind, direction, short, value)
        for pin in pins:
            deck.drive(pin, events, initial=0)
            deck.save(nodes[pin])
    waves, _ = macro.run(deck, "check_constraints", edges[-1] + period)
    time_ns = waves["time"] * 1e9
    for label, (clock, pins) in classes.items():
        for edge in edges:
            if (label, edge) not in plan:
                continue
            kind, direction, short, value = plan[(label, edge)]
            expected = int(direction) if kind == "setup" else 1 - int(direction)
            captured = []
            for pin in pins:
                state = level(value_at(time_ns, waves[f"v(xmacro.{nodes[pin]})".lower()], edge + 0.4 * period),
                              macro.vdd)
                captured.append(None if state is None else 1 - state)
            works = all(value == expected for value in captured)
            name = f"{'rise' if direction == '1' else 'fall'} {kind}"
            line = (f"{macro.cell} {macro.corner_name} {label} {name} {value:+.4f} ns"
                    f"{' (30% short)' if short else ''}: {'captured' if works else 'not captured'}")
            report.append(line)
            if works == short:
                failures.append(line + (" but must fail" if short else " but must work"))


def check_view(args, path):
    """Check one view and return its report lines and failures."""
    failures = []
    report = []
    match = re.match(r"(\w+?)__(\w+)\.lib$", path.name)
    if not match or match.group(2) not in CORNERS:
        return report, [f"{path}: not a view of this script"]
    cell, corner_name = match.group(1), match.group(2)
    print(f"Checking {path}", flush=True)
    try:
        view = parse_view(path)
        macro = Macro(args, cell, corner_name)
        check_limits(macro, view, failures, report)
        check_constraints(macro, view, failures, report)
        capacitance, _ = capacitance_run(macro, "check_capacitance")
        for label, (_, pins) in input_classes(macro).items():
            capacitance[label] = capacitance.pop(pins[0])
        for label, value in capacitance.items():
            listed = view["capacitance"].get(label)
            line = f"{cell} {corner_name} {label} capacitance: view {listed}, simulated {value:.5f} pF"
            report.append(line)
            if listed is None or not value / 1.35 <= listed <= value * 1.35:
                failures.append(line)
        check_arcs(macro, view, failures, report)
    except (OSError, RuntimeError, KeyError, AttributeError, IndexError, ValueError) as error:
        failures.append(f"{path}: {error}")
    print(f"Checked {path}: {len(failures)} failures", flush=True)
    return report, failures


def own_check(args):
    """Check each view against fresh simulations, and return the exit status."""
    views = [Path(path) for path in (args.views or sorted(Path(args.out).glob("*.lib")))]
    if not views:
        print("sram-views-own-check: no views to check")
        return 1
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(check_view, args, path): path for path in views}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    failed = 0
    for path in views:
        report, failures = results[path]
        for line in report:
            print(line)
        for line in failures:
            print(f"FAIL {line}")
        failed += bool(failures)
    if failed:
        print(f"sram-views-own-check: {failed} of {len(views)} views failed")
        return 1
    print(f"sram-views-own-check: {len(views)} of {len(views)} views passed")
    return 0


def write_views(args, cells, corners):
    """Write the Liberty view of every macro and corner from its figures."""
    for cell in cells:
        kit_text = (kit_folder(args.pdk_root) / "lib" / f"{cell}_TT_1p8V_25C.lib").read_text()
        for corner_name in corners:
            source = Path(args.work) / "figures" / f"{cell}__{corner_name}.json"
            if not source.is_file():
                raise RuntimeError(f"no figures {source}")
            figures = json.loads(source.read_text())

            # Take the pulse widths from the search, unless the figures carry them from a committed view
            if "pulse" not in figures:
                search = Path(args.work) / "figures" / f"{cell}__{corner_name}__pulse.json"
                if not search.is_file():
                    raise RuntimeError(f"no pulse search {search}")
                figures["pulse"] = json.loads(search.read_text())["pulse"]
            note = args.extracted.format(cell=cell)
            path = Path(args.out) / f"{cell}__{corner_name}.lib"
            write_view(path, cell, corner_name, figures, kit_text, note)
            print(f"Wrote {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["views", "pulses", "write", "check", "extend"])
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--cells", nargs="+", default=MACROS)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--extracted", default="build/charlib/extracted/{cell}.spice")
    parser.add_argument("--work", default="build/charlib")
    parser.add_argument("--out", default="char/lib")
    parser.add_argument("--views", nargs="*", help="views to check")
    parser.add_argument("--jobs", type=int, default=6, help="simulations side by side")
    parser.add_argument("--threads", type=int, default=1, help="threads of each simulation")
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--inputs-only", action="store_true", help="stop after the input pins' runs")
    args = parser.parse_args()
    SLOTS.free = args.jobs

    if args.action == "write":
        try:
            write_views(args, args.cells, args.corners)
        except (OSError, RuntimeError, KeyError) as error:
            sys.exit(f"sram_lib: {error}")
        return
    if args.action == "check":
        sys.exit(own_check(args))

    # Searches first, slow corner first, since each is a chain of runs; the characterization fills the
    # free slots
    order = sorted(args.corners, key=lambda corner: ("ss", "ff", "tt").index(CORNERS[corner][0]))
    jobs = [(search_pulses, cell, corner, rank) for rank, corner in enumerate(order) for cell in args.cells]
    if args.action == "extend":
        jobs = [(extend, cell, corner, rank) for rank, corner in enumerate(order) for cell in args.cells]
    if args.action == "views":
        jobs += [(characterize, cell, corner, len(order) + rank) for rank, corner in enumerate(order)
                 for cell in args.cells]
    print(f"Running {len(jobs)} {'extensions' if args.action == 'extend' else 'searches and characterizations'}, "
          f"{args.jobs} simulations side by side", flush=True)
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        futures = {pool.submit(function, args, cell, corner, priority): (function.__name__, cell, corner)
                   for function, cell, corner, priority in jobs}
        for future in concurrent.futures.as_completed(futures):
            name, cell, corner = futures[future]
            try:
                future.result()
            except (OSError, RuntimeError, ValueError, KeyError) as error:
                failures.append(f"{name} {cell} {corner}: {error}")
                print(f"FAILED: {failures[-1]}", flush=True)
    if failures:
        sys.exit(f"sram_lib: {len(failures)} of {len(jobs)} runs failed")
    if args.inputs_only or args.action == "pulses":
        return
    try:
        write_views(args, args.cells, args.corners)
    except (OSError, RuntimeError, KeyError) as error:
        sys.exit(f"sram_lib: {error}")


if __name__ == "__main__":
    main()
