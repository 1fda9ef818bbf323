NUM_CORES ?= 8
SIGNOFF ?= signoff
export NUM_CORES

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/top.mk
include scripts/checks.mk
include tests/scan/scan.mk

.PHONY: help ci lock function function-slice early early-slice early-top fourstate bench-figures-bad seeds signoff

help:
	@echo "make ci         checks that run on every landing"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"

# function: design rules, the bench, its coverage and its mutants at both levels
function:
	$(SIGNOFF) run signoff/esch.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/ci/esch.function
	python3 scripts/bench_figures.py --out build/ci/esch.function

function-slice:
	$(SIGNOFF) run signoff/esch_slice.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/ci/esch_slice.function

# The pause bound and pass-through check must reject an edited log.
bench-figures-bad:
	@if python3 scripts/bench_figures.py tests/cases/bench_figures_bad; then \
	  echo "bench_figures passed the bad case"; exit 1; else echo "bench_figures rejected the bad case as expected"; fi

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
seeds:
	sh tests/seeds/run.sh

ci: function function-slice slice-ci early check-floorplan-bad bench-figures-bad fourstate

# sign-off
# Every level is built from its sources to GDS, then judged. A level that
# fails does not stop the next, so that every report is written.
SIGNOFF_SLICE_DB = build/esch_slice/6_final.odb
SIGNOFF_TOP_DB = build/esch/6_final.odb

signoff:
	$(MAKE) slice-gds slice-abstract
	-$(SIGNOFF) run signoff/esch_slice.toml -j $(NUM_CORES)
	$(MAKE) top-gds
	-$(SIGNOFF) run signoff/esch.toml -j $(NUM_CORES)
	-python3 scripts/bench_figures.py --out build/signoff/esch
	-$(MAKE) check-layout-slice check-layout-top clock-tree flat-timing
	-$(MAKE) scan-slice scan-top SCAN_SLICE_DB=$(SIGNOFF_SLICE_DB) SCAN_TOP_DB=$(SIGNOFF_TOP_DB)
