# ECO 1: MBIST_FAIL AT THE FIRST FAILING COMPARE
# The released top's RTL and bench stay as they are. make applies the ECO's
# patches to a copy of both under build/, synthesizes that copy as
# LEVEL=decorah_tmu_eco1, and the ECO stage of that level edits the released
# top's final database (flow/decorah_tmu_eco1/config.mk).

ECO1_BUILD   = $(PROJECT)/build/decorah_tmu_eco1
ECO1_SOURCES = $(ECO1_BUILD)/src
ECO1_PATCHES = $(PROJECT)/eco/eco1/rtl.patch $(PROJECT)/eco/eco1/tb.patch

.PHONY: eco1-src eco1

# PATCHED COPY
# A patch that leaves a reject stops the copy.
eco1-src:
	@rm -rf $(ECO1_BUILD)/src.new
	@mkdir -p $(ECO1_BUILD)/src.new
	@cp -r $(PROJECT)/rtl $(PROJECT)/tb $(ECO1_BUILD)/src.new/
	@for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_BUILD)/src.new -p1 -f -s --no-backup-if-mismatch -r - < $$patch \
	    || { echo "$$patch does not apply to rtl/ and tb/"; exit 1; }; \
	done
	@rm -rf $(ECO1_SOURCES)
	@mv $(ECO1_BUILD)/src.new $(ECO1_SOURCES)
	@echo "eco1 sources: $(ECO1_SOURCES), patched by $(notdir $(ECO1_PATCHES))"

# The copy's files are made by eco1-src, which a clean build runs first.
ifeq ($(LEVEL),decorah_tmu_eco1)
$(STAMPS)/synth.inputs: eco1-src
$(RTL_SOURCES): eco1-src ;
endif

# LAYOUT
# The released top first, then the ECO on its final database, to GDS and
# views.
eco1:
	@$(MAKE) --no-print-directory LEVEL=decorah_tmu final
	@$(MAKE) --no-print-directory LEVEL=decorah_tmu_eco1 gds views doc-picture

# OWN CHECKS ON THE ECO'S LAYOUT
# Scan shift runs as LEVEL=decorah_tmu_eco1 scan-shift. The reset check runs
# the patched RTL and the ECO's netlist, the flat timing and the IR share read
# the ECO's whole sign-off run in place of the top's.
.PHONY: eco1-reset-x eco1-flat-timing eco1-ir-share

eco1-reset-x: eco1-src
	@$(MAKE) --no-print-directory reset-x RESET_RUNS="rtl eco1" RESET_RTL_DIR=$(ECO1_SOURCES)/rtl \
	  RESET_WORK=$(PROJECT)/build/reset_x/eco1

eco1-flat-timing:
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(PROJECT)/build/signoff/decorah_tmu_eco1_full \
	  FLAT_OUT=$(PROJECT)/build/flat_timing_eco1

eco1-ir-share:
	@IR_LEVELS="tmu_channel decorah_tmu_eco1" tclsh $(PROJECT)/scripts/check_ir_share.tcl

# PICTURE
# The ECO's cells highlighted among the released cells, with 10 um around
# them, for the README.
.PHONY: eco1-picture
ifneq ($(LEVEL),decorah_tmu_eco1)
eco1-picture:
	@$(MAKE) --no-print-directory LEVEL=decorah_tmu_eco1 eco1-picture
else
eco1-picture:
	@test -f $(ECO1_BUILD)/final.def || { echo "No ECO layout: make eco1 builds it"; exit 1; }
	@mkdir -p $(ECO1_BUILD)/pictures doc/images
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_BUILD)/final.def PICTURE_PNG=$(ECO1_BUILD)/pictures/eco_cells.png \
	  PICTURE_RESOLUTION=0.15 PICTURE_MARGIN_UM=10 \
	  PICTURE_LEFS="$(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEF) $(ADDITIONAL_LEFS)" \
	  openroad -gui -no_init -no_splash -exit $(PROJECT)/flow/eco1_picture.tcl > $(ECO1_BUILD)/pictures/eco_cells.log 2>&1
	@convert $(ECO1_BUILD)/pictures/eco_cells.png -resize 900x -colors 64 -define png:exclude-chunks=date,time \
	  PNG8:doc/images/decorah_tmu_eco1_cells.png
	@echo "ECO picture: doc/images/decorah_tmu_eco1_cells.png"
endif
