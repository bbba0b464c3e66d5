#!/usr/bin/env python3
# ===========================================================================
# view_lef.py    Abstract LEF against the routed DEF
# ===========================================================================

import argparse
import collections
import sys

import layout_files
import view_files

REPORT_LIMIT = 10


def result(passed, figure, note=None):
    if note:
        print(f"view_lef: {note}")
    print(f"CHECK view_lef {'PASS' if passed else 'FAIL'} {figure} 0")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Outline and pins of the abstract against the routed DEF")
    parser.add_argument("--abstract", required=True, help="hand-off LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--routing-obs-only", metavar="TECH_LEF",
                        help="technology LEF; every obstruction must lie on one of its routing layers")
    options = parser.parse_args()

    try:
        abstract = view_files.read_abstract(options.abstract)
        design = view_files.read_def_pins(options.def_file)
        types = None
        if options.routing_obs_only:
            layers = layout_files.read_lef([options.routing_obs_only]).layers
            types = {name: layer.get("type") for name, layer in layers.items()}
    except (view_files.FormatError, OSError, ValueError, IndexError) as error:
        return result(False, "none", str(error))
    if types is not None and "ROUTING" not in types.values():
        return result(False, "none", f"{options.routing_obs_only} has no layer of TYPE ROUTING")
    dbu = design.dbu
    faults = []

    # Outline
    x0, y0, x1, y1 = design.die
    die = (x1 - x0, y1 - y0)
    size = tuple(round(value * dbu) for value in abstract.size)
    print(f"view_lef: macro {abstract.name} SIZE {abstract.size[0]:.3f} x {abstract.size[1]:.3f} um, "
          f"DIEAREA {die[0] / dbu:.3f} x {die[1] / dbu:.3f} um")
    if abstract.name != design.name:
        faults.append(f"macro {abstract.name} against the design {design.name}")
    if size != die:
        faults.append(f"outline {abstract.size} um against the die {die[0] / dbu} x {die[1] / dbu} um")

    # Pins, in DEF units from the die's lower left corner
    def shapes_of(pin_shapes, offset):
        found = collections.Counter()
        for layer, rect in pin_shapes:
            found[(layer,) + tuple(round(value) for value in offset(rect))] += 1
        return found

    origin = abstract.origin
    from_lef = lambda rect: ((rect[0] + origin[0]) * dbu + x0, (rect[1] + origin[1]) * dbu + y0,
                             (rect[2] + origin[0]) * dbu + x0, (rect[3] + origin[1]) * dbu + y0)
    same = lambda rect: rect

    def_pins = {pin["name"]: pin for pin in design.pins}
    if len(def_pins) != len(design.pins):
        return result(False, "none", "the DEF names a pin twice")
    lef_names = set(abstract.pins)
    def_names = set(def_pins)
    for name in sorted(def_names - lef_names):
        faults.append(f"pin {name} of the DEF is missing from the abstract")
    for name in sorted(lef_names - def_names):
        faults.append(f"pin {name} of the abstract is not in the DEF")

    layers = collections.Counter()
    supply = []
    for name in sorted(lef_names & def_names):
        lef_pin = abstract.pins[name]
        def_pin = def_pins[name]
        problems = []
        if lef_pin["direction"] != (def_pin["direction"] or "INPUT"):
            problems.append(f"direction {lef_pin['direction']} against {def_pin['direction']}")
        if lef_pin["use"] != (def_pin["use"] or "SIGNAL"):
            problems.append(f"use {lef_pin['use']} against {def_pin['use']}")
        lef_shapes = shapes_of(lef_pin["shapes"], from_lef)
        def_shapes = shapes_of(def_pin["shapes"], same)
        if not def_shapes:
            problems.append("no shape in the DEF")
        if lef_shapes != def_shapes:
            missing = sum((def_shapes - lef_shapes).values())
            extra = sum((lef_shapes - def_shapes).values())
            sample = sorted(def_shapes - lef_shapes)[:1] + sorted(lef_shapes - def_shapes)[:1]
            problems.append(f"{missing} DEF shapes missing, {extra} abstract shapes extra {sample}")
        for layer, *_ in lef_pin["shapes"]:
            layers[layer] += 1
        if lef_pin["use"] in ("POWER", "GROUND") or def_pin["use"] in ("POWER", "GROUND"):
            kinds = ", ".join(f"{count} on {layer}" for layer, count in
                              sorted(collections.Counter(shape[0] for shape in lef_pin["shapes"]).items()))
            supply.append(f"{name} ({lef_pin['use']}, {kinds or 'no shapes'})")
        if problems:
            faults.append(f"pin {name}: " + "; ".join(problems))

    print(f"view_lef: {len(lef_names)} abstract pins, {len(def_names)} DEF pins, shapes by layer: "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    print(f"view_lef: supply pins {'; '.join(supply) if supply else 'none'}")
    if not supply:
        faults.append("the abstract has no supply pins")

    # Obstruction layers
    if types is not None:
        obstructions = collections.Counter(layer for layer, _ in abstract.obstructions)
        print("view_lef: obstruction rectangles by layer: "
              + (", ".join(f"{layer} {count} ({types.get(layer) or 'not in the technology LEF'})"
                           for layer, count in sorted(obstructions.items())) or "none"))
        for layer, count in sorted(obstructions.items()):
            rectangles = f"{count} obstruction rectangle{'s' if count != 1 else ''}"
            if layer not in types:
                faults.append(f"{rectangles} on {layer}, which the technology LEF lacks")
            elif types[layer] != "ROUTING":
                faults.append(f"{rectangles} on {layer}, a layer of TYPE {types[layer]}")
    for fault in faults[:REPORT_LIMIT]:
        print(f"view_lef: {fault}")
    return result(not faults, str(len(faults)))


if __name__ == "__main__":
    sys.exit(main())
