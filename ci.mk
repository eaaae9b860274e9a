# CI
# make ci runs five jobs side by side: the bench with coverage and mutants
# of the partition, the same of the top and of the two-port derivative's
# top, the bench of every level at the 166 MHz grade's 6.0 ns, and the layout
# steps. Each job has its own thread count and its own log in build/ci, and
# fails CI on its own while the others run to their end.

CI_OUT    = $(PROJECT)/build/ci
CI_LEVELS = tmu_channel decorah_tmu decorah_tmu_2p
CI_CHECKS = lock,design,bench,coverage,mutants
CI_JOBS   = $(addprefix bench_,$(CI_LEVELS)) bench_166mhz layout
CI_TAIL   = 8

# THREADS
# Fifteen in all, one for each core.
CI_THREADS_tmu_channel    = 3
CI_THREADS_decorah_tmu    = 3
CI_THREADS_decorah_tmu_2p = 3
CI_THREADS_layout         = 4
CI_THREADS_166mhz         = 2

# Layout steps in their order: the partition through global placement and its
# equivalence, then both tops through placement with their equivalence, the
# early sign-off of every level, the floorplan checks and the short own checks
# that need no layout (SRAM models, MBIST record, pipeline clock gating).
CI_LAYOUT_STEPS = ci-flow ci-equiv ci-equiv-mutants ci-top ci-equiv-top ci-equiv-top-2p ci-early ci-floorplan

CI_BENCH_TARGETS = $(addprefix ci-bench-,$(CI_LEVELS))
CI_JOB_TARGETS   = $(addprefix ci-job-,$(CI_JOBS))

.PHONY: ci ci-early ci-top ci-equiv-top-2p ci-floorplan ci-bench-166mhz $(CI_BENCH_TARGETS) $(CI_JOB_TARGETS)

# BENCH
$(CI_BENCH_TARGETS): ci-bench-%:
	signoff run signoff/$*.toml -j $(CI_THREADS_$*) --only $(CI_CHECKS) --out $(CI_OUT)/$*_bench

# The grade's configurations: the lock, the design description and the bench
# with clk at 6.0 ns.
ci-bench-166mhz:
	signoff run signoff/tmu_channel_166mhz.toml -j $(CI_THREADS_166mhz) --only lock,design,bench --out $(CI_OUT)/tmu_channel_166mhz_bench
	signoff run signoff/decorah_tmu_166mhz.toml -j $(CI_THREADS_166mhz) --only lock,design,bench --out $(CI_OUT)/decorah_tmu_166mhz_bench
	signoff run signoff/decorah_tmu_2p_166mhz.toml -j $(CI_THREADS_166mhz) --only lock,design,bench --out $(CI_OUT)/decorah_tmu_2p_166mhz_bench

# LAYOUT
# The top's synthesis reads the partition's timing views, so the partition
# is taken to its views first (a few minutes), and the top is then placed.
ci-top:
	$(MAKE) --no-print-directory LEVEL=tmu_channel views
	$(MAKE) --no-print-directory LEVEL=decorah_tmu place
	$(MAKE) --no-print-directory LEVEL=decorah_tmu_2p place

ci-equiv-top-2p: ci-top
	$(MAKE) --no-print-directory ci-equiv-top EQUIV_TOP=decorah_tmu_2p

ci-early: ci-flow ci-top
	signoff run signoff/tmu_channel.toml -j $(NUM_CORES) --early build/tmu_channel/globalplace.def --out $(CI_OUT)/tmu_channel_early
	signoff run signoff/decorah_tmu.toml -j $(NUM_CORES) --early build/decorah_tmu/placed.def --out $(CI_OUT)/decorah_tmu_early
	signoff run signoff/decorah_tmu_2p.toml -j $(NUM_CORES) --early build/decorah_tmu_2p/placed.def --out $(CI_OUT)/decorah_tmu_2p_early

ci-floorplan: ci-top
	$(MAKE) --no-print-directory LEVEL=tmu_channel check-floorplan
	$(MAKE) --no-print-directory LEVEL=decorah_tmu check-floorplan
	$(MAKE) --no-print-directory LEVEL=decorah_tmu_2p check-floorplan
	$(MAKE) --no-print-directory test-checks
	$(MAKE) --no-print-directory test-sram-models
	$(MAKE) --no-print-directory test-mbist-lines
	$(MAKE) --no-print-directory clock-gating
	$(MAKE) --no-print-directory test-clock-gating
	$(MAKE) --no-print-directory test-drc-rules

# JOBS
ci_job_bench_tmu_channel    = ci-bench-tmu_channel
ci_job_bench_decorah_tmu    = ci-bench-decorah_tmu
ci_job_bench_decorah_tmu_2p = ci-bench-decorah_tmu_2p
ci_job_bench_166mhz         = ci-bench-166mhz
ci_job_layout               = $(CI_LAYOUT_STEPS) NUM_CORES=$(CI_THREADS_layout) EQUIV_THREADS=$(CI_THREADS_layout)

# Each job is a make of its own with MAKEFLAGS cleared, so it leaves the
# jobserver and runs its steps one after another. The recipe only records the
# exit status, so one failing job does not stop the others.
$(CI_JOB_TARGETS): ci-job-%:
	@mkdir -p $(CI_OUT)
	@echo "$*: started, log $(CI_OUT)/$*.log"
	@start=$$(date +%s); status=0; \
	  MAKEFLAGS= $(MAKE) --no-print-directory $(ci_job_$*) > $(CI_OUT)/$*.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$$status $$seconds" > $(CI_OUT)/$*.status; \
	  echo "$*: exit $$status after $$seconds s"

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(foreach job,$(CI_JOBS),$(CI_OUT)/$(job).log $(CI_OUT)/$(job).status)
	@$(MAKE) --no-print-directory -j $(words $(CI_JOBS)) $(CI_JOB_TARGETS)
	@failed=""; \
	for job in $(CI_JOBS); do \
	  status=missing; seconds=0; \
	  if [ -s $(CI_OUT)/$$job.status ]; then read -r status seconds < $(CI_OUT)/$$job.status; fi; \
	  if [ "$$status" = 0 ]; then verdict=pass; else verdict=FAIL; failed="$$failed $$job"; fi; \
	  echo; \
	  echo "---- $$job, last $(CI_TAIL) lines of $(CI_OUT)/$$job.log"; \
	  tail -n $(CI_TAIL) $(CI_OUT)/$$job.log 2> /dev/null || echo "(no log)"; \
	  echo "---- $$job: $$verdict (exit $$status, $$seconds s)"; \
	done; \
	echo; \
	if [ -n "$$failed" ]; then echo "CI: FAIL in$$failed"; exit 1; fi; \
	echo "CI: every job passed"
