# Read after the Makefile and the level's settings, which give LEVEL, PROJECT
# and PNR. The guard lets a second include pass.
ifndef SIM_MK_READ
SIM_MK_READ := 1

include $(PROJECT)/tools/sim.mk

.PHONY: scan-shift reset-x test-scan-shift test-reset-x bench-sweep test-sram-models clock-gating \
  test-clock-gating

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

# SRAM MODELS
# The models' own test, and the two-port model's collision rule on a bad
# input: the run must stop on the error at address 7 after a legal sequence
# that raised none.
SRAM_MODEL_WORK  = $(PROJECT)/build/sram_models
SRAM_MODEL_FILES = $(PROJECT)/tb/sram_fault_pkg.sv $(PROJECT)/tb/models/sram_1p_bist_model.sv $(wildcard $(PROJECT)/rtl/sram_*.sv) \
  $(wildcard $(PROJECT)/tb/models/RM_*.sv)

test-sram-models:
	@rm -rf $(SRAM_MODEL_WORK); mkdir -p $(SRAM_MODEL_WORK); status=0; \
	printf '%s\n' $(SRAM_MODEL_FILES) $(PROJECT)/tests/cases/sram_model_tb.sv > $(SRAM_MODEL_WORK)/models.f; \
	printf '%s\n' $(SRAM_MODEL_FILES) $(PROJECT)/tests/cases/collision_rule_tb.sv > $(SRAM_MODEL_WORK)/collision.f; \
	if $(SIM_RUN) --files $(SRAM_MODEL_WORK)/models.f --top sram_model_tb --log $(SRAM_MODEL_WORK)/models.log \
	     && grep -q " passed, 0 failed" $(SRAM_MODEL_WORK)/models.log; then \
	  echo "sram models: $$(grep -E ' passed, [0-9]+ failed' $(SRAM_MODEL_WORK)/models.log)"; \
	else echo "sram models: FAIL, see $(SRAM_MODEL_WORK)/models.log"; status=1; fi; \
	if $(SIM_RUN) --files $(SRAM_MODEL_WORK)/collision.f --top collision_rule_tb --log $(SRAM_MODEL_WORK)/collision.log; then \
	  echo "collision rule: the bad input passed"; status=1; \
	elif grep -q "legal sequence: 0 collisions" $(SRAM_MODEL_WORK)/collision.log \
	     && grep -q "access address 7 at one edge" $(SRAM_MODEL_WORK)/collision.log; then \
	  echo "collision rule: the bad input stopped the run at address 7"; \
	else echo "collision rule: FAIL, see $(SRAM_MODEL_WORK)/collision.log"; status=1; fi; \
	exit $$status

# RESET X
# The top's RTL from an unknown start, then the partition's netlist and the
# top's, each from its latest database. RESET_DESIGN=decorah_tmu_2p takes the
# derivative.
RESET_SEEDS  ?= 1 2 3
RESET_CLK_NS ?= 7.5
RESET_DESIGN ?= decorah_tmu

reset-x:
	@$(sim_environment) RESET_SEEDS="$(RESET_SEEDS)" RESET_CLK_NS=$(RESET_CLK_NS) RESET_DESIGN=$(RESET_DESIGN) \
	  RESET_WORK=$(PROJECT)/build/reset_x/$(RESET_DESIGN)_$(RESET_CLK_NS) $(PROJECT)/scripts/reset_x/reset_x.sh

test-reset-x:
	@$(sim_environment) $(PROJECT)/scripts/reset_x/test_reset_x.sh

# BENCH SWEEP
# The top's bench at 7.5 and 6.0 ns, each at six ring phases, with the reset
# releases moved as well (about six minutes).
bench-sweep:
	@PROJECT=$(PROJECT) SIM_RUN=$(SIM_RUN) $(SIM_ENVIRONMENT) KIT_VERILOG=$(KIT_VERILOG) \
	  $(PROJECT)/scripts/bench_sweep.sh

# CLOCK GATING
# The pipeline clock of every partition against the gating rule, checked by
# a checker bound into tmu_channel during four bench tests of each top (about
# 20 seconds for both). CLOCK_GATING_TOP picks one top.
CLOCK_GATING_TOP  ?= decorah_tmu decorah_tmu_2p
clock_gating_work  = $(PROJECT)/build/clock_gating
clock_gating_run   = PROJECT=$(PROJECT) SIM_RUN=$(SIM_RUN) $(SIM_ENVIRONMENT) KIT_VERILOG=$(KIT_VERILOG) \
  CLOCK_GATING_TOP="$(CLOCK_GATING_TOP)" $(PROJECT)/scripts/clock_gating.sh

clock-gating:
	@$(clock_gating_run)

# The same check on a copy of the partition with taken_5 held at 1 in the
# pipeline enable, so that the clock never stops. The check must fail with
# its own lines in every partition while the bench passes.
CLOCK_GATING_MUTANT ?= /assign pipeline_enable =/s/| taken_5 |/| 1'b1 |/
CLOCK_GATING_FAIL    = CLOCK GATING FAIL decorah_tmu_tb\.dut\.u_ch[0-3]\.u_(filter|encoder|grader)\.u_gate at clk edge [0-9]+ \([0-9.]+ ns\): expected enable 0 and clock stopped, seen enable 1 and clock running

test-clock-gating:
	@work=$(clock_gating_work)/mutant; rm -rf $$work; mkdir -p $$work; status=0; check_status=0; \
	sed "$(CLOCK_GATING_MUTANT)" $(PROJECT)/rtl/tmu_channel.sv > $$work/tmu_channel.sv; \
	if cmp -s $(PROJECT)/rtl/tmu_channel.sv $$work/tmu_channel.sv; then \
	  echo "clock gating mutant: FAIL, the edit changed nothing"; exit 1; fi; \
	CLOCK_GATING_WORK=$$work/check CLOCK_GATING_TESTS=latency CLOCK_GATING_RTL=$$work/tmu_channel.sv \
	  $(clock_gating_run) > $$work/check.txt || check_status=$$?; \
	for top in $(CLOCK_GATING_TOP); do \
	  log=$$work/check/runs/$${top}_latency.log; \
	  channels=$$(grep -oE "$(CLOCK_GATING_FAIL)" $$log 2> /dev/null | grep -oE "u_ch[0-3]" | sort -u | wc -l || true); \
	  summaries=$$(grep -cE "^CLOCK GATING decorah_tmu_tb\.dut\.u_ch[0-3]: [0-9]+ edges checked" $$log 2> /dev/null || true); \
	  if [ $$check_status -ne 0 ] && grep -q "^CLOCK GATING $$top: FAIL" $$work/check.txt && grep -qx "BENCH PASS" $$log \
	       && [ "$$channels" -eq 4 ] && [ "$$summaries" = 4 ]; then \
	    echo "clock gating mutant on $$top: the check failed in all 4 partitions, the bench passed"; \
	    echo "  $$(grep -m 1 -oE "$(CLOCK_GATING_FAIL)" $$log)"; \
	  else echo "clock gating mutant on $$top: FAIL, see $$work/check.txt and $$log"; status=1; fi; \
	done; \
	exit $$status

endif
