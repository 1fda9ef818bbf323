CHECKS_BUILD ?= $(PROJECT_ROOT)/build/checks
CHECKS_THREADS ?= 2
STA ?= sta

# routed databases
LAYOUT_SLICE_DB ?= $(SLICE_BUILD)/6_final.odb
LAYOUT_TOP_DB ?= $(TOP_BUILD)/6_final.odb

# sign-off output folders of both levels, with layout/final.v and parasitics/CORNER.spef
FLAT_TOP_OUT ?= $(PROJECT_ROOT)/build/signoff/esch
FLAT_SLICE_OUT ?= $(PROJECT_ROOT)/build/signoff/esch_slice
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_IDEAL_CLOCKS ?= 0
FLAT_SDC_DIR ?= constraints

# The spread limit is 10% of the core_clk period, the band of 5% either side
# of the mean in which sign-off holds each level's port registers, applied
# here across the levels.
CLOCK_SKEW_LIMIT ?= 111

CHECKS_OPENROAD = $(OPENROAD) -no_init -no_splash -exit
CHECKS_STA = ESCH_VARS=$(SLICE_VARS) ESCH_TOP_VARS=$(TOP_VARS) FLOW_HOME=$(FLOW_HOME) \
  ESCH_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS) ESCH_SDC_DIR=$(FLAT_SDC_DIR) $(STA) -no_init -threads $(CHECKS_THREADS) -exit
CHECKS_LINES = grep -E '^(ok |FAIL |level |top |u_slice|all |[a-z_]+: )'

# A bad case must fail its check with the expected message.
# $(1) is the check's command, $(2) its log and $(3) the expected line.
define expect_failure
	@cd $(PROJECT_ROOT) && if $(1) > $(2) 2>&1; then \
	  echo "the check passed the bad case, see $(2)"; exit 1; \
	elif grep -E '$(3)' $(2); then \
	  echo "the check rejected the bad case as expected"; \
	else \
	  tail -20 $(2); echo "the check failed, but not on the bad case"; exit 1; \
	fi
endef

.PHONY: check-layout-slice check-layout-top check-layout-slice-bad check-layout-top-bad
.PHONY: clock-tree clock-tree-bad flat-timing flat-timing-bad

# layout
# Both scripts run even when the first fails, so that a utilization miss does
# not hide the layout script's items.
check-layout-slice:
	cd $(PROJECT_ROOT) && status=0; \
	  ESCH_DB=$(LAYOUT_SLICE_DB) ESCH_STAGE=routed $(CHECKS_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	  ESCH_DB=$(LAYOUT_SLICE_DB) $(CHECKS_OPENROAD) scripts/check_layout.tcl || status=1; \
	  exit $$status

check-layout-top:
	cd $(PROJECT_ROOT) && ESCH_DB=$(LAYOUT_TOP_DB) $(CHECKS_OPENROAD) scripts/check_layout.tcl

LAYOUT_SLICE_BAD = $(CHECKS_BUILD)/layout_slice_channel.odb
LAYOUT_TOP_BAD = $(CHECKS_BUILD)/layout_top_pin_west.odb

check-layout-slice-bad:
	@mkdir -p $(CHECKS_BUILD)
	cd $(PROJECT_ROOT) && ESCH_DB=$(LAYOUT_SLICE_DB) ESCH_BAD_DB=$(LAYOUT_SLICE_BAD) \
	  $(CHECKS_OPENROAD) tests/cases/layout_slice_channel.tcl > $(CHECKS_BUILD)/layout_slice_channel.log 2>&1
	$(call expect_failure,ESCH_DB=$(LAYOUT_SLICE_BAD) $(CHECKS_OPENROAD) scripts/check_layout.tcl,$(CHECKS_BUILD)/check_layout_slice_bad.log,^FAIL channels: u_state_banks)

check-layout-top-bad:
	@mkdir -p $(CHECKS_BUILD)
	cd $(PROJECT_ROOT) && ESCH_DB=$(LAYOUT_TOP_DB) ESCH_BAD_DB=$(LAYOUT_TOP_BAD) \
	  $(CHECKS_OPENROAD) tests/cases/layout_top_pin_west.tcl > $(CHECKS_BUILD)/layout_top_pin_west.log 2>&1
	$(call expect_failure,ESCH_DB=$(LAYOUT_TOP_BAD) $(CHECKS_OPENROAD) scripts/check_layout.tcl,$(CHECKS_BUILD)/check_layout_top_bad.log,^FAIL block pins: pb0_deq_valid)

# clock tree across the levels
FLAT_INPUTS = ESCH_TOP_OUT=$(FLAT_TOP_OUT) ESCH_SLICE_OUT=$(FLAT_SLICE_OUT)

# Both checks read the sign-off outputs of both levels. A sign-off run empties
# its output folder first, so a later partial run into the same folder leaves
# no netlist or parasitics there; each input is therefore named if it is
# missing or empty, before any timer starts.
FLAT_SPEF_NAMES = $(foreach corner,$(FLAT_CORNERS),$(if $(filter slow,$(corner)),SS,$(if $(filter fast,$(corner)),FF,TT)))
FLAT_INPUT_FILES = $(foreach out,$(FLAT_TOP_OUT) $(FLAT_SLICE_OUT),$(out)/layout/final.v \
  $(foreach name,$(FLAT_SPEF_NAMES),$(out)/parasitics/$(name).spef))

.PHONY: flat-inputs
flat-inputs:
	@missing=0; for file in $(FLAT_INPUT_FILES); do \
	  if [ ! -s $$file ]; then echo "FAIL $$file is missing or empty"; missing=1; fi; \
	done; exit $$missing

clock-tree: flat-inputs
	@mkdir -p $(CHECKS_BUILD)
	@cd $(PROJECT_ROOT) && status=0; for corner in $(FLAT_CORNERS); do \
	  $(FLAT_INPUTS) ESCH_CORNER=$$corner ESCH_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) ESCH_REPORTS=$(CHECKS_BUILD)/clock_tree \
	    $(CHECKS_STA) scripts/clock_tree.tcl > $(CHECKS_BUILD)/clock_tree_$$corner.log 2>&1 || status=1; \
	  $(CHECKS_LINES) $(CHECKS_BUILD)/clock_tree_$$corner.log; \
	done; exit $$status

CLOCK_TREE_BAD = ESCH_TOP_OUT=$(FLAT_TOP_OUT) ESCH_SLICE_OUT=$(CHECKS_BUILD)/flat_clock_cut ESCH_CORNER=$(firstword $(FLAT_CORNERS)) \
  ESCH_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) ESCH_REPORTS=$(CHECKS_BUILD)/flat_clock_cut $(CHECKS_STA) scripts/clock_tree.tcl

clock-tree-bad:
	@mkdir -p $(CHECKS_BUILD)
	cd $(PROJECT_ROOT) && ESCH_SLICE_OUT=$(FLAT_SLICE_OUT) ESCH_BAD_OUT=$(CHECKS_BUILD)/flat_clock_cut tclsh tests/cases/flat_clock_cut.tcl
	$(call expect_failure,$(CLOCK_TREE_BAD),$(CHECKS_BUILD)/clock_tree_bad.log,^FAIL u_slice0/now.9.* has no propagated clock arrival)

# flat timing
flat-timing: flat-inputs
	@mkdir -p $(CHECKS_BUILD)
	@cd $(PROJECT_ROOT) && status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(FLAT_INPUTS) ESCH_CORNER=$$corner ESCH_MODE=$$mode ESCH_REPORTS=$(CHECKS_BUILD)/flat_timing \
	    $(CHECKS_STA) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  $(CHECKS_LINES) $(CHECKS_BUILD)/flat_timing_$${mode}_$$corner.log; \
	done; done; exit $$status

FLAT_TIMING_BAD = ESCH_TOP_OUT=$(FLAT_TOP_OUT) ESCH_SLICE_OUT=$(CHECKS_BUILD)/flat_slice_spef_hole ESCH_CORNER=$(firstword $(FLAT_CORNERS)) \
  ESCH_MODE=func ESCH_REPORTS=$(CHECKS_BUILD)/flat_slice_spef_hole $(CHECKS_STA) scripts/flat_timing.tcl

flat-timing-bad:
	@mkdir -p $(CHECKS_BUILD)
	cd $(PROJECT_ROOT) && ESCH_SLICE_OUT=$(FLAT_SLICE_OUT) ESCH_BAD_OUT=$(CHECKS_BUILD)/flat_slice_spef_hole tclsh tests/cases/flat_slice_spef_hole.tcl
	$(call expect_failure,$(FLAT_TIMING_BAD),$(CHECKS_BUILD)/flat_timing_bad.log,^FAIL parasitics: [1-9][0-9]* loaded drivers unannotated)

# Rev B across the levels, from both Rev B sign-off runs, at the Rev B period
REVB_CHECKS = FLAT_TOP_OUT=$(PROJECT_ROOT)/build/signoff/esch_revb FLAT_SLICE_OUT=$(PROJECT_ROOT)/build/signoff/esch_slice_revb \
  FLAT_SDC_DIR=constraints/revb CLOCK_SKEW_LIMIT=106.7 CHECKS_BUILD=$(PROJECT_ROOT)/build/checks_revb

.PHONY: clock-tree-revb flat-timing-revb
clock-tree-revb:
	$(MAKE) --no-print-directory clock-tree $(REVB_CHECKS)

flat-timing-revb:
	$(MAKE) --no-print-directory flat-timing $(REVB_CHECKS)
