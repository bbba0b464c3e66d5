#!/usr/bin/env python3
# ===========================================================================
# utilization.py    Starting utilization of the core
# ===========================================================================

import argparse
import re
import sys

import layout_files

TARGET = 52.0
TOLERANCE = 1.0

# Physical-only cells by their LEF class
PHYSICAL = ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL")


def result(passed, figure, note=None):
    if note:
        print(f"utilization: {note}")
    print(f"CHECK utilization {'PASS' if passed else 'FAIL'} {figure} "
          f"{TARGET - TOLERANCE:.2f}..{TARGET + TOLERANCE:.2f}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area after the scan flop swap "
                                     "plus the planned spares and macro area, over the core area")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    options = parser.parse_args()

    try:
        settings = layout_files.settings(options.settings)
        twins = dict(zip(*[iter(layout_files.setting(settings, "scan_twin").split())] * 2))
        prefix = layout_files.setting(settings, "spare_prefix")
        lef = layout_files.read_lef(options.lef)
        design = layout_files.read_def(options.def_file, keep={"COMPONENTS"})
    except (layout_files.FormatError, OSError) as error:
        return result(False, "none", str(error))
    if not twins:
        return result(False, "none", "no scan twins in the flow settings")

    # Core from the rows
    if not design.rows:
        return result(False, "none", "the DEF has no rows")
    sites = {}
    for row in design.rows:
        if row["site"] not in lef.sites or lef.sites[row["site"]] is None:
            return result(False, "none", f"site {row['site']} is not in the LEF files")
        sites[row["site"]] = lef.sites[row["site"]]
    left = min(row["x"] for row in design.rows)
    bottom = min(row["y"] for row in design.rows)
    right = max(row["x"] + (row["count_x"] - 1) * row["step_x"]
                + design.dbu * sites[row["site"]][0] for row in design.rows)
    top = max(row["y"] + (row["count_y"] - 1) * row["step_y"]
              + design.dbu * sites[row["site"]][1] for row in design.rows)
    core_width = (right - left) / design.dbu
    core_height = (top - bottom) / design.dbu
    core_area = core_width * core_height

    # Cell and macro areas
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    physical = 0
    spares_found = 0
    counted_as_twin = 0
    for component in design.components:
        master = lef.macros.get(component["master"])
        if master is None or master["size"] is None:
            return result(False, "none", f"master {component['master']} of {component['name']} "
                                         "is not in the LEF files")
        kind = master["class"] or ""
        width, height = master["size"]
        if kind.startswith("BLOCK"):
            macro_area += width * height
            macros += 1
            continue
        if not kind.startswith("CORE"):
            return result(False, "none", f"{component['name']}: class {kind} not expected")
        if any(word in kind.split() for word in PHYSICAL):
            physical += 1
            continue
        if component["name"].startswith(prefix):
            spares_found += 1
            continue
        match = re.match(r"^([^_]+)_(.*)$", component["master"])
        if match and match.group(1) in twins:
            twin = f"{twins[match.group(1)]}_{match.group(2)}"
            if twin not in lef.macros:
                return result(False, "none", f"scan twin {twin} is not in the LEF files")
            width, height = lef.macros[twin]["size"]
            counted_as_twin += 1
        cell_area += width * height
        cells += 1

    if cells == 0 or macros == 0:
        return result(False, "none", f"{cells} cells and {macros} macros in the DEF, "
                                     "so it is no floorplan of the block")

    # Spares as the floorplan plans them, also where the DEF already holds them
    try:
        sizes = {name: master["size"] for name, master in lef.macros.items()}
        clusters, spare_cells, spare_area = layout_files.spare_plan(settings, sizes, cells)
    except layout_files.FormatError as error:
        return result(False, "none", str(error))

    utilization = 100.0 * (cell_area + spare_area + macro_area) / core_area
    print(f"utilization: core      {core_width:.3f} x {core_height:.3f} um, {core_area:.1f} um2")
    print(f"utilization: cells     {cells}, {cell_area:.1f} um2, {counted_as_twin} flops at their scan twins' area")
    print(f"utilization: spares    {clusters} clusters, {spare_cells} cells, {spare_area:.1f} um2 "
          f"({spares_found} in the DEF, counted as planned)")
    print(f"utilization: macros    {macros}, {macro_area:.1f} um2")
    print(f"utilization: left out  {physical} taps, fill and decap cells")
    passed = abs(utilization - TARGET) <= TOLERANCE
    return result(passed, f"{utilization:.2f}")


if __name__ == "__main__":
    sys.exit(main())
