#!/usr/bin/env python3
"""SRAM read time by circuit simulation"""

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

import numpy

MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8",
          "sky130_sram_1kbyte_1rw1r_8x1024_8", "sram_1rw1r_32_256_8_sky130"]
LOAD_LINE = re.compile(r"^LOAD (\S+) (\S+) slack (\S+)$")
CLOCK_LINE = re.compile(r"^CLOCK (\S+) (\S+) rise (\S+) fall (\S+)$")
TOTAL_LINE = re.compile(r"^\s*Total capacitance: ([\d.]+(?:[eE][-+]?\d+)?)(?:-([\d.]+(?:[eE][-+]?\d+)?))?")
MEASURE_LINE = re.compile(r"^(\w+)\s*=\s*([-+\d.eE]+)(?:\s|$)")
CELL_LINE = re.compile(r"^(X\S*bit_r(\d+)_c(\d+))\s+(.*\S)\s+(\S+)\s*$", re.I)


def parse_loads(path):
    """Return the largest dout1 load, its pin and the clk1 slews of its macro."""
    clocks = {}
    loads = []
    current = None
    for line in Path(path).read_text().splitlines():
        match = CLOCK_LINE.match(line)
        if match:
            clocks[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
            continue
        match = LOAD_LINE.match(line)
        if match:
            current = [match.group(1), float(match.group(3)), None]
            loads.append(current)
            continue
        match = TOTAL_LINE.match(line)
        if match and current is not None:
            current[2] = float(match.group(2) or match.group(1))
            current = None
    if "SESSION DONE" not in Path(path).read_text():
        raise RuntimeError(f"{path}: the load session did not finish")
    if not loads or any(load[2] is None for load in loads):
        raise RuntimeError(f"{path}: a dout1 pin has no total capacitance")
    pin, slack, cap = max(loads, key=lambda load: load[2])
    instance = pin.split(".u_macro/")[0]
    if instance not in clocks:
        raise RuntimeError(f"{path}: no clk1 slew for {instance}")
    master, clock_rise, clock_fall = clocks[instance]
    worst_slack = min(loads, key=lambda load: load[1])
    print(f"Largest dout1 load: {cap * 1000:.2f} fF at {pin} ({master}), clk1 slew rise {clock_rise:.4f} ns "
          f"fall {clock_fall:.4f} ns; least dout1 slack {worst_slack[1]:+.3f} ns at {worst_slack[0]}", flush=True)
    return {"pin": pin, "master": master, "load": cap, "clock_rise": clock_rise, "clock_fall": clock_fall}


def split_subcircuits(text):
    """Return the netlist lines with continuation lines joined."""
    lines = []
    for line in text.splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    return lines


def subcircuit_body(lines, name):
    """Return the port list and device lines of one subcircuit."""
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) > 1 and words[0].lower() == ".subckt" and words[1] == name:
            body = []
            for inner in lines[index + 1:]:
                if inner.lower().startswith(".ends"):
                    return words[2:], body
                if inner.strip() and not inner.startswith("*"):
                    body.append(inner)
    raise RuntimeError(f"subcircuit {name} not found")


def lumped_cells(cell_ports, cell_devices, nets, count, tag):
    """Write the devices that a column's unaccessed cells hang on its bit lines.

    Each device that touches a bit line is kept once per stored value, with its word line held at
    ground and the stored nodes at the rails, and a multiplier of the number of cells that hold the
    value. Devices inside the latch or on the word lines alone are left out, since those word lines
    stay low."""
    mapping = dict(zip(cell_ports, nets))
    bit_lines = {port for port in cell_ports if re.match(r"b[lr]", port, re.I)}
    word_lines = {port for port in cell_ports if re.match(r"wl", port, re.I)}
    ground = mapping[[port for port in cell_ports if port.lower() in ("gnd", "vss")][0]]
    supply = mapping[[port for port in cell_ports if port.lower() in ("vdd", "vcc")][0]]
    counts = {0: count // 2, 1: count - count // 2}
    out = []
    for value, multiple in counts.items():
        if multiple == 0:
            continue
        for device in cell_devices:
            words = device.split()
            terminals = words[1:5]
            if not bit_lines & set(terminals):
                continue
            connected = []
            for terminal in terminals:
                if terminal in word_lines:
                    connected.append(ground)
                elif terminal in mapping:
                    connected.append(mapping[terminal])
                elif terminal.lower() == "q":
                    connected.append(supply if value else ground)
                elif terminal.lower() in ("q_bar", "qb", "qbar"):
                    connected.append(ground if value else supply)
                else:
                    raise RuntimeError(f"bit cell node {terminal} is neither a port nor a stored node")
            params = re.sub(r"\bm\s*=\s*\d+", f"m={multiple}", " ".join(words[6:]), flags=re.I)
            if not re.search(r"\bm\s*=", params, re.I):
                params += f" m={multiple}"
            out.append(f"{words[0]}_{tag}_{value} {' '.join(connected)} {words[5]} {params}")
    return out


def reduce_array(lines, keep_rows):
    """Replace the cells of every row but keep_rows by their lumped bit line load."""
    cell_name = None
    array_start = None
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) > 1 and words[0].lower() == ".subckt" and words[1] == "bitcell_array":
            array_start = index
            break
    if array_start is None:
        raise RuntimeError("no bitcell_array subcircuit")

    # Collect the array's cells by column
    columns = {}
    kept = []
    others = []
    wires = []
    end = None
    for index in range(array_start + 1, len(lines)):
        line = lines[index]
        if line.lower().startswith(".ends"):
            end = index
            break
        if line.startswith("Cwire"):
            wires.append(line)
            continue
        match = CELL_LINE.match(line)
        if not match:
            if line.strip() and not line.startswith("*"):
                raise RuntimeError(f"unexpected line in bitcell_array: {line[:80]}")
            continue
        cell_name = match.group(5)
        row = int(match.group(2))
        nets = match.group(4).split()
        if row in keep_rows:
            kept.append(line)
        else:
            others.append(nets)
    if not kept:
        raise RuntimeError(f"rows {sorted(keep_rows)} are not in the bit cell array")
    cell_ports, cell_devices = subcircuit_body(lines, cell_name)

    # Group the other cells by column, which their nets outside the word lines name
    for nets in others:
        key = tuple("-" if re.match(r"wl", port, re.I) else net for port, net in zip(cell_ports, nets))
        columns[key] = columns.get(key, 0) + 1

    lumped = []
    for number, (nets, count) in enumerate(columns.items()):
        lumped += lumped_cells(cell_ports, cell_devices, list(nets), count, f"col{number}")
    removed = sum(columns.values())
    print(f"  reduced bitcell_array: {len(kept)} cells kept in rows {sorted(keep_rows)}, {removed} cells "
          f"replaced by {len(lumped)} lumped devices", flush=True)
    return lines[:array_start + 1] + kept + lumped + wires + lines[end:]


def library_files(path, section, seen=None):
    """Return the files that a section of a model library loads, in order."""
    seen = seen if seen is not None else []
    lines = Path(path).read_text().splitlines()
    inside = section is None
    for line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0].lower()
        if section is not None and keyword == ".lib" and len(words) == 2 and words[1] == section:
            inside = True
            continue
        if section is not None and keyword == ".endl" and inside:
            break
        if not inside:
            continue
        if keyword == ".include":
            target = (Path(path).parent / words[1].strip("'\"")).resolve()
            if target not in seen:
                seen.append(target)
                library_files(target, None, seen)
        elif keyword == ".lib" and len(words) == 3:
            library_files((Path(path).parent / words[1].strip("'\"")).resolve(), words[2], seen)
    return seen


def device_subcircuits(models, corner, names):
    """Return the text of each named device subcircuit as the corner's library section defines it."""
    found = {}
    for file in library_files(models, corner):
        text = file.read_text(errors="replace")
        for name in names:
            for match in re.finditer(r"^\.subckt\s+" + name + r"\s.*?^\.ends.*?$", text, re.M | re.S | re.I):
                found.setdefault(name, []).append(match.group(0))
    for name in names:
        if name not in found:
            raise RuntimeError(f"device {name} is not defined in section {corner} of {models}")
        if len(set(found[name])) > 1:
            raise RuntimeError(f"device {name} is defined {len(found[name])} times in section {corner}")
    return {name: definitions[0] for name, definitions in found.items()}


def evaluate(expression, values):
    """Evaluate an arithmetic expression over known parameter values."""
    text = re.sub(r"[A-Za-z_]\w*", lambda match: repr(values[match.group(0).lower()]), expression)
    if not re.fullmatch(r"[\d.eE+\-*/() ]+", text):
        raise RuntimeError(f"cannot evaluate {expression}")
    return eval(text)


def local_parameters(definition):
    """Return the header and .param defaults of a device subcircuit, by lower-case name."""
    joined = re.sub(r"\n\+", " ", definition)
    header = joined.splitlines()[0].split()[2:]
    text = " ".join(header) + " " + " ".join(line[6:] for line in joined.splitlines()
                                               if line.lower().startswith(".param"))
    return {name.lower(): value for name, value in re.findall(r"(\w+)\s*=\s*(\{[^}]*\}|\S+)", text)}


def share_models(netlist_text, models, corner):
    """Copy every device once per size in the netlist, with its model cards at the top level.

    ngspice copies the model cards of a device subcircuit into every instance, which for the 48 bins
    of nfet_01v8 and pfet_01v8 costs about 1 MB and a second per transistor. Model cards at the top
    level are shared by every instance. Their cards read the drain resistance (swx_nrds) of the
    instance, so each size gets its own copy with that value as a number. The device subcircuit and
    its cards are otherwise the kit's."""
    used = sorted(set(re.findall(r"\bsky130_fd_pr__\w+", netlist_text)))
    definitions = device_subcircuits(models, corner, used)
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

        # Find the sizes that the netlist uses
        pattern = re.compile(r"^(X\S+(?:\s+\S+){4}\s+)" + name + r"((?:\s+\w+\s*=\s*\S+)*)\s*$", re.M | re.I)

        def size_of(match):
            given = {key.lower(): value for key, value in re.findall(r"(\w+)\s*=\s*(\S+)", match.group(2))}
            return tuple(sorted((key, value) for key, value in given.items() if key not in ("m", "mult")))

        sizes = {}
        for match in pattern.finditer(netlist_text):
            sizes.setdefault(size_of(match), f"{name}__size{len(sizes)}")

        # Write each size's subcircuit and its shared model cards
        for size, variant in sizes.items():
            values = {}
            pending = dict(local)
            pending.update(dict(size))
            for _ in range(len(pending) + 1):
                for key, value in list(pending.items()):
                    try:
                        values[key] = float(evaluate(value.strip("{}"), values))
                        del pending[key]
                    except (KeyError, RuntimeError, SyntaxError, ZeroDivisionError):
                        pass
            missing = [key for key in read if key not in values]
            if missing:
                raise RuntimeError(f"{name}: model cards read {', '.join(missing)}, which depend on more than the size")
            subcircuit = re.sub(r"^(\.subckt\s+)" + name, r"\g<1>" + variant, body, count=1, flags=re.I | re.M)
            shared = cards
            shared = re.sub(r"\{([^}]*)\}", lambda match: "{" + re.sub(
                r"[A-Za-z_]\w*", lambda word: f"{values[word.group(0).lower()]:.6g}"
                if word.group(0).lower() in read else word.group(0), match.group(1)) + "}", shared)
            for model in model_names:
                renamed = f"{variant}__{model}"
                subcircuit = re.sub(r"(\s)" + re.escape(model) + r"(\s)", r"\g<1>" + renamed + r"\2", subcircuit)
                shared = re.sub(r"^(\.model\s+)" + re.escape(model) + r"(\.\d+)?(\s)", r"\g<1>" + renamed + r"\2\3",
                                shared, flags=re.M | re.I)
            variants.append(subcircuit.rstrip() + f"\n.ends {variant}\n" + shared)
        netlist_text = pattern.sub(lambda match: match.group(1) + sizes[size_of(match)] + match.group(2), netlist_text)
        print(f"  {name}: {len(sizes)} sizes, {len(model_names)} model name(s), cards read "
              f"{', '.join(read) or 'no instance parameter'}", flush=True)
    return netlist_text, "\n".join(variants)


def cell_wiring(path):
    """Return the wiring capacitance of each bit cell port, in fF, from the cell's layout extraction.

    Every coupling capacitance is counted on the port as if its other plate were still."""
    lines = split_subcircuits(Path(path).read_text())
    header = [line for line in lines if line.lower().startswith(".subckt")]
    if not header:
        raise RuntimeError(f"{path}: no subcircuit")
    ports = [port.lower() for port in header[0].split()[2:]]
    totals = {port: 0.0 for port in ports}
    count = 0
    for line in lines:
        match = re.match(r"^C\S*\s+(\S+)\s+(\S+)\s+([\d.eE+-]+)(f?)\s*$", line)
        if not match:
            continue
        value = float(match.group(3)) * (1.0 if match.group(4) else 1e15)
        for node in (match.group(1).lower(), match.group(2).lower()):
            if node in totals:
                totals[node] += value
        count += 1
    wiring = {port: value for port, value in totals.items() if re.match(r"(b[lr]|wl)\d", port)}
    if count == 0 or len(wiring) < 6:
        raise RuntimeError(f"{path}: found {count} capacitances and {len(wiring)} bit and word line ports")
    return wiring


def add_wiring(lines, wiring):
    """Add each bit cell's extracted wiring capacitance to the nets of every array subcircuit."""
    out = []
    subcircuit = None
    loads = {}
    ground = None
    added = 0
    for line in lines:
        words = line.split()
        if words and words[0].lower() == ".subckt":
            subcircuit, loads, ground = words[1], {}, None
        elif words and words[0].lower().startswith(".ends") and loads:
            for number, (net, value) in enumerate(sorted(loads.items())):
                out.append(f"Cwire{number} {net} {ground} {value:.4f}f")
            added += len(loads)
            loads = {}
        elif words and re.match(r"X\S*", words[0]) and words[-1].startswith("sky130_fd_bd_sram__openram_dp_cell"):
            nets = words[1:-1]
            if len(nets) != 8:
                raise RuntimeError(f"bit cell instance with {len(nets)} nets in {subcircuit}")
            for port, net in zip(("bl0", "br0", "bl1", "br1", "wl0", "wl1"), nets[:6]):
                loads[net] = loads.get(net, 0.0) + wiring[port]
            ground = nets[7]
        out.append(line)
    print(f"  added the extracted cell wiring on {added} array nets", flush=True)
    return out


def write_netlist(kit, macro, work, reduce, keep_rows, models, corner, wiring=None):
    """Write the netlist that a deck includes, with its devices, and return their paths and the ports."""
    lines, ports = schematic_lines(kit, macro, reduce, keep_rows, wiring)
    stem = f"{macro}_{corner}_{'reduced' if reduce else 'full'}{'_wired' if wiring else ''}"
    netlist, device_file = write_with_devices("\n".join(lines) + "\n", work, stem, models, corner, True)
    return netlist, device_file, ports


def schematic_lines(kit, macro, reduce, keep_rows, wiring=None):
    """Return the kit's schematic netlist lines, reduced or wired as asked, and the macro's ports."""
    source = kit / "spice" / f"{macro}.spice"
    if not source.is_file():
        raise RuntimeError(f"no SPICE netlist {source}")
    text = source.read_text()
    ports = macro_ports(text, macro)

    # The kit's special_pfet_pass wrapper does not elaborate in ngspice. It is the same device as
    # special_pfet_latch under an older name, so the derived copy uses that name.
    text = text.replace("sky130_fd_pr__special_pfet_pass", "sky130_fd_pr__special_pfet_latch")
    lines = split_subcircuits(text)
    if wiring:
        lines = add_wiring(lines, wiring)
    if reduce:
        lines = reduce_array(lines, keep_rows)
    return lines, ports


def write_with_devices(text, work, stem, models, corner, shared):
    """Write a netlist and its device file, with run-time model copies or, unshared, none."""
    if shared:
        text, devices = share_models(text, models, corner)
    else:
        devices = f"* devices from {models} section {corner}\n"
        stem += "_kitmodels"
    netlist = work / f"{stem}.spice"
    device_file = work / f"{stem}_devices.spice"
    write_atomic(netlist, text)
    write_atomic(device_file, devices)
    return netlist, device_file


def write_atomic(path, text):
    """Write a file under a temporary name and rename it, because runs side by side share it."""
    temporary = path.with_name(f".{path.name}.{os.getpid()}.{threading.get_ident()}")
    temporary.write_text(text)
    os.replace(temporary, path)


def macro_ports(text, macro):
    """Return the port list of the macro's top subcircuit."""
    lines = split_subcircuits(text)
    ports, _ = subcircuit_body(lines, macro)
    return ports


def flat_netlist(path, kit, macro):
    """Return the ports and element lines of a flat extracted macro, checked against the kit's ports."""
    text = Path(path).read_text(errors="replace")
    lines = split_subcircuits(text)
    ports, body = subcircuit_body(lines, macro)
    kit_ports = macro_ports((kit / "spice" / f"{macro}.spice").read_text(), macro)
    if ports != kit_ports and sorted(ports) == sorted(kit_ports):
        print(f"  {path}: ports taken in the kit's order", flush=True)
        ports = kit_ports
    if ports != kit_ports:
        differ = [f"{ours}/{theirs}" for ours, theirs in zip(ports, kit_ports) if ours != theirs]
        raise RuntimeError(f"{path}: the ports differ from the kit's schematic ({len(ports)} against "
                           f"{len(kit_ports)}, first {', '.join(differ[:3])})")
    ground = ports[-1]
    elements = []
    for line in body:
        line = re.sub(r"\s+\$.*$", "", line)
        words = line.split()
        if not words or words[0].startswith("."):
            raise RuntimeError(f"{path}: unexpected line in {macro}: {line[:80]}")

        # Tie Magic's substrate node to the ground port, as the macro's taps do
        elements.append(" ".join(ground if word.lower() == "vsubs" else word for word in words))

    # Give every net that only capacitances reach a path to ground, or its operating point is singular
    reached = set(ports)
    for line in elements:
        words = line.split()
        if words[0][0] in "Xx":
            reached.update(words[1:5])
        elif words[0][0] in "Rr":
            reached.update(words[1:3])
    floating = sorted({net for line in elements if line[0] in "Cc" for net in line.split()[1:3]} - reached - {"0"})
    elements += [f"Rfloating{number} {net} {ground} 1e15" for number, net in enumerate(floating)]
    if floating:
        print(f"  {path}: {len(floating)} nets reached only by capacitances, tied to {ground} through 1e15 ohm: "
              f"{', '.join(floating[:4])}", flush=True)
    return ports, elements


def capacitance_value(text):
    """Return a SPICE capacitance in farads."""
    match = re.fullmatch(r"([-+\d.eE]+)([a-zA-Z]*)", text)
    if not match:
        raise RuntimeError(f"cannot read the capacitance {text}")
    scale = {"": 1.0, "f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "a": 1e-18}
    unit = match.group(2).lower()[:1]
    if unit not in scale:
        raise RuntimeError(f"cannot read the capacitance {text}")
    return float(match.group(1)) * scale[unit]


def device_length(params):
    """Return the drawn length of a device line's parameters, in um."""
    match = re.search(r"\bl\s*=\s*([-+\d.eE]+)", params, re.I)
    return float(match.group(1)) if match else None


def flat_devices(elements):
    """Return the devices of a flat netlist as (name, terminals, model, parameters)."""
    devices = []
    for line in elements:
        words = line.split()
        if words[0][0] in "Xx" and len(words) >= 6 and words[5].startswith("sky130_fd_pr__"):
            devices.append((words[0], words[1:5], words[5], " ".join(words[6:])))
    return devices


def flat_cells(devices, supply, ground):
    """Return the bit cells of a flat netlist, each with its two stored nodes and its access devices.

    A cell is a pair of nodes that pull each other up through a latch PMOS. Its access devices are
    the latch NMOS that join a stored node to a bit line under a word line, and the pull-downs are
    told apart by their gate on the other stored node. Replica cells tie one side to the supply, so
    they form no pair and stay whole."""
    pulled = {}
    for number, (name, terminals, model, params) in enumerate(devices):
        if "special_pfet_latch" not in model or (device_length(params) or 0) < 0.15:
            continue
        drain, gate, source, _ = terminals
        if gate in (supply, ground) or (drain == supply) == (source == supply):
            continue
        node = source if drain == supply else drain
        pulled.setdefault(node, set()).add(gate)
    partner = {}
    for node, gates in pulled.items():
        pairs = [gate for gate in gates if node in pulled.get(gate, ())]
        if len(pairs) > 1:
            raise RuntimeError(f"stored node {node} pairs with {len(pairs)} nodes")
        if pairs:
            partner[node] = pairs[0]

    # Find each stored node's access devices
    cells = {}
    for number, (name, terminals, model, params) in enumerate(devices):
        if "special_nfet_latch" not in model or (device_length(params) or 0) < 0.15:
            continue
        drain, gate, source, _ = terminals
        for node, line in ((source, drain), (drain, source)):
            if node in partner and gate not in (partner[node], supply, ground) and line not in (supply, ground):
                key = tuple(sorted((node, partner[node])))
                cells.setdefault(key, []).append((number, node, gate, line))
    for key, access in cells.items():
        word_lines = {net_base(word_line) for _, _, word_line, _ in access}
        if len(access) != 4 or len(word_lines) != 2:
            raise RuntimeError(f"bit cell {key[0]}/{key[1]} has {len(access)} access devices "
                               f"on {len(word_lines)} word lines, not 4 on 2")
    return cells


def net_base(net):
    """Return the net of a node that the resistance extraction split off (BL0.t3 is on BL0)."""
    return re.sub(r"\.[nt]\d+$", "", net)


def kept_flat_row(rows):
    """Choose the row of addresses 0 and 1: word lines named for row 0, or else the lowest in the layout."""
    named = [key for key in rows if any(re.search(r"(?:^|_)wl_\d+_0$", net, re.I) for net in key)]
    if len(named) == 1:
        return named[0], "named as row 0"
    heights = {}
    for key, cells in rows.items():
        found = [int(match.group(1)) for cell in cells for node in cell
                 for match in [re.fullmatch(r"a_-?\d+_(-?\d+)#?", node)] if match]
        if len(found) != 2 * len(cells):
            raise RuntimeError("the rows have neither schematic word line names nor layout node names")
        heights[key] = sum(found) / len(found)
    lowest = min(heights, key=heights.get)
    return lowest, f"lowest of the layout, at y {heights[lowest] / 200:.2f} um"


def reduce_flat_array(ports, elements):
    """Replace the bit cells of every row but that of address 0 by the devices that load the bit lines.

    As in the schematic's reduction, each access device of a removed cell is kept with its word line
    at ground and its stored node at a rail, half the cells of a column holding each value. The
    removed cells' other devices go. Their wiring capacitance is kept: every capacitance to a removed
    stored node is moved to the rail that holds it."""
    supply, ground = ports[-2], ports[-1]
    devices = flat_devices(elements)
    cells = flat_cells(devices, supply, ground)
    rows = {}
    for key, access in cells.items():
        rows.setdefault(frozenset(net_base(word_line) for _, _, word_line, _ in access), []).append(key)
    sizes = sorted({len(members) for members in rows.values()})
    kept, reason = kept_flat_row(rows)
    print(f"  flat array: {len(cells)} bit cells in {len(rows)} rows of {'/'.join(map(str, sizes))}; "
          f"row kept whole: {reason}, word lines {', '.join(sorted(kept))}", flush=True)

    # Give each removed cell's stored nodes their rails, half the cells of each column per value
    rail = {}
    by_column = {}
    for key, access in cells.items():
        if frozenset(net_base(word_line) for _, _, word_line, _ in access) == kept:
            continue
        column = tuple(sorted(net_base(line) for _, _, _, line in access))
        by_column.setdefault(column, []).append(key)
    for column, members in by_column.items():
        for order, (first, second) in enumerate(sorted(members)):
            value = order % 2
            rail[first] = supply if value else ground
            rail[second] = ground if value else supply
    removed_devices = set()
    for number, (name, terminals, model, params) in enumerate(devices):
        if any(terminal in rail for terminal in terminals):
            removed_devices.add(number)

    # Lump the access devices of the removed cells by terminals and geometry
    lumped = {}
    for key, access in cells.items():
        for number, node, word_line, line in access:
            if node not in rail:
                continue
            name, terminals, model, params = devices[number]
            connected = tuple(ground if terminal == word_line else rail[terminal] if terminal in rail else terminal
                              for terminal in terminals)
            plain = re.sub(r"\s*\bm\s*=\s*\S+", "", params)
            lumped[(connected, model, plain)] = lumped.get((connected, model, plain), 0) + 1

    # Keep the other devices, merging identical ones in parallel, and sum the capacitances of each
    # pair of nets, which leaves the circuit as it was with far fewer elements
    out = []
    for number, (name, terminals, model, params) in enumerate(devices):
        if number in removed_devices:
            continue
        plain = re.sub(r"\s*\bm\s*=\s*\S+", "", params)
        count = int(re.search(r"\bm\s*=\s*(\d+)", params).group(1)) if re.search(r"\bm\s*=\s*\d+", params) else 1
        key = (tuple(terminals), model, plain)
        lumped[key] = lumped.get(key, 0) + count
    capacitances = {}
    others = 0
    for line in elements:
        words = line.split()
        if words[0][0] in "Cc":
            first, second = (rail.get(words[1], words[1]), rail.get(words[2], words[2]))
            if first != second and not {first, second} <= {supply, ground}:
                pair = tuple(sorted((first, second)))
                capacitances[pair] = capacitances.get(pair, 0.0) + capacitance_value(words[3])
        elif not (words[0][0] in "Xx" and len(words) >= 6 and words[5].startswith("sky130_fd_pr__")):
            out.append(line)
            others += 1
    for number, ((connected, model, plain), count) in enumerate(sorted(lumped.items())):
        out.append(f"Xmerged{number} {' '.join(connected)} {model} {plain} m={count}".replace("  ", " "))
    for number, ((first, second), value) in enumerate(sorted(capacitances.items())):
        out.append(f"Cmerged{number} {first} {second} {value * 1e15:.6g}f")
    removed_cells = len(rail) // 2
    print(f"  reduced the flat array: {len(cells) - removed_cells} cells kept, {removed_cells} cells "
          f"({len(removed_devices)} devices) replaced by their access devices; {len(devices)} devices merged into "
          f"{len(lumped)}, {len(capacitances)} capacitances, {others} other elements", flush=True)
    return out


def array_nets(path, kit, macro):
    """Return the bit lines of a flat extracted macro and the word lines of its row 0."""
    ports, elements = flat_netlist(path, kit, macro)
    cells = flat_cells(flat_devices(elements), ports[-2], ports[-1])
    rows = {}
    for key, access in cells.items():
        rows.setdefault(frozenset(net_base(word_line) for _, _, word_line, _ in access), []).append(key)
    kept, reason = kept_flat_row(rows)
    bit_lines = sorted({net_base(line) for access in cells.values() for _, _, _, line in access})
    print(f"  {path}: {len(bit_lines)} bit lines, row 0 {reason}", flush=True)
    return bit_lines + sorted(kept)


def netlist_label(path, macro):
    """Return a short name for an extracted netlist, from its file name or else its folder."""
    path = Path(path)
    return (path.stem.replace(macro, "").strip("_.") or path.parent.name).replace("_", " ")


def write_extracted_netlist(path, kit, macro, work, reduce, models, corner, shared=True):
    """Write an extracted macro netlist for a deck, reduced as asked, and return its paths and ports."""
    ports, elements = flat_netlist(path, kit, macro)
    devices = sum(1 for line in elements if line[0] in "Xx")
    capacitances = sum(1 for line in elements if line[0] in "Cc")
    resistors = sum(1 for line in elements if line[0] in "Rr")
    print(f"  {path}: {devices} devices, {capacitances} capacitances, {resistors} resistors", flush=True)
    if reduce:
        elements = reduce_flat_array(ports, elements)
    text = "\n".join([f".subckt {macro} {' '.join(ports)}"] + elements + [f".ends {macro}"]) + "\n"
    text = text.replace("sky130_fd_pr__special_pfet_pass", "sky130_fd_pr__special_pfet_latch")
    stem = f"{macro}_{corner}_{netlist_label(path, macro).replace(' ', '_')}_{'reduced' if reduce else 'full'}"
    netlist, device_file = write_with_devices(text, work, stem, models, corner, shared)
    return netlist, device_file, ports


def ramp(times_levels, slew_rise, slew_fall, vdd, span):
    """Return PWL points for a list of (time, level) steps whose slews cover the given fraction of vdd."""
    points = []
    level = times_levels[0][1]
    points.append((0.0, level * vdd))
    for time_ns, new in times_levels[1:]:
        if new == level:
            continue
        full = (slew_rise if new > level else slew_fall) / span
        points.append((time_ns - full / 2, level * vdd))
        points.append((time_ns + full / 2, new * vdd))
        level = new
    return " ".join(f"{t:.5f}n {v:.4f}" for t, v in points)


def read_plan(width, period, apart):
    """Return the clock edges, the input steps and the expected words of the read sequence.

    Edge 1 writes a word to address 0 and edge 2 its complement to address 1 through port 0. Port 1
    reads address 0 at edge 2, address 1 at edge 3 and address 0 again at edge 4, so every bit of
    dout1 changes at the reads of edges 3 and 4. Port 1 also reads the unwritten address 2 at edge 1,
    because the bit lines float from the start and the first read only precharges them. With apart,
    every read of port 1 comes one edge later, so that none of them meets a write of port 0."""
    word = sum(1 << bit for bit in range(0, width, 2))
    complement = word ^ ((1 << width) - 1)
    shift = 1 if apart else 0
    start = 2.0
    edges = [start + number * period for number in range(1, 5 + shift)]
    stop = edges[-1] + period
    setup = period / 4
    port0 = [(0.0, None), (edges[0] - setup, (0, word)), (edges[1] - setup, (1, complement)),
             (edges[2] - setup, None)]
    port1 = [(0.0, None)] + [(edges[number + shift] - setup, address) for number, address in enumerate((2, 0, 1, 0))]
    port1.append((stop - setup, None))
    reads = {3 + shift: complement, 4 + shift: word}
    return edges, stop, port0, port1, reads


def measured_bits(width):
    """Return the dout1 bits that the deck measures."""
    return sorted({0, 1, width - 2, width - 1})


def build_deck(args, macro, corner, netlist, devices, ports, load, top_body, thresholds):
    """Return the text of one deck and the measurement names it must print."""
    name, vdd, temp = corner
    width = sum(1 for port in ports if port.startswith("din0["))
    addr_bits = sum(1 for port in ports if port.startswith("addr0["))
    mask_bits = sum(1 for port in ports if port.startswith("wmask0["))
    supply, ground = ports[-2], ports[-1]
    period = args.period
    edges, stop, port0, port1, reads = read_plan(width, period, args.apart)
    span = thresholds["slew_upper_threshold_pct_rise"] - thresholds["slew_lower_threshold_pct_rise"]
    clock_rise, clock_fall, input_slew = load["clock_rise"], load["clock_fall"], load["input_slew"]

    deck = [f"{macro} read at {name} {vdd:.2f} V {temp:g} C",
            f".lib {args.models} {name}",
            f".include {devices}",
            f".include {netlist}",
            f".temp {temp}",
            ".options klu",
            f"Vsupply vsupply 0 {vdd}"]

    # Clock both ports from one clock, as the wrappers do
    clock = [(0.0, 0)]
    for edge in edges:
        clock += [(edge, 1), (edge + period / 2, 0)]
    deck.append(f"Vclock clock 0 PWL({ramp(clock, clock_rise, clock_fall, vdd, span)})")

    # Drive the writes of port 0 and the reads of port 1
    def steps(plan, pick):
        return [(time_ns, pick(value)) for time_ns, value in plan]

    nodes = {}
    nodes["csb0"] = steps(port0, lambda value: 1 if value is None else 0)
    nodes["web0"] = steps(port0, lambda value: 1 if value is None else 0)
    for bit in range(addr_bits):
        nodes[f"addr0[{bit}]"] = steps(port0, lambda value: 0 if value is None else (value[0] >> bit) & 1)
        nodes[f"addr1[{bit}]"] = steps(port1, lambda value: 0 if value is None else (value >> bit) & 1)
    for bit in range(width):
        nodes[f"din0[{bit}]"] = steps(port0, lambda value: 0 if value is None else (value[1] >> bit) & 1)
    for bit in range(mask_bits):
        nodes[f"wmask0[{bit}]"] = [(0.0, 1)]
    nodes["csb1"] = steps(port1, lambda value: 1 if value is None else 0)

    nets = []
    for port in ports:
        net = re.sub(r"\[(\d+)\]", r"_\1", port)
        if port in ("clk0", "clk1"):
            net = "clock"
        elif port == supply:
            net = "vsupply"
        elif port == ground:
            net = "0"
        elif port in nodes:
            deck.append(f"V{net} {net} 0 PWL({ramp(nodes[port], input_slew, input_slew, vdd, span)})")
        nets.append(net)
    deck.append(f"Xmacro {' '.join(nets)} {macro}")

    # Load every dout1 pin with the routed layout's largest load
    for bit in range(width):
        deck.append(f"Cload{bit} dout1_{bit} 0 {load['load']:.6g}p")

    saved = " ".join(f"v(dout1_{bit})" for bit in measured_bits(width))

    # Keep the read port's control nets for inspection of the waveforms
    for net in ("clk_buf1", "p_en_bar1", "wl_en1", "rbl_bl1", "s_en1"):
        if re.search(r"\s" + net + r"\s", top_body):
            saved += f" v(xmacro.{net})"
    deck.append(f".save v(clock) {saved}")
    deck.append(f".tran {args.step}n {stop:.3f}n 0 {args.max_step}n")

    # Measure each rise of dout1 from the falling clock edge, as the kit's views do. The outputs return
    # to zero once a read starts, before or at its falling edge, so each fall is measured from the
    # rising edge of the read.
    clock_fall_level = thresholds["input_threshold_pct_fall"] * vdd
    clock_rise_level = thresholds["input_threshold_pct_rise"] * vdd
    out_rise = thresholds["output_threshold_pct_rise"] * vdd
    out_fall = thresholds["output_threshold_pct_fall"] * vdd
    low_rise = thresholds["slew_lower_threshold_pct_rise"] * vdd
    high_rise = thresholds["slew_upper_threshold_pct_rise"] * vdd
    low_fall = thresholds["slew_lower_threshold_pct_fall"] * vdd
    high_fall = thresholds["slew_upper_threshold_pct_fall"] * vdd
    names = []
    for edge_number, expected in reads.items():
        edge = edges[edge_number - 1]
        settled = edge + period - 0.05 * period
        for bit in measured_bits(width):
            if (expected >> bit) & 1:
                window = edge + 0.05 * period
                delay = f"read_rise_b{bit}_e{edge_number}"
                slew = f"slew_rise_b{bit}_e{edge_number}"
                deck.append(f".meas tran {delay} TRIG v(clock) VAL={clock_fall_level:.4f} TD={window:.4f}n FALL=1 "
                            f"TARG v(dout1_{bit}) VAL={out_rise:.4f} TD={window:.4f}n RISE=1")
                deck.append(f".meas tran {slew} TRIG v(dout1_{bit}) VAL={low_rise:.4f} TD={window:.4f}n RISE=1 "
                            f"TARG v(dout1_{bit}) VAL={high_rise:.4f} TD={window:.4f}n RISE=1")
            else:
                window = edge - 0.25 * period
                delay = f"reset_fall_b{bit}_e{edge_number}"
                slew = f"slew_fall_b{bit}_e{edge_number}"
                deck.append(f".meas tran {delay} TRIG v(clock) VAL={clock_rise_level:.4f} TD={window:.4f}n RISE=1 "
                            f"TARG v(dout1_{bit}) VAL={out_fall:.4f} TD={window:.4f}n FALL=1")
                deck.append(f".meas tran {slew} TRIG v(dout1_{bit}) VAL={high_fall:.4f} TD={window:.4f}n FALL=1 "
                            f"TARG v(dout1_{bit}) VAL={low_fall:.4f} TD={window:.4f}n FALL=1")
            level = f"level_b{bit}_e{edge_number}"
            deck.append(f".meas tran {level} FIND v(dout1_{bit}) AT={settled:.4f}n")
            names += [delay, slew, level]

    deck += [".control", f"set num_threads={args.threads}", "run", "write read.raw", "quit", ".endc", ".end"]
    return "\n".join(deck) + "\n", names


def run_deck(deck_path, names, timeout, threads):
    """Simulate one deck and return its measurements, failing on any error or missing value."""
    log = deck_path.with_suffix(".log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["ngspice", "-b", deck_path.name], cwd=deck_path.parent, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, OMP_NUM_THREADS=str(threads)))
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{deck_path.name}: ngspice ran past {timeout} s")
    elapsed = time.time() - start
    output = log.read_text(errors="replace")
    if result.returncode != 0:
        raise RuntimeError(f"{deck_path.name}: ngspice exited with {result.returncode}, see {log}")
    for line in output.splitlines():
        if re.search(r"\berror\b|simulation interrupted|timestep too small|singular matrix", line, re.I):
            if "measure" not in line.lower():
                raise RuntimeError(f"{deck_path.name}: simulator error '{line.strip()}', see {log}")
    values = {}
    for line in output.splitlines():
        match = MEASURE_LINE.match(line.strip())
        if match and match.group(1).lower() in names:
            values[match.group(1).lower()] = float(match.group(2))
    missing = [name for name in names if name not in values]
    if missing:
        raise RuntimeError(f"{deck_path.name}: {len(missing)} measurements missing or failed "
                           f"({', '.join(missing[:6])}), see {log}")
    return values, elapsed


def check_values(label, values, vdd):
    """Check that every read returned the written word and that every delay follows its edge."""
    for name, value in values.items():
        if name.startswith("level_"):
            continue
        if value <= 0:
            raise RuntimeError(f"{label}: {name} is {value * 1e9:.4f} ns, not after its edge")
    for name, value in values.items():
        if not name.startswith("level_"):
            continue
        bit, edge = re.match(r"level_b(\d+)_e(\d+)", name).groups()
        rise = f"read_rise_b{bit}_e{edge}" in values
        if rise and value < 0.9 * vdd or not rise and value > 0.1 * vdd:
            raise RuntimeError(f"{label}: dout1[{bit}] holds {value:.3f} V after the read of edge {edge}")


def liberty_arcs(path):
    """Return the dout1 tables of a kit view as (slews, loads, {table: values})."""
    text = Path(path).read_text()
    template = re.search(r"lu_table_template\s*\(\s*CELL_TABLE\s*\)\s*\{(.*?)\}", text, re.S)
    if not template:
        raise RuntimeError(f"{path}: no CELL_TABLE template")
    slews = [float(n) for n in re.search(r'index_1\s*\(\s*"([^"]*)"', template.group(1)).group(1).split(",")]
    loads = [float(n) for n in re.search(r'index_2\s*\(\s*"([^"]*)"', template.group(1)).group(1).split(",")]
    bus = re.search(r"bus\s*\(\s*dout1\s*\)(.*?)\n\s*bus\s*\(", text, re.S)
    if not bus:
        raise RuntimeError(f"{path}: no dout1 bus")
    body = bus.group(1)
    if not re.search(r'related_pin\s*:\s*"?clk1"?', body) or not re.search(r"timing_type\s*:\s*falling_edge", body):
        raise RuntimeError(f"{path}: dout1 is not timed from the falling edge of clk1")
    tables = {}
    for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        match = re.search(table + r"\s*\(\s*CELL_TABLE\s*\)\s*\{\s*values\s*\((.*?)\)\s*;", body, re.S)
        if not match:
            raise RuntimeError(f"{path}: no {table} table for dout1")
        rows = re.findall(r'"([^"]*)"', match.group(1))
        tables[table] = numpy.array([[float(n) for n in row.split(",")] for row in rows])
    return numpy.array(slews), numpy.array(loads), tables


def liberty_thresholds(path):
    """Return the slew thresholds of a kit view as fractions."""
    text = Path(path).read_text()
    found = {}
    for key in ("slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise", "slew_lower_threshold_pct_fall",
                "slew_upper_threshold_pct_fall", "output_threshold_pct_rise", "output_threshold_pct_fall",
                "input_threshold_pct_rise", "input_threshold_pct_fall"):
        match = re.search(key + r"\s*:\s*([\d.]+)", text)
        if not match:
            raise RuntimeError(f"{path}: no {key}")
        found[key] = float(match.group(1)) / 100
    return found


def interpolate(slews, loads, values, slew, load):
    """Interpolate a table bilinearly, holding the clock slew inside the table's range."""
    slew = min(max(slew, slews[0]), slews[-1])
    by_load = numpy.array([numpy.interp(slew, slews, values[:, column]) for column in range(len(loads))])
    if load <= loads[-1]:
        return float(numpy.interp(load, loads, by_load))
    slope = (by_load[-1] - by_load[-2]) / (loads[-1] - loads[-2])
    return float(by_load[-1] + slope * (load - loads[-1]))


def summarize(values, period):
    """Return the worst read rise, the return to zero and the slews in ns."""
    def pick(prefix, choose):
        found = [value for name, value in values.items() if name.startswith(prefix)]
        return choose(found) * 1e9
    return {"read_rise": pick("read_rise_", max), "reset_fall": pick("reset_fall_", max),
            "reset_fall_min": pick("reset_fall_", min), "read_fall": pick("reset_fall_", max) - period / 2,
            "slew_rise": pick("slew_rise_", max), "slew_fall": pick("slew_fall_", max)}


def saved_nodes(args, top_body):
    """Return the .save terms for the macro nets that match the --save patterns."""
    patterns = getattr(args, "save", None) or []
    if not patterns:
        return ""
    nets = sorted({word for word in top_body.split() if "=" not in word and not re.match(r"[XC]", word)})
    chosen = [net for net in nets if any(re.search(pattern, net, re.I) for pattern in patterns)]
    if not chosen or len(chosen) > 2000:
        raise RuntimeError(f"the --save patterns match {len(chosen)} macro nets, not 1 to 2000")
    print(f"  saving {len(chosen)} macro nets for the waveforms", flush=True)
    return " ".join(f"v(xmacro.{net})" for net in chosen) + " "


def one_run(args, kit, macro, corner, load, deck_override):
    """Build, simulate and check one macro at one corner."""
    name, vdd, temp = corner
    label = f"{macro} {name} {vdd:.2f} V {temp:g} C"
    work = Path(args.work).resolve() / macro
    work.mkdir(parents=True, exist_ok=True)
    source = getattr(args, "netlist", None)
    kit_models = getattr(args, "kit_models", False)
    if source:
        source = Path(source.format(macro=macro))
        if not source.is_file():
            raise RuntimeError(f"no extracted netlist {source}")
        netlist, devices, ports = write_extracted_netlist(source, kit, macro, work, not args.full, args.models, name,
                                                          not kit_models)
    elif kit_models:
        lines, ports = schematic_lines(kit, macro, not args.full, {0}, args.wiring)
        stem = f"{macro}_{name}_{'reduced' if not args.full else 'full'}{'_wired' if args.wiring else ''}"
        netlist, devices = write_with_devices("\n".join(lines) + "\n", work, stem, args.models, name, False)
    else:
        netlist, devices, ports = write_netlist(kit, macro, work, not args.full, {0}, args.models, name, args.wiring)
    top_body = " " + " ".join(subcircuit_body(split_subcircuits(netlist.read_text()), macro)[1]) + " "
    views = sorted((kit / "lib").glob(f"{macro}_TT_*.lib"))
    if not views:
        raise RuntimeError(f"no typical view of {macro}")
    thresholds = liberty_thresholds(views[0])
    deck_text, names = build_deck(args, macro, corner, netlist, devices, ports, load, top_body, thresholds)
    deck_text = deck_text.replace("\n.save v(clock) ", "\n.save v(clock) " + saved_nodes(args, top_body), 1)
    suffix = ("full" if args.full else "reduced") + (" wired" if args.wiring else "") + (" apart" if args.apart else "")
    if source:
        suffix += " " + netlist_label(source, macro)
    if kit_models:
        suffix += " kit models"
    deck_path = work / f"read_{name}_{vdd:.2f}V_{temp:g}C_{suffix.replace(' ', '_')}.sp"
    if args.write_only:
        deck_path.write_text(deck_text.replace("write read.raw", f"write {deck_path.stem}.raw"))
        print(f"Wrote {deck_path}", flush=True)
        return None
    if deck_override:
        deck_path = Path(deck_override).resolve()
        print(f"Simulating {label} from the given deck {deck_path}", flush=True)
    else:
        deck_path.write_text(deck_text.replace("write read.raw", f"write {deck_path.stem}.raw"))
        print(f"Simulating {label} ({suffix} array, {args.threads} thread(s)): {deck_path}", flush=True)
    values, elapsed = run_deck(deck_path, [n.lower() for n in names], args.timeout, args.threads)
    figures = summarize(values, args.period)
    try:
        check_values(label, values, vdd)
    except RuntimeError as error:
        raise RuntimeError(f"{error} (read rise {figures['read_rise']:.3f} ns, return to zero "
                           f"{figures['reset_fall_min']:.3f} to {figures['reset_fall']:.3f} ns, slew rise "
                           f"{figures['slew_rise']:.3f} ns, fall {figures['slew_fall']:.3f} ns, {elapsed:.0f} s)")
    print(f"Done {label} in {elapsed:.0f} s: read rise {figures['read_rise']:.3f} ns after the falling edge, "
          f"return to zero {figures['reset_fall_min']:.3f} to {figures['reset_fall']:.3f} ns after the rising "
          f"edge, slew rise {figures['slew_rise']:.3f} ns, fall {figures['slew_fall']:.3f} ns", flush=True)
    return {"macro": macro, "process": name, "vdd": vdd, "temp": temp, "array": suffix, "seconds": round(elapsed),
            **figures}


def rst_table(header, rows):
    """Return a simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ratio_text(kit, simulated):
    """Return the simulated figure over the view's, or a dash where the simulated one is not after its edge."""
    return f"{simulated / kit:.2f}" if simulated > 0 else "-"


def write_table(results, path, load, period, failures):
    """Write the simulated reads and the typical check against the kit's views."""
    order = {"ss": 0, "tt": 1, "ff": 2}
    results = sorted(results, key=lambda r: (r["macro"], order.get(r["process"], 3), -r["temp"]))
    rows = []
    for result in results:
        rows.append([f"``{result['macro']}``", f"{result['process']}, {result['vdd']:.2f} V, {result['temp']:g} C",
                     f"{result['read_rise']:.3f}", f"{result['reset_fall_min']:.3f} to {result['reset_fall']:.3f}",
                     f"{result['read_fall']:+.3f}", f"{result['slew_rise']:.3f}", f"{result['slew_fall']:.3f}",
                     result["array"], f"{result['seconds']:.0f}"])
    text = [f"Load {load['load'] * 1000:.2f} fF on every dout1 pin and clk1 slews of {load['clock_rise']:.3f} ns "
            f"rising and {load['clock_fall']:.3f} ns falling, from {load['pin']}. Clock period {period:g} ns. "
            f"Read rise counts from the falling edge, fall from the rising edge of the read, and the fall is "
            f"also given from the falling edge.", "",
            rst_table(["Macro", "Corner", "Read rise, ns", "Fall, ns", "Fall from falling edge, ns",
                       "Slew rise, ns", "Slew fall, ns", "Array", "Run, s"], rows)]

    # Compare the typical runs with the kit's views
    rows = []
    for result in results:
        if "kit_read_rise" not in result:
            continue
        rows.append([f"``{result['macro']}``", f"{result['temp']:g} C"] +
                    [f"{result[key]:.3f} / {result['kit_' + key]:.4f} ({ratio_text(result['kit_' + key], result[key])})"
                     for key in ("read_rise", "read_fall", "slew_rise", "slew_fall")])
    if rows:
        text += ["", "Typical runs against the kit's views at the same load and clock slew (simulated / view, "
                 "and in parentheses simulated over view):", "",
                 rst_table(["Macro", "View", "Read rise, ns", "Fall from falling edge, ns", "Slew rise, ns",
                            "Slew fall, ns"], rows)]
    if failures:
        text += ["", "Failed simulations:", ""] + [f"- {failure}" for failure in sorted(failures)]
    Path(path).write_text("\n".join(text) + "\n")


def corner_list(text):
    """Parse corners given as process:volts:celsius."""
    corners = []
    for item in text:
        process, volts, celsius = item.split(":")
        corners.append((process, float(volts), float(celsius)))
    return corners


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--loads", required=True, help="output of the routed layout's load session")
    parser.add_argument("--macros", nargs="+", default=MACROS[:3])
    parser.add_argument("--corners", nargs="+", default=["tt:1.80:25", "ss:1.60:100", "ff:1.95:-40"])
    parser.add_argument("--extra", nargs="*", default=[], help="further runs as macro@process:volts:celsius")
    parser.add_argument("--period", type=float, default=20.0, help="clock period, ns")
    parser.add_argument("--step", type=float, default=0.01, help="transient print step, ns")
    parser.add_argument("--max-step", type=float, default=0.1, help="largest transient time step, ns")
    parser.add_argument("--threads", type=int, default=1, help="threads of each simulation")
    parser.add_argument("--jobs", type=int, default=6, help="simulations side by side")
    parser.add_argument("--full", action="store_true", help="simulate the whole bit cell array")
    parser.add_argument("--deck", help="simulate this deck for the first run instead of writing one")
    parser.add_argument("--write-only", action="store_true", help="write the decks and stop")
    parser.add_argument("--apart", action="store_true", help="keep every read one edge away from the writes")
    parser.add_argument("--cell-wiring", help="layout extraction of the bit cell, whose wiring is added to the array")
    parser.add_argument("--netlist", help="extracted netlist of each macro ({macro} stands for its name), "
                        "simulated instead of the kit's schematic")
    parser.add_argument("--kit-models", action="store_true",
                        help="load the kit's model library as it is, without the run-time copies")
    parser.add_argument("--save", nargs="*", default=[], help="save the macro nets that match these patterns")
    parser.add_argument("--write-array-nets", help="write the bit lines and row 0 word lines of the first macro's "
                        "extracted netlist to this file and stop")
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", help="results CSV")
    parser.add_argument("--table", help="results table in reStructuredText")
    args = parser.parse_args()

    kit = Path(args.pdk_root) / "sky130A/libs.ref/sky130_sram_macros"
    args.models = Path(args.pdk_root) / "sky130A/libs.tech/combined/sky130.lib.spice"
    if not args.models.is_file():
        sys.exit(f"sram_read: no model library {args.models}")
    try:
        load = parse_loads(args.loads)
    except (OSError, RuntimeError) as error:
        sys.exit(f"sram_read: {error}")
    load["input_slew"] = max(load["clock_rise"], load["clock_fall"])
    args.wiring = None
    if args.netlist and args.cell_wiring:
        sys.exit("sram_read: --cell-wiring applies to the kit's schematic, not to an extracted netlist")
    if args.cell_wiring:
        try:
            args.wiring = cell_wiring(args.cell_wiring)
        except (OSError, RuntimeError) as error:
            sys.exit(f"sram_read: {error}")
        print("Bit cell wiring, fF: " + ", ".join(f"{port} {value:.3f}" for port, value in args.wiring.items()),
              flush=True)

    if args.write_array_nets:
        if not args.netlist:
            sys.exit("sram_read: --write-array-nets needs --netlist")
        macro = args.macros[0]
        try:
            nets = array_nets(Path(args.netlist.format(macro=macro)), kit, macro)
        except (OSError, RuntimeError) as error:
            sys.exit(f"sram_read: {error}")
        Path(args.write_array_nets).write_text("\n".join(nets) + "\n")
        print(f"Wrote {len(nets)} array nets of {macro} to {args.write_array_nets}", flush=True)
        return

    runs = [(macro, corner) for corner in corner_list(args.corners) for macro in args.macros]
    for item in args.extra:
        macro, corner = item.split("@")
        runs.append((macro, corner_list([corner])[0]))
    if args.deck:
        runs = runs[:1]
    print(f"Running {len(runs)} simulations, {args.jobs} side by side", flush=True)

    results = []
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(one_run, args, kit, macro, corner, load, args.deck): (macro, corner)
                   for macro, corner in runs}
        for future in concurrent.futures.as_completed(futures):
            try:
                result = future.result()
                if result:
                    results.append(result)
            except (OSError, RuntimeError, ValueError) as error:
                macro, (process, volts, celsius) = futures[future]
                label = f"{macro} {process} {volts:.2f} V {celsius:g} C"
                failures.append(str(error) if str(error).startswith(label) else f"{label}: {error}")
                print(f"FAILED: {failures[-1]}", flush=True)
    if args.write_only:
        if failures:
            sys.exit(f"sram_read: {len(failures)} of {len(runs)} decks were not written")
        return

    # Compare each typical run with the kit's view at the same load and clock slew
    for result in results:
        view = kit / "lib" / f"{result['macro']}_TT_1p8V_{result['temp']:g}C.lib"
        if result["process"] != "tt" or not view.is_file():
            continue
        slews, loads, tables = liberty_arcs(view)
        for table, key in (("cell_rise", "read_rise"), ("cell_fall", "read_fall"),
                           ("rise_transition", "slew_rise"), ("fall_transition", "slew_fall")):
            kit_value = interpolate(slews, loads, tables[table], load["clock_fall"], load["load"])
            result[f"kit_{key}"] = kit_value
        print(f"{result['macro']} tt {result['temp']:g} C against {view.name}: read rise "
              f"{result['read_rise']:.3f}/{result['kit_read_rise']:.3f}, fall {result['read_fall']:.3f}/"
              f"{result['kit_read_fall']:.3f}, slew rise {result['slew_rise']:.3f}/{result['kit_slew_rise']:.3f}, "
              f"fall {result['slew_fall']:.3f}/{result['kit_slew_fall']:.3f} ns", flush=True)

    # Write the results
    fields = ["macro", "process", "vdd", "temp", "array", "read_rise", "reset_fall_min", "reset_fall", "read_fall",
              "slew_rise", "slew_fall", "kit_read_rise", "kit_read_fall", "kit_slew_rise", "kit_slew_fall", "seconds"]
    if args.out:
        with open(args.out, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
            writer.writeheader()
            for result in sorted(results, key=lambda r: (r["macro"], r["process"], r["temp"])):
                row = {key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in result.items()}
                writer.writerow(row)
    if args.table:
        write_table(results, args.table, load, args.period, failures)
        print(f"Wrote {args.table}", flush=True)
    if args.out:
        print(f"Wrote {args.out} with load {load['load'] * 1000:.2f} fF and clk1 slew {load['clock_rise']:.4f}/"
              f"{load['clock_fall']:.4f} ns", flush=True)
    if failures:
        sys.exit(f"sram_read: {len(failures)} of {len(runs)} simulations failed")


if __name__ == "__main__":
    main()
