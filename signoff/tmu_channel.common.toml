[files]
synth = "build/tmu_channel/synth.v"
def = "build/tmu_channel/final.def"
gds = "build/tmu_channel/final.gds"

# PORT BUDGETS
# Derived from the top's budgets in the budgets note. They are the same at
# either grade.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sample*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "vector*"
input_ns = [0.0, 4.05]

[[timing.port]]
name = "fail*"
output_ns = [0.0, 4.05]

[[timing.port]]
name = "ring_in*"
input_ns = [0.0, 23.775]

[[timing.port]]
name = "ring_out*"
output_ns = [0.0, 23.775]
load_ff = 40

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.75]
load_ff = 40

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 40

# The top keeps its 4.0 ns of the north strip at 6.0 ns, because its strip
# takes up to 3.9 ns.
[[timing.port]]
name = "bist_cmd*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rec_*"
output_ns = [0.0, 4.0]
load_ff = 40

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 4.0]
load_ff = 40

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/sram_1p_bist_model.sv", "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

# The partition is tested where it stands, in the top's bench, which holds
# the return buffer's SRAMs as well.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/sram_1p_bist_model.sv", "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func", "mbist"]
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asserted asynchronously and released through a two-flop reset synchronizer in their own domain; rst_n is also sampled by a two-flop synchronizer, which gives the registers in front of the SRAMs a reset taken at a clk edge"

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
from = ["chan_id", "test_mode", "mbist_mode"]
reason = "chan_id is tied at the top, and the tester sets test_mode and mbist_mode before a test starts and holds them for the whole of it"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and until then the RTL ties the scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between clk and ring_clk"

[[allow]]
what = "unread_input"
names = ["vector[14]", "vector[15]"]
reason = "bits 15:14 of the vector word are reserved and ignored, as the interface specification states"

# POWER
[power]
workload = "test=workload"

# DECKS
# The kit's M1.e, M1.f, Mn.e, Mn.f and TM2.bR miss two lines that are both
# wider than the rule's width, so these rules also run from a deck of the
# project's.
[decks]
own = ["signoff/rules/wide_space.drc"]
