NUM_CORES ?= 8
SIGNOFF ?= signoff
export NUM_CORES

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/top.mk
include scripts/checks.mk
include tests/scan/scan.mk
include flow/handoff.mk
include eco/revb.mk

.PHONY: help ci lock function function-slice early early-slice early-top fourstate bench-figures-bad signoff

help:
	@echo "make ci         checks that run on every landing"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"

# function: design rules, the bench, its coverage and its mutants at both levels
FUNCTION_THREADS ?= $(NUM_CORES)

function:
	$(SIGNOFF) run signoff/esch.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_THREADS) --out build/ci/esch.function
	python3 scripts/bench_figures.py --out build/ci/esch.function

function-slice:
	$(SIGNOFF) run signoff/esch_slice.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_THREADS) --out build/ci/esch_slice.function

# The figure check must reject edited logs for the reason that each case
# plants: a pause over its bound, a missed rate with no pending row, and a met
# rate whose row is still listed.
bench-figures-bad:
	@mkdir -p build/ci
	@python3 scripts/bench_figures.py tests/cases/bench_figures_bad > build/ci/bench_figures_bad.txt; \
	  test $$? -ne 0 && grep -q "pause took 12 cycles" build/ci/bench_figures_bad.txt || \
	  { cat build/ci/bench_figures_bad.txt; echo "bench_figures did not reject the pause case"; exit 1; }
	@python3 scripts/bench_figures.py tests/cases/bench_rates_bad --pending tests/cases/bench_rates_bad/pending > build/ci/bench_rates_bad.txt; \
	  test $$? -ne 0 && grep -q "below 0.99, and no row frames_per_cycle" build/ci/bench_rates_bad.txt \
	  && grep -q "the row search_tokens_wakeup must leave" build/ci/bench_rates_bad.txt || \
	  { cat build/ci/bench_rates_bad.txt; echo "bench_figures did not reject the rate case"; exit 1; }
	@echo "bench_figures rejected both bad cases as expected"

# constraints and taps before routing
early-slice: build/esch_slice/dplace.odb
	$(SIGNOFF) run signoff/esch_slice.toml --early build/esch_slice/dplace.odb -j $(NUM_CORES) --out build/ci/esch_slice.early

# The top's early run takes the slice's views from its placed database, so that
# CI need not route the slice.
early-top:
	$(MAKE) slice-abstract top-synth SLICE_ABSTRACT_SOURCE=dplace
	$(SIGNOFF) run signoff/esch.toml --early build/esch/synth.v -j $(NUM_CORES) --out build/ci/esch.early

early: early-slice early-top

fourstate:
	bash tests/fourstate/run.sh

# one_busy and one_frame over 50 seeds at both periods, outside CI
.PHONY: seeds
seeds:
	sh tests/seeds/run.sh

# CI runs four lanes side by side, each at a fixed thread count: the bench at
# each level, and the slice's flow with the checks and early runs after it,
# which run side by side once the placed slice exists. Each lane logs to
# build/ci/lanes and prints its log when it fails. The top's mutants are the
# longest part, so its lane gets the threads that the short lane leaves.
CI_THREADS ?= 4
CI_FUNCTION_THREADS ?= 6
CI_LANES = ci-function ci-function-slice ci-flow ci-small
.PHONY: ci $(CI_LANES)

ci:
	@mkdir -p build/ci/lanes
	@$(MAKE) --no-print-directory -j 4 -k $(CI_LANES); status=$$?; \
	  for lane in $(CI_LANES); do echo "== $$lane"; tail -3 build/ci/lanes/$$lane.log; done; exit $$status

define ci_lane
$(1):
	@mkdir -p build/ci/lanes; start=$$$$(date +%s); \
	  if $$(MAKE) --no-print-directory -j 1 $(2) > build/ci/lanes/$(1).log 2>&1; then \
	    echo "$(1): pass in $$$$(( $$$$(date +%s) - start )) s" | tee -a build/ci/lanes/$(1).log; \
	  else \
	    tail -40 build/ci/lanes/$(1).log; echo "$(1): FAIL after $$$$(( $$$$(date +%s) - start )) s" | tee -a build/ci/lanes/$(1).log; exit 1; \
	  fi
endef

$(eval $(call ci_lane,ci-function,function FUNCTION_THREADS=$(CI_FUNCTION_THREADS)))
$(eval $(call ci_lane,ci-function-slice,function-slice FUNCTION_THREADS=$(CI_THREADS)))
$(eval $(call ci_lane,ci-flow,ci-flow-steps NUM_CORES=$(CI_THREADS)))
$(eval $(call ci_lane,ci-small,bench-figures-bad eco-route-markers-bad eco-route-edge-bad eco-route-copy-bad fourstate))

.PHONY: ci-flow-steps
ci-flow-steps:
	$(MAKE) --no-print-directory $(SLICE_BUILD)/dplace.odb
	$(MAKE) --no-print-directory -j 4 -k -Otarget slice-ci check-floorplan-bad early-slice early-top

# sign-off
# Every level is built from its sources to GDS, then judged, Rev A first and
# then the Rev B rounds on Rev A's final databases. A step that fails
# does not stop the next, so that every report is written, and the target
# fails unless every step passed. build/signoff/steps.txt lists each verdict.
SIGNOFF_SLICE_DB = build/esch_slice/6_final.odb
SIGNOFF_TOP_DB = build/esch/6_final.odb
SIGNOFF_REVB_SLICE_DB = build/esch_slice_revb/6_final.odb
SIGNOFF_REVB_TOP_DB = build/esch_revb/6_final.odb
SIGNOFF_STEPS = build/signoff/steps.txt

define signoff_step
	@start=$$(date +%s); if $(2); then verdict=pass; else verdict=FAIL; fi; \
	  echo "$(1) $$verdict $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_STEPS)
endef

signoff:
	@mkdir -p build/signoff; rm -f $(SIGNOFF_STEPS)
	$(call signoff_step,slice-build,$(MAKE) slice-gds slice-abstract)
	$(call signoff_step,slice-signoff,$(SIGNOFF) run signoff/esch_slice.toml -j $(NUM_CORES))
	$(call signoff_step,top-build,$(MAKE) top-gds)
	$(call signoff_step,top-signoff,$(SIGNOFF) run signoff/esch.toml -j $(NUM_CORES))
	$(call signoff_step,bench-figures,python3 scripts/bench_figures.py --out build/signoff/esch)
	$(call signoff_step,check-layout-slice,$(MAKE) check-layout-slice)
	$(call signoff_step,check-layout-top,$(MAKE) check-layout-top)
	$(call signoff_step,clock-tree,$(MAKE) clock-tree)
	$(call signoff_step,flat-timing,$(MAKE) flat-timing)
	$(call signoff_step,scan-slice,$(MAKE) scan-slice SCAN_SLICE_DB=$(SIGNOFF_SLICE_DB))
	$(call signoff_step,scan-top,$(MAKE) scan-top SCAN_SLICE_DB=$(SIGNOFF_SLICE_DB) SCAN_TOP_DB=$(SIGNOFF_TOP_DB))
	$(call signoff_step,scan-hold-top,$(MAKE) scan-hold-top SCAN_SLICE_DB=$(SIGNOFF_SLICE_DB) SCAN_TOP_DB=$(SIGNOFF_TOP_DB))
	$(call signoff_step,revb-slice-build,$(MAKE) revb-slice revb-slice-abstract)
	$(call signoff_step,revb-slice-signoff,$(SIGNOFF) run signoff/esch_slice_revb.toml -j $(NUM_CORES))
	$(call signoff_step,revb-top-build,$(MAKE) revb-top)
	$(call signoff_step,revb-top-signoff,$(SIGNOFF) run signoff/esch_revb.toml -j $(NUM_CORES))
	$(call signoff_step,revb-clock-tree,$(MAKE) clock-tree-revb)
	$(call signoff_step,revb-flat-timing,$(MAKE) flat-timing-revb)
	$(call signoff_step,revb-check-layout-slice,$(MAKE) check-layout-slice LAYOUT_SLICE_DB=$(SIGNOFF_REVB_SLICE_DB))
	$(call signoff_step,revb-check-layout-top,$(MAKE) check-layout-top LAYOUT_TOP_DB=$(SIGNOFF_REVB_TOP_DB))
	$(call signoff_step,revb-scan-slice,$(MAKE) scan-slice SCAN_SLICE_DB=$(SIGNOFF_REVB_SLICE_DB))
	$(call signoff_step,revb-scan-top,$(MAKE) scan-top SCAN_SLICE_DB=$(SIGNOFF_REVB_SLICE_DB) SCAN_TOP_DB=$(SIGNOFF_REVB_TOP_DB))
	@cat $(SIGNOFF_STEPS); ! grep -q ' FAIL ' $(SIGNOFF_STEPS)
