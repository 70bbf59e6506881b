#!/usr/bin/env python3
"""Hand-off views check."""

import argparse
import collections
import os
import re
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join(REPO, "scripts", "check_views.tcl")

# Edge and layer of each port group, as the floorplan places them
PLACES = [
    (r"^rr_", "rr_", "west", "M4"),
    (r"^rsp_", "rsp_", "north", "M5"),
    (r"^sn_", "sn_", "north", "M5"),
    (r"^sr_", "sr_", "north", "M5"),
    (r"^rq_", "rq_", "south", "M5"),
    (r"^tg_", "tg_", "south", "M5"),
    (r"^wr_", "wr_", "south", "M5"),
    (r"^wc_", "wc_", "south", "M5"),
    (r"^(clk_core|rst_core_n)$", "clk_core, rst_core_n", "south", "M5"),
    (r"^ahb_", "ahb_", "east", "M4"),
    (r"^(clk_fab|rst_fab_n)$", "clk_fab, rst_fab_n", "east", "M4"),
    (r"^scan_", "scan_", "east", "M4"),
]

# Ports timed against the model, by interface
SAMPLES = [
    ("rr_", ["rr_valid", "rr_tag[3]", "rr_addr[31]", "rr_data[5]", "rr_data[386]", "rr_meta[63]"]),
    ("sn_", ["sn_valid", "sn_addr[0]", "sn_id[7]", "sn_ready"]),
    ("rsp_, sr_", ["rsp_ready", "sr_ready", "rsp_valid", "rsp_data[5]", "rsp_data[500]", "rsp_txn[11]", "sr_valid",
                   "sr_id[0]"]),
    ("wr_, tg_, rq_, wc_", ["rq_valid", "rq_txn[11]", "wc_credit", "wr_valid", "wr_data[100]", "wr_meta[0]", "tg_valid",
                            "tg_done_tag[0]", "rq_ready"]),
    ("ahb_", ["ahb_hsel", "ahb_haddr[11]", "ahb_htrans[1]", "ahb_hwdata[0]", "ahb_hrdata[0]", "ahb_hreadyout"]),
]

# Figures that the comparison holds to the tolerance: input checks and output arrivals at the corner that bounds them
COMPARED = {("setup", "slow"), ("hold", "fast"), ("late", "slow"), ("early", "fast")}
TOLERANCE = 3.0
GRID = 0.1


def say(text):
    print(f"views: {text}", flush=True)


def read_ports(netlist):
    """Read the top module's ports from the netlist as (bit name, direction, bus) in declaration order."""
    with open(netlist) as handle:
        text = handle.read()
    start = text.find("module heron_dir ")
    end = text.find(" wire ", start)
    if start < 0 or end < 0:
        sys.exit(f"views: FAIL no heron_dir module header in {netlist}")
    ports = []
    declarations = re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text[start:end], re.M)
    for direction, high, low, name in declarations:
        if high:
            step = -1 if int(high) >= int(low) else 1
            for bit in range(int(high), int(low) + step, step):
                ports.append((f"{name}[{bit}]", direction, name))
        else:
            ports.append((name, direction, None))
    return ports, declarations, text


def unloaded_inputs(ports, text):
    """Find the input ports that no instance pin or assignment reads."""
    body = text[text.find(";", text.find("module heron_dir")) + 1:]
    used = set()
    for match in re.finditer(r"\(\s*([\w]+(?:\[\d+\])?)\s*\)|=\s*([\w]+(?:\[\d+\])?)\s*;", body):
        used.add(match.group(1) or match.group(2))
    return {name for name, direction, _ in ports if direction == "input" and name not in used}


def read_sdc(path):
    """Read clock periods, uncertainties, port clocks, constant ports and the pin load from the views' constraints."""
    periods, setup_margin, hold_margin, port_clock = {}, {}, {}, {}
    constants, loads = set(), set()
    with open(path) as handle:
        for line in handle:
            if match := re.match(r"create_clock -name (\S+) -period ([\d.]+)", line):
                periods[match.group(1)] = float(match.group(2))
            elif match := re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", line):
                (setup_margin if match.group(1) == "setup" else hold_margin)[match.group(3)] = float(match.group(2))
            elif match := re.match(r"set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]",
                                   line):
                port_clock[match.group(2)] = match.group(1)
            elif match := re.match(r"set_case_analysis \S+ \[get_ports \{(\S+)\}\]", line):
                constants.add(match.group(1))
            elif match := re.match(r"set_load -pin_load ([\d.]+)", line):
                loads.add(float(match.group(1)))
    if not periods or len(loads) != 1:
        sys.exit(f"views: FAIL {path} gives {len(periods)} clocks and {len(loads)} different output loads")
    return periods, setup_margin, hold_margin, port_clock, constants, loads.pop()


def run_step(step, work, tool, settings, log_name):
    """Start one step of the Tcl script in its tool."""
    out = os.path.join(work, f"{log_name}.tsv")
    log = os.path.join(work, f"{log_name}.log")
    environment = dict(os.environ, VIEWS_STEP=step, VIEWS_OUT=out, **settings)
    command = ["openroad", "-no_splash", "-exit", TCL] if tool == "openroad" else ["sta", "-no_init", "-exit", TCL]
    return subprocess.Popen(command, env=environment, stdout=open(log, "w"), stderr=subprocess.STDOUT), out, log


def finish(job):
    """Wait for a step and read its facts, failing if it did not finish."""
    process, out, log = job
    process.wait()
    with open(log) as handle:
        text = handle.read()
    if process.returncode != 0 or "step done" not in text or re.search(r"^Error", text, re.M):
        tail = "\n".join(text.splitlines()[-5:])
        sys.exit(f"views: FAIL {os.path.basename(log)} did not finish (exit {process.returncode}):\n{tail}")
    with open(out) as handle:
        return [line.rstrip("\n").split("\t") for line in handle], text


def interface_of(name):
    for pattern, label, edge, layer in PLACES:
        if re.match(pattern, name):
            return label, edge, layer
    return None, None, None


def check_lef(facts, ports, failures):
    """Check the abstract's pins against the floorplan and report its obstructions."""
    width, height = (float(value) for value in facts[0][1:3])
    say(f"abstract heron_dir is {width:.3f} x {height:.3f} um")
    shapes = collections.defaultdict(list)
    kinds = {}
    obstructions = collections.defaultdict(list)
    for fields in facts[1:]:
        if fields[0] == "pin":
            name, direction, use, layer = fields[1:5]
            shapes[name].append((layer, *(float(value) for value in fields[5:9])))
            kinds[name] = (direction, use)
        elif fields[0] == "obstruction":
            obstructions[fields[1]].append(tuple(float(value) for value in fields[2:6]))

    # Match the pins to the netlist's ports
    signal = {name for name, (direction, use) in kinds.items() if use not in ("POWER", "GROUND")}
    port_direction = {name: direction for name, direction, _ in ports}
    missing = sorted(set(port_direction) - signal)
    extra = sorted(signal - set(port_direction))
    turned = sorted(name for name in signal & set(port_direction)
                    if kinds[name][0].lower() != port_direction[name])
    say(f"abstract has {len(signal)} signal pins for {len(port_direction)} netlist ports")
    for label, names in (("netlist port without a pin", missing), ("pin not in the netlist", extra),
                         ("pin with the wrong direction", turned)):
        if names:
            failures.append(f"{len(names)} {label}: {', '.join(names[:5])}")

    # Find the edge and layer of every signal pin
    tolerance = 0.001
    counts = collections.Counter()
    off = []
    centres = {}
    for name in sorted(signal):
        layers = {shape[0] for shape in shapes[name]}
        x0 = min(shape[1] for shape in shapes[name])
        y0 = min(shape[2] for shape in shapes[name])
        x1 = max(shape[3] for shape in shapes[name])
        y1 = max(shape[4] for shape in shapes[name])
        edges = [edge for edge, touches in (("west", x0 <= tolerance), ("east", x1 >= width - tolerance),
                                            ("south", y0 <= tolerance), ("north", y1 >= height - tolerance)) if touches]
        centres[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
        label, edge, layer = interface_of(name)
        found_edge = edges[0] if len(edges) == 1 else "+".join(edges) or "inside"
        found_layer = "+".join(sorted(layers))
        counts[(label or name, found_edge, found_layer)] += 1
        if label is None:
            off.append(f"{name} belongs to no interface of the floorplan ({found_edge}, {found_layer})")
        elif found_edge != edge or found_layer != layer:
            off.append(f"{name} on the {found_edge} edge on {found_layer}, not the {edge} edge on {layer}")
    order_of = {label: index for index, (_, label, _, _) in enumerate(PLACES)}
    for (label, edge, layer), count in sorted(counts.items(), key=lambda item: order_of.get(item[0][0], len(PLACES))):
        say(f"  {label:22s} {edge:6s} {layer:4s} {count:4d} pins")

    # Check the positions along the edges
    def span(pattern, axis):
        values = [centres[name][axis] for name in centres if re.match(pattern, name)]
        return (min(values), max(values)) if values else (None, None)

    middle = width / 2
    for name, expected in (("clk_core", middle), ("rst_core_n", middle + 2.0)):
        if name in centres and abs(centres[name][0] - expected) > 0.1:
            off.append(f"{name} at x {centres[name][0]:.3f} um, not {expected:.3f} um")
    if "clk_core" in centres and "rst_core_n" in centres:
        say(f"  clk_core at x {centres['clk_core'][0]:.3f} um (die middle {middle:.3f}), "
            f"rst_core_n at x {centres['rst_core_n'][0]:.3f} um")
    order = [
        ("ahb_, clk_fab and rst_fab_n below scan_", span(r"^(ahb_|clk_fab|rst_fab_n)", 1)[1], span(r"^scan_", 1)[0]),
        ("rsp_ control west of rsp_data", span(r"^rsp_(valid|requester|txn|dir_error|ready)", 0)[1],
         span(r"^rsp_data", 0)[0]),
        ("rq_ and tg_ west of wr_meta", span(r"^(rq|tg)_", 0)[1], span(r"^wr_meta", 0)[0]),
        ("wr_meta west of wr_data", span(r"^wr_meta", 0)[1], span(r"^wr_data", 0)[0]),
        ("rsp_data slice 6 west of sn_ and sr_", span(r"^rsp_data\[(38[4-9]|39\d|4[0-3]\d|44[0-7])\]$", 0)[1],
         span(r"^(sn|sr)_", 0)[0]),
    ]
    for bus in ("rsp_data", "wr_data"):
        for slice_index in range(7):
            low = [centres[f"{bus}[{bit}]"][0] for bit in range(64 * slice_index, 64 * slice_index + 64)
                   if f"{bus}[{bit}]" in centres]
            high = [centres[f"{bus}[{bit}]"][0] for bit in range(64 * slice_index + 64, 64 * slice_index + 128)
                    if f"{bus}[{bit}]" in centres]
            order.append((f"{bus} slice {slice_index} west of slice {slice_index + 1}",
                          max(low) if low else None, min(high) if high else None))
    misordered = [label for label, before, after in order if before is None or after is None or before >= after]
    say(f"  {len(order) - len(misordered)} of {len(order)} orderings along the edges hold")
    off.extend(f"order: {label}" for label in misordered)
    for line in off:
        say(f"  OFF {line}")
    if off:
        failures.append(f"{len(off)} signal pins or groups off their place, first: {off[0]}")

    # Check the supply pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in kinds or kinds[net][1] != use:
            failures.append(f"{net} is missing or not a {use} pin")
            continue
        layers = collections.Counter(shape[0] for shape in shapes[net])
        full = collections.Counter(shape[0] for shape in shapes[net]
                                   if (shape[0] == "M8" and shape[1] <= tolerance and shape[3] >= width - tolerance) or
                                   (shape[0] == "M9" and shape[2] <= tolerance and shape[4] >= height - tolerance))
        say(f"  {net}: " + ", ".join(f"{count} shapes on {layer} ({full[layer]} across the die)"
                                     for layer, count in sorted(layers.items())))
        if set(layers) != {"M8", "M9"}:
            failures.append(f"{net} pins on {'+'.join(sorted(layers))}, not on M8 and M9")

    # Report the obstructions
    columns = int(round(width / GRID))
    rows = int(round(height / GRID))
    for layer, boxes in obstructions.items():
        whole = any(box[0] <= tolerance and box[1] <= tolerance and box[2] >= width - tolerance and
                    box[3] >= height - tolerance for box in boxes)
        if whole:
            say(f"  obstruction on {layer}: whole die")
            continue
        cover = [bytearray(columns) for _ in range(rows)]
        for x0, y0, x1, y1 in boxes:
            first, last = int(x0 / GRID), min(columns, int(-(-x1 // GRID)))
            for row in range(int(y0 / GRID), min(rows, int(-(-y1 // GRID)))):
                cover[row][first:last] = b"\x01" * (last - first)
        share = sum(row.count(1) for row in cover) / (rows * columns)
        say(f"  obstruction on {layer}: {len(boxes)} rectangles covering {100 * share:.1f}% of the die")
    if not obstructions:
        failures.append("the abstract has no obstructions")
    return sorted(obstructions)


def read_abstract(facts):
    """Read an abstract's size, origin, pins and obstructions in database units."""
    dbu = float(facts[0][3])
    width, height = int(facts[0][4]), int(facts[0][5])
    origin = (0, 0)
    pins = {}
    obstructions = []
    for fields in facts[1:]:
        if fields[0] == "origin":
            origin = tuple(round(float(value) * dbu) for value in fields[1:3])
        elif fields[0] == "pin":
            name, direction, use, layer = fields[1:5]
            pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            pin["shapes"].append((layer, *(round(float(value) * dbu) for value in fields[5:9])))
        elif fields[0] == "obstruction":
            obstructions.append((fields[1], *(round(float(value) * dbu) for value in fields[2:6])))
    for pin in pins.values():
        pin["shapes"].sort()
    return {"dbu": dbu, "size": (width, height), "origin": origin, "pins": pins, "obstructions": sorted(obstructions)}


def pin_difference(name, here, there, dbu):
    """Describe how one pin of the other abstract differs from this one's, or return None if it is the same."""
    if (here["direction"], here["use"]) != (there["direction"], there["use"]):
        return f"{name} is {here['direction']} {here['use']} here and {there['direction']} {there['use']} there"
    if here["shapes"] == there["shapes"]:
        return None
    layers_here = sorted({shape[0] for shape in here["shapes"]})
    layers_there = sorted({shape[0] for shape in there["shapes"]})
    if layers_here != layers_there:
        return f"{name} on {'+'.join(layers_here)} here and on {'+'.join(layers_there)} there"
    if len(here["shapes"]) == len(there["shapes"]):
        # The same shapes moved together
        pairs = list(zip(here["shapes"], there["shapes"]))
        shifts = {(b[1] - a[1], b[2] - a[2], b[3] - a[3], b[4] - a[4]) for a, b in pairs}
        if len(shifts) == 1 and all(a[0] == b[0] for a, b in pairs):
            dx0, dy0, dx1, dy1 = shifts.pop()
            if (dx0, dy0) == (dx1, dy1):
                return f"{name} moved by {dx0 / dbu:+.3f} um in x and {dy0 / dbu:+.3f} um in y"
    count = max(len(here["shapes"]), len(there["shapes"]))
    pairs = [(here["shapes"][index] if index < len(here["shapes"]) else None,
              there["shapes"][index] if index < len(there["shapes"]) else None) for index in range(count)]
    first_here, first_there = next(pair for pair in pairs if pair[0] != pair[1])

    def show(shape):
        if shape is None:
            return "nothing"
        layer, x0, y0, x1, y1 = shape
        return f"{layer} ({x0 / dbu:.3f}, {y0 / dbu:.3f})-({x1 / dbu:.3f}, {y1 / dbu:.3f})"
    return (f"{name} has {len(here['shapes'])} shapes here and {len(there['shapes'])} there, first differing: "
            f"{show(first_here)} here, {show(first_there)} there")


def compare_abstracts(facts, other_facts, other, failures):
    """Compare this abstract with another grade's pin by pin: size, origin, every pin's shapes and the supply pins."""
    here, there = read_abstract(facts), read_abstract(other_facts)
    say(f"same pins: this abstract against {other}")
    if here["dbu"] != there["dbu"]:
        failures.append(f"same pins: {here['dbu']:g} database units per um here, {there['dbu']:g} in {other}")
        return
    dbu = here["dbu"]
    def outline(abstract):
        (width, height), (x, y) = abstract["size"], abstract["origin"]
        return f"{width / dbu:.3f} x {height / dbu:.3f} um, origin ({x / dbu:.3f}, {y / dbu:.3f})"
    if outline(here) == outline(there) and here["size"] == there["size"] and here["origin"] == there["origin"]:
        say(f"  size {outline(here)} on both")
    else:
        failures.append(f"same pins: the abstract is {outline(here)} here and {outline(there)} in {other}")

    # Compare the signal pins and the supply pins apart
    def supply(pin):
        return pin["use"] in ("POWER", "GROUND")
    for kind, is_supply in (("signal", False), ("supply", True)):
        names_here = {name for name, pin in here["pins"].items() if supply(pin) == is_supply}
        names_there = {name for name, pin in there["pins"].items() if supply(pin) == is_supply}
        missing = sorted(names_here - names_there)
        extra = sorted(names_there - names_here)
        differing = [line for line in (pin_difference(name, here["pins"][name], there["pins"][name], dbu)
                                       for name in sorted(names_here & names_there)) if line]
        shapes = sum(len(here["pins"][name]["shapes"]) for name in names_here)
        say(f"  {len(names_here)} {kind} pins with {shapes} shapes here, {len(names_there)} there: "
            f"{len(names_here & names_there) - len(differing)} the same, {len(differing)} different, "
            f"{len(missing)} missing there, {len(extra)} only there")
        if is_supply:
            for name in sorted(names_here & names_there):
                layers = collections.Counter(shape[0] for shape in here["pins"][name]["shapes"])
                say(f"  {name}: " + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items()))
                    + (", the same there" if not pin_difference(name, here["pins"][name], there["pins"][name], dbu)
                       else ", different there"))
        for line in differing[:20]:
            say(f"  DIFF {line}")
        if len(differing) > 20:
            say(f"  DIFF and {len(differing) - 20} more")
        for label, names in (("missing there", missing), ("only there", extra)):
            if names:
                say(f"  DIFF {kind} pins {label}: {compress(names)}")
        problems = len(differing) + len(missing) + len(extra)
        if problems:
            if differing:
                first = differing[0]
            else:
                first = f"{missing[0]} missing there" if missing else f"{extra[0]} only there"
            failures.append(f"same pins: {problems} of {len(names_here | names_there)} {kind} pins differ from "
                            f"{other}, first: {first}")

    # Note the obstructions, which the grades may draw differently without moving a pin
    if here["obstructions"] == there["obstructions"]:
        say(f"  obstructions the same ({len(here['obstructions'])} rectangles)")
    else:
        layers = sorted({box[0] for box in set(here["obstructions"]) ^ set(there["obstructions"])})
        say(f"  note: obstructions differ on {', '.join(layers)} (not compared)")
    if not any(line.startswith("same pins:") for line in failures):
        say(f"same pins: PASS, the pins, supply pins and size equal those of {other}")


def check_liberty(facts, corner, ports, unloaded, constants, port_clock, failures):
    """Check that every port has a pin and the arcs its kind needs in one timing model."""
    library = facts[0][1]
    lib_ports = {fields[1]: fields[2] for fields in facts if fields[0] == "port"}
    arcs = collections.defaultdict(set)
    for fields in facts:
        if fields[0] == "arc":
            arcs[fields[2]].add((fields[1], fields[3]))
    buses = {bus for _, _, bus in ports if bus}
    bits = {name: direction for name, direction in lib_ports.items() if name not in buses}
    port_direction = {name: direction for name, direction, _ in ports}
    say(f"{corner} model {library}: {len(bits)} pins for {len(port_direction)} ports, "
        f"{sum(len(value) for value in arcs.values())} arc sets")
    missing = sorted(set(port_direction) - set(bits))
    turned = sorted(name for name in set(bits) & set(port_direction) if bits[name] != port_direction[name])
    if missing or turned:
        failures.append(f"{corner} model: {len(missing)} ports without a pin, {len(turned)} with the wrong direction")

    clocks = {name for name in port_direction if any(role == "period" for _, role in arcs[name])}
    resets = sorted(name for name in port_direction if port_direction[name] == "input" and name not in clocks and
                    name not in port_clock and name not in constants)
    groups = collections.Counter()
    bare = []
    for name, direction in port_direction.items():
        roles = arcs[name]
        if name in clocks:
            groups["clock pins"] += 1
        elif name in unloaded:
            groups["inputs that nothing reads"] += 1
            if roles:
                say(f"  note: {name} reads nothing in the netlist but has arcs {sorted(roles)}")
        elif name in constants:
            groups["inputs held constant by set_case_analysis"] += 1
        elif name in resets:
            groups["reset inputs"] += 1
            if not roles:
                bare.append(f"{name} (reset) has no arc")
        elif direction == "input":
            clock = port_clock.get(name)
            if (clock, "setup") in roles and (clock, "hold") in roles:
                groups[f"inputs with setup and hold to {clock}"] += 1
            else:
                bare.append(f"{name} lacks setup or hold to {clock}: {sorted(roles)}")
        else:
            clock = port_clock.get(name)
            if (clock, "Reg Clk to Q") in roles:
                groups[f"outputs with clock-to-output from {clock}"] += 1
            else:
                bare.append(f"{name} has no clock-to-output arc from {clock}: {sorted(roles)}")
    for label, count in sorted(groups.items()):
        say(f"  {count:5d} {label}")
    for name in resets:
        say(f"  {name}: " + ", ".join(f"{role} to {from_pin}" for from_pin, role in sorted(arcs[name])))
        for target, roles in sorted(arcs.items()):
            for from_pin, role in roles:
                if from_pin == name:
                    say(f"  {name} -> {target}: {role}")
    for name in sorted(clocks):
        say(f"  {name}: " + ", ".join(sorted({role for _, role in arcs[name]})))
    for line in bare:
        say(f"  MISS {line}")
    if bare:
        failures.append(f"{corner} model: {len(bare)} ports without the arcs they need, first: {bare[0]}")
    if unloaded:
        say(f"  inputs that nothing reads: {compress(sorted(unloaded))}")
    return resets


def compress(names):
    """Write bus bits as ranges."""
    groups = collections.OrderedDict()
    for name in names:
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups[name] = None
    parts = []
    for name, bits in groups.items():
        if bits is None:
            parts.append(name)
            continue
        bits.sort()
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts.extend(f"{name}[{high}:{low}]" if high != low else f"{name}[{low}]" for low, high in reversed(runs))
    return ", ".join(parts)


def read_signoff(directory, corner):
    """Read sign-off's worst slack per start port and per end port, in ps, for one corner."""
    path = os.path.join(directory, "timing", "func", {"slow": "SS", "fast": "FF"}[corner], "sta.tsv")
    if not os.path.exists(path):
        sys.exit(f"views: FAIL no sign-off timing at {path}")
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7 or fields[0] != "slack":
                continue
            check = "setup" if fields[1] == "max" else "hold"
            slack = float(fields[4]) * 1000.0
            for key in ((fields[6], check), (fields[5], check)):
                worst[key] = min(slack, worst.get(key, slack))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="?", default=os.path.join(REPO, "build", "heron_dir", "views"),
                        help="folder holding heron_dir.lef, .slow.lib, .fast.lib, .v, .spef and .sdc")
    parser.add_argument("--kit", default=os.path.join(REPO, "build", "kit", "asap7"), help="trimmed ASAP7 platform")
    parser.add_argument("--work", default=os.path.join(REPO, "build", "views_check"), help="folder for logs")
    parser.add_argument("--signoff", help="sign-off result folder of the block, for a slack cross-check")
    parser.add_argument("--same-pins", metavar="OTHER",
                        help="another grade's views folder or abstract (cell heron_dir) whose size, origin, pins and "
                             "supply pins must equal this abstract's, shape by shape")
    arguments = parser.parse_args()
    views = os.path.abspath(arguments.views)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    failures = []
    for name in ("heron_dir.lef", "heron_dir.slow.lib", "heron_dir.fast.lib", "heron_dir.v", "heron_dir.spef",
                 "heron_dir.sdc", "heron_dir.spares.csv"):
        if not os.path.isfile(os.path.join(views, name)) or os.path.getsize(os.path.join(views, name)) == 0:
            sys.exit(f"views: FAIL {name} is missing or empty in {views}")
    say(f"reading {views}")
    other_lef = None
    if arguments.same_pins:
        other_lef = os.path.abspath(arguments.same_pins)
        if os.path.isdir(other_lef):
            other_lef = os.path.join(other_lef, "heron_dir.lef")
        if not os.path.isfile(other_lef) or os.path.getsize(other_lef) == 0:
            sys.exit(f"views: FAIL {other_lef} is missing or empty")

    # Read the netlist's ports and the constraints
    ports, declarations, netlist_text = read_ports(os.path.join(views, "heron_dir.v"))
    unloaded = unloaded_inputs(ports, netlist_text)
    periods, setup_margin, hold_margin, port_clock, constants, load = read_sdc(os.path.join(views, "heron_dir.sdc"))
    say(f"netlist has {len(ports)} ports ({sum(1 for p in ports if p[1] == 'input')} in, "
        f"{sum(1 for p in ports if p[1] == 'output')} out); clocks "
        + ", ".join(f"{clock} {period:g} ps" for clock, period in periods.items()) + f"; output load {load:g} fF")

    # Write the wrapper and the sample list
    wrapper = os.path.join(work, "wrapper.v")
    with open(wrapper, "w") as handle:
        names = [name for _, _, _, name in declarations]
        handle.write(f"module heron_dir_wrapper ({', '.join(names)});\n")
        for direction, high, low, name in declarations:
            width = f" [{high}:{low}]" if high else ""
            handle.write(f"  {direction}{width} {name};\n")
        handle.write("  heron_dir u_block (" + ", ".join(f".{name}({name})" for name in names) + ");\n")
        handle.write("endmodule\n")
    port_direction = {name: direction for name, direction, _ in ports}
    sample_file = os.path.join(work, "sample_ports.txt")
    with open(sample_file, "w") as handle:
        for _, names in SAMPLES:
            for name in names:
                if name not in port_clock:
                    sys.exit(f"views: FAIL sample port {name} has no port delay in heron_dir.sdc")
                handle.write(f"{{{name}}} {port_direction[name]} {port_clock[name]}\n")

    # Start every tool session
    common = {"VIEWS_DIR": views, "KIT_DIR": os.path.abspath(arguments.kit), "VIEWS_PORTS": sample_file}
    jobs = {"lef": run_step("lef", work, "openroad", common, "lef")}
    if other_lef:
        jobs["other lef"] = run_step("lef", work, "openroad", dict(common, VIEWS_LEF=other_lef), "lef_other")
    for corner in ("slow", "fast"):
        liberty = os.path.join(views, f"heron_dir.{corner}.lib")
        jobs[f"liberty {corner}"] = run_step("liberty", work, "sta", dict(common, VIEWS_LIBERTY=liberty),
                                             f"liberty_{corner}")
    say("reading the abstract with openroad and both timing models with sta")

    # Check the abstract
    facts, _ = finish(jobs.pop("lef"))
    say("abstract:")
    obstruction_layers = check_lef(facts, ports, failures)
    if other_lef:
        other_facts, _ = finish(jobs.pop("other lef"))
        compare_abstracts(facts, other_facts, other_lef, failures)

    # Check the timing models
    resets = []
    for corner in ("slow", "fast"):
        facts, _ = finish(jobs.pop(f"liberty {corner}"))
        resets = check_liberty(facts, corner, ports, unloaded, constants, port_clock, failures)

    # Time the samples in the block and in each model
    clocks = " ".join(f"{clock} {period:g}" for clock, period in periods.items())
    timing = {}
    for corner in ("slow", "fast"):
        liberty = os.path.join(views, f"heron_dir.{corner}.lib")
        jobs[f"block {corner}"] = run_step("block", work, "sta", dict(common, VIEWS_CORNER=corner), f"block_{corner}")
        jobs[f"model {corner}"] = run_step("model", work, "sta",
                                           dict(common, VIEWS_LIBERTY=liberty, VIEWS_WRAPPER=wrapper,
                                                VIEWS_CLOCKS=clocks, VIEWS_LOAD=f"{load:g}"), f"model_{corner}")
    say(f"timing {sum(len(names) for _, names in SAMPLES)} sample ports in the netlist with its SPEF and in each "
        "model, at SS and FF")
    for key in list(jobs):
        facts, text = finish(jobs.pop(key))
        corner = key.split()[1]
        if key.startswith("block"):
            match = re.search(r"Found (\d+) unannotated drivers", text)
            say(f"{key}: {match.group(1) if match else 'an unknown number of'} drivers without parasitics")
        for fields in facts:
            if fields[4] == "none":
                failures.append(f"{key}: no {fields[2]} path for {fields[1]} ({fields[3]})")
                continue
            view, name, check, transition, value, slack, clock = fields[:7]
            value = float(value)
            if view in ("block", "underated") and check == "setup":
                value -= setup_margin.get(clock, 0.0)
            elif view in ("block", "underated") and check == "hold":
                value -= hold_margin.get(clock, 0.0)
            timing[(view, corner, name, check, transition)] = (value, float(slack), fields[7])

    # Compare the model with the block
    worst = collections.defaultdict(float)
    rows = []
    for interface, names in SAMPLES:
        for name in names:
            checks = ("setup", "hold") if port_direction[name] == "input" else ("late", "early")
            for check in checks:
                for corner in ("slow", "fast"):
                    figures = {}
                    for view in ("model", "block", "underated"):
                        values = [timing[(view, corner, name, check, transition)][0] for transition in ("rise", "fall")
                                  if (view, corner, name, check, transition) in timing]
                        if values:
                            figures[view] = min(values) if check == "early" else max(values)
                    if len(figures) < 3:
                        continue
                    differences = [timing[("model", corner, name, check, transition)][0] -
                                   timing[("block", corner, name, check, transition)][0]
                                   for transition in ("rise", "fall")
                                   if ("model", corner, name, check, transition) in timing and
                                   ("block", corner, name, check, transition) in timing]
                    difference = max(differences, key=abs)
                    compared = (check, corner) in COMPARED
                    if compared:
                        worst[(check, corner)] = max(worst[(check, corner)], difference, key=abs)
                    rows.append((interface, name, check, corner, figures, difference, compared))
    labels = {"setup": "setup", "hold": "hold", "late": "clock to output, max", "early": "clock to output, min"}
    say("comparison in ps, model against the block (netlist, SPEF and constraints, uncertainty removed), worst of "
        "rise and fall; 'underated' is the block without the 5% derate; * marks the compared figures")
    say(f"  {'port':16s} {'figure':22s} {'corner':6s} {'model':>9s} {'block':>9s} {'underated':>9s} "
        f"{'model-block':>11s}")
    for interface, name, check, corner, figures, difference, compared in rows:
        flag = "*" if compared else " "
        say(f"{flag} {name:16s} {labels[check]:22s} {('SS' if corner == 'slow' else 'FF'):6s} "
            f"{figures['model']:9.1f} {figures['block']:9.1f} {figures['underated']:9.1f} {difference:+11.1f}")
    for (check, corner), value in sorted(worst.items()):
        verdict = "within" if abs(value) <= TOLERANCE else "beyond"
        say(f"largest difference, {labels[check]} at {'SS' if corner == 'slow' else 'FF'}: {value:+.1f} ps, {verdict} "
            f"{TOLERANCE:g} ps")
        if abs(value) > TOLERANCE:
            failures.append(f"model and block differ by {value:+.1f} ps in {labels[check]} at "
                            f"{'SS' if corner == 'slow' else 'FF'}")

    # Hold the block's slack against sign-off's
    if arguments.signoff:
        say(f"cross-check with sign-off in {arguments.signoff} (sign-off drives every input through BUFx4)")
        for corner, check, view_check in (("slow", "setup", ("setup", "late")), ("fast", "hold", ("hold", "early"))):
            signoff = read_signoff(arguments.signoff, corner)
            for _, names in SAMPLES:
                for name in names:
                    slacks = [timing[("block", corner, name, wanted, transition)][1]
                              for wanted in view_check for transition in ("rise", "fall")
                              if ("block", corner, name, wanted, transition) in timing]
                    if slacks and (name, check) in signoff:
                        say(f"  {name:16s} {check:5s} {'SS' if corner == 'slow' else 'FF'} slack: sign-off "
                            f"{signoff[(name, check)]:7.1f} ps, this check {min(slacks):7.1f} ps")

    # Report the result
    if failures:
        for line in failures:
            say(f"FAIL {line}")
        say(f"FAIL, {len(failures)} problems")
        return 1
    say(f"PASS, obstructions on {', '.join(obstruction_layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
