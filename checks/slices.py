#!/usr/bin/env python3
# ===========================================================================
# slices.py    Slice registers within two rows of their positions
# ===========================================================================

import argparse
import sys

import layout_files

LIMIT_ROWS = 2
COLUMNS = ["instance", "lane", "group", "index", "row", "x_um", "y_um"]
REPORT_LIMIT = 10


def result(passed, figure, note=None):
    if note:
        print(f"slices: {note}")
    print(f"CHECK slices {'PASS' if passed else 'FAIL'} {figure} {LIMIT_ROWS}")
    return 0 if passed else 1


def read_positions(path):
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle
                if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != COLUMNS:
        raise layout_files.FormatError(f"{path}: header is not {' '.join(COLUMNS)}")
    positions = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS):
            raise layout_files.FormatError(f"{path}:{number}: {len(row)} columns")
        record = dict(zip(COLUMNS, row))
        try:
            record["x_um"] = float(record["x_um"])
            record["y_um"] = float(record["y_um"])
        except ValueError:
            raise layout_files.FormatError(f"{path}:{number}: position is not a number")
        name = layout_files.plain(record["instance"])
        if name in positions:
            raise layout_files.FormatError(f"{path}:{number}: {name} listed twice")
        positions[name] = record
    return positions


def main():
    parser = argparse.ArgumentParser(description="Distance in rows of each slice register from its slice position")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slices", required=True, help="positions written by the slice placement stage")
    options = parser.parse_args()

    try:
        positions = read_positions(options.slices)
        design = layout_files.read_def(options.def_file, keep={"COMPONENTS"})
    except (layout_files.FormatError, OSError) as error:
        return result(False, "none", str(error))
    if not positions:
        return result(False, "none", f"{options.slices} lists no register")

    # Row pitch from the DEF's rows
    heights = sorted({row["y"] for row in design.rows})
    steps = {upper - lower for lower, upper in zip(heights, heights[1:])}
    if not steps:
        return result(False, "none", "the DEF has fewer than two rows")
    row_height = min(steps) / design.dbu

    placed = {layout_files.plain(component["name"]): component for component in design.components}
    worst = 0
    worst_x = 0.0
    far = []
    for name, position in sorted(positions.items()):
        component = placed.get(name)
        if component is None:
            return result(False, "none", f"{name} is not in the DEF")
        if component["x"] is None:
            return result(False, "none", f"{name} is not placed")
        y = component["y"] / design.dbu
        x = component["x"] / design.dbu
        offset = abs(y - position["y_um"]) / row_height
        rows = round(offset)
        if abs(offset - rows) > 0.01:
            return result(False, "none", f"{name} at y = {y:.3f} um is off the row grid of its position")
        worst = max(worst, rows)
        worst_x = max(worst_x, abs(x - position["x_um"]))
        if rows > LIMIT_ROWS:
            far.append((rows, name, position["y_um"], y))

    print(f"slices: {len(positions)} registers, row height {row_height:.3f} um")
    print(f"slices: largest move {worst} row{'' if worst == 1 else 's'} across and {worst_x:.3f} um along the rows")
    for rows, name, wanted, found in sorted(far, reverse=True)[:REPORT_LIMIT]:
        print(f"slices: {name}: {rows} rows away (y = {found:.3f} um, slice row at {wanted:.3f} um)")
    if far:
        print(f"slices: {len(far)} of {len(positions)} registers lie more than {LIMIT_ROWS} rows away")
    return result(not far, str(worst))


if __name__ == "__main__":
    sys.exit(main())
