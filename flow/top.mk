# Targets of the top alone, read after the Makefile with LEVEL=decorah_tmu.
# Its stages are the Makefile's, with the scripts that its config.mk names.

ifeq ($(LEVEL),decorah_tmu)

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

endif
