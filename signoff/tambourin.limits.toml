kind = "block"
kit = "ihp-sg13g2"
cells = 105000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 7.843
uncertainty_ns = [0.05, 0.236]

[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "beam_*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "cable_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 27.5]
output_ns = [0.0, 27.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_ensemble_cycles"
max = 12750

# outline at the specification's 62% utilization: routed cell area of the frozen netlist (2.546 mm2)
# over 62%, plus the ten macros (1.502 mm2), at 5:1 with 20 um margins on the row and site grid
[[goal]]
figure = "die_area_um2"
max = 5930000
