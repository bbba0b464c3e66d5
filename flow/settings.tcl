# ===========================================================================
# settings.tcl    Layout settings of the dsic block by stage
# ===========================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set build_dir  [expr {[info exists ::env(PNR_BUILD)] ? $::env(PNR_BUILD) : "build/pnr"}]
file mkdir $build_dir

# ---------------------------------------------------------------------------
# Platform
# ---------------------------------------------------------------------------
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lef_dir       $platform_dir/lef
set lib_dir       $platform_dir/lib/NLDM

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list $lef_dir/fakeram7_256x32.lef \
                        $lef_dir/fakeregfile_32x46.lef \
                        $lef_dir/fakeram_256x128.lef]

# Slow corner only: SS, 0.63 V, 100 C
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz
                 OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz
                 SEQ_%_SS_nldm_220123.lib} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
set macro_libs    [list $lib_dir/fakeram7_256x32.lib \
                        $lib_dir/fakeregfile_32x46.lib \
                        $lib_dir/fakeram_256x128.lib]

set site          asap7sc7p5t
set row_height    0.27
set site_width    0.054
set tap_master    TAPCELL_ASAP7_75t_R
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Core width over height is 3:2. Die margin is whole rows and whole sites.
set core_utilization    0.52
set core_aspect         1.5
set die_margin          1.08

# Outline kept for every netlist, as SITESxROWS of the core: revision 4's
# freeze, the rule above on its netlist (7,991.4 um2 of cells after the scan
# swap, 58.2 um2 of spare cells and 6,377.6 um2 of memories). Empty, the
# core follows the rule from the netlist that is placed. The make variable
# CORE_OUTLINE overrides it.
set core_outline        {3778x504}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Keep-out around every macro, on all sides, in microns
set macro_halo          1.08

# Width of the strip along a wide memory's pin edge that holds its read
# register, forty sites beyond the keep-out
set memory_read_strip   2.16

# Track grid of the macros' M4 pins; macro origins stay on it
set macro_grid          0.048

# Macro origins step by 2.16 um vertically, the common multiple of the
# row and the M4 pin grid
set macro_step          2.16

# Banks from the south, in the order that keeps every tap line shift within
# two bands
set lane_order          {0 1 3 2}

# South strip least height, rows kept free at the north edge for the
# register bridge and its pins, least width of each memory channel
set south_strip_min     4.32
set north_zone          8.64
set channel_min         8.64

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set pin_layer_hor       M4
set pin_layer_ver       M5
set pin_spacing         0.192
set pin_corner_keepout  2.16

# ---------------------------------------------------------------------------
# Routing layers and the reserved M7 tracks
# ---------------------------------------------------------------------------
set route_layer_min     M2
set route_layer_max     M7
set clock_layer_min     M4
set reserved_layer      M7
set reserved_period     3
set reserved_phase      0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
#                       width   spacing pitch   offset
set rail_m1             {0.018  -       0.54    0}
set rail_m2             {0.018  -       0.54    0}
set strap_m5            {0.12   0.072   5.4     0.300}
set strap_m6            {0.288  0.096   5.4     0.513}
set strap_macro_m5      {0.12   0.072   2.16    0.300}
# M7 straps: minimum width, one VDD and one VSS track per group of 28
# reserved-track periods (84 tracks, 5.376 um)
set strap_m7_width      0.032
set strap_m7_groups     28
set via_m6_m7_pitch     {0.08 0.08}
# Coefficient bank column: one M7 pair every two groups
set bank_m7_groups      2

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
# Coefficients and sample slots follow LINEAR_TAPS, read from the top
# level's default so that the slices never disagree with the netlist
set top_source          [open rtl/dsic.sv]
regexp {parameter\s+LINEAR_TAPS\s*=\s*(\d+)} [read $top_source] -> linear_taps
close $top_source
set slice_taps          [expr {$linear_taps + 16}]
set slice_slots         [expr {($slice_taps + 3) / 4}]
set slice_phi5_start    [expr {$linear_taps + 8}]

# Tap columns stand 0.81 um apart. At every band boundary two words of 24
# bits shift across each column, and at a column pitch of 2.16 um these 48
# wires take 37% of the vertical tracks (M3, M5 and the block's M7); at
# 0.27 um apart they took half, and M5 there was the most crowded in the block.
set tap_column_gap      0.81

# Register groups, from the bank's pins westward, each followed by a gap
# in microns for the logic that it feeds. Scope lane: the captures are the
# bit, or the part and the bit. Scope {tap K N}: the captures are the word
# j < N, which is coefficient k = K + j, and the bit; word k goes to the
# band of lane k mod 4, in the column of its slot k div 4. The phi3 words
# start at coefficient T and the phi5 words at T + 8.
#   name           scope         pattern                                                    layout     gap
set slice_groups [subst -nocommands -nobackslashes {
  {coefficient   lane          {^u_lane\[LANE\][./]u_coef_bank[./]read_word\[(\d+)\]}             {word 46}  1.08}
  {lane_coef     lane          {^u_lane\[LANE\][./]u_mac[./]coef_(i|q)\[(\d+)\]}                  {part 14}  0.00}
  {basis_coef    lane          {^u_lane\[LANE\][./]u_mac[./]basis_coef\[(\d+)\]}                  {iq 24}    6.48}
  {partial_low   lane          {^u_lane\[LANE\][./]u_mac[./](real|imag)_low\[(\d+)\]}             {part 22}  0.00}
  {partial_high  lane          {^u_lane\[LANE\][./]u_mac[./](real|imag)_high\[(\d+)\]}            {part 21}  1.08}
  {term          lane          {^u_lane\[LANE\][./]u_mac[./]term_(i|q)\[(\d+)\]}                  {part 27}  1.08}
  {accumulator   lane          {^u_lane\[LANE\][./]u_mac[./]acc_(i|q)\[(\d+)\]}                   {part 32}  3.24}
  {tap_phi5      {tap $slice_phi5_start 8}            {^u_tap_line[./]phi5_tap\[(\d+)\][./]word\[(\d+)\]}    {iq 24}    $tap_column_gap}
  {tap_phi3      {tap $linear_taps 8}                {^u_tap_line[./]phi3_tap\[(\d+)\][./]word\[(\d+)\]}    {iq 24}    $tap_column_gap}
  {tap_phi1      {tap 0 $linear_taps}                {^u_tap_line[./]phi1_tap\[(\d+)\][./]word\[(\d+)\]}    {iq 24}    $tap_column_gap}
}]

# Parts of the complex values: real part rows (I) or imaginary (Q)
set slice_parts         {i I q Q real I imag Q}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density       0.60
set place_pad           1
set threads             [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# One cluster holds one cell of each kind below and a tie cell that holds
# every input low. The AND-OR gate and an inverter make a multiplexer, which
# the library lacks, so a cluster has two inverters. The flop is the RVT
# scan twin of the netlist's DFFHQNx1.
#   kind    cell
set spare_cells {
  nand2   NAND2x1_ASAP7_75t_R
  nor2    NOR2x1_ASAP7_75t_R
  inv     INVx1_ASAP7_75t_R
  inv     INVx1_ASAP7_75t_R
  buf     BUFx2_ASAP7_75t_R
  ao21    AO21x1_ASAP7_75t_R
  ao22    AO22x1_ASAP7_75t_R
  oa21    OA21x2_ASAP7_75t_R
  oa22    OA22x2_ASAP7_75t_R
  xor2    XOR2x1_ASAP7_75t_R
  flop    SDFHx1_ASAP7_75t_R
}
set spare_tie           TIELOx1_ASAP7_75t_R
set spare_prefix        spare_

# Spare cells, tie cells included, as a share of the synthesized cells
set spare_share         0.01

# Units that get a cluster, and those left over by the grid, at the median
# of their cells. The register bridge's port logic in the north zone takes most
# register map changes. The register file and the training control lie
# under the memories, where the grid has clusters already: a cluster at the
# register file's median stood at the foot of the capture memory's pin
# edge, among the hold buffers of its inputs.
set spare_units         {u_reg_bridge}

# A grid cell holds a cluster when this share of it is free of macros,
# keep-outs and fences, at least spare_margin from their edges
set spare_free_share    0.05
set spare_margin        1.0

# Largest wire distance (|dx| + |dy|, um) from any point of the core outside
# the macros and their keep-outs to the nearest spare of each kind: half
# the perimeter of a grid cell (24.1 um for 20.67 x 27.54 um) and room for
# clusters that macros and legalization move off their cell centres
set spare_reach         30.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains_core    7
set scan_chains_reg     1
set scan_chain_reg      7
set scan_enable_fanout  24
set scan_bin_height     2.7
set sync_instance       {sync}
set scan_buffer         BUFx4_ASAP7_75t_R
set scan_link_buffer    BUFx2_ASAP7_75t_R
set scan_link_limit     10.0
set scan_inverter       INVx3_ASAP7_75t_R
set scan_twin {
  DFFHQNx1  SDFHx1
  DFFHQNx2  SDFHx2
  DFFHQNx3  SDFHx3
  DFFHQx4   SDFHx4
  DFFLQNx1  SDFLx1
  DFFLQNx2  SDFLx2
  DFFLQNx3  SDFLx3
  DFFLQx4   SDFLx4
}
