#!/usr/bin/env python3
# ===========================================================================
# make_cases.py    Small routed DEFs for the reserved M7 track check
# ===========================================================================
# Writes good.def, with supply straps, pins, vias and signal wires on M7
# tracks of the block, and moved.def, the same with one signal wire moved
# onto a reserved track. Every third track from the first is reserved.

import os

HERE = os.path.dirname(os.path.abspath(__file__))
START = 16
PITCH = 64
TRACKS = 100
WIDTH = 6400
HEIGHT = 5000
PERIOD = 3


def track(index):
    return START + index * PITCH


def write(path, moved):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dsic ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;",
             f"TRACKS X {START} DO {TRACKS} STEP {PITCH} LAYER M7 ;",
             f"TRACKS Y {START} DO {HEIGHT // PITCH} STEP {PITCH} LAYER M7 ;",
             f"TRACKS X 60 DO {WIDTH // 48} STEP 48 LAYER M6 ;",
             f"TRACKS Y {START} DO {HEIGHT // PITCH} STEP {PITCH} LAYER M6 ;"]

    lines.append("VIAS 1 ;")
    lines.append("    - via6_7_32_288_3_1_80_80 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  "
                 "+ CUTSPACING 48 48  + ENCLOSURE 11 48 0 11  + ROWCOL 3 1  ;")
    lines.append("END VIAS")

    # Supply pins on block tracks 1 and 2
    lines.append("PINS 3 ;")
    for name, use, index in (("VDD", "POWER", 1), ("VSS", "GROUND", 2)):
        lines.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append("      + PORT")
        lines.append(f"        + LAYER M7 ( -16 -2400 ) ( 16 2400 )")
        lines.append(f"        + FIXED ( {track(index)} 2500 ) N ;")
    lines.append("    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL")
    lines.append("      + PORT")
    lines.append("        + LAYER M4 ( -12 -12 ) ( 12 12 )")
    lines.append(f"        + PLACED ( 3000 {HEIGHT - 12} ) N ;")
    lines.append("END PINS")

    reserved = list(range(0, TRACKS, PERIOD))
    lines.append(f"BLOCKAGES {len(reserved)} ;")
    for index in reserved:
        lines.append(f"    - LAYER M7 RECT ( {track(index) - 16} 0 ) ( {track(index) + 16} {HEIGHT} ) ;")
    lines.append("END BLOCKAGES")

    # Straps of each supply on every 27th and 28th track, with vias to M6
    lines.append("SPECIALNETS 2 ;")
    for name, first in (("VDD", 1), ("VSS", 2)):
        use = "POWER" if name == "VDD" else "GROUND"
        lines.append(f"    - {name} ( PIN {name} ) + USE {use}")
        straps = [first, first + 27, first + 54, first + 81]
        entries = []
        for index in straps:
            entries.append(f"M7 32 + SHAPE STRIPE ( {track(index)} 100 ) ( {track(index)} {HEIGHT - 100} )")
            for y in (1000, 2500, 4000):
                entries.append(f"M7 0 + SHAPE STRIPE ( {track(index)} {y} ) via6_7_32_288_3_1_80_80")
        entries.append(f"M6 288 + SHAPE STRIPE ( 100 {1000 if name == 'VDD' else 2500} ) ( {WIDTH - 100} * )")
        lines.append("      + ROUTED " + entries[0])
        for entry in entries[1:]:
            lines.append("      NEW " + entry)
        lines.append("    ;")
    lines.append("END SPECIALNETS")

    # Signal nets: M6 to M7 and back, a patch, a VIA78 stack end
    wire_track = 10 if not moved else 9
    lines.append("NETS 3 ;")
    lines.append("    - net_a ( u_first Y ) ( u_second A ) + USE SIGNAL")
    lines.append(f"      + ROUTED M6 ( 400 1520 ) ( {track(4)} * ) VIA67")
    lines.append(f"      NEW M7 ( {track(4)} 1520 ) ( * 3280 ) VIA67")
    lines.append(f"      NEW M6 ( {track(4)} 3280 ) ( 5000 * )")
    lines.append("    ;")
    lines.append("    - net_b ( u_third Y ) ( u_fourth A ) + USE SIGNAL")
    lines.append(f"      + ROUTED M7 ( {track(wire_track)} 720 ) ( {track(wire_track)} 2000 0 )")
    lines.append(f"      NEW M7 ( {track(wire_track)} 2000 ) RECT ( -16 -40 16 0 )")
    lines.append(f"      NEW M6 ( {track(wire_track)} 720 ) VIA67")
    lines.append("    ;")
    lines.append("    - net_c ( u_fifth Y ) ( u_sixth A ) + USE SIGNAL")
    lines.append(f"      + ROUTED M7 ( {track(20)} 4000 ) VIA78")
    lines.append(f"      NEW M8 ( {track(20)} 4000 ) ( 3000 * )")
    lines.append("    ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        note = " (one wire moved onto a reserved track)" if moved else ""
        handle.write(f"# Written by make_cases.py{note}\n" + "\n".join(lines) + "\n")


def main():
    write(os.path.join(HERE, "good.def"), False)
    write(os.path.join(HERE, "moved.def"), True)


if __name__ == "__main__":
    main()
