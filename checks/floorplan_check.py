#!/usr/bin/env python3
# ===========================================================================
# floorplan_check.py    Floorplan and scan targets on the placed block
# ===========================================================================
"""Holds the placed dsic block and the flow's settings to the floorplan and
scan targets. Exits 1 on any failure, also on a missing or unreadable input.

    floorplan_check.py --build build/pnr [--settings flow/settings.tcl]
                       [--placed FILE.def] [--start FILE.def] [--chains FILE.tsv]
"""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

import layout_files

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
PIN_SIDES = [
    ("tx_*", "west"), ("rx_*", "west"),
    ("can_*", "east"),
    ("reg_*", "north"), ("clk_reg", "north"), ("rst_reg_n", "north"), ("scan_*", "north"),
    ("clk_core", "south"), ("rst_core_n", "south"),
]

# Side that each memory's pins face
MACRO_SIDES = [
    (r"u_ref_align\.u_delay_ram\.u_macro", "east"),
    (r"u_lane\[[0-3]\]\.u_coef_bank\.u_macro", "west"),
    (r"u_train_capture\.u_capture_ram\.u_macro", "west"),
    (r"u_gram_engine\.u_gram_ram\[0\]\.u_macro", "east"),
    (r"u_gram_engine\.u_gram_ram\[1\]\.u_macro", "west"),
    (r"u_gram_engine\.u_gram_ram\[2\]\.u_macro", "east"),
]

OUTLINE_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 0.01
LOGIC_NET_FANOUT = 16

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\{[^{}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").strip()
    return settings


def read_figures(path):
    figures = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2:
                    figures[words[0]] = words[1]
    return figures


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "size": (0.0, 0.0), "outputs": set(), "pin_x": []}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and not master["class"]:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    master["outputs"].add(pin)
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    pin = None
                elif words[0] == "RECT" and pin:
                    master["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def points(text):
    return [(a, b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "tracks": {},
              "rows": [], "special": [], "wires": []}
    with open(path) as handle:
        text = handle.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, rows, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x, y, x + count * step_x, y + rows * max(step_y, 1)))
    for match in re.finditer(r"^TRACKS (X|Y) (\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"].setdefault((layer, axis), (int(start), int(count), int(step)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        design["pins"][match.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "net": match.group(2),
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "layer": layer.group(1) if layer else None,
            "special": "+ SPECIAL" in entry,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"-\s+LAYER\s+(\S+).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section.group(1)):
            layer, x1, y1, x2, y2 = match.groups()
            design["blockages"].append((layer, int(x1), int(y1), int(x2), int(y2)))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for statement in re.split(r"\b(?:ROUTED|NEW)\b", section.group(1))[1:]:
            match = re.match(r"\s*(\S+)\s+(\d+)", statement)
            if match:
                corners = points(statement)
                if len(corners) == 2 and int(match.group(2)) > 0 and "*" not in "".join(sum(corners, ())):
                    design["special"].append((match.group(1), int(match.group(2)),
                                              [(int(x), int(y)) for x, y in corners]))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+")[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets"][unescape(name)] = connections
        for statement in re.split(r"\b(?:ROUTED|NEW)\b", rest)[1:]:
            match = re.match(r"\s*(\S+)", statement)
            corners = points(statement)
            if match and corners:
                design["wires"].append((unescape(name), match.group(1), corners))
    return design


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def box_of(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    units = design["units"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design):
    rows = design["rows"]
    # A row's DEF entry gives no height, so the top row takes the row pitch
    levels = sorted({r[1] for r in rows})
    pitch = min((b - a for a, b in zip(levels, levels[1:])), default=0)
    return (min(r[0] for r in rows), levels[0], max(r[2] for r in rows), levels[-1] + pitch)


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def check_outline_and_utilization(start, masters, settings, spare_settings, figures):
    units = start["units"]
    core = core_box(start)
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    aspect = float(settings["core_aspect"])
    report(abs(width / height - aspect) <= aspect * OUTLINE_TOLERANCE, "outline",
           f"core {width:.3f} x {height:.3f} um, width over height {width / height:.4f} (target {aspect})")

    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for component in start["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report(False, "utilization", f"no LEF view of {component['master']}")
            return
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "WELLTAP" not in master["class"]:
            cell_area += area
            cells += 1

    # The spares come after global placement, but the outline counts them
    sizes = {name: master["size"] for name, master in masters.items()}
    clusters, _, spare_area = layout_files.spare_plan(spare_settings, sizes, cells)
    scan_flops = sum(1 for c in start["components"].values() if c["master"].startswith("SDF"))
    plain_flops = sum(1 for c in start["components"].values() if re.match(r"DFF", c["master"]))
    utilization = (cell_area + spare_area + macro_area) / (width * height)
    target = float(settings["core_utilization"])
    pinned = " on a pinned outline" if figures.get("outline_pinned") == "1" else ""
    report(abs(utilization - target) <= UTILIZATION_TOLERANCE, "start utilization",
           f"cells {cell_area:.1f} um2 after the scan swap ({scan_flops} scan flops, {plain_flops} plain), "
           f"{clusters} spare clusters {spare_area:.1f} um2 "
           f"and macros {macro_area:.1f} um2 over the core{pinned}: {100 * utilization:.2f}% (target {100 * target:.0f}%)")
    report(plain_flops == 0 and scan_flops > 0, "scan swap", f"{scan_flops} scan flops, {plain_flops} flops left unswapped")


def check_placed_utilization(design, masters):
    units = design["units"]
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
               for c in design["components"].values())
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    report(not unplaced, "placed", f"{len(design['components'])} instances, {len(unplaced)} unplaced, "
           f"utilization with taps and macros {100 * area / core_area:.2f}%")


def check_keepouts(design, masters, settings):
    units = design["units"]
    halo = round(float(settings["macro_halo"]) * units)
    zones = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            box = box_of(design, masters, name)
            zones.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        box = box_of(design, masters, name)
        for macro, zone in zones:
            if overlaps(box, zone):
                intruders.append(f"{name} in the keep-out of {macro}")
    macros = [name for name, _ in zones]
    pairs = [(a, b) for i, (a, za) in enumerate(zones) for b, zb in zones[i + 1:]
             if overlaps(box_of(design, masters, a), box_of(design, masters, b))]
    report(not intruders, "keep-outs",
           f"{len(macros)} macros with {halo / units:.2f} um halos, {len(intruders)} cells inside"
           + (f", first {intruders[0]}" if intruders else ""))
    report(not pairs, "macro overlap", f"{len(pairs)} overlapping pairs")


def check_pins(design):
    die = design["die"]
    wrong = []
    missing = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        expected = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if pin["x"] is None:
            missing.append(name)
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        if expected is None or side != expected:
            wrong.append(f"{name} on {side}, expected {expected}")
    counted = sum(1 for p in design["pins"].values() if not p["special"])
    report(not wrong and not missing, "pin sides",
           f"{counted} ports, {len(wrong)} on a wrong edge, {len(missing)} unplaced"
           + (f", first {wrong[0]}" if wrong else ""))


def macro_pin_side(master, orient):
    width = master["size"][0]
    middle = sum(master["pin_x"]) / len(master["pin_x"])
    side = "west" if middle < width / 2 else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def check_macros(design, masters, settings):
    units = design["units"]
    core = core_box(design)
    core_width = core[2] - core[0]
    macros = {n: c for n, c in design["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    owners = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            owners.setdefault(inst, []).append(net)

    for name, component in sorted(macros.items()):
        master = masters[component["master"]]
        if component["orient"] not in ("N", "FN"):
            report(False, f"macro {name}", f"orientation {component['orient']}, only R0 (N) or MY (FN) allowed")
            continue
        side = macro_pin_side(master, component["orient"])
        expected = next((s for pattern, s in MACRO_SIDES if re.fullmatch(pattern, name)), None)
        box = box_of(design, masters, name)

        # Centre of the cells on the memory's own signal nets: nets shared
        # with another memory or a port, clocks and wide nets are left out
        xs = []
        for net in owners.get(name, []):
            connections = design["nets"][net]
            insts = [i for i, _ in connections]
            if (len(connections) > LOGIC_NET_FANOUT or net.startswith("clk") or "PIN" in insts
                    or any(i != name and i in macros for i in insts)):
                continue
            for inst, _ in connections:
                other = design["components"].get(inst)
                if inst != name and other and other["x"] is not None and not masters[other["master"]]["class"].startswith("BLOCK"):
                    xs.append(other["x"])
        middle = (box[0] + box[2]) / 2
        facing = None
        if xs:
            facing = "west" if sum(xs) / len(xs) < middle else "east"
        ok = side == expected and (facing is None or facing == side)
        orientation = {"N": "R0", "FN": "MY"}[component["orient"]]
        report(ok, f"macro {name}",
               f"{orientation}, pins face {side} (expected {expected}), "
               + (f"its {len(xs)} logic cells lie {facing}" if xs else "no logic cells on its signal nets"))

    big = [n for n, c in macros.items() if c["master"] == "fakeram_256x128"]
    grid = round(float(settings["macro_grid"]) * units)
    flush = [n for n in big if core[3] - box_of(design, masters, n)[3] >= grid]
    east = [n for n in big if box_of(design, masters, n)[0] < core[0] + core_width / 3]
    report(len(big) == 4 and not flush and not east, "training memories",
           f"{len(big)} 256x128 memories, {len(flush)} not flush with the north edge, "
           f"{len(east)} outside the eastern two thirds")
    pairs = 0
    for a in big:
        for b in big:
            box_a, box_b = box_of(design, masters, a), box_of(design, masters, b)
            if box_a[2] == box_b[0] and macros[a]["orient"] == "N" and macros[b]["orient"] == "FN":
                pairs += 1
    report(pairs == 2, "memory pairs", f"{pairs} back-to-back pairs of R0 beside MY")
    banks = [n for n in macros if re.fullmatch(r"u_lane\[[0-3]\]\.u_coef_bank\.u_macro", n)]
    columns = {box_of(design, masters, n)[0] for n in banks}
    report(len(banks) == 4 and len(columns) == 1, "bank column", f"{len(banks)} banks in {len(columns)} column(s)")
    delay = [n for n in macros if n == "u_ref_align.u_delay_ram.u_macro"]
    report(len(delay) == 1 and box_of(design, masters, delay[0])[0] == core[0], "delay memory",
           "at the west edge of the core" if delay else "missing")


def check_layers(design, settings):
    low, high = settings["route_layer_min"], settings["route_layer_max"]
    report(low == "M2" and high == "M7", "routing layers", f"signals on {low} to {high} (target M2 to M7)")
    def index(layer):
        return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else None
    wrong = [f"{net} on {layer}" for net, layer, _ in design["wires"]
             if index(layer) is not None and not index(low) <= index(layer) <= index(high)]
    pins = [f"{name} on {p['layer']}" for name, p in design["pins"].items()
            if p["layer"] and index(p["layer"]) is not None and index(p["layer"]) > index(high)]
    report(not wrong and not pins, "layer use",
           f"{len(design['wires'])} signal wire segments, {len(wrong)} outside {low} to {high}, {len(pins)} pins above {high}")


def check_reserved_tracks(design, settings):
    layer = settings["reserved_layer"]
    period = int(settings["reserved_period"])
    phase = int(settings["reserved_phase"])
    if (layer, "X") not in design["tracks"]:
        report(False, "reserved tracks", f"no {layer} tracks in the layout")
        return
    start, count, step = design["tracks"][(layer, "X")]
    reserved = [start + i * step for i in range(phase, count, period)]
    die = design["die"]
    blocks = [b for b in design["blockages"] if b[0] == layer and b[2] <= b[4] and b[2] <= die[1] and b[4] >= die[3]]
    covered = set()
    for _, x1, _, x2, _ in blocks:
        for x in range(x1, x2 + 1):
            covered.add(x)
    open_tracks = [x for x in reserved if x not in covered]
    used = []
    for net_layer, width, corners in design["special"]:
        if net_layer != layer:
            continue
        (x1, y1), (x2, y2) = corners
        left, right = min(x1, x2) - width // 2, max(x1, x2) + width // 2
        used += [x for x in reserved if left < x < right]
    for net, net_layer, corners in design["wires"]:
        if net_layer == layer:
            xs = [int(x) for x, _ in corners if x != "*"]
            used += [x for x in reserved if xs and min(xs) - step // 2 < x < max(xs) + step // 2]
    units = design["units"]
    report(not open_tracks and not used, "reserved tracks",
           f"{len(reserved)} of {count} {layer} tracks reserved (every {period} from x = {reserved[0] / units:.3f} um), "
           f"{len(open_tracks)} without a blockage, {len(used)} shapes on them")


def clock_root(design, masters, drivers, inst, pin):
    for _ in range(64):
        net = next((n for n in design["net_of"].get((inst, pin), [])), None)
        if net is None:
            return None
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, out_pin = driver
        if inst == "PIN":
            return out_pin
        master = design["components"][inst]["master"]
        if master.startswith("ICG"):
            pin = "CLK"
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            pin = "A"
        else:
            return None
    return None


# Next stop of a chain from a net, through buffers and inverters: the one
# scan input reached, or the scan output port, and the inverters passed
def next_in_chain(design, flops, net, port):
    frontier = [(net, 0)]
    found = []
    for _ in range(16):
        following = []
        for net, inverters in frontier:
            for inst, pin in design["nets"].get(net, []):
                if inst == "PIN" and pin == port:
                    found.append((port, inverters))
                elif pin == "SI" and inst in flops:
                    found.append((inst, inverters))
                elif inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", design["components"][inst]["master"]):
                    step = 1 if design["components"][inst]["master"].startswith("INV") else 0
                    following += [(out, inverters + step) for out in design["net_of"].get((inst, "Y"), [])]
        frontier = following
        if not frontier:
            break
    return found[0] if len(found) == 1 else None


def check_scan(design, masters, settings, chains_file):
    # Spare flops keep every input tied until a change takes one, so they
    # belong on no chain. Every other scan flop must be on one.
    prefix = settings["spare_prefix"]
    flops = {n for n, c in design["components"].items() if c["master"].startswith("SDF") and not n.startswith(prefix)}
    spare_flops = sum(1 for n, c in design["components"].items() if c["master"].startswith("SDF") and n.startswith(prefix))
    design["net_of"] = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            design["net_of"].setdefault((inst, pin), []).append(net)
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = (inst, pin)
            elif pin in masters[design["components"][inst]["master"]]["outputs"]:
                drivers[net] = (inst, pin)

    sync_pattern = settings.get("sync_instance", "sync")

    def parent(name):
        return name.rsplit(".", 1)[0] if "." in name else ""

    def fanin_flops(inst, pin, depth):
        if depth == 0:
            return []
        found = []
        for net in design["net_of"].get((inst, pin), []):
            driver = drivers.get(net)
            if not driver or driver[0] == "PIN":
                continue
            if driver[0] in flops:
                found.append(driver[0])
                continue
            for input_pin in design["inputs"].get(driver[0], []):
                found += fanin_flops(driver[0], input_pin, depth - 1)
        return found

    design["inputs"] = {}
    for (inst, pin) in design["net_of"]:
        if inst != "PIN" and pin not in masters[design["components"][inst]["master"]]["outputs"]:
            design["inputs"].setdefault(inst, []).append(pin)

    def first_stage(name):
        owner = parent(name)
        if not re.search(sync_pattern, owner.split(".")[-1] if owner else ""):
            return False
        return not any(parent(source) == owner for source in fanin_flops(name, "D", 6))

    chains = []
    inversions = []
    seen = set()
    broken = []
    count_core = int(settings["scan_chains_core"])
    count_reg = int(settings["scan_chains_reg"])
    for index in range(count_core + count_reg):
        port = f"scan_out[{index}]"
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        members = []
        inverted = 0
        while True:
            stop = next_in_chain(design, flops, net, port) if net else None
            if stop is None:
                broken.append(f"chain {index} breaks after {len(members)} flops")
                break
            inst, passed = stop
            inverted += passed
            if inst == port:
                break
            if inst in seen:
                broken.append(f"chain {index} loops at {inst}")
                break
            seen.add(inst)
            members.append(inst)
            inverted += 1
            nets = design["net_of"].get((inst, "QN"), [])
            net = nets[0] if nets else None
        chains.append(members)
        inversions.append(inverted)

    report(not broken and len(chains) == count_core + count_reg, "scan chains",
           f"{len(chains)} chains traced from scan_in to scan_out"
           + (f", first fault {broken[0]}" if broken else ""))
    report(len(seen) == len(flops), "scan coverage",
           f"{len(seen)} of {len(flops)} scan flops on a chain, {spare_flops} spare flops left off")

    clocks = []
    mixed = []
    bad_ends = []
    for index, members in enumerate(chains):
        roots = {clock_root(design, masters, drivers, flop, "CLK") for flop in members}
        clocks.append(roots)
        if len(roots) != 1:
            mixed.append(f"chain {index}: {sorted(str(r) for r in roots)}")
        if members and first_stage(members[-1]):
            bad_ends.append(f"chain {index} ends on {members[-1]}")
    core_chains = sum(1 for roots in clocks if roots == {"clk_core"})
    reg_chains = sum(1 for roots in clocks if roots == {"clk_reg"})
    report(not mixed and core_chains == count_core and reg_chains == count_reg, "scan clocks",
           f"{core_chains} chains on clk_core, {reg_chains} on clk_reg, {len(mixed)} mixed or unknown"
           + (f", first {mixed[0]}" if mixed else ""))
    firsts = sum(1 for f in flops if first_stage(f))
    report(not bad_ends and firsts > 0, "scan chain ends",
           f"{firsts} synchronizer first stages, {len(bad_ends)} chains end on one"
           + (f": {bad_ends[0]}" if bad_ends else ""))

    recorded = {}
    with open(chains_file) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    for fields in rows[1:]:
        recorded[int(fields[0])] = (int(fields[2]), int(fields[3]))
    mismatch = [i for i, members in enumerate(chains)
                if recorded.get(i) != (len(members), inversions[i])]
    lengths = ", ".join(str(len(m)) for m in chains)
    report(not mismatch, "scan record",
           f"lengths {lengths}; {len(mismatch)} chains differ from the record of lengths and inversions")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed dsic block")
    parser.add_argument("--build", default="build/pnr")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--placed")
    parser.add_argument("--start")
    parser.add_argument("--chains")
    args = parser.parse_args()
    placed = args.placed or os.path.join(args.build, "10_placed.def")
    start = args.start or os.path.join(args.build, "6_scan_swap.def")
    chains = args.chains or os.path.join(args.build, "scan_chains.tsv")

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
        os.path.join(platform, name + ".lef") for name in ("fakeram7_256x32", "fakeregfile_32x46", "fakeram_256x128")]

    for path in [args.settings, placed, start, chains] + lefs:
        if not os.path.isfile(path):
            print(f"FAIL input: {path} is missing")
            return 1
    try:
        settings = read_settings(args.settings)
        spare_settings = layout_files.settings(args.settings)
        masters = read_lefs(lefs)
        start_design = read_def(start)
        design = read_def(placed)
        figures = read_figures(os.path.join(args.build, "floorplan.txt"))
    except (AttributeError, ValueError, KeyError, layout_files.FormatError) as error:
        print(f"FAIL input: cannot read the layout ({error!r})")
        return 1

    try:
        check_outline_and_utilization(start_design, masters, settings, spare_settings, figures)
        check_placed_utilization(design, masters)
        check_keepouts(design, masters, settings)
        check_pins(design)
        check_macros(design, masters, settings)
        check_layers(design, settings)
        check_reserved_tracks(design, settings)
        check_scan(design, masters, settings, chains)
    except (KeyError, ValueError, ZeroDivisionError, StopIteration, layout_files.FormatError) as error:
        report(False, "check", f"stopped on {error!r}")

    print(f"floorplan check: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
