kind = "block"
kit = "ihp-sg13g2"
# Ceiling on synthesized cells, twice the estimate of 15,000, since synthesis
# settings alone move the count by about half.
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Outline at RTL freeze, from 52% utilization at the floorplan.
[[goal]]
figure = "die_area_um2"
max = 1137300
