include = ["signoff/top.common.toml"]

[files]
synth = "build/decorah_tmu_2p/synth.v"
def = "build/decorah_tmu_2p/final.def"
gds = "build/decorah_tmu_2p/final.gds"

# FAULTS
# A stuck bit in one macro's model at a time: the clean MBIST run must then
# fail. Bit 12 + n is the buffer's lane n, 3n to 3n + 2 channel n's rise
# bank, fall bank and table.

[[fault]]
name = "stuck_ch0_hist_rise"
build = "sh tests/faults/stuck_macro.sh u_ch0.u_hist_rise.u_ram.u_macro"
fails = "bench"

[[fault]]
name = "stuck_ch0_hist_fall"
build = "sh tests/faults/stuck_macro.sh u_ch0.u_hist_fall.u_ram.u_macro"
fails = "bench"

[[fault]]
name = "stuck_ch0_table"
build = "sh tests/faults/stuck_macro.sh u_ch0.u_table.u_ram.u_macro"
fails = "bench"

[[fault]]
name = "stuck_ch1_hist_rise"
build = "sh tests/faults/stuck_macro.sh u_ch1.u_hist_rise.u_ram.u_macro"
fails = "bench"

[[fault]]
name = "stuck_ch1_hist_fall"
build = "sh tests/faults/stuck_macro.sh u_ch1.u_hist_fall.u_ram.u_macro"
fails = "bench"

[[fault]]
name = "stuck_ch1_table"
build = "sh tests/faults/stuck_macro.sh u_ch1.u_table.u_ram.u_macro"
fails = "bench"

[[fault]]
name = "stuck_ch2_hist_rise"
build = "sh tests/faults/stuck_macro.sh u_ch2.u_hist_rise.u_ram.u_macro"
fails = "bench"

[[fault]]
name = "stuck_ch2_hist_fall"
build = "sh tests/faults/stuck_macro.sh u_ch2.u_hist_fall.u_ram.u_macro"
fails = "bench"

[[fault]]
name = "stuck_ch2_table"
build = "sh tests/faults/stuck_macro.sh u_ch2.u_table.u_ram.u_macro"
fails = "bench"

[[fault]]
name = "stuck_ch3_hist_rise"
build = "sh tests/faults/stuck_macro.sh u_ch3.u_hist_rise.u_ram.u_macro"
fails = "bench"

[[fault]]
name = "stuck_ch3_hist_fall"
build = "sh tests/faults/stuck_macro.sh u_ch3.u_hist_fall.u_ram.u_macro"
fails = "bench"

[[fault]]
name = "stuck_ch3_table"
build = "sh tests/faults/stuck_macro.sh u_ch3.u_table.u_ram.u_macro"
fails = "bench"

[[fault]]
name = "stuck_lane0"
build = "sh tests/faults/stuck_macro.sh u_buffer.u_lane0.u_macro"
fails = "bench"

[[fault]]
name = "stuck_lane1"
build = "sh tests/faults/stuck_macro.sh u_buffer.u_lane1.u_macro"
fails = "bench"

[[fault]]
name = "stuck_lane2"
build = "sh tests/faults/stuck_macro.sh u_buffer.u_lane2.u_macro"
fails = "bench"

[[fault]]
name = "stuck_lane3"
build = "sh tests/faults/stuck_macro.sh u_buffer.u_lane3.u_macro"
fails = "bench"
