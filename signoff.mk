# SIGN-OFF AND HAND-OFF
# make signoff rebuilds both levels from the committed files to GDS and
# views, runs the sign-off command on the partition and then on the top, one
# whole run at a time, and then the project's own scripts. Every step runs
# even when an earlier one failed; the summary names each step's outcome.

.PHONY: signoff handoff

SIGNOFF_CORES ?= 8

signoff:
	@NUM_CORES=$(NUM_CORES) SIGNOFF_CORES=$(SIGNOFF_CORES) MAKE="$(MAKE)" $(PROJECT)/scripts/signoff_all.sh

handoff:
	@MAKE="$(MAKE)" $(PROJECT)/scripts/handoff.sh

# IR SHARE
# The two levels' static drops from their whole sign-off runs, each within
# its 1.5% and both within 3%.
.PHONY: ir-share test-ir-share

ir-share:
	@tclsh $(PROJECT)/scripts/check_ir_share.tcl

test-ir-share:
	@$(PROJECT)/tests/cases/ir_share_cases.sh
