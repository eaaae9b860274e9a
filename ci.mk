# CI
# What every landing runs: the bench with coverage and mutants at both levels, the
# partition through global placement with its checks, equivalence of that
# netlist and of the top's synthesized netlist, the early sign-off of both
# levels on their placed layouts, and the floorplan and scan targets. Each
# step fails CI on its own.

CI_OUT   = $(PROJECT)/build/ci
CI_CORES ?= 8

.PHONY: ci ci-bench ci-early ci-top ci-floorplan

ci-bench:
	signoff run signoff/tmu_channel.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tmu_channel_bench
	signoff run signoff/decorah_tmu.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/decorah_tmu_bench

# The top's synthesis reads the partition's timing views, so the partition
# is taken to its views first (a few minutes), and the top is then placed.
ci-top:
	$(MAKE) --no-print-directory LEVEL=tmu_channel views
	$(MAKE) --no-print-directory LEVEL=decorah_tmu place

ci-early: ci-flow ci-top
	signoff run signoff/tmu_channel.toml -j $(CI_CORES) --early build/tmu_channel/globalplace.def --out $(CI_OUT)/tmu_channel_early
	signoff run signoff/decorah_tmu.toml -j $(CI_CORES) --early build/decorah_tmu/placed.def --out $(CI_OUT)/decorah_tmu_early

ci-floorplan: ci-top
	$(MAKE) --no-print-directory LEVEL=tmu_channel check-floorplan
	$(MAKE) --no-print-directory LEVEL=decorah_tmu check-floorplan
	$(MAKE) --no-print-directory test-checks

ci: ci-bench ci-flow ci-eqcheck ci-top ci-eqcheck-top ci-eqcheck-mutants ci-early ci-floorplan
	@echo "CI: every step passed"
