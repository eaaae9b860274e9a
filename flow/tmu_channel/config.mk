PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR := $(PROJECT_DIR)/flow
BUILD_DIR   ?= $(PROJECT_DIR)/build/tmu_channel

include $(PROJECT_DIR)/tools/tools.mk

export DESIGN_NAME     = tmu_channel
export DESIGN_NICKNAME = tmu_channel
export PLATFORM        = ihp-sg13g2
export WORK_HOME       = $(BUILD_DIR)/orfs

# SYNTHESIS
# The netlist and its constraints come from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/tmu_channel.v
export SDC_FILE           ?= $(PROJECT_DIR)/constraints/tmu_channel_flow.sdc

# The platform's barred cells, but for the clock gate that the RTL places by
# hand behind its wrapper.
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# MACROS
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS     = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
export LIB_FILES      = $(TYP_LIB_FILES)

# FLOORPLAN
# The outline is derived from the synthesized area in floorplan.tcl.
export CORE_UTILIZATION_TARGET = 52
# The outline of the 133 MHz part, frozen for both grades: the die is 906.24
# x 1,254.96 um with the margins below.
export CORE_OUTLINE_UM         = 886.08 1232.28
export CORE_ASPECT_WIDTH       = 0.72
export CORE_MARGIN_UM          = 10
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl

# Synthesis buffers are removed at the floorplan; placement buffers anew.
export REMOVE_ABC_BUFFERS = 1

# Band between the two histogram banks, halos around every SRAM, and the
# narrowest row piece that may stay beside a macro.
export MACRO_BANK_BAND_UM  = 120
export MACRO_PLACE_HALO    = 30 20
export MACRO_ROWS_HALO_X   = $(word 1,$(MACRO_PLACE_HALO))
export MACRO_ROWS_HALO_Y   = $(word 2,$(MACRO_PLACE_HALO))
export MACRO_ROW_MIN_UM    = 14
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl

# Pins follow the macros: the north ports use the column east of them.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl

export PIN_ORDER_FILE = $(BUILD_DIR)/pin_order.txt

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn_channel.tcl

# PLACEMENT
export PLACE_DENSITY                 = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_chains.tcl
export SCAN_CHAIN_COUNT              = 6
export SCAN_LOCKUP_CELL              = sg13g2_dllrq_1
export SCAN_CHAIN_FILE               = $(BUILD_DIR)/scan_chains.txt

# SRAM read data registers are set at their pins ahead of the timing-driven
# placement, in the first free place of the nearest rows.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sram_capture.tcl
export SRAM_CAPTURE_ROWS    = 4

# The band between the two histogram macros is opened to the placer after
# the grid (hist_band.tcl), so that the banks' increment logic can stand
# beside their pins.
export POST_PDN_TCL         = $(FLOW_DIR)/hist_band.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# CLOCK TREE
# Port budgets follow the tree, so timing repair runs in POST_CTS_TCL once the
# tree is built and the SDC is read again. Leaves are held to the Liberty
# fanout limit of 8. A root buffer distance is left out: at 100 um the tree
# came out 25 levels deep with 1,176 buffers, without it 9 levels with 547.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE       = 8
export CTS_MAX_SKEW           = 0.15

# Buffers alone, so that each clock port meets a buffer and every branch
# carries the clock the right way up.
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export HOLD_SLACK_MARGIN      = 0.1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC               = $(SDC_FILE)

# SRAM clock pins hang on the register tree this much ahead of the registers,
# by macro class, each behind a buffer of its own just outside the macro's
# halo. The windows come from the specification's SRAM clock offsets, and the
# post-CTS step stops when a macro lies outside its window less 0.05 ns.
export SRAM_CLOCK_EARLY_NS  = RM_IHPSG13_2P_256x32_c2_bm_bist=0.45 RM_IHPSG13_1P_256x48_c2_bm_bist=0.55
export SRAM_CLOCK_WINDOW_NS = RM_IHPSG13_2P_256x32_c2_bm_bist=0.19:1.38 RM_IHPSG13_1P_256x48_c2_bm_bist=0.24:3.5
export SRAM_CLOCK_BUFFER   = sg13g2_buf_4
export SRAM_CLOCK_HALO_UM  = $(MACRO_ROWS_HALO_Y)

# A port that repair leaves without its buffer gets this one.
export PORT_BUFFER_CELL = sg13g2_buf_2

# REPORTS
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
# Metal1 is kept this far from every SRAM outline.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export SRAM_METAL1_BAND_UM  = 0.5

# FILL
# Plain fill cells alone: the kit's decap cells break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ECO
# Setup is aimed past zero on the routed wires, since sign-off extracts the
# slow corner with its maximum resistance and capacitance. At 6.0 ns a ring
# register read through two weak decode drivers came out 0.20 ns lower in
# sign-off than in the flow (+0.169 against -0.034 ns), so the aim is 0.25 ns.
# Ends that hold repair leaves behind get a delay cell each.
export SETUP_SLACK_MARGIN  = 0.25
export ECO_HOLD_DELAY_CELL = sg13g2_dlygate4sd3_1

# Slew and load are repaired with a fifth in hand: sign-off reads the slow
# corner's wires with 12% more capacitance than the flow's rules, and a
# 650 um net met the slew limit here and missed it there by 9%.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# An SRAM input driven from further than this, or read slower than this at
# the slow corner, gets a buffer beside its pin in the ECO: sign-off read such
# a net 45% slower than the flow.
export SRAM_INPUT_REACH_UM = 250
export SRAM_INPUT_SLEW_NS  = 0.35
export SRAM_INPUT_BUFFER   = sg13g2_buf_4
