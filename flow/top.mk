# Stages of the top, read after the Makefile with LEVEL=decorah_tmu. They keep
# its scheme: a stage reruns when the content of its inputs changes, and
# synthesis, global placement and placement are the Makefile's own.

ifeq ($(LEVEL),decorah_tmu)

TOP_FLOORPLAN_SCRIPTS = $(addprefix $(PROJECT)/flow/,top_floorplan.tcl top_macros.tcl top_pins.tcl \
                          top_pdn.tcl top_band.tcl post_floorplan.tcl scan.tcl tracks.tcl fastroute.tcl \
                          tapcell.tcl write_def.tcl)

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

# FLOORPLAN
# Outline from the partitions, partitions and SRAMs, pins under the partition
# pins, scan flops, row cuts, power grid and the band of port buffers.
$(eval $(call stage_inputs,floorplan,$(NETLIST) $(SDC_FILES) $(CONFIG) $(TOP_FLOORPLAN_SCRIPTS) $(PROJECT)/tools/tools.mk,$(STAMPS)/synth.done,$(PNR) -version; echo $(TOP_SRAM_ARRANGEMENT)))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	@mkdir -p $(RESULTS)
	@cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	@cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	@$(call timed,floorplan,$(ORFS) do-1_synth do-floorplan > $(LOGS)/floorplan.log 2>&1 || { tail -30 $(LOGS)/floorplan.log; exit 1; })
	@grep -A7 "^Outline from the partitions" $(ORFS_LOGS)/2_1_floorplan.log
	@grep -E "^(Macro|Channels)" $(ORFS_LOGS)/2_2_floorplan_macro.log
	@grep -E "^Pins:" $(ORFS_LOGS)/2_2_floorplan_macro.log
	@grep -E "^Band:" $(ORFS_LOGS)/2_4_floorplan_pdn.log
	@$(MAKE) --no-print-directory database STAGE=floorplan ODB=$(RESULTS)/2_floorplan.odb
	@$(MAKE) --no-print-directory picture STAGE=floorplan
	@touch $@

# PLACEMENT
# The Makefile's stage, with the hook that keeps repair buffers in the output
# stage's region among its inputs.
$(eval $(call stage_inputs,place,$(CONFIG) $(PLACE_SCRIPTS) $(PROJECT)/flow/top_output_stage.tcl,$(STAMPS)/globalplace.inputs $(STAMPS)/globalplace.done,$(PNR) -version))

endif
