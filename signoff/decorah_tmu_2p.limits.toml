kind = "block"
kit = "ihp-sg13g2"
# Decorah-TMU-2P, the derivative top with the return buffer in four
# two-port 256x32 SRAMs, at 133 MHz. Clocks, uncertainty and every port
# budget are those of the base top. Ceiling on synthesized cells, twice the
# estimate of 12,000.
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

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

[[timing.port]]
name = "ch*_sample*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = "ch*_vector*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "ret_ready"
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "ch*_fail*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "ret_data*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ret_valid"
modes = ["func", "mbist"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ring_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 16.0]

[[goal]]
figure = "bench_return_gbps"
min = 17.0

[[goal]]
figure = "bench_fail_latency_cycles"
max = 8

[[goal]]
figure = "bench_return_latency_cycles"
max = 12

[[goal]]
figure = "bench_backpressure_cycles"
min = 256

[[goal]]
figure = "bench_mbist_cycles"
max = 19999

# Stall and resume: ret_ready low for 256 cycles while all four channels
# capture at the full rate, then high while capture goes on; words dropped.
[[goal]]
figure = "bench_stall_dropped_words"
max = 0

# Outline frozen at the floorplan trial: 4,559.04 x 1,519.56 um, the
# smallest 3:1 die that holds the four two-port SRAMs turned about the
# centre column beside the row of partitions.
[[goal]]
figure = "die_area_um2"
max = 6927800
