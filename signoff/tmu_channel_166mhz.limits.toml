kind = "block"
kit = "ihp-sg13g2"
# The 166 MHz speed grade of the partition: the 133 MHz limits with the core
# clock at 6.0 ns in func and at-speed MBIST. Uncertainty stays at the
# specification's absolute figures. Ceiling on synthesized cells, twice the
# estimate of 15,000.
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 6.0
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

# Same outline as the 133 MHz partition.
[[goal]]
figure = "die_area_um2"
max = 1137300
