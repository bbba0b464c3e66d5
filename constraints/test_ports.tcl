# ===========================================================================
# test_ports.tcl    Port budgets of the shift and capture modes
# ===========================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock  [at_mean_arrival clk_reg]

set test_budget 4500

# ---------------------------------------------------------------------------
# clk_core ports
# ---------------------------------------------------------------------------
set core_inputs  [get_ports {tx_valid tx_data[*] tx_train rx_valid rx_data[*] scan_in[0] scan_in[1]
                             scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {can_valid can_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max $test_budget $core_inputs
set_input_delay  {*}$core_clock -min 0            $core_inputs
set_output_delay {*}$core_clock -max $test_budget $core_outputs
set_output_delay {*}$core_clock -min 0            $core_outputs

# ---------------------------------------------------------------------------
# clk_reg ports
# ---------------------------------------------------------------------------
# Scan chain 7 is the clk_reg chain.
set reg_inputs   [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs  [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay  {*}$reg_clock  -max $test_budget $reg_inputs
set_input_delay  {*}$reg_clock  -min 0            $reg_inputs
set_output_delay {*}$reg_clock  -max $test_budget $reg_outputs
set_output_delay {*}$reg_clock  -min 0            $reg_outputs
