LEVEL     ?= tmu_channel
NUM_CORES ?= 8
export NUM_CORES

PROJECT := $(abspath .)
BUILD   := $(PROJECT)/build/$(LEVEL)
STAMPS  := $(BUILD)/stamps
LOGS    := $(BUILD)/logs
CONFIG  := $(PROJECT)/flow/$(LEVEL)/config.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: synth floorplan globalplace place cts grt route eco final gds views ci-flow picture doc-picture report clean FORCE

# SOURCES
# The design description lists the RTL in "files" and the flow's constraints
# in "flow"/"sdc". Without it, every file under rtl/ is read.
DESIGN_JSON := designs/$(LEVEL).json
json_field   = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); [d := d[key] for key in sys.argv[2:]]; print(" ".join(d))' $(DESIGN_JSON) $(1))
RTL_SOURCES ?= $(if $(wildcard $(DESIGN_JSON)),$(call json_field,files),$(wildcard rtl/*.sv))
SDC         ?= $(firstword $(if $(wildcard $(DESIGN_JSON)),$(call json_field,flow sdc)) constraints/$(LEVEL).sdc)
export SDC_FILE := $(abspath $(SDC))

# The constraints read sign-off's clock-arrival helper and each other.
SDC_FILES      = $(SDC_FILE) $(wildcard $(PROJECT)/constraints/$(LEVEL)*.sdc)
SDC_HELPER_DIR = /opt/signoff

export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(CONFIG)

ORFS         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG)
RESULTS      = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_LOGS    = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
NETLIST      = $(BUILD)/synth/$(DESIGN_NAME).v
PLATFORM_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
PLATFORM_CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules

# STAGE SCRIPTS
# Each level's config.mk may name its own hooks for a stage, and the lines of
# the floorplan logs that the stage prints; these are the partition's.
FLOORPLAN_SCRIPTS   ?= $(addprefix $(PROJECT)/flow/,floorplan.tcl post_floorplan.tcl scan.tcl tracks.tcl \
                         fastroute.tcl macros.tcl pins.tcl tapcell.tcl pdn_channel.tcl hist_band.tcl write_def.tcl)
GLOBALPLACE_SCRIPTS ?= $(addprefix $(PROJECT)/flow/,scan.tcl scan_chains.tcl sram_capture.tcl write_def.tcl)
PLACE_SCRIPTS       ?= $(addprefix $(PROJECT)/flow/,report_place.tcl write_def.tcl picture.tcl)
CTS_SCRIPTS         ?= $(addprefix $(PROJECT)/flow/,pre_cts.tcl post_cts.tcl post_cts_procs.tcl port_buffers.tcl) \
                       $(PROJECT)/tools/tools.mk $(PROJECT)/flow/write_def.tcl
GRT_SCRIPTS         ?= $(addprefix $(PROJECT)/flow/,pre_global_route.tcl route_layers.tcl report_stage.tcl)
ROUTE_SCRIPTS       ?=
ECO_SCRIPT          ?= $(PROJECT)/flow/eco.tcl
ECO_SCRIPTS         ?= $(addprefix $(PROJECT)/flow/,eco.tcl eco_procs.tcl port_buffers.tcl route_layers.tcl)
FLOORPLAN_REPORT    ?= grep -A6 "^Outline from the synthesized netlist" $(ORFS_LOGS)/2_1_floorplan.log
CTS_REPORT          ?= grep -E "Created .* clock buffers|^SRAM clocks: .* from " $(ORFS_LOGS)/4_1_cts.log
VIEWS_SCRIPT        ?= $(PROJECT)/flow/views.tcl
PICTURE_SCRIPT      ?= $(PROJECT)/flow/picture.tcl
PICTURE_FLAGS       ?=
DOC_PICTURE_WIDTH   ?= 640

# Runs a recipe line and adds its wall time to the stage table.
timed = start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/runtime.txt

# A stage's inputs file changes only when the content of its inputs changes,
# so make redoes a stage for new content, never for a new date alone.
define stage_inputs
$(STAMPS)/$(1).inputs: $(3) FORCE
	@mkdir -p $(STAMPS) $(LOGS)
	@{ sha256sum $(2) $(3); $(4); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# SYNTHESIS
export SYNTH_TOP         = $(DESIGN_NAME)
export SYNTH_OUT_DIR     = $(BUILD)/synth
export SYNTH_SOURCES     = $(RTL_SOURCES)
export SYNTH_INCLUDE_DIR = $(PROJECT)/rtl
export SYNTH_SDC         = $(SDC_FILE)
export SYNTH_SDC_DIR     = $(SDC_HELPER_DIR)
export SYNTH_STDCELL_LIB = $(firstword $(SLOW_LIB_FILES))
export SYNTH_MACRO_LIBS  = $(wordlist 2,$(words $(SLOW_LIB_FILES)),$(SLOW_LIB_FILES))
export SYNTH_TECH_LEF    = $(PLATFORM_TECH_LEF)
export SYNTH_STDCELL_LEF = $(PLATFORM_CELL_LEF)
export SYNTH_MACRO_LEFS  = $(ADDITIONAL_LEFS)
export SYNTH_THREADS     = $(NUM_CORES)

$(eval $(call stage_inputs,synth,$(SDC_FILES) $(SDC_HELPER_DIR)/sdc.tcl $(SYNTH_SCRIPT) $(PROJECT)/tools/tools.mk $(SLOW_LIB_FILES) $(ADDITIONAL_LEFS),$(RTL_SOURCES),$(SYNTH) --version; echo $(SYNTH_DONT_USE)))

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	@for f in $(RTL_SOURCES); do test -f $$f || { echo "RTL source $$f is missing"; exit 1; }; done
	@test -f $(SDC_FILE) || { echo "No constraints: $(SDC_FILE) is missing"; exit 1; }
	@mkdir -p $(SYNTH_OUT_DIR)
	@$(call timed,synth,$(SYNTH_CMD) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; })
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(SYNTH_OUT_DIR)/results.rpt
	@cp $(NETLIST) $(BUILD)/synth.v
	@touch $@

synth: $(STAMPS)/synth.done

# FLOORPLAN
# Outline, macros, pins, scan flops, row cuts and power grid.
$(eval $(call stage_inputs,floorplan,$(NETLIST) $(SDC_FILES) $(CONFIG) $(FLOORPLAN_SCRIPTS) $(PROJECT)/tools/tools.mk,$(STAMPS)/synth.done,$(PNR) -version$(if $(FLOORPLAN_SETTINGS),; echo $(FLOORPLAN_SETTINGS))))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	@mkdir -p $(RESULTS)
	@cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	@cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	@$(call timed,floorplan,$(ORFS) do-1_synth do-floorplan > $(LOGS)/floorplan.log 2>&1 || { tail -30 $(LOGS)/floorplan.log; exit 1; })
	@$(FLOORPLAN_REPORT)
	@$(MAKE) --no-print-directory database STAGE=floorplan ODB=$(RESULTS)/2_floorplan.odb
	@touch $@

floorplan: $(STAMPS)/floorplan.done

# GLOBAL PLACEMENT
# A first placement for the scan chains, then the flow's own timing-driven one.
$(eval $(call stage_inputs,globalplace,$(CONFIG) $(GLOBALPLACE_SCRIPTS),$(STAMPS)/floorplan.inputs $(STAMPS)/floorplan.done,$(PNR) -version))

$(STAMPS)/globalplace.done: $(STAMPS)/globalplace.inputs
	@$(call timed,globalplace,$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(LOGS)/globalplace.log 2>&1 || { tail -30 $(LOGS)/globalplace.log; exit 1; })
	@grep -E "^Scan" $(ORFS_LOGS)/3_1_place_gp_skip_io.log
	@$(MAKE) --no-print-directory database STAGE=globalplace ODB=$(RESULTS)/3_3_place_gp.odb
	@touch $@

globalplace: $(STAMPS)/globalplace.done

# DETAILED PLACEMENT
$(eval $(call stage_inputs,place,$(CONFIG) $(PLACE_SCRIPTS),$(STAMPS)/globalplace.inputs $(STAMPS)/globalplace.done,$(PNR) -version))

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	@$(call timed,place,$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc > $(LOGS)/place.log 2>&1 || { tail -30 $(LOGS)/place.log; exit 1; })
	@$(MAKE) --no-print-directory database STAGE=placed ODB=$(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/reports
	@REPORT_ODB=$(RESULTS)/3_place.odb REPORT_SDC=$(RESULTS)/3_place.sdc \
	  $(PNR_CMD) $(PROJECT)/flow/report_place.tcl > $(BUILD)/reports/place.rpt 2>&1
	@grep -A9 "^PLACEMENT REPORT" $(BUILD)/reports/place.rpt
	@grep -E "^(Net|Percentage drop)" $(BUILD)/reports/place.rpt
	@$(MAKE) --no-print-directory picture STAGE=placed
	@touch $@

place: $(STAMPS)/place.done

# CLOCK TREE
$(eval $(call stage_inputs,cts,$(CONFIG) $(CTS_SCRIPTS),$(STAMPS)/place.inputs $(STAMPS)/place.done,$(PNR) -version))

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	@$(call timed,cts,$(ORFS) do-cts > $(LOGS)/cts.log 2>&1 || { tail -30 $(LOGS)/cts.log; exit 1; })
	@$(CTS_REPORT)
	@$(MAKE) --no-print-directory database STAGE=cts ODB=$(RESULTS)/4_cts.odb
	@$(MAKE) --no-print-directory report STAGE=cts ODB=$(RESULTS)/4_cts.odb PARASITICS=placement
	@touch $@

cts: $(STAMPS)/cts.done

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow.
$(eval $(call stage_inputs,grt,$(CONFIG) $(GRT_SCRIPTS),$(STAMPS)/cts.inputs $(STAMPS)/cts.done,$(PNR) -version))

$(STAMPS)/grt.done: $(STAMPS)/grt.inputs
	@$(call timed,grt,$(ORFS) do-5_1_grt > $(LOGS)/grt.log 2>&1 || { tail -30 $(LOGS)/grt.log; exit 1; })
	@grep -E "$(PNR_OVERFLOW_LINES)" $(ORFS_LOGS)/5_1_grt.log | tail -1
	@grep -E "$(PNR_CONGESTION_LINES)" $(ORFS_LOGS)/5_1_grt.log | tail -2
	@$(MAKE) --no-print-directory database STAGE=grt ODB=$(RESULTS)/5_1_grt.odb
	@$(MAKE) --no-print-directory report STAGE=grt ODB=$(RESULTS)/5_1_grt.odb PARASITICS=global_routing
	@touch $@

grt: $(STAMPS)/grt.done

# DETAILED ROUTE
# Routing with antenna repair, then the fill cells.
$(eval $(call stage_inputs,route,$(CONFIG) $(ROUTE_SCRIPTS),$(STAMPS)/grt.inputs $(STAMPS)/grt.done,$(PNR) -version))

$(STAMPS)/route.done: $(STAMPS)/route.inputs
	@$(call timed,route,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(LOGS)/route.log 2>&1 || { tail -30 $(LOGS)/route.log; exit 1; })
	@for pattern in $(PNR_ROUTE_LINES); do grep -E "$$pattern" $(ORFS_LOGS)/5_2_route.log | tail -1; done
	@$(MAKE) --no-print-directory database STAGE=route ODB=$(RESULTS)/5_route.odb
	@$(MAKE) --no-print-directory report STAGE=route ODB=$(RESULTS)/5_route.odb PARASITICS=extract
	@touch $@

route: $(STAMPS)/route.done

# ECO
# Repairs what is left of setup, hold and slew on the routed database, routes
# the changed nets again and refills. It writes the database that the final
# report reads. A level whose layout is an ECO on another level's final
# database names that database and the stages it follows in its config.mk.
ECO_IN          ?= $(RESULTS)/5_route.odb
ECO_STAGE_FILES ?=
ECO_AFTER       ?= $(STAMPS)/route.inputs $(STAMPS)/route.done
$(eval $(call stage_inputs,eco,$(CONFIG) $(ECO_SCRIPTS) $(ECO_STAGE_FILES),$(ECO_AFTER),$(PNR) -version))

$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	@mkdir -p $(RESULTS)
	@$(call timed,eco,ECO_IN=$(ECO_IN) ECO_OUT=$(RESULTS)/6_1_fill.odb ECO_SDC_OUT=$(RESULTS)/6_1_fill.sdc \
	  ECO_REPORTS=$(BUILD)/reports $(PNR_CMD) $(ECO_SCRIPT) > $(LOGS)/eco.log 2>&1 || { tail -30 $(LOGS)/eco.log; exit 1; })
	@grep -E "^ECO" $(LOGS)/eco.log
	@$(MAKE) --no-print-directory database STAGE=eco ODB=$(RESULTS)/6_1_fill.odb
	@$(MAKE) --no-print-directory report STAGE=eco ODB=$(RESULTS)/6_1_fill.odb PARASITICS=extract
	@touch $@

eco: $(STAMPS)/eco.done

# FINAL
# Database, DEF, netlist and parasitics under the names that sign-off reads.
$(eval $(call stage_inputs,final,$(CONFIG),$(STAMPS)/eco.inputs $(STAMPS)/eco.done,$(PNR) -version))

$(STAMPS)/final.done: $(STAMPS)/final.inputs
	@$(call timed,final,$(ORFS) do-6_final.sdc do-6_report > $(LOGS)/final.log 2>&1 || { tail -30 $(LOGS)/final.log; exit 1; })
	@cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	@cp $(RESULTS)/6_final.def $(BUILD)/final.def
	@cp $(RESULTS)/6_final.v $(BUILD)/final.v
	@cp $(RESULTS)/6_final.sdc $(BUILD)/final.sdc
	@cp $(RESULTS)/6_final.spef $(BUILD)/final.spef
	@echo "final: $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v"
	@$(MAKE) --no-print-directory report STAGE=final ODB=$(BUILD)/final.odb PARASITICS=spef SPEF=$(BUILD)/final.spef
	@$(MAKE) --no-print-directory picture STAGE=final
	@touch $@

final: $(STAMPS)/final.done

# GDS
# Streamed from the final DEF with the kit's cells and SRAMs merged. The pin
# shapes are copied to the pin datatype as well, so that the top's wires and
# the decks find them.
$(eval $(call stage_inputs,gds,$(CONFIG) $(PROJECT)/flow/gds_pins.py,$(STAMPS)/final.inputs $(STAMPS)/final.done,klayout -v))

$(STAMPS)/gds.done: $(STAMPS)/gds.inputs
	@$(call timed,gds,$(ORFS) do-gds > $(LOGS)/gds.log 2>&1 || { tail -30 $(LOGS)/gds.log; exit 1; })
	@GDS_IN=$(RESULTS)/6_final.gds GDS_OUT=$(BUILD)/final.gds $(PYTHON_EXE) $(PROJECT)/flow/gds_pins.py
	@touch $@

gds: $(STAMPS)/gds.done

# VIEWS
# Abstract and timing views for the top, each corner written in a session of
# its own from constraints without driving cells.
VIEWS   := $(BUILD)/views

$(eval $(call stage_inputs,views,$(CONFIG) $(VIEWS_SCRIPT),$(STAMPS)/final.inputs $(STAMPS)/final.done,$(PNR) -version))

$(STAMPS)/views.done: $(STAMPS)/views.inputs
	@mkdir -p $(VIEWS)
	@grep -v "^set_driving_cell" $(BUILD)/final.sdc > $(VIEWS)/$(DESIGN_NAME).sdc
	@$(call timed,views,for corner in slow typ fast; do \
	  libs=$${corner^^}_LIB_FILES; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$${!libs}" VIEW_ODB=$(BUILD)/final.odb VIEW_SDC=$(VIEWS)/$(DESIGN_NAME).sdc \
	    VIEW_DIR=$(VIEWS) $(PNR_CMD) $(VIEWS_SCRIPT) > $(LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	done)
	@ls $(addprefix $(VIEWS)/$(DESIGN_NAME),.lef _slow.lib _typ.lib _fast.lib)
	@touch $@

views: $(STAMPS)/views.done

# STAGE REPORTS
# Setup and hold at the slow corner and hold at the fast one, each in a
# session of its own.
.PHONY: report
report:
	@mkdir -p $(BUILD)/reports
	@for corner in slow fast; do \
	  case $$corner in slow) libs="$(SLOW_LIB_FILES)";; fast) libs="$(FAST_LIB_FILES)";; esac; \
	  REPORT_STAGE=$(STAGE) REPORT_CORNER=$$corner REPORT_LIBS="$$libs" REPORT_ODB=$(ODB) REPORT_SDC=$(SDC_FILE) \
	    REPORT_PARASITICS=$(PARASITICS) REPORT_SPEF=$(SPEF) REPORT_CLOCK_PINS="*.u_macro/*CLK" \
	    $(PNR_CMD) $(PROJECT)/flow/report_stage.tcl > $(BUILD)/reports/$(STAGE)_$$corner.rpt 2>&1 \
	    || { tail -20 $(BUILD)/reports/$(STAGE)_$$corner.rpt; exit 1; }; \
	  grep -A7 "^STAGE REPORT" $(BUILD)/reports/$(STAGE)_$$corner.rpt; \
	done

# DATABASES
# Each stage keeps its database and a DEF for tools that cannot read it.
.PHONY: database
database:
	@cp $(ODB) $(BUILD)/$(STAGE).odb
	@DEF_IN=$(ODB) DEF_OUT=$(BUILD)/$(STAGE).def $(PNR_CMD) $(PROJECT)/flow/write_def.tcl > $(LOGS)/$(STAGE)_def.log 2>&1
	@echo "$(STAGE): $(BUILD)/$(STAGE).odb $(BUILD)/$(STAGE).def"

# PICTURE
# Drawn by openroad from the DEF, without a display, at a micron a pixel
# unless RESOLUTION says otherwise.
RESOLUTION ?= 1.0

picture:
	@mkdir -p $(BUILD)/pictures
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(STAGE).def PICTURE_PNG=$(BUILD)/pictures/$(STAGE)$(SUFFIX).png \
	  PICTURE_RESOLUTION=$(RESOLUTION) \
	  PICTURE_LEFS="$(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEF) $(ADDITIONAL_LEFS)" \
	  openroad $(PICTURE_FLAGS) -no_init -no_splash -exit $(PICTURE_SCRIPT) > $(LOGS)/picture_$(STAGE).log 2>&1
	@echo "picture: $(BUILD)/pictures/$(STAGE)$(SUFFIX).png"

# The README's picture of the routed partition, kept under 300 kB by a coarser
# grid and 48 colours. It carries no date or time chunk, so that a rebuild of
# the same layout leaves the committed file as it is.
.PHONY: doc-picture
doc-picture: $(STAMPS)/final.done
	@$(MAKE) --no-print-directory picture STAGE=final SUFFIX=_small RESOLUTION=1.6
	@convert $(BUILD)/pictures/final_small.png -resize $(DOC_PICTURE_WIDTH)x -colors 48 -define png:exclude-chunks=date,time \
	  PNG8:$(BUILD)/pictures/final_small.png
	@mkdir -p doc/images
	@cp $(BUILD)/pictures/final_small.png doc/images/$(LEVEL).png
	@echo "doc picture: doc/images/$(LEVEL).png, $$(stat -c %s doc/images/$(LEVEL).png) bytes"

# CI
# The flow through global placement, held to its constraints, macros and
# supplies. A missing verdict fails too.
ci-flow: $(STAMPS)/globalplace.done
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/checks.log
	@CHECK_ODB=$(RESULTS)/3_3_place_gp.odb CHECK_SDC=$(SDC_FILE) \
	  $(PNR_CMD) $(PROJECT)/flow/ci_checks.tcl > $(BUILD)/ci/checks.log 2>&1 || true
	@grep -E "^(FAULT|CI CHECKS)" $(BUILD)/ci/checks.log || { tail -5 $(BUILD)/ci/checks.log; echo "CI checks gave no verdict"; exit 1; }
	@test "$$(tail -1 $(BUILD)/ci/checks.log)" = "CI CHECKS: PASS"

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/synth $(STAMPS) $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/runtime.txt \
	  $(BUILD)/final.* $(BUILD)/views

# TOP, OWN CHECKS, CI AND SIGN-OFF
include $(PROJECT)/flow/top.mk
include $(PROJECT)/tools/tools.mk
include $(PROJECT)/scripts/checks.mk
include $(PROJECT)/scripts/sim.mk
include $(PROJECT)/scripts/timing.mk
include $(PROJECT)/ci.mk
include $(PROJECT)/signoff.mk
