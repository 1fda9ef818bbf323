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

# The view's constraints are rewritten only when the same timing without
# derates gives the view's own values: a table whose fall setup of
# pb_deq_ready is 23.5 ps off must be rejected, and the true one taken.
.PHONY: view-constraints-bad
view-constraints-bad:
	@mkdir -p build/ci
	@python3 scripts/view_constraints.py tests/cases/view_constraints_bad/view.lib tests/cases/view_constraints_bad/good.tsv \
	  build/ci/view_constraints_good.lib > build/ci/view_constraints_good.txt || { cat build/ci/view_constraints_good.txt; exit 1; }
	@python3 scripts/view_constraints.py tests/cases/view_constraints_bad/view.lib tests/cases/view_constraints_bad/table.tsv \
	  build/ci/view_constraints_bad.lib > build/ci/view_constraints_bad.txt 2>&1; \
	  test $$? -ne 0 && grep -q "pb_deq_ready fall setup: view 128.1069 ps, timed 104.595 ps" build/ci/view_constraints_bad.txt || \
	  { cat build/ci/view_constraints_bad.txt; echo "view_constraints did not reject the bad table"; exit 1; }
	@echo "view_constraints rejected the bad table as expected"

# constraints and taps before routing
early-slice: build/esch_slice/dplace.odb
	$(SIGNOFF) run signoff/esch_slice.toml --early build/esch_slice/dplace.odb -j $(NUM_CORES) --out build/ci/esch_slice.early

# The top's early run takes the slice's views from its placed database, so that
# CI need not route the slice.
early-top:
	$(MAKE) slice-abstract top-synth SLICE_ABSTRACT_SOURCE=dplace SLICE_VIEW_SLEWS=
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
$(eval $(call ci_lane,ci-small,bench-figures-bad view-constraints-bad eco-route-markers-bad eco-route-edge-bad eco-route-copy-bad fourstate))

.PHONY: ci-flow-steps
ci-flow-steps:
	$(MAKE) --no-print-directory $(SLICE_BUILD)/dplace.odb
	$(MAKE) --no-print-directory -j 4 -k -Otarget slice-ci check-floorplan-bad early-slice early-top

# sign-off
# Every level is built from its sources to GDS, then judged, Rev A first and
# then the Rev B rounds on Rev A's final databases. Each step writes its
# verdict to build/signoff/steps/NAME and its output to build/signoff/logs;
# a step that fails does not stop the others, and the target fails unless
# every step passed. build/signoff/steps.txt lists the verdicts in order.
#
# Steps run side by side where their inputs allow (SIGNOFF_JOBS at a time),
# one sign-off run at a time (a lock), at the thread counts of the recorded
# runs. A step that passed is not run again while the content of its inputs
# (sources and the databases and views it reads) is unchanged, so that a
# second call continues a run that was stopped; a failed step runs again.
# The build steps always call their make targets, whose own stamps decide.
# A step whose build step failed is not run, since it would read the last
# build's files, or build them again beside another step.
SIGNOFF_JOBS ?= 4
SIGNOFF_THREADS ?= 7
SIGNOFF_BUILD_VARS = NUM_CORES=4 SLICE_CORES_droute=12 TOP_THREADS=8 REVB_CORES=4
SIGNOFF_SLICE_DB = build/esch_slice/6_final.odb
SIGNOFF_TOP_DB = build/esch/6_final.odb
SIGNOFF_REVB_SLICE_DB = build/esch_slice_revb/6_final.odb
SIGNOFF_REVB_TOP_DB = build/esch_revb/6_final.odb
SIGNOFF_STEPS = build/signoff/steps.txt
SIGNOFF_STEP_DIR = build/signoff/steps
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv, for a
# run whose design changed the recorded figures.
SIGNOFF_RECORD ?=
# SIGNOFF_LOCK= lets the sign-off runs go side by side, where memory allows.
SIGNOFF_LOCK ?= flock build/signoff/.lock
SIGNOFF_RUN = $(SIGNOFF_LOCK) $(SIGNOFF) run $(SIGNOFF_RECORD)
SIGNOFF_SOURCES = design.json $(shell find rtl tb model designs tests signoff constraints scripts flow eco -type f -not -name '*.pyc' | sort)
SIGNOFF_SLICE_FILES = $(SIGNOFF_SLICE_DB) build/esch_slice/6_final.gds build/esch_slice/abstract/esch_slice_slow.lib \
  build/esch_slice/abstract/esch_slice_fast.lib build/esch_slice/abstract/esch_slice_typical.lib build/esch_slice/abstract/esch_slice.lef
SIGNOFF_TOP_FILES = $(SIGNOFF_TOP_DB) build/esch/6_final.gds build/esch/synth.v
SIGNOFF_REVB_SLICE_FILES = $(SIGNOFF_REVB_SLICE_DB) build/esch_slice_revb/6_final.gds build/esch_slice_revb/abstract/esch_slice_slow.lib \
  build/esch_slice_revb/abstract/esch_slice_fast.lib build/esch_slice_revb/abstract/esch_slice_typical.lib build/esch_slice_revb/abstract/esch_slice.lef
SIGNOFF_REVB_TOP_FILES = $(SIGNOFF_REVB_TOP_DB) build/esch_revb/6_final.gds
SIGNOFF_A_OUT = build/signoff/esch/report.json build/signoff/esch_slice/report.json
SIGNOFF_B_OUT = build/signoff/esch_revb/report.json build/signoff/esch_slice_revb/report.json

# $(1) step, $(2) steps it waits for, $(3) files it reads besides the sources,
# $(4) command; $(5) steps that must end first without being needed (shared
# work folders).
define signoff_step_rule
$(SIGNOFF_STEP_DIR)/$(1): build/signoff/stamps/$(1) | $(addprefix $(SIGNOFF_STEP_DIR)/,$(5))
	@mkdir -p $(SIGNOFF_STEP_DIR) build/signoff/logs; start=$$$$(date +%s); \
	  blocked=; for step in $(filter %-build,$(2)); do grep -q ' pass ' $(SIGNOFF_STEP_DIR)/$$$$step || blocked="$$$$blocked $$$$step"; done; \
	  if [ -n "$$$$blocked" ]; then echo "$(1) FAIL: not run, since$$$$blocked did not pass" | tee $$@; exit 0; fi; \
	  if $(4) > build/signoff/logs/$(1).log 2>&1; then verdict=pass; else verdict=FAIL; tail -5 build/signoff/logs/$(1).log; fi; \
	  echo "$(1) $$$$verdict $$$$(( $$$$(date +%s) - start )) s" | tee $$@
build/signoff/stamps/$(1): $(addprefix $(SIGNOFF_STEP_DIR)/,$(2)) FORCE
	$$(call stamp,$$@,$$(SIGNOFF_SOURCES) $(3),$(SIGNOFF_BUILD_VARS) $(SIGNOFF_THREADS))
endef

# $(1) build step, $(2) steps it waits for, $(3) make targets
define signoff_build_rule
$(SIGNOFF_STEP_DIR)/$(1): $(addprefix $(SIGNOFF_STEP_DIR)/,$(2)) FORCE
	@mkdir -p $(SIGNOFF_STEP_DIR) build/signoff/logs; start=$$$$(date +%s); \
	  blocked=; for step in $(filter %-build,$(2)); do grep -q ' pass ' $(SIGNOFF_STEP_DIR)/$$$$step || blocked="$$$$blocked $$$$step"; done; \
	  if [ -n "$$$$blocked" ]; then echo "$(1) FAIL: not run, since$$$$blocked did not pass" | tee $$@; exit 0; fi; \
	  if $(MAKE) --no-print-directory -j 1 $(3) $(SIGNOFF_BUILD_VARS) > build/signoff/logs/$(1).log 2>&1; then verdict=pass; \
	  else verdict=FAIL; tail -5 build/signoff/logs/$(1).log; fi; \
	  echo "$(1) $$$$verdict $$$$(( $$$$(date +%s) - start )) s" | tee $$@
endef

SIGNOFF_STEP_NAMES = slice-build slice-signoff top-build top-signoff bench-figures \
  check-layout-slice check-layout-top clock-tree flat-timing scan-slice scan-top scan-hold-top \
  revb-slice-build revb-slice-signoff revb-top-build revb-top-signoff revb-clock-tree revb-flat-timing \
  revb-check-layout-slice revb-check-layout-top revb-scan-slice revb-scan-top

$(eval $(call signoff_build_rule,slice-build,,slice-gds slice-abstract))
$(eval $(call signoff_step_rule,slice-signoff,slice-build,$(SIGNOFF_SLICE_FILES),$(SIGNOFF_RUN) signoff/esch_slice.toml -j $(SIGNOFF_THREADS)))
$(eval $(call signoff_build_rule,top-build,slice-build,top-gds))
$(eval $(call signoff_step_rule,top-signoff,top-build slice-signoff,$(SIGNOFF_SLICE_FILES) $(SIGNOFF_TOP_FILES) build/signoff/esch_slice/report.json,$(SIGNOFF_RUN) signoff/esch.toml -j $(SIGNOFF_THREADS)))
$(eval $(call signoff_step_rule,bench-figures,top-signoff,build/signoff/esch/report.json,python3 scripts/bench_figures.py --out build/signoff/esch))
$(eval $(call signoff_step_rule,check-layout-slice,slice-build,$(SIGNOFF_SLICE_FILES),$(MAKE) --no-print-directory -j 1 check-layout-slice))
$(eval $(call signoff_step_rule,check-layout-top,top-build,$(SIGNOFF_TOP_FILES),$(MAKE) --no-print-directory -j 1 check-layout-top,check-layout-slice))
$(eval $(call signoff_step_rule,clock-tree,top-signoff slice-signoff,$(SIGNOFF_A_OUT),$(MAKE) --no-print-directory -j 1 clock-tree,check-layout-top))
$(eval $(call signoff_step_rule,flat-timing,top-signoff slice-signoff,$(SIGNOFF_A_OUT),$(MAKE) --no-print-directory -j 1 flat-timing,clock-tree))
$(eval $(call signoff_step_rule,scan-slice,slice-build,$(SIGNOFF_SLICE_FILES),$(MAKE) --no-print-directory -j 1 scan-slice SCAN_SLICE_DB=$(SIGNOFF_SLICE_DB)))
$(eval $(call signoff_step_rule,scan-top,top-build scan-slice,$(SIGNOFF_SLICE_FILES) $(SIGNOFF_TOP_FILES),$(MAKE) --no-print-directory -j 1 scan-top SCAN_SLICE_DB=$(SIGNOFF_SLICE_DB) SCAN_TOP_DB=$(SIGNOFF_TOP_DB)))
$(eval $(call signoff_step_rule,scan-hold-top,top-build scan-top,$(SIGNOFF_SLICE_FILES) $(SIGNOFF_TOP_FILES),$(MAKE) --no-print-directory -j 1 scan-hold-top SCAN_SLICE_DB=$(SIGNOFF_SLICE_DB) SCAN_TOP_DB=$(SIGNOFF_TOP_DB)))
$(eval $(call signoff_build_rule,revb-slice-build,slice-build,revb-slice revb-slice-abstract))
$(eval $(call signoff_step_rule,revb-slice-signoff,revb-slice-build slice-build,$(SIGNOFF_SLICE_FILES) $(SIGNOFF_REVB_SLICE_FILES),$(SIGNOFF_RUN) signoff/esch_slice_revb.toml -j $(SIGNOFF_THREADS)))
$(eval $(call signoff_build_rule,revb-top-build,top-build revb-slice-build,revb-top))
$(eval $(call signoff_step_rule,revb-top-signoff,revb-top-build revb-slice-signoff,$(SIGNOFF_TOP_FILES) $(SIGNOFF_REVB_SLICE_FILES) $(SIGNOFF_REVB_TOP_FILES) build/signoff/esch_slice_revb/report.json,$(SIGNOFF_RUN) signoff/esch_revb.toml -j $(SIGNOFF_THREADS)))
$(eval $(call signoff_step_rule,revb-clock-tree,revb-top-signoff revb-slice-signoff,$(SIGNOFF_B_OUT),$(MAKE) --no-print-directory -j 1 clock-tree-revb))
$(eval $(call signoff_step_rule,revb-flat-timing,revb-top-signoff revb-slice-signoff,$(SIGNOFF_B_OUT),$(MAKE) --no-print-directory -j 1 flat-timing-revb,revb-clock-tree))
$(eval $(call signoff_step_rule,revb-check-layout-slice,revb-slice-build,$(SIGNOFF_REVB_SLICE_FILES),$(MAKE) --no-print-directory -j 1 check-layout-slice LAYOUT_SLICE_DB=$(SIGNOFF_REVB_SLICE_DB)))
$(eval $(call signoff_step_rule,revb-check-layout-top,revb-top-build,$(SIGNOFF_REVB_TOP_FILES),$(MAKE) --no-print-directory -j 1 check-layout-top LAYOUT_TOP_DB=$(SIGNOFF_REVB_TOP_DB),revb-check-layout-slice))
$(eval $(call signoff_step_rule,revb-scan-slice,revb-slice-build,$(SIGNOFF_REVB_SLICE_FILES),$(MAKE) --no-print-directory -j 1 scan-slice SCAN_SLICE_DB=$(SIGNOFF_REVB_SLICE_DB),scan-hold-top))
$(eval $(call signoff_step_rule,revb-scan-top,revb-top-build revb-scan-slice,$(SIGNOFF_REVB_SLICE_FILES) $(SIGNOFF_REVB_TOP_FILES),$(MAKE) --no-print-directory -j 1 scan-top SCAN_SLICE_DB=$(SIGNOFF_REVB_SLICE_DB) SCAN_TOP_DB=$(SIGNOFF_REVB_TOP_DB)))

signoff:
	@mkdir -p $(SIGNOFF_STEP_DIR); grep -l ' FAIL ' $(SIGNOFF_STEP_DIR)/* 2>/dev/null | xargs -r rm -f
	-@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix $(SIGNOFF_STEP_DIR)/,$(SIGNOFF_STEP_NAMES))
	@rm -f $(SIGNOFF_STEPS); for step in $(SIGNOFF_STEP_NAMES); do \
	  if [ -s $(SIGNOFF_STEP_DIR)/$$step ]; then cat $(SIGNOFF_STEP_DIR)/$$step; else echo "$$step FAIL: no verdict"; fi; \
	done >> $(SIGNOFF_STEPS); cat $(SIGNOFF_STEPS); ! grep -q ' FAIL' $(SIGNOFF_STEPS)
