kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells planned; the ceiling is twice that
cells = 64000

[limits]
size_ratio = 1.0
ir_drop_pct = 2.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.40]

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 10

# scan shift, one tester clock on both clock ports
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.40]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

# tree engine throughput on the reference frames
[[goal]]
figure = "bench_tree_cycles"
max = 5.0

# outline fixed at RTL freeze: 3073.14 x 2048.76 um, width 1.5 times height,
# 56% utilization of the core by the cells and macros of the freeze's routed pass
[[goal]]
figure = "die_area_um2"
max = 6296200
