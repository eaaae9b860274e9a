# PORT DRIVERS, LOADS AND BOUNDS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The specification's budgets hold in func and mbist, and shift keeps the
# same figures at 40 ns.
[[timing.port]]
name = "ch*_sample*"
modes = ["shift"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = "ch*_vector*"
modes = ["shift"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "ret_ready"
modes = ["shift"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "ch*_fail*"
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "ret_data*"
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ret_valid"
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# Ports that the specification gives no figure, from the budgets note.
[[timing.port]]
name = "mbist_done"
output_ns = [0.0, 3.75]

[[timing.port]]
name = "mbist_fail"
output_ns = [0.0, 3.75]

[[timing.port]]
name = "*scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.875]

[[timing.port]]
name = "*scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "*scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 1.875]

[[timing.port]]
name = "*scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/sram_1p_bist_model.sv", "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/sram_1p_bist_model.sv", "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# PARTITIONS
[[macro]]
name = "tmu_channel"
lef = "$channel_views/tmu_channel.lef"
gds = "build/tmu_channel/final.gds"
report = "$channel_report"
lib = { slow = "$channel_views/tmu_channel_slow.lib", typical = "$channel_views/tmu_channel_typ.lib", fast = "$channel_views/tmu_channel_fast.lib" }

# CROSSINGS
# Both raw resets also go straight to the partitions' pins.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_ch*.rst_n", "u_ch*.ring_rst_n"]
reason = "each partition takes both raw resets at its pins and releases them through reset synchronizers of its own in each domain, which the partition's own crossings check judges"

[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asserted asynchronously and released through a two-flop reset synchronizer in their own domain"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "in shift test_mode holds the synchronized resets released, and the synchronizers' own flops are links of the scan chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "the ring node's request, into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge", "u_ring.core_busy"]
reason = "the ring node's acknowledge and the core's busy state, into the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "the core's synchronized reset, sampled in the ring domain as the core's ready state"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_address", "u_ring.access_write", "u_ring.access_write_data"]
reason = "held by the ring side from a ring cycle before the request rises until the acknowledge is seen, and taken by the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_read_data", "u_ring.core_error"]
reason = "held by the core side while the acknowledge is high, and loaded by the ring side on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["test_mode", "mbist_mode"]
reason = "set by the tester before a test starts and held for the whole of it"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "ch*_scan_in*", "ch*_scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and until then the RTL ties the partitions' scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between clk and ring_clk"

# DECKS
# The kit's M1.e, M1.f, Mn.e, Mn.f and TM2.bR miss two lines that are both
# wider than the rule's width, so these rules also run from a deck of the
# project's.
[decks]
own = ["signoff/rules/wide_space.drc"]

# POWER
[power]
workload = "test=workload"
