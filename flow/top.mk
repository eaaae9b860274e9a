# Targets of the tops alone, read after the Makefile with LEVEL=decorah_tmu
# or decorah_tmu_2p. Their stages are the Makefile's, with the scripts that
# each config.mk names.

ifneq ($(filter decorah_tmu decorah_tmu_2p,$(LEVEL)),)

# PARTITION VIEWS
# The partitions are hard macros at the top, so synthesis needs their
# abstract and timing views first.
.PHONY: partition-views
partition-views:
	@test -n "$(PARTITION_VIEWS)" || { echo "No tmu_channel views in $(PARTITION_VIEW_DIRS)"; exit 1; }
	@for view in $(PARTITION_LEF) $(call PARTITION_LIB,slow) $(call PARTITION_LIB,fast) $(call PARTITION_LIB,typ); do \
	  test -f $$view || { echo "Missing partition view $$view"; exit 1; }; done
	@echo "partition views: $(PARTITION_VIEWS)"

$(STAMPS)/synth.inputs: partition-views

# PARTITION GDS
# The copy of the partition's GDS that the top's merge reads.
$(MERGE_PARTITION_GDS): $(PARTITION_GDS) $(PROJECT)/flow/top_partition_gds.py
	@mkdir -p $(dir $@)
	@PARTITION_GDS_IN=$(PARTITION_GDS) PARTITION_GDS_OUT=$@ KIT_GDS="$(KIT_GDS)" \
	  $(PYTHON_EXE) $(PROJECT)/flow/top_partition_gds.py

$(STAMPS)/gds.done: $(MERGE_PARTITION_GDS)

# CLOCK ARRIVALS
# The top's registers against the partitions' (pin arrival plus the view's
# insertion delay) and the SRAM clock pins, at each corner in a session of
# its own, for a stage's database.
.PHONY: clock-report
clock-report:
	@mkdir -p $(BUILD)/reports
	@for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(SLOW_LIB_FILES)";; typ) libs="$(TYP_LIB_FILES)";; fast) libs="$(FAST_LIB_FILES)";; esac; \
	  REPORT_CORNER=$$corner REPORT_LIBS="$$libs" REPORT_ODB=$(BUILD)/$(STAGE).odb REPORT_SDC=$(SDC_FILE) \
	    REPORT_PARASITICS=$(PARASITICS) REPORT_SPEF=$(SPEF) \
	    $(PNR_CMD) $(PROJECT)/flow/top_clocks.tcl > $(BUILD)/reports/$(STAGE)_clocks_$$corner.rpt 2>&1 \
	    || { tail -20 $(BUILD)/reports/$(STAGE)_clocks_$$corner.rpt; exit 1; }; \
	  grep "^CLOCKS" $(BUILD)/reports/$(STAGE)_clocks_$$corner.rpt; \
	done

endif
