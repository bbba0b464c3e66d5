# ===========================================================================
# shift.sdc    Scan shift mode constraints of dsic
# ===========================================================================

set constraints_dir [file dirname [info script]]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode: scan_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraints_dir common.tcl]
source [file join $constraints_dir test_ports.tcl]

# ---------------------------------------------------------------------------
# Exceptions
# ---------------------------------------------------------------------------
# The tester drives both clocks in one phase, so the crossing paths of the
# register bridge keep their hold checks here.
source [file join $constraints_dir crossings.tcl]
