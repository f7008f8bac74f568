kind = "block"
kit = "asap7"
cells = 104000

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.0546]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORT BUDGETS
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.82]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "prog_*"
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# POWER AND LAYERS
[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram7_256x34 = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT
[[goal]]
figure = "bench_pass_cycles"
max = 30

# OUTLINE
# The L's bounding box at the RTL freeze: 219.456 x 164.7 um, sized for 52%
# starting utilization of the L.
[[goal]]
figure = "die_area_um2"
max = 36150
