#!/usr/bin/env python3
# ===========================================================================
# make_cases.py    Small floorplan DEFs for the utilization check
# ===========================================================================
# Writes good.def, whose cells (flops at their scan twins' area) and macro
# fill 52% of the core, and loose.def, the same cells in a core sized for
# 39%. Areas from the platform LEF: fakeregfile_32x46 102.144 um2,
# SDFHx1_ASAP7_75t_L 0.3645, INVx1_ASAP7_75t_R 0.04374,
# NAND2xp5_ASAP7_75t_SL 0.05832 um2.

import os

HERE = os.path.dirname(os.path.abspath(__file__))
SITE = 54
ROW = 270
MARGIN = 1080
CELLS = [("DFFHQNx1_ASAP7_75t_L", "flop", 300),
         ("INVx1_ASAP7_75t_R", "inverter", 500),
         ("NAND2xp5_ASAP7_75t_SL", "gate", 1000)]


def write(path, sites, rows, note):
    width = 2 * MARGIN + sites * SITE
    height = 2 * MARGIN + rows * ROW
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dsic ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {MARGIN} {MARGIN + row * ROW} {orient} DO {sites} BY 1 STEP {SITE} 0 ;")
    components = ["    - u_lane\\[0\\].u_coef_bank.u_macro fakeregfile_32x46 ;"]
    for master, name, count in CELLS:
        components += [f"    - {name}_{index} {master} ;" for index in range(count)]
    components += [f"    - TAP_{row} TAPCELL_ASAP7_75t_R + FIXED ( {MARGIN} {MARGIN + row * ROW} ) N ;"
                   for row in range(rows)]
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write(f"# Written by make_cases.py{note}\n" + "\n".join(lines) + "\n")


def main():
    write(os.path.join(HERE, "good.def"), 550, 70, "")
    write(os.path.join(HERE, "loose.def"), 640, 80, " (core sized for 39%)")


if __name__ == "__main__":
    main()
