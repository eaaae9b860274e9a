# Read after the Makefile and the level's settings, which give LEVEL, BUILD
# and PNR_CMD. The guard lets the test runner name this file again.
ifndef CHECKS_MK_READ
CHECKS_MK_READ := 1

.PHONY: check-floorplan check-case test-checks

CHECK_STAGE         ?= placed
CHECK_DEF           ?= $(BUILD)/$(CHECK_STAGE).def
CHECK_FLOORPLAN_DEF ?= $(BUILD)/floorplan.def
CHECK_PIN_ORDER     ?= $(BUILD)/pin_order.txt
CHECK_PARTITION_DEF ?= $(PROJECT)/build/tmu_channel/$(CHECK_STAGE).def
CHECK_LEFS           = $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEF) $(ADDITIONAL_LEFS)
CHECK_LOG           ?= $(PROJECT)/build/checks/$(LEVEL)_floorplan.log

check_environment = CHECK_LEVEL=$(LEVEL) CHECK_STAGE=$(CHECK_STAGE) CHECK_DEF=$(CHECK_DEF) CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) \
  CHECK_PIN_ORDER=$(CHECK_PIN_ORDER) CHECK_PARTITION_DEF=$(CHECK_PARTITION_DEF) CHECK_LEFS="$(CHECK_LEFS)"

# FLOORPLAN CHECKS
# The script's own lines are shown; the log keeps the rest. A run that gives
# no verdict fails.
check-floorplan:
	@mkdir -p $(dir $(CHECK_LOG))
	@status=0; $(check_environment) $(PNR_CMD) $(PROJECT)/scripts/check_floorplan.tcl > $(CHECK_LOG) 2>&1 || status=$$?; \
	  grep -E "^(Floorplan checks|PASS |FAIL |--   |       |FLOORPLAN CHECKS)" $(CHECK_LOG) || true; \
	  if [ $$status -ne 0 ] || ! grep -qx "FLOORPLAN CHECKS $(LEVEL): PASS" $(CHECK_LOG); then \
	    grep -q "^FLOORPLAN CHECKS" $(CHECK_LOG) || { tail -5 $(CHECK_LOG); echo "Floorplan checks of $(LEVEL) gave no verdict"; }; \
	    exit 1; fi

# TESTS OF THE CHECKS
# check-case writes one bad input, CASE_OUT, from a good one, CASE_IN, and
# with CASE_PIN_ORDER a pin order file that follows the moved pins.
check-case:
	@mkdir -p $(dir $(CASE_OUT))
	@CASE=$(CASE) CASE_IN=$(CASE_IN) CASE_OUT=$(CASE_OUT) CASE_CHAINS=$(CASE_CHAINS) \
	  CASE_PIN_ORDER=$(CASE_PIN_ORDER) CASE_MACRO=$(CASE_MACRO) CHECK_LEFS="$(CHECK_LEFS)" \
	  $(PNR_CMD) $(PROJECT)/tests/cases/make_case.tcl > $(CASE_OUT).log 2>&1 || { tail -5 $(CASE_OUT).log; exit 1; }
	@test -s $(CASE_OUT) || { echo "No $(CASE_OUT) was written"; exit 1; }

test-checks:
	@CHECK_MAKE="$(MAKE) --no-print-directory -f $(PROJECT)/Makefile -f $(PROJECT)/scripts/checks.mk" \
	  NUM_CORES=$(NUM_CORES) $(PROJECT)/scripts/test_checks.sh

endif
