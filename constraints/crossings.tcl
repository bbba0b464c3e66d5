# ===========================================================================
# crossings.tcl    Clock domain crossings and asynchronous resets
# ===========================================================================

# One core clock period of the faster grade, in every mode and grade
set crossing_bound 833

# ---------------------------------------------------------------------------
# Register bridge, clk_reg and clk_core
# ---------------------------------------------------------------------------
# Requests cross by a level handshake through two-flop synchronizers, with
# address and data held while the level is high. The paths need a bounded
# delay only, because in functional operation the two clocks have no phase
# relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Acknowledge level and held read data back to the bridge, bounded alike.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ---------------------------------------------------------------------------
# Reset inputs
# ---------------------------------------------------------------------------
# rst_core_n is asynchronous and enters through the two-flop reset
# synchronizers of the core and of the bridge, so only its delay is bounded.
# In shift and capture scan_mode takes it past the synchronizers to the
# reset inputs, and the tester holds it still while the clocks run.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous input, no hold relation to either clock.
set_false_path -hold -from [get_ports rst_core_n]
# rst_reg_n is asynchronous and enters through the bridge's own reset
# synchronizer, so only its delay is bounded. In shift and capture it is
# taken past the synchronizer and held still, as rst_core_n is.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_reg_n]
# Asynchronous input, no hold relation to clk_reg.
set_false_path -hold -from [get_ports rst_reg_n]
