#!/usr/bin/env python3
# ===========================================================================
# make_cases.py    Small placed DEFs for the spare spacing check
# ===========================================================================
# Writes good.def, a core of 60 x 40 um with one memory and four spare
# clusters on a 2 x 2 grid, and three bad copies: removed.def without the
# NAND2 of the lower left cluster, missing.def without any XOR2, and
# untied.def with one flop input on a net that no tie cell drives. The
# cluster list is that of the flow settings.

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "checks"))
import layout_files  # noqa: E402

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
CELLS = [("nand2", "NAND2x1_ASAP7_75t_R"), ("nor2", "NOR2x1_ASAP7_75t_R"), ("inv", "INVx1_ASAP7_75t_R"),
         ("inv", "INVx1_ASAP7_75t_R"), ("buf", "BUFx2_ASAP7_75t_R"), ("ao21", "AO21x1_ASAP7_75t_R"),
         ("ao22", "AO22x1_ASAP7_75t_R"), ("oa21", "OA21x2_ASAP7_75t_R"), ("oa22", "OA22x2_ASAP7_75t_R"),
         ("xor2", "XOR2x1_ASAP7_75t_R"), ("flop", "SDFHx1_ASAP7_75t_R")]
TIE = "TIELOx1_ASAP7_75t_R"
DBU = 1000
MARGIN = 1080
SITE = 54
ROW = 270
SITES = 1111
ROWS = 148
CLUSTERS = [(15.12, 10.26), (45.36, 10.26), (15.12, 30.24), (45.36, 30.24)]
MEMORY = ("u_macro", "fakeregfile_32x46", 27000, 12420)


def inputs(lef, master):
    return [pin for pin, attributes in sorted(lef.macros[master]["pins"].items())
            if attributes.get("direction") == "INPUT" and attributes.get("use", "SIGNAL") in ("SIGNAL", "CLOCK")]


def write(path, lef, note, drop=None, untie=None):
    components = [f"    - {MEMORY[0]} {MEMORY[1]} + FIXED ( {MEMORY[2]} {MEMORY[3]} ) N ;"]
    nets = []
    counts = {}
    for cluster, (x, y) in enumerate(CLUSTERS):
        tie = f"spare_tie_{cluster:04d}"
        at_x = round(x * DBU) // SITE * SITE
        at_y = round(y * DBU) // ROW * ROW
        components.append(f"    - {tie} {TIE} + PLACED ( {at_x} {at_y} ) N ;")
        pins = [f"( {tie} L )"]
        loose = []
        for kind, master in CELLS:
            index = counts.get(kind, 0)
            counts[kind] = index + 1
            name = f"spare_{kind}_{index:04d}"
            at_x += round(lef.macros[master]["size"][0] * DBU)
            if drop and drop(kind, cluster):
                continue
            components.append(f"    - {name} {master} + PLACED ( {at_x} {at_y} ) N ;")
            for pin in inputs(lef, master):
                if untie == (name, pin):
                    loose.append(f"( {name} {pin} )")
                else:
                    pins.append(f"( {name} {pin} )")
        nets.append(f"    - {tie} {' '.join(pins)} + USE SIGNAL ;")
        if loose:
            nets.append(f"    - loose_net ( u_macro wclk ) {' '.join(loose)} + USE SIGNAL ;")

    width = 2 * MARGIN + SITES * SITE
    height = 2 * MARGIN + ROWS * ROW
    lines = [f"# Written by make_cases.py: {note}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN dsic ;", f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
             f"ROW ROW_0 asap7sc7p5t {MARGIN} {MARGIN} N DO {SITES} BY {ROWS} STEP {SITE} {ROW} ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    lefs = [os.path.join(LEF_DIR, name) for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "fakeregfile_32x46.lef")]
    lef = layout_files.read_lef(lefs)
    write(os.path.join(HERE, "good.def"), lef, "four complete clusters")
    write(os.path.join(HERE, "removed.def"), lef, "the NAND2 of cluster 0 removed",
          drop=lambda kind, cluster: kind == "nand2" and cluster == 0)
    write(os.path.join(HERE, "missing.def"), lef, "no XOR2", drop=lambda kind, cluster: kind == "xor2")
    write(os.path.join(HERE, "untied.def"), lef, "flop input D of cluster 3 on a net without a tie cell",
          untie=("spare_flop_0003", "D"))


if __name__ == "__main__":
    main()
