# Read after the Makefile and the level's settings, which give PROJECT,
# PLATFORM_DIR and PNR. The guard lets a second include pass.
ifndef TIMING_MK_READ
TIMING_MK_READ := 1

.PHONY: flat-timing flat-timing-block test-flat-timing

FLAT_RUN      = $(PROJECT)/tools/flat_timing.sh
FLAT_SCRIPT   = $(PROJECT)/scripts/flat_timing.tcl
FLAT_SUMMARY  = tclsh $(PROJECT)/scripts/flat_timing_summary.tcl
FLAT_THREADS ?= 4
FLAT_TIMER   ?=
FLAT_PATHS   ?= 20
FLAT_OUT     ?= $(PROJECT)/build/flat_timing
FLAT_MODES   ?= func shift mbist
FLAT_CORNERS ?= slow fast

# SIGN-OFF OUTPUT OF BOTH LEVELS
# A % in a SPEF name stands for the corner.
FLAT_TOP_RUN       ?= $(PROJECT)/build/signoff/decorah_tmu_full
FLAT_BLOCK_RUN     ?= $(PROJECT)/build/signoff/tmu_channel_full
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_BLOCK_NETLIST ?= $(FLAT_BLOCK_RUN)/layout/final.v
FLAT_TOP_SPEF      ?= $(FLAT_TOP_RUN)/parasitics/%.spef
FLAT_BLOCK_SPEF    ?= $(FLAT_BLOCK_RUN)/parasitics/%.spef
FLAT_TOP_SDC       ?= $(PROJECT)/constraints/decorah_tmu.sdc
FLAT_TOP_DESIGN    ?= decorah_tmu
FLAT_BLOCK_SDC     ?= $(PROJECT)/constraints/tmu_channel.sdc
FLAT_INSTANCES     ?= u_ch0 u_ch1 u_ch2 u_ch3

# CORNERS
# Sign-off's corner names. The slow corner's SPEF is the max RC extraction
# and the fast corner's the min RC one. The SRAMs' fast view is at -55 C.
FLAT_CORNER_slow      = slow_1p08V_125C
FLAT_CORNER_fast      = fast_1p32V_m40C
FLAT_SRAM_CORNER_slow = slow_1p08V_125C
FLAT_SRAM_CORNER_fast = fast_1p32V_m55C
FLAT_SRAM_DIR         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_SRAMS            = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

flat_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(FLAT_CORNER_$(1)).lib \
  $(foreach sram,$(FLAT_SRAMS),$(FLAT_SRAM_DIR)/$(sram)_$(FLAT_SRAM_CORNER_$(1)).lib)
flat_spef = $(subst %,$(FLAT_CORNER_$(2)),$(1))

# INPUTS
# Each source is copied before the first session, so that every session
# times the same files while sign-off may be writing new ones. An empty
# source is left out. sources.txt keeps where each copy came from.
flat_sources = $(filter-out =%,$(FLAT_SOURCES))
flat_input   = $(FLAT_DIR)/inputs/$(1)
flat_copy    = cp $(firstword $(subst =, ,$(1))) $(call flat_input,$(lastword $(subst =, ,$(1)))) \
  && echo "$(lastword $(subst =, ,$(1))) $$(stat -c %y $(firstword $(subst =, ,$(1)))) $(firstword $(subst =, ,$(1)))" \
  >> $(call flat_input,sources.txt) || status=1;
flat_netlists = $(foreach name,$(filter %.v,$(foreach pair,$(flat_sources),$(lastword $(subst =, ,$(pair))))),$(call flat_input,$(name)))

# SESSIONS
# One session for each mode and corner, all run before the summary judges
# them. The target sets the level's own values below.
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(FLAT_CORNER_$(2)) FLAT_REPORTS=$(FLAT_DIR)/$(1)/$(2) \
  FLAT_TOP=$(FLAT_DESIGN) FLAT_NETLISTS="$(flat_netlists)" FLAT_LIBS="$(call flat_libs,$(2))" \
  FLAT_SPEF=$(call flat_input,$(FLAT_DESIGN)_$(2).spef) FLAT_SDC=$(FLAT_SDC) FLAT_PATHS=$(FLAT_PATHS) \
  FLAT_INSTANCES="$(FLAT_SET_INSTANCES)" FLAT_BLOCK=tmu_channel FLAT_BLOCK_SPEF=$(call flat_input,tmu_channel_$(2).spef) \
  FLAT_THREADS=$(FLAT_THREADS) FLAT_TIMER=$(FLAT_TIMER) PNR=$(PNR) \
  $(FLAT_RUN) $(FLAT_SCRIPT) $(FLAT_DIR)/logs/$(1)_$(2).log || status=1;

flat_sessions = rm -rf $(addprefix $(FLAT_DIR)/,inputs logs summary.txt $(FLAT_MODES)); mkdir -p $(FLAT_DIR)/logs $(FLAT_DIR)/inputs; status=0; \
  $(foreach pair,$(flat_sources),$(call flat_copy,$(pair))) \
  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) \
  $(FLAT_SUMMARY) $(FLAT_DIR) "$(FLAT_TITLE)" "$(FLAT_MODES)" "$(FLAT_CORNERS)" || status=1; \
  exit $$status

# FLAT TIMING OF BOTH LEVELS
# The top's netlist with the partition's linked into its four instances, the
# top's SPEF and the partition's on each instance, and the top's constraints.
flat-timing: FLAT_DIR           = $(FLAT_OUT)
flat-timing: FLAT_TITLE         = $(FLAT_TOP_DESIGN) with tmu_channel in $(FLAT_INSTANCES)
flat-timing: FLAT_DESIGN        = $(FLAT_TOP_DESIGN)
flat-timing: FLAT_SOURCES       = $(FLAT_BLOCK_NETLIST)=tmu_channel.v $(FLAT_TOP_NETLIST)=$(FLAT_TOP_DESIGN).v \
  $(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(FLAT_TOP_SPEF),$(corner))=$(FLAT_TOP_DESIGN)_$(corner).spef \
    $(call flat_spef,$(FLAT_BLOCK_SPEF),$(corner))=tmu_channel_$(corner).spef)
flat-timing: FLAT_SDC           = $(FLAT_TOP_SDC)
flat-timing: FLAT_SET_INSTANCES = $(FLAT_INSTANCES)
flat-timing:
	@$(flat_sessions)

# PARTITION ALONE
# The same sessions on the partition with its own constraints, which must
# agree with the partition's sign-off.
flat-timing-block: FLAT_DIR           = $(FLAT_OUT)/block
flat-timing-block: FLAT_TITLE         = tmu_channel alone
flat-timing-block: FLAT_DESIGN        = tmu_channel
flat-timing-block: FLAT_SOURCES       = $(FLAT_BLOCK_NETLIST)=tmu_channel.v \
  $(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(FLAT_BLOCK_SPEF),$(corner))=tmu_channel_$(corner).spef)
flat-timing-block: FLAT_SDC           = $(FLAT_BLOCK_SDC)
flat-timing-block: FLAT_SET_INSTANCES =
flat-timing-block:
	@$(flat_sessions)

# PATH CLASSES
# Every endpoint with less than PATHS_SLACK_MAX of slack in a whole sign-off
# run's netlist and parasitics, timed at PATHS_CLK_NS and sorted into the
# classes of the timing record: setup at the slow corner in func and mbist,
# hold at the fast corner in every mode and at the slow corner in func, which
# binds the SRAMs' early clock.
#
# Each session runs in OpenROAD on the run's own database, as sign-off's
# timing does. OpenROAD takes the late arrival at an output delay's reference
# register. The layout tool's timer takes the early one with reconvergence
# credit and picks another register, and its output ports came out up to
# 0.11 ns short of sign-off.
.PHONY: path-classes

PATHS_RUN       ?= $(PROJECT)/build/signoff/$(LEVEL)_full
PATHS_CLK_NS    ?= 7.5
PATHS_SLACK_MAX ?= 0.0
PATHS_OUT       ?= $(PROJECT)/build/path_classes/$(LEVEL)_$(PATHS_CLK_NS)
PATHS_SESSIONS   = func:max:slow mbist:max:slow func:min:slow func:min:fast mbist:min:fast shift:min:fast
paths_libs       = $(firstword $(call flat_libs,$(1))) \
  $(if $(filter decorah_tmu%,$(LEVEL)),$(PROJECT)/build/tmu_channel/views/tmu_channel_$(1).lib) \
  $(wordlist 2,9,$(call flat_libs,$(1)))

path-classes:
	@rm -rf $(PATHS_OUT); mkdir -p $(PATHS_OUT); status=0; \
	for session in $(PATHS_SESSIONS); do \
	  IFS=: read -r mode side corner <<< "$$session"; \
	  case $$corner in slow) libs="$(call paths_libs,slow)"; spef=$(FLAT_CORNER_slow) ;; \
	                   *) libs="$(call paths_libs,fast)"; spef=$(FLAT_CORNER_fast) ;; esac; \
	  log=$(PATHS_OUT)/$${mode}_$${side}_$$corner.log; \
	  PATHS_LEVEL=$(LEVEL) PATHS_MODE=$$mode PATHS_SIDE=$$side PATHS_LIBS="$$libs" \
	    PATHS_LAYOUT=$(PATHS_RUN)/layout/final.odb PATHS_SPEF=$(PATHS_RUN)/parasitics/$$spef.spef \
	    PATHS_SDC=$(PROJECT)/constraints/$(LEVEL:decorah_tmu_2p=decorah_tmu).sdc PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) \
	    PATHS_OUT=$(PATHS_OUT)/$${mode}_$${side}_$$corner.tsv SIGNOFF_CLK_NS=$(PATHS_CLK_NS) \
	    openroad -no_splash -no_init -threads $(FLAT_THREADS) -exit $(PROJECT)/scripts/path_classes.tcl > $$log 2>&1 || true; \
	  grep -E "^PATH CLASSES $(LEVEL) $$side: " $$log || { tail -5 $$log; echo "path-classes: no result from $$log"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && python3 $(PROJECT)/scripts/path_classes.py $(LEVEL) $(PATHS_OUT)/*.tsv | tee $(PATHS_OUT)/summary.txt; \
	exit $$status

# SRAM CLOCK OFFSETS
# Each SRAM's clock offset from the registers' mean and the window that the
# slacks at its pins leave it, timed at OFFSETS_CLK_NS on a whole sign-off
# run's netlist and parasitics. At the top only the top's own standard cells
# count into the mean, as in its clock tree step.
.PHONY: sram-offsets

OFFSETS_RUN            ?= $(PROJECT)/build/signoff/$(LEVEL)_full
OFFSETS_CLK_NS         ?= 6.0
OFFSETS_OUT            ?= $(PROJECT)/build/sram_offsets/$(LEVEL)_$(OFFSETS_CLK_NS)
OFFSETS_SESSIONS       ?= func:slow func:fast mbist:slow mbist:fast
OFFSETS_INSTANCES      ?=
OFFSETS_REGISTER_CELLS  = $(if $(filter decorah_tmu%,$(LEVEL)),sg13g2_*,*)
OFFSETS_SCRIPT          = $(PROJECT)/scripts/sram_offsets.tcl

sram-offsets:
	@rm -rf $(OFFSETS_OUT); mkdir -p $(OFFSETS_OUT); status=0; \
	for session in $(OFFSETS_SESSIONS); do \
	  IFS=: read -r mode corner <<< "$$session"; \
	  case $$corner in slow) libs="$(call paths_libs,slow)"; spef=$(FLAT_CORNER_slow) ;; \
	                   fast) libs="$(call paths_libs,fast)"; spef=$(FLAT_CORNER_fast) ;; \
	                   *) echo "sram-offsets: no corner $$corner in $$session"; exit 1 ;; esac; \
	  log=$(OFFSETS_OUT)/$${mode}_$$corner.log; \
	  OFFSETS_LEVEL=$(LEVEL) OFFSETS_MODE=$$mode OFFSETS_CORNER=$$corner OFFSETS_LIBS="$$libs" \
	    OFFSETS_NETLIST=$(OFFSETS_RUN)/layout/final.v OFFSETS_SPEF=$(OFFSETS_RUN)/parasitics/$$spef.spef \
	    OFFSETS_SDC=$(PROJECT)/constraints/$(LEVEL:decorah_tmu_2p=decorah_tmu).sdc OFFSETS_MASTERS="$(FLAT_SRAMS)" \
	    OFFSETS_REGISTER_CELLS="$(OFFSETS_REGISTER_CELLS)" OFFSETS_INSTANCES="$(OFFSETS_INSTANCES)" \
	    OFFSETS_TSV=$(OFFSETS_OUT)/$${mode}_$$corner.tsv SIGNOFF_CLK_NS=$(OFFSETS_CLK_NS) \
	    $(PNR) -no_init -threads $(FLAT_THREADS) -exit $(OFFSETS_SCRIPT) > $$log 2>&1 || status=1; \
	  grep -E "^SRAM OFFSETS $(LEVEL) $$mode $$corner: " $$log \
	    || { grep -m3 -E "FAULT|ERROR|Error" $$log; echo "sram-offsets: no result from $$log"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && tclsh $(OFFSETS_SCRIPT) $(OFFSETS_OUT) $(OFFSETS_SESSIONS) || status=1; \
	exit $$status

# TESTS OF THE FLAT TIMING
# Bad inputs are written into build/flat_timing/cases by the generator and
# each must fail on its own fault.
test-flat-timing:
	@FLAT_MAKE="$(MAKE) --no-print-directory -f $(PROJECT)/Makefile -f $(PROJECT)/scripts/timing.mk" \
	  FLAT_CASES=$(FLAT_OUT)/cases FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) \
	  FLAT_BLOCK_SPEF=$(call flat_spef,$(FLAT_BLOCK_SPEF),slow) FLAT_BLOCK_SDC=$(FLAT_BLOCK_SDC) \
	  FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_TOP_SPEF=$(call flat_spef,$(FLAT_TOP_SPEF),slow) \
	  $(PROJECT)/scripts/test_flat_timing.sh

endif
