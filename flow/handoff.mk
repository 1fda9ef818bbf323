ifeq ($(origin TOP_BUILD),undefined)
include $(dir $(lastword $(MAKEFILE_LIST)))top.mk
endif

# views for chip integration
# HANDOFF_REV picks the revision. Each revision reads the final databases of
# both levels from its own folders, each holding 6_final.odb, .def, .gds, .v
# and .spef, and the platform settings written at synthesis.
HANDOFF_REV ?= a
, := ,
HANDOFF_THREADS ?= $(NUM_CORES)
HANDOFF_DIR = $(PROJECT_ROOT)/build/handoff/$(HANDOFF_REV)
HANDOFF_WORK = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

HANDOFF_SLICE_a ?= $(SLICE_BUILD)
HANDOFF_TOP_a ?= $(TOP_BUILD)
HANDOFF_SLICE_b ?= $(PROJECT_ROOT)/build/esch_slice_revb
HANDOFF_TOP_b ?= $(PROJECT_ROOT)/build/esch_revb
HANDOFF_SLICE = $(HANDOFF_SLICE_$(HANDOFF_REV))
HANDOFF_TOP = $(HANDOFF_TOP_$(HANDOFF_REV))
HANDOFF_SLICE_VARS ?= $(HANDOFF_SLICE)/vars.tcl
HANDOFF_TOP_VARS ?= $(HANDOFF_TOP)/orfs/objects/asap7/esch/base/vars.tcl

# constraints by level and mode
# A file that is not named stands in the rules as a missing prerequisite that
# names the variable. Rev B keeps the slice's shift constraints, whose period
# does not change.
HANDOFF_SDC_esch_slice_func_a ?= constraints/esch_slice.sdc
HANDOFF_SDC_esch_slice_shift_a ?= constraints/esch_slice.shift.sdc
HANDOFF_SDC_esch_func_a ?= constraints/esch.sdc
HANDOFF_SDC_esch_shift_a ?= constraints/esch.shift.sdc
HANDOFF_SDC_esch_slice_func_b ?= constraints/revb/esch_slice.sdc
HANDOFF_SDC_esch_slice_shift_b ?= constraints/esch_slice.shift.sdc
HANDOFF_SDC_esch_func_b ?= constraints/revb/esch.sdc
HANDOFF_SDC_esch_shift_b ?= constraints/revb/esch.shift.sdc
handoff_sdc = $(or $(HANDOFF_SDC_$(1)_$(2)_$(HANDOFF_REV)),unset-HANDOFF_SDC_$(1)_$(2)_$(HANDOFF_REV))

HANDOFF_SLICE_ENV = ESCH_BUILD=$(HANDOFF_SLICE) ESCH_VARS=$(HANDOFF_SLICE_VARS) FLOW_HOME=$(FLOW_HOME)
HANDOFF_TOP_ENV = ESCH_BUILD=$(HANDOFF_TOP) ESCH_VARS=$(HANDOFF_TOP_VARS) FLOW_HOME=$(FLOW_HOME)
HANDOFF_OPENROAD = $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit

# session log, environment, script
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff $(HANDOFF_REV): $(1)"
	@cd $(PROJECT_ROOT) && $(2) /usr/bin/time -f "$(1): %e s, %M kB" -o $(HANDOFF_WORK)/$(1).time \
	  $(HANDOFF_OPENROAD) $(3) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
	@cat $(HANDOFF_WORK)/$(1).time
endef

# Each view records where it came from, for the manifest.
handoff_source = @mkdir -p $(HANDOFF_WORK) && echo '$(2)' > $(HANDOFF_WORK)/$(notdir $(1)).source

# slice views
# One corner a session, since with several loaded every view gets the slow
# clock-to-output. The slow session also writes the LEF.
$(HANDOFF_DIR)/esch_slice_%.lib: $(HANDOFF_SLICE)/6_final.odb $(HANDOFF_SLICE)/6_final.spef \
  $(PROJECT_ROOT)/flow/slice/abstract.tcl $(PROJECT_ROOT)/flow/slice/view_constraints.tcl \
  $(PROJECT_ROOT)/scripts/view_constraints.py $(call handoff_sdc,esch_slice,func)
	$(call handoff_session,esch_slice_$*,$(HANDOFF_SLICE_ENV) ESCH_CORNER=$* ESCH_ABSTRACT_SOURCE=6_final \
	  ESCH_ABSTRACT_DIR=$(HANDOFF_DIR) ESCH_ABSTRACT_SDC=$(call handoff_sdc,esch_slice,func),flow/slice/abstract.tcl)
	$(call handoff_source,$@,write_timing_model on $(HANDOFF_SLICE)/6_final.odb with 6_final.spef and $(call handoff_sdc,esch_slice,func) without driving cells$(,) setup and hold timed again with derates over the input slew)
	$(if $(filter slow,$*),$(call handoff_source,esch_slice.lef,write_abstract_lef on $(HANDOFF_SLICE)/6_final.odb))

$(HANDOFF_DIR)/esch_slice.lef: $(HANDOFF_DIR)/esch_slice_slow.lib

# top views, each corner on the slice's view of that corner
HANDOFF_TOP_TCL = $(PROJECT_ROOT)/flow/handoff/common.tcl $(PROJECT_ROOT)/flow/handoff/top_model.tcl

$(HANDOFF_DIR)/esch_%.lib: $(HANDOFF_DIR)/esch_slice_%.lib $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef \
  $(HANDOFF_TOP_TCL) $(PROJECT_ROOT)/flow/slice/view_constraints.tcl $(PROJECT_ROOT)/scripts/view_constraints.py \
  $(call handoff_sdc,esch,func)
	$(call handoff_session,esch_$*,$(HANDOFF_TOP_ENV) ESCH_CORNER=$* ESCH_SLICE_LIB=$(HANDOFF_DIR)/esch_slice_$*.lib \
	  ESCH_HANDOFF_DIR=$(HANDOFF_DIR) ESCH_HANDOFF_WORK=$(HANDOFF_WORK) ESCH_SDC=$(call handoff_sdc,esch,func),flow/handoff/top_model.tcl)
	$(call handoff_source,$@,write_timing_model on $(HANDOFF_TOP)/6_final.odb with 6_final.spef$(,) esch_slice_$*.lib and $(call handoff_sdc,esch,func) without its driving cell$(,) setup and hold timed again with derates over the input slew)
	$(if $(filter slow,$*),$(call handoff_source,esch.lef,write_abstract_lef on $(HANDOFF_TOP)/6_final.odb))

$(HANDOFF_DIR)/esch.lef: $(HANDOFF_DIR)/esch_slow.lib

# constraints
# Each mode's SDC is written resolved from the extracted layout at the slow corner.
$(HANDOFF_DIR)/esch_slice.%.sdc: $(HANDOFF_SLICE)/6_final.odb $(HANDOFF_SLICE)/6_final.spef \
  $(PROJECT_ROOT)/flow/handoff/common.tcl $(PROJECT_ROOT)/flow/handoff/sdc.tcl $(SLICE_SDC) $(call handoff_sdc,esch_slice,func) $(call handoff_sdc,esch_slice,shift)
	$(call handoff_session,esch_slice_$*_sdc,$(HANDOFF_SLICE_ENV) ESCH_LEVEL=esch_slice \
	  ESCH_SDC=$(call handoff_sdc,esch_slice,$*) ESCH_SDC_OUT=$@,flow/handoff/sdc.tcl)
	$(call handoff_source,$@,write_sdc after $(call handoff_sdc,esch_slice,$*) on $(HANDOFF_SLICE)/6_final.odb with 6_final.spef at the slow corner)

$(HANDOFF_DIR)/esch.%.sdc: $(HANDOFF_DIR)/esch_slice_slow.lib $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef \
  $(PROJECT_ROOT)/flow/handoff/common.tcl $(PROJECT_ROOT)/flow/handoff/sdc.tcl $(TOP_SDC) $(PROJECT_ROOT)/constraints/esch.shift.sdc \
  $(call handoff_sdc,esch,func) $(call handoff_sdc,esch,shift)
	$(call handoff_session,esch_$*_sdc,$(HANDOFF_TOP_ENV) ESCH_LEVEL=esch ESCH_SLICE_LIB=$(HANDOFF_DIR)/esch_slice_slow.lib \
	  ESCH_SDC=$(call handoff_sdc,esch,$*) ESCH_SDC_OUT=$@,flow/handoff/sdc.tcl)
	$(call handoff_source,$@,write_sdc after $(call handoff_sdc,esch,$*) on $(HANDOFF_TOP)/6_final.odb with 6_final.spef at the slow corner)

# layouts
# The block's GDS is merged again from the top's DEF with this hand-off's
# slice, so that the block and the slice that are handed over hold the same
# layout, and only after the top's slice master is found to have the LEF's
# pins. The technology file's LEF paths count from the DEF's folder.
HANDOFF_GDS_LEFS = $(filter-out $(abspath $(TOP_SLICE_LEF)),$(TOP_GDS_LEFS)) $(HANDOFF_DIR)/esch_slice.lef
HANDOFF_GDS_FILES = $(filter-out $(abspath $(TOP_SLICE_GDS)),$(TOP_GDS_FILES)) $(HANDOFF_DIR)/esch_slice.gds

$(HANDOFF_DIR)/esch_slice.gds: $(HANDOFF_SLICE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$<)

$(HANDOFF_DIR)/esch.gds: $(HANDOFF_TOP)/6_final.def $(HANDOFF_DIR)/esch_slice.gds $(HANDOFF_DIR)/esch_slice.lef
	@mkdir -p $(HANDOFF_WORK)
	@( $(call handoff_check,layout,slow,$(HANDOFF_DIR)) ) > $(HANDOFF_WORK)/check_layout.log 2>&1 || \
	  { grep -E '^FAIL|rror' $(HANDOFF_WORK)/check_layout.log; echo "the top was not routed to this slice's pins"; exit 1; }
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(HANDOFF_WORK)/klayout.lyt --lef-files $(HANDOFF_GDS_LEFS) --reference-dir $(HANDOFF_TOP) \
	  > $(HANDOFF_WORK)/esch_gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f "esch_gds: %e s, %M kB" -o $(HANDOFF_WORK)/esch_gds.time \
	  klayout -zz -rd design_name=esch -rd in_def=$(HANDOFF_TOP)/6_final.def \
	  -rd in_files="$(HANDOFF_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(HANDOFF_WORK)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(HANDOFF_WORK)/esch_gds.log 2>&1 || { tail -20 $(HANDOFF_WORK)/esch_gds.log; exit 1; }
	@cat $(HANDOFF_WORK)/esch_gds.time
	$(call handoff_source,$@,$(HANDOFF_TOP)/6_final.def merged with esch_slice.gds and the platform cell layouts)

# netlists and parasitics
# The flow extracts once with the platform's single set of RC rules, which
# serves every corner, so each corner's SPEF is the same file.
$(HANDOFF_DIR)/%.v: $(HANDOFF_SLICE)/6_final.v $(HANDOFF_TOP)/6_final.v
	@mkdir -p $(@D)
	cp $(if $(filter esch_slice,$*),$(HANDOFF_SLICE),$(HANDOFF_TOP))/6_final.v $@
	$(call handoff_source,$@,$(if $(filter esch_slice,$*),$(HANDOFF_SLICE),$(HANDOFF_TOP))/6_final.v)

$(HANDOFF_DIR)/esch_slice_slow.spef: $(HANDOFF_SLICE)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (extraction of the final stage))

$(HANDOFF_DIR)/esch_slow.spef: $(HANDOFF_TOP)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_source,$@,$< (extraction of the final stage))

$(HANDOFF_DIR)/%_typical.spef: $(HANDOFF_DIR)/%_slow.spef
	ln -f $< $@
	$(call handoff_source,$@,$(notdir $<) (one set of RC rules serves every corner))

$(HANDOFF_DIR)/%_fast.spef: $(HANDOFF_DIR)/%_slow.spef
	ln -f $< $@
	$(call handoff_source,$@,$(notdir $<) (one set of RC rules serves every corner))

HANDOFF_VIEWS = esch.gds esch_slice.gds esch.lef esch_slice.lef esch.v esch_slice.v \
  $(foreach corner,$(HANDOFF_CORNERS),esch_$(corner).lib esch_slice_$(corner).lib esch_$(corner).spef esch_slice_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),esch.$(mode).sdc esch_slice.$(mode).sdc)

# The manifest lists every view, and those not built, and fails on the latter.
.PHONY: handoff handoff-reva handoff-revb handoff-views handoff-manifest
handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

handoff-manifest:
	@mkdir -p $(HANDOFF_DIR)
	python3 $(PROJECT_ROOT)/flow/handoff/manifest.py $(HANDOFF_DIR) $(HANDOFF_REV) $(HANDOFF_VIEWS) > $(HANDOFF_DIR)/MANIFEST.txt; \
	  status=$$?; cat $(HANDOFF_DIR)/MANIFEST.txt; exit $$status

# Every view that can be built is, and every check runs, before the target
# fails on any of them.
handoff:
	@$(MAKE) --no-print-directory -k handoff-views; views=$$?; \
	  $(MAKE) --no-print-directory handoff-manifest; manifest=$$?; \
	  $(MAKE) --no-print-directory handoff-check; checks=$$?; \
	  test $$views$$manifest$$checks = 000

handoff-reva:
	$(MAKE) handoff HANDOFF_REV=a

handoff-revb:
	$(MAKE) handoff HANDOFF_REV=b

# load checks
# The views are read back one corner a session: the slice's netlist and SPEF on
# the platform's views, the top's netlist and SPEF on the slice's LEF and
# Liberty, and the LEF and Liberty of both levels with one path through the
# block's model. Every check runs, and the target fails if any failed.
HANDOFF_CHECK_ENV = ESCH_VARS=$(HANDOFF_SLICE_VARS) FLOW_HOME=$(FLOW_HOME) ESCH_HANDOFF_WORK=$(HANDOFF_WORK) \
  ESCH_TOP_DB=$(HANDOFF_TOP)/6_final.odb

# check, corner, views folder
define handoff_check
	cd $(PROJECT_ROOT) && $(HANDOFF_CHECK_ENV) ESCH_HANDOFF_DIR=$(3) ESCH_CHECK=$(1) ESCH_CORNER=$(2) \
	  $(HANDOFF_OPENROAD) flow/handoff/check.tcl
endef

.PHONY: handoff-check handoff-check-bad
handoff-check:
	@mkdir -p $(HANDOFF_WORK)
	@status=0; for run in layout:slow $(foreach check,slice top model,$(foreach corner,$(HANDOFF_CORNERS),$(check):$(corner))); do \
	  check=$${run%:*}; corner=$${run#*:}; log=$(HANDOFF_WORK)/check_$${check}_$${corner}.log; \
	  ( $(call handoff_check,$$check,$$corner,$(HANDOFF_DIR)) ) > $$log 2>&1 || status=1; \
	  grep -E '^(ok |FAIL |handoff check )' $$log || { tail -5 $$log; status=1; }; \
	done; exit $$status

# The bad case renames one slice pin in the LEF, drops one net from the top's
# slow SPEF, sets a clock period of a tenth and a load on a missing port in the
# block's SDC, and a latest clock insertion of 1 ps in the block's slow view.
# The layout check must reject the pin, the model check the pin, the path and
# the insertion, and the top's check the net and the port.
HANDOFF_BAD_DIR = $(PROJECT_ROOT)/build/handoff/$(HANDOFF_REV)_bad

handoff-check-bad:
	sh $(PROJECT_ROOT)/tests/cases/handoff_bad_views.sh $(HANDOFF_DIR) $(HANDOFF_BAD_DIR)
	$(call expect_failure,$(call handoff_check,layout,slow,$(HANDOFF_BAD_DIR)),$(HANDOFF_WORK)/check_bad_layout.log,^FAIL layout: [0-9]+ of [0-9]+ pins of the top.s esch_slice differ)
	$(call expect_failure,$(call handoff_check,model,slow,$(HANDOFF_BAD_DIR)),$(HANDOFF_WORK)/check_bad_model.log,^FAIL esch_slice: pins only in the LEF: pb_deq_valid_renamed)
	@grep -E '^FAIL esch_slow.lib: max path .* arrives at' $(HANDOFF_WORK)/check_bad_model.log || { echo "the model check missed the short period"; exit 1; }
	@grep -E '^FAIL esch_slow.lib: core_clk rise clock tree path from [0-9.]+ ps \(min\) to 1.0 ps' $(HANDOFF_WORK)/check_bad_model.log || \
	  { echo "the model check missed the clock insertion"; exit 1; }
	$(call expect_failure,$(call handoff_check,top,slow,$(HANDOFF_BAD_DIR)),$(HANDOFF_WORK)/check_bad_top.log,^FAIL esch: esch_slow.spef leaves 1 drivers with loads unannotated)
	@grep -E '^FAIL esch: esch.func.sdc names 1 objects that the netlist lacks' $(HANDOFF_WORK)/check_bad_top.log || \
	  { echo "the top's check missed the missing port"; exit 1; }

# tables of the integration notes
# The chain table is traced on the hand-off's databases by the scan netlist
# script, and the tables name the hand-off's run.
INTEGRATION_RUN ?= r35
.PHONY: integration-tables
integration-tables:
	$(MAKE) --no-print-directory scan-top-netlist SCAN_SLICE_DB=$(HANDOFF_SLICE:$(PROJECT_ROOT)/%=%)/6_final.odb \
	  SCAN_TOP_DB=$(HANDOFF_TOP:$(PROJECT_ROOT)/%=%)/6_final.odb
	cd $(PROJECT_ROOT) && python3 scripts/integration_tables.py $(INTEGRATION_RUN) $(HANDOFF_DIR) \
	  $(SCAN_BUILD)/esch.6_final/chains.txt doc
