PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR := $(PROJECT_DIR)/flow
BUILD_DIR   ?= $(PROJECT_DIR)/build/decorah_tmu

include $(PROJECT_DIR)/tools/tools.mk

export DESIGN_NAME     = decorah_tmu
export DESIGN_NICKNAME = decorah_tmu
export PLATFORM        = ihp-sg13g2
export WORK_HOME       = $(BUILD_DIR)/orfs

# SYNTHESIS
# The partitions are hard macros here, so their own RTL stays out and their
# Liberty view stands in for it.
RTL_SOURCES := $(filter-out rtl/tmu_channel.sv,$(RTL_SOURCES))
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/decorah_tmu.v
export SYNTH_DONT_USE      = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# PARTITION VIEWS
# The hardened partition's abstract and timing views, where sign-off or the
# partition's own flow leaves them. PARTITION_VIEWS on the command line points
# at any other folder that holds them.
PARTITION_VIEW_DIRS = $(PROJECT_DIR)/build/tmu_channel \
                      $(PROJECT_DIR)/build/tmu_channel/views
PARTITION_VIEWS ?= $(patsubst %/tmu_channel.lef,%,$(firstword $(wildcard $(addsuffix /tmu_channel.lef,$(PARTITION_VIEW_DIRS)))))
PARTITION_LEF    = $(PARTITION_VIEWS)/tmu_channel.lef
PARTITION_LIB    = $(PARTITION_VIEWS)/tmu_channel_$(1).lib
PARTITION_GDS    = $(PROJECT_DIR)/build/tmu_channel/final.gds

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM     = RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_LEF)
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds $(MERGE_PARTITION_GDS)

# The merge reads a copy of the partition's GDS whose cells that the kit's
# files also hold are left empty (flow/top_partition_gds.py).
MERGE_PARTITION_GDS = $(BUILD_DIR)/merge/tmu_channel.gds
KIT_GDS             = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(call PARTITION_LIB,typ)

# CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(call PARTITION_LIB,slow)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(call PARTITION_LIB,fast)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
export LIB_FILES      = $(TYP_LIB_FILES)

# FLOORPLAN
# The outline follows from the partitions: four in a row along the south edge
# with a channel between each pair and the spine in the middle, the band of
# port buffers under them and the strip above, in a 3:1 rectangle.
export TOP_CORE_MARGIN_UM = 10
export TOP_CHANNEL_UM     = 40
export TOP_BAND_ROWS      = 4
export TOP_STRIP_UM       = 130
export TOP_MACRO_GAP_UM   = 3.36
export TOP_ASPECT         = 3
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1

# The buffer SRAMs lie on their side in the spine, pin edges facing the centre
# column (turned); the fallback stands them upright and stacked, which needs
# the wider spine.
export TOP_SRAM_ARRANGEMENT ?= turned
export TOP_SPINE_MIN_UM     = $(if $(filter upright,$(TOP_SRAM_ARRANGEMENT)),850,480)
export TOP_COLUMN_UM        = 200
export TOP_OUTPUT_STAGE_UM  = 200
export TOP_SRAM_HALO_UM     = 20
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/top_macros.tcl

# Every macro is fixed by the script, so the macro placer only places cells
# roughly. Halos of its own would soft-block the whole strip and the band.
export MACRO_PLACE_HALO     = 0 0

# Rows come out beside the partitions, which empties the channels, and
# beside the SRAMs. Above and below a macro only rows closer than
# TOP_MACRO_GAP_UM come out, so the band rows under the partitions stay. That
# gap lets a TopMetal1 strap reach the nearest rail and keep its spacing to a
# partition's TopMetal1. The SRAMs' ends get placement blockages instead.
export MACRO_ROWS_HALO_X = 20
export MACRO_ROWS_HALO_Y = 3.2
export MACRO_ROW_MIN_UM  = 14
export TAPCELL_TCL       = $(FLOW_DIR)/tapcell.tcl

# Pins follow the partitions: each south channel port lies under its
# partition pin.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/top_pins.tcl
export TOP_RETURN_PIN_PITCH_UM = 1.92
export TOP_NORTH_PIN_PITCH_UM  = 4.8
export PIN_ORDER_FILE = $(BUILD_DIR)/pin_order.txt

# POWER GRID
export PDN_TCL          = $(FLOW_DIR)/top_pdn.tcl
export POST_PDN_TCL     = $(FLOW_DIR)/top_band.tcl
export TOP_BAND_BUFFER  = sg13g2_buf_2
export TOP_BAND_DIODE   = sg13g2_antennanp

# Hooks of the floorplan stage, the arrangement as a setting of its own
# because it may come from the command line, and the log lines it prints.
FLOORPLAN_SCRIPTS  = $(addprefix $(FLOW_DIR)/,top_floorplan.tcl top_macros.tcl top_pins.tcl \
                       top_pdn.tcl top_band.tcl post_floorplan.tcl scan.tcl tracks.tcl fastroute.tcl \
                       tapcell.tcl write_def.tcl)
FLOORPLAN_SETTINGS = $(TOP_SRAM_ARRANGEMENT)
FLOORPLAN_REPORT   = grep -A7 "^Outline from the partitions" $(ORFS_LOGS)/2_1_floorplan.log; \
                     grep -E "^(Macro|Channels|Pins:)" $(ORFS_LOGS)/2_2_floorplan_macro.log; \
                     grep -E "^Band:" $(ORFS_LOGS)/2_4_floorplan_pdn.log

# PLACEMENT
export PLACE_DENSITY                 = 0.55
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/region_join.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_chains.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/top_sram_capture.tcl
export SCAN_CHAIN_COUNT              = 6
export SCAN_LOCKUP_CELL              = sg13g2_dllrq_1
export SCAN_CHAIN_FILE               = $(BUILD_DIR)/scan_chains.txt
GLOBALPLACE_SCRIPTS = $(addprefix $(FLOW_DIR)/,scan.tcl scan_chains.tcl top_sram_capture.tcl write_def.tcl)
PLACE_SCRIPTS = $(addprefix $(FLOW_DIR)/,report_place.tcl write_def.tcl picture.tcl region_join.tcl)

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# CLOCK TREE
# Both clocks run from the north edge's centre over trunks of their own along
# the strip to the partitions' pins, and the tree is built only below the
# register branch of each (top_pre_cts.tcl). The branch then gets delay cells
# until the top's registers meet the partitions' mean arrival, the SRAMs hang
# on the register side early by their class's offset, and port budgets are read again
# before timing repair (top_post_cts.tcl). Leaves are held to the Liberty
# fanout limit of 8.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE       = 8
export CTS_MAX_SKEW           = 0.15
export CTS_BUF_LIST           = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export HOLD_SLACK_MARGIN      = 0.1
# Sign-off's maximum RC put ret_data[123] 0.016 ns below the flow's figure at
# 6.0 ns, so repair aims 0.05 ns past zero.
export SETUP_SLACK_MARGIN     = 0.05
export PRE_CTS_TCL            = $(FLOW_DIR)/top_pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/top_post_cts.tcl
export FLOW_SDC               = $(SDC_FILE)

export TOP_TRUNK_BUFFER       = sg13g2_buf_8
export TOP_TRUNK_STEP_UM      = 250
export TOP_TRUNK_DELAY_CELL   = sg13g2_buf_2
export TOP_TRUNK_DELAY_LIMIT  = 40
export TOP_PARTITION_SLOW_LIB = $(call PARTITION_LIB,slow)

export SRAM_CLOCK_EARLY_NS  = RM_IHPSG13_1P_256x64_c2_bm_bist=0.8
export SRAM_CLOCK_WINDOW_NS = RM_IHPSG13_1P_256x64_c2_bm_bist=0.16:1.51
export SRAM_CLOCK_BUFFER   = sg13g2_buf_4
export SRAM_CLOCK_HALO_UM  = $(TOP_SRAM_HALO_UM)
export PORT_BUFFER_CELL    = sg13g2_buf_2

CTS_SCRIPTS = $(addprefix $(FLOW_DIR)/,top_pre_cts.tcl top_post_cts.tcl post_cts_procs.tcl top_clock_procs.tcl \
                region_legalize.tcl region_join.tcl port_buffers.tcl write_def.tcl) $(PROJECT_DIR)/tools/tools.mk
CTS_REPORT  = grep -E "^(Clock trunk|SRAM clocks: .* from )" $(ORFS_LOGS)/4_1_cts.log

# REPORTS
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
# Metal1 is kept this far from the buffer SRAMs, and every net across a
# partition's edge gets a diode beside its pins unless one stands this near.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/top_pre_global_route.tcl
export SRAM_METAL1_BAND_UM     = 0.5
export TOP_EDGE_DIODE_REACH_UM = 20

GRT_SCRIPTS = $(addprefix $(FLOW_DIR)/,top_pre_global_route.tcl region_legalize.tcl region_join.tcl \
                route_layers.tcl report_stage.tcl)

# DETAILED ROUTE
# The router keeps its access vias inside the pins on Metal1 and Metal2. The
# turned SRAMs' pins lie across Metal2's direction, 0.51 um apart, and
# without this the exits of one A_BM and A_DOUT pair kept a Metal2 spacing
# marker at every seed. Global routing's pin access keeps the stock rule,
# which some NAND4 pins need.
export TOP_ROUTE_PIN_ARGS  = -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal2
export DETAILED_ROUTE_ARGS = $(TOP_ROUTE_PIN_ARGS) -verbose 1 -drc_report_iter_step 5

# FILL
# Plain fill cells alone: the kit's decap cells break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ECO
# The top's own round on the routed database: clock balance on the extracted
# wires, slew, setup and hold repair, new cells legalized inside the output
# stage's region, and the changed nets routed again. Ends that hold repair
# leaves behind get a delay cell each.
ECO_SCRIPT  = $(FLOW_DIR)/top_eco.tcl
ECO_SCRIPTS = $(addprefix $(FLOW_DIR)/,top_eco.tcl eco_procs.tcl region_legalize.tcl region_join.tcl \
                top_clock_procs.tcl port_buffers.tcl route_layers.tcl)
export ECO_HOLD_DELAY_CELL = sg13g2_dlygate4sd3_1

# Slew and load are repaired with a fifth in hand, as in the partition:
# sign-off reads the slow corner's wires with more capacitance than the
# flow's rules, and the top's strip nets are long.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# VIEWS AND PICTURES
# Views of the top as a block, one corner a session. Pictures are drawn by
# the layout viewer without a display, with the supply nets hidden.
VIEWS_SCRIPT      = $(FLOW_DIR)/top_views.tcl
PICTURE_SCRIPT    = $(FLOW_DIR)/top_picture.tcl
PICTURE_FLAGS     = -gui
DOC_PICTURE_WIDTH = 1280
