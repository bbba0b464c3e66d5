#!/usr/bin/env python3
# ===========================================================================
# make_cases.py    Small netlists for the netlist view check
# ===========================================================================
# Writes final.v, a routed netlist with taps and a memory on a bus, and
# layout.def, whose components add fillers. good.v is the hand-off netlist
# of the same block without the taps, and missing.v lacks one inverter of
# the chain as well.

import os

HERE = os.path.dirname(os.path.abspath(__file__))
CELLS = 8
TAPS = 3
FILLERS = {"FILLER_ASAP7_75t_R": 5, "FILLERxp5_ASAP7_75t_L": 2}


def netlist(path, note, skip=None, taps=0):
    lines = [f"// Written by make_cases.py{note}",
             "module dsic (can_valid,", "    clk_core,", "    tx_valid,", "    tx_data);",
             " output can_valid;", " input clk_core;", " input tx_valid;", " input [1:0] tx_data;",
             f" wire [{CELLS}:0] chain;", " wire \\u_lane[0].read[1] ;", " wire \\u_lane[0].read[0] ;"]
    lines.append(" BUFx2_ASAP7_75t_R input1 (.A(tx_valid),")
    lines.append("    .Y(chain[0]));")
    for index in range(CELLS):
        if index == skip:
            continue
        flavour = "L" if index % 2 else "R"
        lines.append(f" INVx1_ASAP7_75t_{flavour} \\u_chain.inverter[{index}]  (.A(chain[{index}]),")
        lines.append(f"    .Y(chain[{index + 1}]));")
    lines.append(" BUFx2_ASAP7_75t_R output2 (.A(chain[8]),")
    lines.append("    .Y(can_valid));")
    for index in range(taps):
        lines.append(f" TAPCELL_ASAP7_75t_R TAP_{index} ();")
    lines.append(" fakeregfile_32x46 \\u_lane[0].u_coef_bank.u_macro  (.clk(clk_core),")
    lines.append("    .rd_out({\\u_lane[0].read[1] ,")
    lines.append("    \\u_lane[0].read[0] }),")
    lines.append("    .wd_in({tx_data[1],")
    lines.append("    tx_data[0]}),")
    lines.append("    .we_in());")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def layout(path):
    names = [("input1", "BUFx2_ASAP7_75t_R"), ("output2", "BUFx2_ASAP7_75t_R"),
             ("u_lane\\[0\\].u_coef_bank.u_macro", "fakeregfile_32x46")]
    names += [(f"u_chain.inverter\\[{index}\\]", f"INVx1_ASAP7_75t_{'L' if index % 2 else 'R'}") for index in range(CELLS)]
    names += [(f"TAP_{index}", "TAPCELL_ASAP7_75t_R") for index in range(TAPS)]
    for master, count in FILLERS.items():
        names += [(f"FILLER_{master}_{index}", master) for index in range(count)]
    lines = ["# Written by make_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN dsic ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 20000 ) ;",
             f"COMPONENTS {len(names)} ;"]
    for number, (name, master) in enumerate(names):
        lines.append(f"    - {name} {master} + PLACED ( {54 * number} 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    netlist(os.path.join(HERE, "final.v"), "", taps=TAPS)
    netlist(os.path.join(HERE, "good.v"), " (hand-off view)")
    netlist(os.path.join(HERE, "missing.v"), " (hand-off view without u_chain.inverter[5])", skip=5)
    layout(os.path.join(HERE, "layout.def"))


if __name__ == "__main__":
    main()
