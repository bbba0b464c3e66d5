# ===========================================================================
# common.tcl    Clock tree state, port environment and derates
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock tree state
# ---------------------------------------------------------------------------
# The flow sets clock_tree_built to 1 once the tree is built and reads the
# mode file again. Clocks are then propagated and the port budgets count from
# the mean clock arrival at the registers.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Uncertainty
# ---------------------------------------------------------------------------
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have typical views only, so they carry twice the derate of
# the standard cells.
set memory_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late  -cell_delay 1.10 $memory_cells
