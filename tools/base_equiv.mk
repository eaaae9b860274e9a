.PHONY: base-equiv base-equiv-mutants

# BASE EQUIVALENCE
# The base's top is proved unchanged since release 2.1: that release's RTL is
# synthesized and checked against the work tree's RTL, with the partition a
# box and the macros compared at their pins. The partition is not compared,
# because release 2.2 repairs it.
BASE_EQUIV_COMMIT ?= 871e2eb
BASE_EQUIV_LEVELS  = decorah_tmu
BASE_EQUIV_OUT     = $(EQCHECK_BUILD)/base_equiv
BASE_EQUIV = EQUIV=$(EQUIV) SYNTH=$(SYNTH) $(EQCHECK_TOOLS)/base_equiv.sh --commit $(BASE_EQUIV_COMMIT) \
               $(addprefix --lib ,$(EQCHECK_LIBS)) --macro-lib $(EQCHECK_MACRO_LIB) --threads $(EQUIV_THREADS)

base-equiv:
	@for level in $(BASE_EQUIV_LEVELS); do \
	  $(BASE_EQUIV) --level $$level --work $(BASE_EQUIV_OUT)/$$level || exit $$?; \
	done

# MUTANTS
# Each level's release copy gets one constant bit inverted on a path to a macro
# pin, which the check must find. Only exit 1 passes here.
BASE_EQUIV_CHANGE_decorah_tmu = rtl/tmu_pkg.sv "GAP_MARKER = 7'b011_1111" "GAP_MARKER = 7'b011_1110"

base-equiv-mutants:
	@$(foreach level,$(BASE_EQUIV_LEVELS), \
	  status=0; \
	  $(BASE_EQUIV) --level $(level) --work $(BASE_EQUIV_OUT)/mutants/$(level) \
	    --change $(BASE_EQUIV_CHANGE_$(level)) || status=$$?; \
	  test $$status -eq 1 || { echo "mutant $(level): exit $$status where 1 was due"; exit 1; }; \
	  echo "mutant $(level): found";)
