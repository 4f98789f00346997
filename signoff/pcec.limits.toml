# Paired-carrier echo canceller: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.6

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.62
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["rx_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["rep_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["dly_*"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["can_*"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "irq"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_output"
max = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 20

[[goal]]
figure = "bench_max_handover_cycles"
max = 64

# Outline frozen with the RTL: 2,081.76 x 1,598.94 um, 1.3:1 at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 3328600
max = 3328610
