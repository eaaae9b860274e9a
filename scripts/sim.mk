# Read after the Makefile and the level's settings, which give LEVEL, PROJECT
# and PNR. The guard lets a second include pass.
ifndef SIM_MK_READ
SIM_MK_READ := 1

include $(PROJECT)/tools/sim.mk

.PHONY: scan-shift reset-x test-scan-shift test-reset-x bench-sweep

SIM_THREADS ?= 4
SIM_SEED    ?= 1
KIT_VERILOG  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

sim_environment = PROJECT=$(PROJECT) SIM_RUN=$(SIM_RUN) $(SIM_ENVIRONMENT) SIM_THREADS=$(SIM_THREADS) \
  SIM_SEED=$(SIM_SEED) KIT_VERILOG=$(KIT_VERILOG) NETLIST_WRITER="$(PNR) -no_init -threads $(SIM_THREADS) -exit"

# SCAN SHIFT
# Every chain of the level's latest stitched netlist, placed or later. At the
# top and its ECO the partitions' chains are shifted from the top's ports as
# well. SCAN_STAGE picks a stage by name.
scan-shift:
	@$(sim_environment) LEVEL=$(LEVEL) SCAN_DESIGN=$(DESIGN_NAME) SCAN_STAGE=$(SCAN_STAGE) \
	  $(PROJECT)/scripts/scan_shift/scan_shift.sh

test-scan-shift:
	@$(sim_environment) $(PROJECT)/scripts/scan_shift/test_scan_shift.sh

# RESET X
# The top's RTL from an unknown start, then the partition's netlist and, once
# it has a database, the top's.
RESET_SEEDS  ?= 1 2 3
RESET_CLK_NS ?= 7.5

reset-x:
	@$(sim_environment) RESET_SEEDS="$(RESET_SEEDS)" RESET_CLK_NS=$(RESET_CLK_NS) \
	  RESET_WORK=$(PROJECT)/build/reset_x/runs_$(RESET_CLK_NS) $(PROJECT)/scripts/reset_x/reset_x.sh

test-reset-x:
	@$(sim_environment) $(PROJECT)/scripts/reset_x/test_reset_x.sh

# BENCH SWEEP
# The top's bench at 7.5 and 6.0 ns, each at six ring phases, with the reset
# releases moved as well (about six minutes).
bench-sweep:
	@PROJECT=$(PROJECT) SIM_RUN=$(SIM_RUN) $(SIM_ENVIRONMENT) KIT_VERILOG=$(KIT_VERILOG) \
	  $(PROJECT)/scripts/bench_sweep.sh

endif
