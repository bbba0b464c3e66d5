#!/usr/bin/env python3
# ===========================================================================
# make_cases.py    Small placed DEFs for the slice check
# ===========================================================================
# Writes slices.tsv, good.def (every register within two rows of its slice
# row) and moved.def (the same with one register three rows away).

import os

HERE = os.path.dirname(os.path.abspath(__file__))
DBU = 1000
ROW = 270
SITE = 54
ROWS = 24
BASE_X = 10800
BASE_Y = 1080
BITS = 12

# Rows away from the slice row in good.def, by bit
GOOD_MOVES = [0, 1, -1, 2, -2, 0, 1, 0, -1, 2, 0, 0]
MOVED_BIT = 5
MOVED_ROWS = 3


def name(bit):
    return f"u_lane[0].u_coef_bank.read_word[{bit}]$_DFF_P_"


def escaped(text):
    return text.replace("[", "\\[").replace("]", "\\]")


def slice_row(bit):
    return 4 + bit


def write_def(path, moves):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dsic ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( 40000 {2 * BASE_Y + ROWS * ROW} ) ;"]
    for row in range(ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {BASE_X} {BASE_Y + row * ROW} {orient} DO 300 BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {BITS + 1} ;")
    for bit in range(BITS):
        row = slice_row(bit) + moves[bit]
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"    - {escaped(name(bit))} SDFHx1_ASAP7_75t_R + PLACED ( {BASE_X + 20 * SITE + bit % 3 * SITE} "
                     f"{BASE_Y + row * ROW} ) {orient} ;")
    lines.append(f"    - other_cell INVx1_ASAP7_75t_R + PLACED ( {BASE_X} {BASE_Y} ) N ;")
    lines.append("END COMPONENTS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write(f"# Written by make_cases.py\n" + "\n".join(lines) + "\n")


def main():
    with open(os.path.join(HERE, "slices.tsv"), "w") as handle:
        handle.write("# Written by make_cases.py\n")
        handle.write("instance\tlane\tgroup\tindex\trow\tx_um\ty_um\n")
        for bit in range(BITS):
            row = slice_row(bit)
            handle.write(f"{name(bit)}\t0\tcoefficient\t{bit}\t{bit}\t{(BASE_X + 20 * SITE) / DBU:.3f}\t"
                         f"{(BASE_Y + row * ROW) / DBU:.3f}\n")
    write_def(os.path.join(HERE, "good.def"), GOOD_MOVES)
    moved = list(GOOD_MOVES)
    moved[MOVED_BIT] = MOVED_ROWS
    write_def(os.path.join(HERE, "moved.def"), moved)


if __name__ == "__main__":
    main()
