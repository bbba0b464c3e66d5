#!/usr/bin/env python3
# ===========================================================================
# make_cases.py    Small abstracts for the LEF view checks
# ===========================================================================
# Writes good.lef, the abstract of tests/cases/check_m7_tracks/good.def: its
# outline, its three pins and one M7 obstruction for each run of block
# tracks between the reserved ones and the supply pins. moved.lef has the
# scan_in[0] pin moved by one M4 pitch, covered.lef one obstruction widened
# over the reserved track next to it, and opened.lef no obstruction over the
# M7 wire of net_b.

import os

HERE = os.path.dirname(os.path.abspath(__file__))
START = 16
PITCH = 64
TRACKS = 100
WIDTH = 6400
HEIGHT = 5000
PERIOD = 3
HALF = 16
SUPPLY = {"VDD": ("POWER", 1), "VSS": ("GROUND", 2)}


def um(value):
    return f"{value / 1000:.3f}"


def track(index):
    return START + index * PITCH


def obstruction_runs():
    pins = {index for _, index in SUPPLY.values()}
    runs = []
    run = None
    for index in range(TRACKS + 1):
        free = index < TRACKS and index % PERIOD != 0 and index not in pins
        if free:
            run = [run[0] if run else track(index) - HALF, track(index) + HALF]
        elif run:
            runs.append(run)
            run = None
    return runs


def write(path, variant, note):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             "    DATABASE MICRONS 1000 ;", "END UNITS", "", "MACRO dsic", "  FOREIGN dsic 0 0 ;",
             "  CLASS BLOCK ;", f"  SIZE {um(WIDTH)} BY {um(HEIGHT)} ;"]
    shift = 48 if variant == "moved" else 0
    lines += ["  PIN scan_in[0]", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", "      LAYER M4 ;",
              f"        RECT  {um(3000 - 12 + shift)} {um(HEIGHT - 24)} {um(3000 + 12 + shift)} {um(HEIGHT)} ;",
              "    END", "  END scan_in[0]"]
    for name, (use, index) in SUPPLY.items():
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M7 ;",
                  f"        RECT  {um(track(index) - HALF)} {um(100)} {um(track(index) + HALF)} {um(4900)} ;",
                  "    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M6 ;", f"        RECT  0.000 0.000 {um(WIDTH)} {um(HEIGHT)} ;", "    LAYER M7 ;"]
    for number, (left, right) in enumerate(obstruction_runs()):
        if variant == "covered" and number == 3:
            right += PITCH
        if variant == "opened" and left < track(10) < right:
            continue
        lines.append(f"        RECT  {um(left)} 0.000 {um(right)} {um(HEIGHT)} ;")
    lines += ["  END", "END dsic", "END LIBRARY"]
    with open(path, "w") as handle:
        handle.write(f"# Written by make_cases.py{note}\n" + "\n".join(lines) + "\n")


def main():
    write(os.path.join(HERE, "good.lef"), "good", "")
    write(os.path.join(HERE, "moved.lef"), "moved", " (scan_in[0] moved by one M4 pitch)")
    write(os.path.join(HERE, "covered.lef"), "covered", " (one M7 obstruction over a reserved track)")
    write(os.path.join(HERE, "opened.lef"), "opened", " (no M7 obstruction over net_b)")


if __name__ == "__main__":
    main()
