# dsic.limits.toml: the specification's limits for the dsic block

kind = "block"
kit  = "asap7"

# Planned size ceiling: twice the estimate of 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.941

# Clocks by mode
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface and mode
[[timing.port]]
name     = "tx_*"
modes    = ["func"]
input_ns = [0.0, 0.380]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5
against  = "mean"

[[timing.port]]
name     = "rx_*"
modes    = ["func"]
input_ns = [0.0, 0.420]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5
against  = "mean"

[[timing.port]]
name      = "can_*"
modes     = ["func"]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
against   = "mean"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput: 80 MS/s needed at 1062.5 MHz
[[goal]]
figure = "throughput_msps"
value  = "1062.5 / bench_sample_cycles"
min    = 80.0

# Retrain within 100,000 cycles
[[goal]]
figure = "bench_max_retrain_cycles"
max    = 100000

# Receive latency, received sample in to cancelled sample out
[[goal]]
figure = "bench_max_rx_latency_cycles"
max    = 4

# Outline of the RTL freeze: 52% starting utilization, 3:2, die 229.500 x 153.630 um
[[goal]]
figure = "die_area_um2"
max    = 35260
