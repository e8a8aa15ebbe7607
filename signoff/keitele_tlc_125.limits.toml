kind = "block"
kit = "ihp-sg13g2"
cells = 62000

# the 125 MHz grade of the same block: the specification's shares of the
# period at 8.0 ns, every other figure as at 117.5 MHz
[timing]
max_delay_ns = 8.0

# shift: the tester drives both clocks in phase at 50 MHz
[[timing.clock]]
name = ["clk_core", "tck"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_core"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["tck"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# spectrum input, west edge: 40% of 8.0 ns
[[timing.port]]
name = ["spec_in_*"]
modes = ["func", "capture", "bist", "jtag"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

# residual output, east edge: 65% of 8.0 ns
[[timing.port]]
name = ["res_out_*"]
modes = ["func", "capture", "bist", "jtag"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 10

# the same shares of the shift period
[[timing.port]]
name = ["spec_in_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["res_out_*"]
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 10

# TAP and scan, south edge: half of their clock period
[[timing.port]]
name = ["tck", "tms", "tdi", "tdo", "trst_n", "scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# 2% at 1.25 times the full-rate power is 1.6% at full-rate power, with
# the workload run at 125 MHz
[limits]
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# a 512-bin chirp every 256 cycles
[[goal]]
figure = "bench_chirp_cycles"
max = 256

# accepted beat to its residual, without back-pressure
[[goal]]
figure = "bench_max_latency_cycles"
max = 8

# the outline of the 117.5 MHz grade, since the part is a drop-in
[[goal]]
figure = "die_area_um2"
min = 5097000
max = 5123000
