# garonne_sic_hs: release 1.2-hs, the RTL of release 1.2 laid out again as a 130 MHz speed grade;
# the limits of 1.0 with clk_dsp at 7.692 ns and its setup uncertainty at 3% of that period
kind = "block"
kit = "ihp-sg13g2"
cells = 64000               # ceiling: twice the specification's estimate of 32,000 instances

[limits]
ir_drop_pct = 3             # static drop per rail

[routing]
top_layer = "TopMetal1"     # the block uses Metal1 to TopMetal1
top_supply_layer = "TopMetal1"

# functional mode clocks
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 7.692           # 130 MHz
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 81.38           # 12.288 MHz
uncertainty_ns = [0.05, 2.44]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0            # 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_rec", "rec_clk_out"]
modes = ["func"]
period_ns = 10.0            # 100 MHz, and its forwarded copy
uncertainty_ns = [0.05, 0.3]

# scan shift: every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# functional mode ports
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 37.0]

[[timing.port]]
name = "sym_ready"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput: clk_dsp cycles to filter and update every channel for one sample set
[[goal]]
figure = "bench_update_cycles"
max = 4500

# outline fixed at RTL freeze: (routed cells 848,630 + macros 1,346,757 um2) / 0.52,
# 1.6:1 core of 2,599.20 x 1,625.40 um, die 2,619.36 x 1,648.08 um
[[goal]]
figure = "die_area_um2"
max = 4317000
