# The top's settings, with the build under a folder of its own.
BUILD_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)/build/decorah_tmu_eco1
include $(dir $(lastword $(MAKEFILE_LIST)))../decorah_tmu/config.mk

# SYNTHESIS
# The patched copy of the RTL, the partitions' own left out as at the top.
RTL_SOURCES := $(filter-out %/tmu_channel.sv,$(RTL_SOURCES))

# ECO
# The released top's final database is the start. The changed registers'
# fan-in cones from the patched copy's netlist are copied into it, the new
# cells are placed with every other cell locked, and only the touched nets
# are routed again.
ECO_IN          = $(PROJECT_DIR)/build/decorah_tmu/final.odb
ECO_STAGE_FILES = $(ECO_IN) $(BUILD_DIR)/synth/decorah_tmu.v \
                  $(addprefix $(PROJECT_DIR)/build/decorah_tmu/,scan_chains.txt pin_order.txt)
ECO_AFTER       = $(STAMPS)/synth.inputs $(STAMPS)/synth.done
ECO_SCRIPT      = $(FLOW_DIR)/eco1.tcl
ECO_SCRIPTS     = $(addprefix $(FLOW_DIR)/,eco1.tcl eco_procs.tcl top_legalize.tcl top_output_stage.tcl route_layers.tcl)
export ECO_NETLIST   = $(BUILD_DIR)/synth/decorah_tmu.v
export ECO_REGISTERS = u_mbist.fail

# Clock and reset nets stay below the Liberty fanout limit, and fill cells
# come out within this distance of a new cell.
export ECO_MAX_FANOUT     = 8
export ECO_FILL_WINDOW_UM = 12
