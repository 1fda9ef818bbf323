SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_BUILD = $(SCAN_ROOT)/build/h_scan
SCAN_SLICE_DB ?= build/esch_slice/dplace.odb
SCAN_TOP_DB ?= build/esch/place.odb
SCAN_THREADS ?= 2
SCAN_CELLS = $(SCAN_BUILD)/cells/cells.v
SCAN_OPENROAD = openroad -threads $(SCAN_THREADS) -no_init -no_splash -exit

# one folder for each database, so that placed and final runs stay apart
SCAN_SLICE_WORK = $(SCAN_BUILD)/esch_slice.$(basename $(notdir $(SCAN_SLICE_DB)))
SCAN_TOP_WORK = $(SCAN_BUILD)/esch.$(basename $(notdir $(SCAN_TOP_DB)))
SCAN_BAD_WORK = $(SCAN_BUILD)/bad
SCAN_HOLD_BAD_WORK = $(SCAN_BUILD)/hold_bad

.PHONY: scan-cells scan-slice-netlist scan-top-netlist scan-slice scan-top scan-bad
.PHONY: scan-hold-slice scan-hold-top scan-hold-bad

scan-cells:
	cd $(SCAN_ROOT) && sh tests/scan/cells.sh $(SCAN_BUILD)/cells

# netlists and chain tables
scan-slice-netlist:
	@test -f $(SCAN_ROOT)/$(SCAN_SLICE_DB) || { echo "scan: $(SCAN_SLICE_DB) is missing"; exit 1; }
	@mkdir -p $(SCAN_SLICE_WORK)
	cd $(SCAN_ROOT) && SCAN_DB=$(SCAN_SLICE_DB) SCAN_OUT=$(SCAN_SLICE_WORK) \
	  $(SCAN_OPENROAD) tests/scan/netlist.tcl > $(SCAN_SLICE_WORK)/netlist.log 2>&1 || \
	  { tail -20 $(SCAN_SLICE_WORK)/netlist.log; exit 1; }
	@grep "^netlist:" $(SCAN_SLICE_WORK)/netlist.log || true

scan-top-netlist: scan-slice-netlist
	@test -f $(SCAN_ROOT)/$(SCAN_TOP_DB) || { echo "scan: $(SCAN_TOP_DB) is missing"; exit 1; }
	@mkdir -p $(SCAN_TOP_WORK)
	cd $(SCAN_ROOT) && SCAN_DB=$(SCAN_TOP_DB) SCAN_OUT=$(SCAN_TOP_WORK) \
	  SCAN_BLOCK_TABLE="esch_slice $(SCAN_SLICE_WORK)/chains.txt" \
	  $(SCAN_OPENROAD) tests/scan/netlist.tcl > $(SCAN_TOP_WORK)/netlist.log 2>&1 || \
	  { tail -20 $(SCAN_TOP_WORK)/netlist.log; exit 1; }
	@grep "^netlist:" $(SCAN_TOP_WORK)/netlist.log || true

# shift simulations
scan-slice: scan-cells scan-slice-netlist
	sh $(SCAN_ROOT)/tests/scan/simulate.sh slice $(SCAN_SLICE_WORK) $(SCAN_SLICE_WORK)/chains.txt $(SCAN_CELLS) \
	  $(SCAN_SLICE_WORK)/netlist.v

scan-top: scan-cells scan-top-netlist
	sh $(SCAN_ROOT)/tests/scan/simulate.sh top $(SCAN_TOP_WORK) $(SCAN_TOP_WORK)/chains.txt $(SCAN_CELLS) \
	  $(SCAN_TOP_WORK)/netlist.v $(SCAN_SLICE_WORK)/netlist.v

# The bad case opens one link of slice chain 3, and only that chain may fail.
scan-bad: scan-cells
	@test -f $(SCAN_ROOT)/$(SCAN_SLICE_DB) || { echo "scan: $(SCAN_SLICE_DB) is missing"; exit 1; }
	@mkdir -p $(SCAN_BAD_WORK)
	cd $(SCAN_ROOT) && SCAN_DB=$(SCAN_SLICE_DB) SCAN_OUT=$(SCAN_BAD_WORK) \
	  $(SCAN_OPENROAD) tests/cases/scan_break_link.tcl > $(SCAN_BAD_WORK)/netlist.log 2>&1 || \
	  { tail -20 $(SCAN_BAD_WORK)/netlist.log; exit 1; }
	@grep "^bad:" $(SCAN_BAD_WORK)/netlist.log
	@if sh $(SCAN_ROOT)/tests/scan/simulate.sh slice $(SCAN_BAD_WORK) $(SCAN_BAD_WORK)/chains.txt $(SCAN_CELLS) \
	  $(SCAN_BAD_WORK)/netlist.v; then \
	  echo "scan: the simulation passed an open chain"; exit 1; \
	elif [ "$$(grep -c '^SCAN chain .* FAIL' $(SCAN_BAD_WORK)/run.log)" = 1 ] && grep -q '^SCAN chain 3 .* FAIL' $(SCAN_BAD_WORK)/run.log; then \
	  echo "scan: the simulation failed the open chain 3 alone, as expected"; \
	else echo "scan: the simulation failed, but not on chain 3 alone"; exit 1; fi

# functional hold runs, in which no scan input may reach a register
scan-hold-slice: scan-cells scan-slice-netlist
	SCAN_RUN=hold sh $(SCAN_ROOT)/tests/scan/simulate.sh slice $(SCAN_SLICE_WORK) $(SCAN_SLICE_WORK)/chains.txt $(SCAN_CELLS) \
	  $(SCAN_SLICE_WORK)/netlist.v

scan-hold-top: scan-cells scan-top-netlist
	SCAN_RUN=hold sh $(SCAN_ROOT)/tests/scan/simulate.sh top $(SCAN_TOP_WORK) $(SCAN_TOP_WORK)/chains.txt $(SCAN_CELLS) \
	  $(SCAN_TOP_WORK)/netlist.v $(SCAN_SLICE_WORK)/netlist.v

# The bad case feeds scan_in[3] into the data input of the first flop on slice chain 3, and the hold run must fail
# that chain.
scan-hold-bad: scan-cells
	@test -f $(SCAN_ROOT)/$(SCAN_SLICE_DB) || { echo "scan: $(SCAN_SLICE_DB) is missing"; exit 1; }
	@mkdir -p $(SCAN_HOLD_BAD_WORK)
	cd $(SCAN_ROOT) && SCAN_DB=$(SCAN_SLICE_DB) SCAN_OUT=$(SCAN_HOLD_BAD_WORK) \
	  $(SCAN_OPENROAD) tests/cases/scan_hold_leak.tcl > $(SCAN_HOLD_BAD_WORK)/netlist.log 2>&1 || \
	  { tail -20 $(SCAN_HOLD_BAD_WORK)/netlist.log; exit 1; }
	@grep "^bad:" $(SCAN_HOLD_BAD_WORK)/netlist.log
	@if SCAN_RUN=hold sh $(SCAN_ROOT)/tests/scan/simulate.sh slice $(SCAN_HOLD_BAD_WORK) $(SCAN_HOLD_BAD_WORK)/chains.txt \
	  $(SCAN_CELLS) $(SCAN_HOLD_BAD_WORK)/netlist.v; then \
	  echo "scan: the hold run passed a scan input that reaches a register"; exit 1; \
	elif grep -q '^SCAN chain 3 .* FAIL' $(SCAN_HOLD_BAD_WORK)/hold.log; then \
	  echo "scan: the hold run failed chain 3, as expected"; \
	else echo "scan: the hold run failed, but not on chain 3"; exit 1; fi
