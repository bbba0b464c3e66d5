.. ===========================================================================
.. pl02_crossing_path.rst    Placement at T = 24 and the read-data crossing
.. ===========================================================================

===========================================
Run PL02: Placement at T = 24
===========================================

The RTL of commit 9464dca with LINEAR_TAPS = 24 was synthesized (75,715
cells) and taken through legalization in 81 s. The worst path was not in
clk_core but on the crossing bound of 941 ps between the two clocks::

    Startpoint: u_reg_bridge.address[4]   (clk_reg)
    Endpoint:   u_reg_file.core_rdata[14] (clk_core)
    Path Group: path delay
    worst slack max -21.63, tns max -35.20

The bridge's address ran through the whole register decode and read
multiplexer into the core's read-data register. The register file now takes
address, write flag and write data into clk_core registers one cycle before
the access (commit 7a188f4), so the crossing ends on those registers and the
decode starts from the core's own flops. The register access takes one
clk_core cycle more. The bench passed before and after.

After the change the worst path of the crossing bound, in the routed run
RT01, has 206 ps of slack, and it no longer passes through the decode.

=================================  ==========  ==========
Figure                             before      after
=================================  ==========  ==========
Worst slack, crossing bound (ps)   -21.6       +206.4
=================================  ==========  ==========
