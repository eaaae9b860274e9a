EQCHECK_TOOLS   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
EQCHECK_PROJECT := $(abspath $(EQCHECK_TOOLS)/..)
EQCHECK_BUILD    = $(EQCHECK_PROJECT)/build
EQUIV_THREADS   ?= 4

.PHONY: ci-equiv ci-equiv-top ci-equiv-mutants equiv-channel-netlist

# LIBRARIES
EQCHECK_LIBS      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQCHECK_MACRO_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%_slow_1p08V_125C.lib
EQCHECK = EQUIV=$(EQUIV) SYNTH=$(SYNTH) $(EQCHECK_TOOLS)/eqcheck.sh \
            $(addprefix --lib ,$(EQCHECK_LIBS)) --macro-lib $(EQCHECK_MACRO_LIB) --threads $(EQUIV_THREADS)

# PARTITION
# The last netlist of the partition's CI flow is that of global placement, with
# the scan chains stitched. Scan enable is held low, so the chains' outputs come
# off both sides and the lockup latches are left unread.
EQCHECK_CHANNEL_DB      = $(EQCHECK_BUILD)/tmu_channel/globalplace.odb
EQCHECK_CHANNEL_NETLIST = $(EQCHECK_BUILD)/tmu_channel/globalplace.v
EQCHECK_CHANNEL = $(EQCHECK) --design $(EQCHECK_PROJECT)/designs/tmu_channel.json \
                    --remove-port scan_out --hold scan_en=0 --wall 600

equiv-channel-netlist:
	@test -f $(EQCHECK_CHANNEL_DB) || { echo "No partition database: $(EQCHECK_CHANNEL_DB) is missing"; exit 1; }
	@rm -f $(EQCHECK_CHANNEL_NETLIST)
	@VERILOG_IN=$(EQCHECK_CHANNEL_DB) VERILOG_OUT=$(EQCHECK_CHANNEL_NETLIST) \
	  $(PNR) -no_init -threads $(EQUIV_THREADS) -exit $(EQCHECK_PROJECT)/flow/write_verilog.tcl \
	  > $(EQCHECK_BUILD)/tmu_channel/globalplace_verilog.log 2>&1 \
	  || { tail -5 $(EQCHECK_BUILD)/tmu_channel/globalplace_verilog.log; exit 1; }
	@echo "netlist: $(EQCHECK_CHANNEL_NETLIST)"

ci-equiv: equiv-channel-netlist
	@$(EQCHECK_CHANNEL) --netlist $(EQCHECK_CHANNEL_NETLIST) --work $(EQCHECK_BUILD)/tmu_channel/eqcheck

# TOP
# The top's synthesized netlist, with the partitions and SRAMs as boxes. It
# has no scan chains yet, so nothing is held. EQUIV_TOP=decorah_tmu_2p takes
# the derivative.
EQUIV_TOP          ?= decorah_tmu
EQCHECK_TOP_NETLIST = $(EQCHECK_BUILD)/$(EQUIV_TOP)/synth.v

ci-equiv-top:
	@$(EQCHECK) --design $(EQCHECK_PROJECT)/designs/$(EQUIV_TOP).json --wall 600 \
	  --netlist $(EQCHECK_TOP_NETLIST) --work $(EQCHECK_BUILD)/$(EQUIV_TOP)/eqcheck

# MUTANTS
# Each copy of the partition's netlist carries one fault that the check must
# find. Only exit 1 passes here: a refusal or no answer is not a finding.
EQCHECK_MUTANTS = function swap

ci-equiv-mutants: equiv-channel-netlist
	@for kind in $(EQCHECK_MUTANTS); do \
	  mutant=$(EQCHECK_BUILD)/tmu_channel/mutants/$$kind; \
	  mkdir -p $$mutant; \
	  python3 $(EQCHECK_PROJECT)/tests/cases/netlist_mutant.py --kind $$kind \
	    $(EQCHECK_CHANNEL_NETLIST) $$mutant/netlist.v; \
	  status=0; \
	  $(EQCHECK_CHANNEL) --netlist $$mutant/netlist.v --work $$mutant/eqcheck || status=$$?; \
	  test $$status -eq 1 || { echo "mutant $$kind: exit $$status where 1 was due"; exit 1; }; \
	  echo "mutant $$kind: found"; \
	done
