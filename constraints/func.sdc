# ===========================================================================
# func.sdc    Functional mode constraints of dsic
# ===========================================================================

set constraints_dir [file dirname [info script]]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The 1.2 GHz grade's period unless the mode file of another grade has set
# it (func_941.sdc)
if {![info exists ::core_period]} {
    set ::core_period 833
}
create_clock -name clk_core -period $::core_period [get_ports clk_core]
create_clock -name clk_reg  -period 4000 [get_ports clk_reg]

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------
# Functional operation: every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]
# Functional operation: the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints_dir common.tcl]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock  [at_mean_arrival clk_reg]

# Transmit stream and training strobe
set_input_delay  {*}$core_clock -max 380  [get_ports {tx_valid tx_data[*] tx_train}]
set_input_delay  {*}$core_clock -min 0    [get_ports {tx_valid tx_data[*] tx_train}]

# Received stream
set_input_delay  {*}$core_clock -max 420  [get_ports {rx_valid rx_data[*]}]
set_input_delay  {*}$core_clock -min 0    [get_ports {rx_valid rx_data[*]}]

# Cancelled stream
set_output_delay {*}$core_clock -max 470  [get_ports {can_valid can_data[*]}]
set_output_delay {*}$core_clock -min 0    [get_ports {can_valid can_data[*]}]

# Register port
set_input_delay  {*}$reg_clock  -max 1800 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_clock  -min 0    [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_clock  -max 1800 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clock  -min 0    [get_ports {reg_ack reg_rdata[*]}]

# Scan ports
# The chains carry no data in functional operation. Their ports get a
# nominal delay on the clock of their chain, and the paths are cut below.
set_input_delay  {*}$core_clock 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_clock 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$reg_clock  0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clock  0 [get_ports {scan_out[7]}]

# ---------------------------------------------------------------------------
# Exceptions
# ---------------------------------------------------------------------------
source [file join $constraints_dir crossings.tcl]

# The two clocks have no phase relation in functional operation, so the
# crossing paths of the register bridge have no hold relation either way.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# With scan_en at 0 no scan flop takes scan_in, so these paths carry no data
# in functional operation.
set_false_path -from [get_ports {scan_in[*]}]
# scan_out carries no data in functional operation.
set_false_path -to [get_ports {scan_out[*]}]
