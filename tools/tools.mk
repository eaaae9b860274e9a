# Read by each level's settings, so the layout flow gets the same tools, and
# again by the Makefile. The guard lets the second include pass.
ifndef TOOLS_MK_READ
TOOLS_MK_READ := 1

# Synthesis, layout, simulation and equivalence tools
SYNTH      := /usr/local/bin/gatesyn
PNR        := /usr/local/bin/laypnr
SIMULATOR  := /usr/local/bin/poppy
EQUIV      := /usr/local/bin/eqcheck

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# The synthesis script reads its inputs from SYNTH_* in the environment.
SYNTH_SCRIPT := $(TOOLS_DIR)synth.tcl
SYNTH_CMD     = $(SYNTH) $(SYNTH_SCRIPT)

# The layout flow runs its steps with this executable in place of openroad.
export OPENROAD_EXE := $(PNR)
PNR_CMD       = $(PNR) -no_init -threads $(NUM_CORES) -exit

# The tree builder spends skew on timing unless -max_skew bounds it. CTS_ARGS
# replaces the flow's own tree options, so the leaf cluster size and the
# buffer list are repeated.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW) -buf_list {$(CTS_BUF_LIST)}

# Log lines that the stage summaries print: the last overflow and the tightest
# area of the global route, and the router's violation and antenna counts.
PNR_OVERFLOW_LINES   = GRT-9038|GRT-9010
PNR_CONGESTION_LINES = GRT-9011|GRT-0012
PNR_ROUTE_LINES      = DRT-0199 ANT-0002

# EQUIVALENCE AND SIMULATION
# The first read comes before the Makefile's own targets, so the default goal
# is put back after these targets.
TOOLS_DEFAULT_GOAL := $(.DEFAULT_GOAL)
include $(TOOLS_DIR)eqcheck.mk $(TOOLS_DIR)base_equiv.mk $(TOOLS_DIR)sim.mk
.DEFAULT_GOAL := $(TOOLS_DEFAULT_GOAL)

endif
