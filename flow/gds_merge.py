# ===========================================================================
# gds_merge.py    Routed DEF and cell layouts merged into one GDS
# ===========================================================================
# Run in KLayout: klayout -zz -rd def_file=F.def -rd gds_file=F.gds -r THIS.
# The LEF views, cell layouts and cells allowed to stay empty are read from
# F.gds_inputs, which the stage that wrote the DEF leaves beside it.

import os
import re
import sys

import pya


def read_inputs(path):
    inputs = {"lef": [], "gds": [], "empty": [], "design": [], "tech": []}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, value = line.split(None, 1)
            inputs[key].append(value)
    return inputs


def main():
    inputs = read_inputs(os.path.splitext(def_file)[0] + ".gds_inputs")
    design = inputs["design"][0]
    allowed_empty = re.compile("|".join(inputs["empty"])) if inputs["empty"] else None

    # The technology's layer map, with the LEF views given by full path:
    # the .lyt's own paths count from the DEF's folder.
    technology = pya.Technology()
    technology.load(inputs["tech"][0])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = inputs["lef"]
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        print(f"gds: no cell {design} in {def_file}")
        return 1

    # Cells take their layout from the GDS files, not from the LEF views.
    # Via cells that the DEF reader made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in inputs["gds"]:
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(design)
    merged_top.copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed_empty is not None and allowed_empty.search(cell.name):
                print(f"gds: {cell.name} stays empty (abstract view only)")
            else:
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
        elif cell.name != design and cell.parent_cells() == 0:
            print(f"gds: ERROR orphan cell {cell.name}")
            errors += 1

    merged.write(gds_file)
    print(f"gds: {gds_file}, {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


sys.exit(main())
