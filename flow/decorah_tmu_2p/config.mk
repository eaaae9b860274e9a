PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR   ?= $(PROJECT_DIR)/build/decorah_tmu_2p

# The base top's settings hold unless changed below.
BASE_CONFIG := $(PROJECT_DIR)/flow/decorah_tmu/config.mk
include $(BASE_CONFIG)

export DESIGN_NAME     = decorah_tmu_2p
export DESIGN_NICKNAME = decorah_tmu_2p

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/decorah_tmu_2p.v

# MACROS
# Four two-port SRAMs, one for each 32-bit lane of the return buffer.
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# FLOORPLAN
# The SRAMs lie on their sides, two on each side of a centre column. The
# inner ones face the column and the outer ones a channel against the inner
# one's back, each with its capture registers in the rows beyond its
# keep-out. The column and the channels are the narrowest that hold the
# registers of both sides, so the spine is four macros' short sides, the
# column, two channels and the keep-outs at its edges (827.88 um). Upright
# stacked pairs in a spine of that width overflowed global routing in the
# lanes beside them (run dp01).
export TOP_SRAM_ARRANGEMENT   = turned
export TOP_SPINE_MIN_UM       = 827.88
export TOP_COLUMN_UM          = 120
export TOP_SRAM_CHANNEL_UM    = 60
export TOP_SRAM_PLACEMENT_TCL = $(FLOW_DIR)/top_sram_2p.tcl

# The entry select joins the output stage's region below the SRAMs.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/top_output_select.tcl

FLOORPLAN_SCRIPTS += $(BASE_CONFIG) $(FLOW_DIR)/top_sram_2p.tcl $(FLOW_DIR)/top_output_select.tcl
FLOORPLAN_SETTINGS = $(TOP_SRAM_ARRANGEMENT) $(TOP_SPINE_MIN_UM) $(TOP_COLUMN_UM) $(TOP_SRAM_CHANNEL_UM)

# CLOCK TREE
# The two-port class at the top. Read data sets the floor: the macro's 5.315
# ns access with 5% OCV, 0.322 ns of setup and 0.225 ns of uncertainty ask
# 0.128 ns, and the capture registers' own early clock about 0.15 ns more.
# B_MEN's setup from the buffer's read control sets the ceiling.
export SRAM_CLOCK_EARLY_NS  = RM_IHPSG13_2P_256x32_c2_bm_bist=0.6
export SRAM_CLOCK_WINDOW_NS = RM_IHPSG13_2P_256x32_c2_bm_bist=0.28:1.82
