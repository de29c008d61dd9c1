# Sign-off limits of the dpi block, second revision, taken from its specification

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 31,000 standard cells
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift and capture run every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets in functional mode
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "vd_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports in test modes: a quarter of the 40 ns test period
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_decoder_stall_cycles"
max = 0

[[goal]]
figure = "bench_decoder_gap_cycles"
max = 2

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 12

# Outline at RTL freeze: 52% utilization of the measured cell and SRAM area,
# 3:2 and wider east-west (die 2,626.56 x 1,761.48 um)
[[goal]]
figure = "die_area_um2"
max = 4630000
