# SIGN-OFF AND HAND-OFF
# make signoff rebuilds both levels from the committed files to GDS and views,
# runs the sign-off command on the partition and the top, one whole run at a
# time, and then the project's own scripts. Every step runs even when an
# earlier one failed; the summary names each step's outcome.

.PHONY: signoff signoff-2p handoff test-handoff release worst-paths

SIGNOFF_CORES ?= 8

signoff:
	@NUM_CORES=$(NUM_CORES) SIGNOFF_CORES=$(SIGNOFF_CORES) MAKE="$(MAKE)" $(PROJECT)/scripts/signoff_all.sh

# The two-port derivative's top at both grades, on the partitions' whole runs
# that make signoff leaves.
signoff-2p:
	@NUM_CORES=$(NUM_CORES) SIGNOFF_CORES=$(SIGNOFF_CORES) MAKE="$(MAKE)" $(PROJECT)/scripts/signoff_2p.sh

# The release run: make signoff and make signoff-2p, the release bars of the
# six configurations on that build, both tops' hand-off packages named after
# RUN and the worst paths.
release:
	@RUN="$(RUN)" RELEASE="$(RELEASE)" NUM_CORES=$(NUM_CORES) SIGNOFF_CORES=$(SIGNOFF_CORES) MAKE="$(MAKE)" $(PROJECT)/scripts/release.sh

# The three worst setup paths and the worst hold path of each mode at its
# binding corner, from the whole sign-off runs' timing reports.
worst-paths:
	@for level in tmu_channel decorah_tmu decorah_tmu_2p; do \
	  python3 $(PROJECT)/scripts/worst_paths.py $(PROJECT)/build/signoff/$${level}_full/timing $$level 3 || exit 1; \
	done

# The hand-off takes the views of the last sign-off runs and of the flat
# timing, and names the package after RUN (make handoff RUN=rel02);
# HANDOFF_TOP=decorah_tmu_2p writes the derivative's into build/handoff_2p. The SDCs
# are written by sign-off's own timer, since the clock-arrival helper picks
# other reference registers in the layout tool.
RUN             ?= unrecorded
RELEASE         ?= development build
HANDOFF_TOP     ?= decorah_tmu
HANDOFF_THREADS ?= 4
HANDOFF_TIMER   ?= openroad
HANDOFF_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
HANDOFF_ENV      = RUN="$(RUN)" HANDOFF_RELEASE="$(RELEASE)" HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_PNR="$(PNR_CMD)" \
  HANDOFF_STA="$(HANDOFF_TIMER) -no_splash -no_init -threads $(NUM_CORES) -exit" \
  HANDOFF_KIT_LEFS="$(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEF) $(foreach sram,$(FLAT_SRAMS),$(HANDOFF_SRAM_LEF)/$(sram).lef)" \
  HANDOFF_KIT_LIBS="$(call flat_libs,slow)"

handoff test-handoff: NUM_CORES = $(HANDOFF_THREADS)

handoff:
	@$(HANDOFF_ENV) $(PROJECT)/scripts/handoff.sh

# Broken copies of the hand-off's inputs, each of which must stop it.
test-handoff:
	@$(HANDOFF_ENV) $(PROJECT)/tests/cases/handoff_cases.sh

# MBIST RECORD
# The clean run's and each macro's stuck-bit lines from a whole sign-off
# run's simulations on the final netlist, in build/mbist_lines. MBIST_RUN
# names the run's folder and MBIST_MACROS the level's macro count.
.PHONY: mbist-lines test-mbist-lines

MBIST_RUN    ?= build/signoff/decorah_tmu_full
MBIST_MACROS ?= 14

mbist-lines:
	@tclsh $(PROJECT)/scripts/mbist_lines.tcl $(MBIST_RUN) $(MBIST_MACROS) $(PROJECT)/build/mbist_lines/$(notdir $(MBIST_RUN)).txt

test-mbist-lines:
	@$(PROJECT)/tests/cases/mbist_lines_cases.sh

# IR SHARE
# The two levels' static drops from their whole sign-off runs, each within
# its 1.5% and both within 3%.
.PHONY: ir-share test-ir-share

ir-share:
	@tclsh $(PROJECT)/scripts/check_ir_share.tcl

test-ir-share:
	@$(PROJECT)/tests/cases/ir_share_cases.sh

# WIDE-LINE SPACE DECK
# The project's deck for the space beside wide lines (M1.e, M1.f, M2.e to
# M5.e, M2.f to M5.f, TM2.bR), which sign-off runs on every level, on 77
# small cases that must and must not break its rules. DRC_RULES_DECK runs
# the cases on another copy of the deck.
DRC_RULES_DECK ?= $(PROJECT)/signoff/rules/wide_space.drc
.PHONY: test-drc-rules

test-drc-rules:
	@cd $(PROJECT) && python3 tests/cases/wide_space_cases.py build/checks/wide_space $(DRC_RULES_DECK)
