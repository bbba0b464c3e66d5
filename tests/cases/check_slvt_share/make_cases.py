#!/usr/bin/env python3
# ===========================================================================
# make_cases.py    Small netlists for the SLVT share check
# ===========================================================================
# Writes good.v with 20 SLVT cells in 100 and heavy.v with 30 in 100. Both
# also hold taps, which do not count, and one memory macro.

import os

HERE = os.path.dirname(os.path.abspath(__file__))
CELLS = 100
TAPS = 12


def write(path, slvt, note):
    lines = [f"// Written by make_cases.py{note}",
             "module dsic (clk_core, tx_valid, can_valid);",
             " input clk_core;", " input tx_valid;", " output can_valid;",
             f" wire [{CELLS}:0] chain;",
             " assign chain[0] = tx_valid;",
             " assign can_valid = chain[100];"]
    for index in range(CELLS):
        flavour = "SL" if index < slvt else ("L" if index % 2 else "R")
        lines.append(f" INVx1_ASAP7_75t_{flavour} \\u_chain.inverter[{index}]  (.A(chain[{index}]),")
        lines.append(f"    .Y(chain[{index + 1}]));")
    for index in range(TAPS):
        lines.append(f" TAPCELL_ASAP7_75t_R PHY_TAP_{index} ();")
    lines.append(" fakeregfile_32x46 \\u_lane[0].u_coef_bank.u_macro  (.clk(clk_core));")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    write(os.path.join(HERE, "good.v"), 20, "")
    write(os.path.join(HERE, "heavy.v"), 30, " (30% SLVT)")


if __name__ == "__main__":
    main()
