#!/usr/bin/env python3
# ===========================================================================
# make_cases.py    Small scan netlists for the scan shift check
# ===========================================================================
# Writes good.v, broken.v, off_chain.v and chains.tsv beside this script.
# Each netlist holds a spare flop with its inputs tied, on no chain.
# broken.v is good.v with the scan input of one flop of chain 3 tied low.
# off_chain.v adds a flop on no chain whose name holds the spare prefix
# without starting with it.

import os

HERE = os.path.dirname(os.path.abspath(__file__))
LENGTHS = [5, 6, 7, 8, 9, 10, 11, 4]
REG_CHAIN = 7
GATED_CHAIN = 2
BROKEN_CHAIN = 3
BROKEN_FLOP = 4
FLAVOURS = ["R", "L", "SL"]

PORTS = """module dsic (can_valid, clk_core, clk_reg, reg_ack, reg_req, reg_we,
    rst_core_n, rst_reg_n, rx_valid, scan_en, scan_mode, tx_train, tx_valid,
    can_data, reg_addr, reg_rdata, reg_wdata, rx_data, scan_in, scan_out, tx_data);
 output can_valid;
 input clk_core;
 input clk_reg;
 output reg_ack;
 input reg_req;
 input reg_we;
 input rst_core_n;
 input rst_reg_n;
 input rx_valid;
 input scan_en;
 input scan_mode;
 input tx_train;
 input tx_valid;
 output [27:0] can_data;
 input [7:0] reg_addr;
 output [31:0] reg_rdata;
 input [31:0] reg_wdata;
 input [27:0] rx_data;
 input [7:0] scan_in;
 output [7:0] scan_out;
 input [23:0] tx_data;
"""


def netlist(broken, off_chain=False):
    note = " (one chain broken)" if broken else " (one flop off the chains)" if off_chain else ""
    lines = [f"// Written by make_cases.py{note}", PORTS]
    lines.append(" wire tie_low;")
    lines.append(" wire gated_clock;")
    lines.append(" TIELOx1_ASAP7_75t_R tie (.L(tie_low));")
    lines.append(" TAPCELL_ASAP7_75t_R PHY_TAP_0 ();")
    lines.append(" ICGx1_ASAP7_75t_R gate (.GCLK(gated_clock), .ENA(tie_low), .SE(scan_en), .CLK(clk_core));")
    lines.append(" SDFHx1_ASAP7_75t_R spare_flop_0000 (.CLK(tie_low), .D(tie_low), .SE(tie_low), .SI(tie_low), .QN());")
    lines.append(" NAND2x1_ASAP7_75t_R spare_nand2_0000 (.A(tie_low), .B(tie_low), .Y());")
    if off_chain:
        lines.append(" SDFHx1_ASAP7_75t_R \\u_tap_line.spare_flop_0001  (.CLK(clk_core), .D(tie_low), .SE(scan_en), "
                     ".SI(tie_low), .QN());")
    lines.append(" assign can_valid = tie_low;")
    lines.append(" assign reg_ack = tie_low;")
    lines.append(" assign can_data = 28'd0;")
    lines.append(" assign reg_rdata = 32'd0;")
    for chain, length in enumerate(LENGTHS):
        clock = "clk_reg" if chain == REG_CHAIN else "gated_clock" if chain == GATED_CHAIN else "clk_core"
        previous = f"scan_in[{chain}]"
        for flop in range(length):
            state = f"chain{chain}_q{flop}"
            data = f"chain{chain}_d{flop}"
            flavour = FLAVOURS[(chain + flop) % len(FLAVOURS)]
            lines.append(f" wire {state};")
            lines.append(f" wire {data};")
            # Functional input from the flop's own output and a port bit
            lines.append(f" NAND2xp5_ASAP7_75t_{flavour} logic_{chain}_{flop} (.Y({data}), .A({state}), .B(tx_data[{flop % 24}]));")
            scan = previous
            if broken and chain == BROKEN_CHAIN and flop == BROKEN_FLOP:
                scan = "tie_low"
            lines.append(f" SDFHx1_ASAP7_75t_{flavour} \\chain{chain}.flop[{flop}]  (.CLK({clock}), .QN({state}), "
                         f".D({data}), .SE(scan_en), .SI({scan}));")
            previous = state
        lines.append(f" BUFx4_ASAP7_75t_R scan_out_{chain}_buffer (.A({previous}), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    with open(os.path.join(HERE, "good.v"), "w") as handle:
        handle.write(netlist(False))
    with open(os.path.join(HERE, "broken.v"), "w") as handle:
        handle.write(netlist(True))
    with open(os.path.join(HERE, "off_chain.v"), "w") as handle:
        handle.write(netlist(False, off_chain=True))
    with open(os.path.join(HERE, "chains.tsv"), "w") as handle:
        handle.write("# Written by make_cases.py\n")
        handle.write("chain\tclock\tlength\tinversions\tscan_in\tscan_out\tfirst\tlast\n")
        for chain, length in enumerate(LENGTHS):
            clock = "clk_reg" if chain == REG_CHAIN else "clk_core"
            handle.write(f"{chain}\t{clock}\t{length}\t{length}\tscan_in[{chain}]\tscan_out[{chain}]\t"
                         f"chain{chain}.flop[0]\tchain{chain}.flop[{length - 1}]\n")


if __name__ == "__main__":
    main()
