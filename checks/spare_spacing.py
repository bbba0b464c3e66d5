#!/usr/bin/env python3
# ===========================================================================
# spare_spacing.py    Spare cells: kinds, tied inputs and spacing
# ===========================================================================

import argparse
import os
import re
import sys

import layout_files

REPORT_LIMIT = 10
TIE_CELL = re.compile(r"^TIE(HI|LO)x")
check_name = "spare_spacing"


def result(passed, figure, note=None):
    if note:
        print(f"{check_name}: {note}")
    print(f"CHECK {check_name} {'PASS' if passed else 'FAIL'} {figure} 0")
    return 0 if passed else 1


def connections(tokens):
    """(instance, pin) pairs of a net statement, up to its first option."""
    pairs = []
    index = 2
    while index + 3 < len(tokens) and tokens[index] == "(":
        pairs.append((layout_files.plain(tokens[index + 1]), tokens[index + 2]))
        index += 4
    return pairs


def footprint(component, master, dbu):
    """Lower left corner and upper right corner in um."""
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser(description="Kinds, tied inputs and spacing of the spare cells of a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--tsv", help="list of the spares to write")
    parser.add_argument("--step", type=float, default=1.0, help="sample grid of the core in um")
    options = parser.parse_args()

    try:
        settings = layout_files.settings(options.settings)
        prefix = layout_files.setting(settings, "spare_prefix")
        reach = layout_files.setting(settings, "spare_reach", float)
        halo = layout_files.setting(settings, "macro_halo", float)
        words = layout_files.setting(settings, "spare_cells").split()
        lef = layout_files.read_lef(options.lef)

        def has_spare(tokens, design):
            for index in range(2, len(tokens) - 1, 4):
                if tokens[index] != "(":
                    return False
                if layout_files.plain(tokens[index + 1]).startswith(prefix):
                    return True
            return False

        design = layout_files.read_def(options.def_file, keep={"COMPONENTS", "NETS"}, net_filter=has_spare)
    except (layout_files.FormatError, OSError) as error:
        return result(False, "none", str(error))
    if not words or len(words) % 2:
        return result(False, "none", "spare_cells of the flow settings is not a list of kinds and cells")
    kinds = {}
    for kind, master in zip(words[0::2], words[1::2]):
        kinds.setdefault(kind, set()).add(master)

    dbu = design.dbu
    faults = []
    components = {layout_files.plain(component["name"]): component for component in design.components}
    for component in design.components:
        if component["master"] not in lef.macros or lef.macros[component["master"]]["size"] is None:
            return result(False, "none", f"master {component['master']} is not in the LEF files")

    # Nets that reach a spare, and the tie cells that drive them
    net_of = {}
    tied_nets = set()
    for where, tokens in design.routes["NETS"]:
        name = tokens[1]
        for instance, pin in connections(tokens):
            if instance == "PIN":
                continue
            net_of[(instance, pin)] = name
            component = components.get(instance)
            if component is None:
                return result(False, "none", f"{where}: net {name} names no component {instance}")
            master = lef.macros[component["master"]]
            if TIE_CELL.match(component["master"]) and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                tied_nets.add(name)
    loads = {}
    for (instance, pin), name in net_of.items():
        loads[name] = loads.get(name, 0) + 1

    # Spares by kind, with their inputs and outputs
    spares = []
    ties = 0
    for name, component in sorted(components.items()):
        if not name.startswith(prefix):
            continue
        match = re.match(r"^(\w+)_(\d+)$", name[len(prefix):])
        kind = match.group(1) if match else None
        master = lef.macros[component["master"]]
        if component["status"] not in ("PLACED", "FIXED"):
            faults.append(f"{name} is not placed")
            continue
        if kind == "tie" and TIE_CELL.match(component["master"]):
            ties += 1
            spares.append((name, "tie", component, None))
            continue
        if kind not in kinds:
            faults.append(f"{name} ({component['master']}) is of no spare kind")
            continue
        if component["master"] not in kinds[kind]:
            faults.append(f"{name} is a {component['master']}, not {' or '.join(sorted(kinds[kind]))}")
        tie = None
        for pin, attributes in sorted(master["pins"].items()):
            use = attributes.get("use", "SIGNAL")
            if use not in ("SIGNAL", "CLOCK"):
                continue
            net = net_of.get((name, pin))
            if attributes.get("direction") == "INPUT":
                if net not in tied_nets:
                    faults.append(f"{name} input {pin} is {'on net ' + net if net else 'open'}, not tied")
                else:
                    tie = net
            elif net is not None and loads.get(net, 0) > 1:
                faults.append(f"{name} output {pin} drives net {net}")
        spares.append((name, kind, component, tie))

    # Sample points of the core outside the macros and their keep-outs
    if not design.rows:
        return result(False, "none", "the DEF has no rows")
    left = min(row["x"] for row in design.rows) / dbu
    bottom = min(row["y"] for row in design.rows) / dbu
    right = max(row["x"] + (row["count_x"] - 1) * row["step_x"] for row in design.rows) / dbu
    top = max(row["y"] + (row["count_y"] - 1) * row["step_y"] for row in design.rows) / dbu
    site = lef.sites.get(design.rows[0]["site"])
    if site is None:
        return result(False, "none", f"site {design.rows[0]['site']} is not in the LEF files")
    right += site[0]
    top += site[1]
    blocked = []
    for name, component in components.items():
        master = lef.macros[component["master"]]
        if (master["class"] or "").startswith("BLOCK") and component["x"] is not None:
            x0, y0, x1, y1 = footprint(component, master, dbu)
            blocked.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    points = []
    columns = int((right - left) / options.step)
    rows = int((top - bottom) / options.step)
    for row in range(rows):
        y = bottom + (row + 0.5) * options.step
        for column in range(columns):
            x = left + (column + 0.5) * options.step
            if not any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in blocked):
                points.append((x, y))
    if not points:
        return result(False, "none", "no point of the core lies outside the macros")
    print(f"{check_name}: core {right - left:.3f} x {top - bottom:.3f} um, {len(blocked)} macros with "
          f"{halo:.2f} um keep-outs, {len(points)} points on a {options.step} um grid")

    # Largest distance to the nearest spare of each kind
    worst_kind = 0.0
    for kind in kinds:
        places = []
        for name, spare_kind, component, _ in spares:
            if spare_kind == kind:
                x0, y0, x1, y1 = footprint(component, lef.macros[component["master"]], dbu)
                places.append(((x0 + x1) / 2, (y0 + y1) / 2))
        if not places:
            faults.append(f"no spare of kind {kind}")
            print(f"{check_name}: {kind:6s} none")
            continue
        farthest = 0.0
        at = None
        for x, y in points:
            nearest = min(abs(x - px) + abs(y - py) for px, py in places)
            if nearest > farthest:
                farthest = nearest
                at = (x, y)
        worst_kind = max(worst_kind, farthest)
        print(f"{check_name}: {kind:6s} {len(places):4d} spares, farthest point {farthest:6.2f} um away "
              f"at {at[0]:.1f}, {at[1]:.1f}")
        if farthest > reach:
            faults.append(f"kind {kind}: a point at {at[0]:.1f}, {at[1]:.1f} um is {farthest:.2f} um "
                          f"from the nearest spare, more than {reach}")
    print(f"{check_name}: {len(spares) - ties} spares of {len(kinds)} kinds and {ties} tie cells, "
          f"largest distance {worst_kind:.2f} um against {reach} um")

    if options.tsv:
        os.makedirs(os.path.dirname(os.path.abspath(options.tsv)), exist_ok=True)
        with open(options.tsv, "w") as handle:
            handle.write(f"# Written by checks/spare_spacing.py from {options.def_file}\n")
            handle.write("instance\tkind\tcell\tx_um\ty_um\torient\ttie_net\n")
            for name, kind, component, tie in spares:
                handle.write(f"{name}\t{kind}\t{component['master']}\t{component['x'] / dbu:.3f}\t"
                             f"{component['y'] / dbu:.3f}\t{component['orient']}\t{tie or '-'}\n")
        print(f"{check_name}: spares listed in {options.tsv}")

    for fault in faults[:REPORT_LIMIT]:
        print(f"{check_name}: {fault}")
    if len(faults) > REPORT_LIMIT:
        print(f"{check_name}: and {len(faults) - REPORT_LIMIT} more")
    return result(not faults, str(len(faults)))


if __name__ == "__main__":
    sys.exit(main())
