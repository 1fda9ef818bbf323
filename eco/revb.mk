# Rev B
# Rev B is a chain of timing ECO rounds on Rev A's final databases, which make
# builds from Rev A's own sources and scripts. Round 0 is a copy of Rev A's
# final database, and each round reads the one before it. A round fails when it
# touches more than its share of the level's instances.
REVB_BUILD = $(PROJECT_ROOT)/build/revb
REVB_CORES ?= $(NUM_CORES)
REVB_SLICE_BUILD = $(PROJECT_ROOT)/build/esch_slice_revb
REVB_TOP_BUILD = $(PROJECT_ROOT)/build/esch_revb

# constraints and design descriptions, written again from Rev A's into the
# build folder, where the sign-off configurations' [[rebuilt]] entries compare
# them with the committed ones
REVB_SOURCES = constraints/esch_slice.sdc constraints/esch.sdc constraints/esch.shift.sdc designs/esch_slice.json design.json

$(REVB_BUILD)/stamps/constraints: FORCE
	$(call stamp,$@,$(addprefix $(PROJECT_ROOT)/,$(REVB_SOURCES)) $(PROJECT_ROOT)/eco/revb_constraints.py,)

$(REVB_BUILD)/generated: $(REVB_BUILD)/stamps/constraints
	cd $(PROJECT_ROOT) && python3 eco/revb_constraints.py $(REVB_BUILD)
	@touch $@

.PHONY: revb-constraints
revb-constraints: $(REVB_BUILD)/generated

# one session: name, script, environment
# A failed session removes the round's database, so that make runs the round
# again.
define revb_session
	@mkdir -p $(dir $(5))logs
	@cd $(PROJECT_ROOT) && $(2) FLOW_HOME=$(FLOW_HOME) $(4) \
	  /usr/bin/time -f "$(1): %e s, %M kB" -o $(dir $(5))logs/$(1).time \
	  $(OPENROAD) -threads $(REVB_CORES) -no_init -no_splash -exit $(3) \
	  > $(dir $(5))logs/$(1).log 2>&1 || { tail -20 $(dir $(5))logs/$(1).log; rm -f $(5); exit 1; }
	@cat $(dir $(5))logs/$(1).time
endef

# slice
REVB_SLICE_ENV = ESCH_BUILD=$(REVB_SLICE_BUILD) ESCH_VARS=$(SLICE_VARS) DONT_USE_CELLS="$(SLICE_DONT_USE)"
REVB_SLICE_TCL = $(addprefix $(PROJECT_ROOT)/,eco/revb.tcl eco/slice_setup.tcl eco/slice_hold.tcl eco/slice_buffer.tcl eco/slice_report.tcl \
                 flow/slice/eco_extract.tcl flow/common/eco.tcl flow/common/stage.tcl flow/common/report.tcl \
                 flow/slice/settings.tcl flow/slice/route_settings.tcl constraints/revb/esch_slice.sdc constraints/esch_slice.env.tcl)

# The platform settings go with the database, where the hand-off views look
# for them.
$(REVB_SLICE_BUILD)/round0.odb: $(SLICE_BUILD)/6_final.odb
	@mkdir -p $(REVB_SLICE_BUILD)/logs $(REVB_SLICE_BUILD)/reports
	cp $(SLICE_VARS) $(REVB_SLICE_BUILD)/vars.tcl
	cp $< $@
	$(call revb_session,round0_extract,$(REVB_SLICE_ENV),flow/slice/eco_extract.tcl,ESCH_ECO_DB=round0 ESCH_ECO_SPEF=round0.spef,$@)

# A round swaps thresholds for setup and slew at SS, then for hold at both
# corners, keeping every wire, sizes and buffers only what the swaps left,
# extracts, reports each corner and counts what it touched.
define revb_slice_round
$(REVB_SLICE_BUILD)/stamps/$(1): $(REVB_SLICE_BUILD)/$(2).odb $(REVB_BUILD)/generated FORCE
	$$(call stamp,$$@,$(REVB_SLICE_BUILD)/$(2).odb $(REVB_SLICE_TCL) $(PROJECT_ROOT)/eco/touched.tcl,$(REVB_CORES))

$(REVB_SLICE_BUILD)/$(1).odb: $(REVB_SLICE_BUILD)/stamps/$(1)
	@echo "slice rev b $(1)"
	@rm -f $(REVB_SLICE_BUILD)/$(1)_setup.odb $(REVB_SLICE_BUILD)/$(1)_swap.odb $$@
	$$(call revb_session,$(1)_setup,$(REVB_SLICE_ENV),eco/slice_setup.tcl,ESCH_ROUND_IN=$(2) ESCH_ROUND=$(1),$$@)
	$$(call revb_session,$(1)_hold,$(REVB_SLICE_ENV),eco/slice_hold.tcl,ESCH_ROUND_IN=$(2) ESCH_ROUND=$(1),$$@)
	$$(call revb_session,$(1)_buffer,$(REVB_SLICE_ENV),eco/slice_buffer.tcl,ESCH_ROUND_IN=$(2) ESCH_ROUND=$(1),$$@)
	$$(call revb_session,$(1)_extract,$(REVB_SLICE_ENV),flow/slice/eco_extract.tcl,ESCH_ECO_DB=$(1) ESCH_ECO_SPEF=$(1).spef,$$@)
	$$(call revb_session,$(1)_report_slow,$(REVB_SLICE_ENV),eco/slice_report.tcl,ESCH_ECO_DB=$(1) ESCH_CORNER=slow,$$@)
	$$(call revb_session,$(1)_report_fast,$(REVB_SLICE_ENV),eco/slice_report.tcl,ESCH_ECO_DB=$(1) ESCH_CORNER=fast,$$@)
	$$(call revb_session,$(1)_touched,,eco/touched.tcl,ESCH_FROZEN_DB=$(SLICE_BUILD)/6_final.odb ESCH_BEFORE_DB=$(REVB_SLICE_BUILD)/$(2).odb \
	  ESCH_DB=$$@ ESCH_REPORT=$(REVB_SLICE_BUILD)/reports/$(1)_touched.rpt,$$@)
	@cat $(REVB_SLICE_BUILD)/reports/$(1)_touched.rpt
	@head -2 $(REVB_SLICE_BUILD)/reports/$(1)_slow.rpt $(REVB_SLICE_BUILD)/reports/$(1)_fast.rpt
endef

# rounds and the database that each starts from
$(eval $(call revb_slice_round,round1,round0))
REVB_SLICE_LAST = round1

$(REVB_SLICE_BUILD)/stamps/final: $(REVB_SLICE_BUILD)/$(REVB_SLICE_LAST).odb FORCE
	$(call stamp,$@,$(REVB_SLICE_BUILD)/$(REVB_SLICE_LAST).odb $(PROJECT_ROOT)/eco/slice_final.tcl $(REVB_SLICE_TCL),$(REVB_CORES))

$(REVB_SLICE_BUILD)/6_final.odb: $(REVB_SLICE_BUILD)/stamps/final
	@echo "slice rev b final"
	$(call revb_session,final,$(REVB_SLICE_ENV),eco/slice_final.tcl,ESCH_ROUND=$(REVB_SLICE_LAST),$@)
	$(call revb_session,touched,,eco/touched.tcl,ESCH_FROZEN_DB=$(SLICE_BUILD)/6_final.odb ESCH_BEFORE_DB=$(REVB_SLICE_BUILD)/$(REVB_SLICE_LAST).odb \
	  ESCH_DB=$@ ESCH_REPORT=$(REVB_SLICE_BUILD)/reports/final_touched.rpt,$@)
	@tail -1 $(REVB_SLICE_BUILD)/reports/final_touched.rpt

$(REVB_SLICE_BUILD)/6_final.gds: $(REVB_SLICE_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(REVB_SLICE_BUILD)/klayout.lyt --reference-dir $(REVB_SLICE_BUILD) \
	  --lef-files $(SLICE_GDS_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=esch_slice -rd in_def=$(REVB_SLICE_BUILD)/6_final.def \
	  -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(REVB_SLICE_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(REVB_SLICE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(REVB_SLICE_BUILD)/logs/gds.log; exit 1; }

# timing views of the Rev B slice for the Rev B top, from its own SDC
REVB_SLICE_ABSTRACT = $(REVB_SLICE_BUILD)/abstract

$(REVB_SLICE_ABSTRACT)/esch_slice_%.lib: $(REVB_SLICE_BUILD)/6_final.odb $(PROJECT_ROOT)/flow/slice/abstract.tcl \
                                        $(PROJECT_ROOT)/flow/slice/view_constraints.tcl $(PROJECT_ROOT)/scripts/view_constraints.py \
                                        $(PROJECT_ROOT)/constraints/revb/esch_slice.sdc
	@mkdir -p $(dir $@)
	$(call revb_session,abstract_$*,ESCH_BUILD=$(REVB_SLICE_BUILD) ESCH_VARS=$(SLICE_VARS),flow/slice/abstract.tcl,\
	  ESCH_CORNER=$* ESCH_ABSTRACT_SOURCE=6_final ESCH_ABSTRACT_DIR=$(REVB_SLICE_ABSTRACT) \
	  ESCH_ABSTRACT_SDC=constraints/revb/esch_slice.sdc,$@)

$(REVB_SLICE_ABSTRACT)/esch_slice.lef: $(REVB_SLICE_ABSTRACT)/esch_slice_slow.lib

.PHONY: revb-slice revb-slice-abstract
revb-slice: $(REVB_SLICE_BUILD)/6_final.gds
revb-slice-abstract: $(foreach corner,$(SLICE_CORNERS),$(REVB_SLICE_ABSTRACT)/esch_slice_$(corner).lib) $(REVB_SLICE_ABSTRACT)/esch_slice.lef

# The count must fail on a round that touches 4.1% of the slice.
.PHONY: revb-touched-bad
revb-touched-bad: $(SLICE_BUILD)/6_final.odb
	@mkdir -p $(REVB_BUILD)
	cd $(PROJECT_ROOT) && ESCH_DB=$(SLICE_BUILD)/6_final.odb ESCH_BAD_DB=$(REVB_BUILD)/touched_over.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/revb_touched_over.tcl > $(REVB_BUILD)/touched_over.log 2>&1
	$(call expect_failure,ESCH_FROZEN_DB=$(SLICE_BUILD)/6_final.odb ESCH_DB=$(REVB_BUILD)/touched_over.odb \
	  $(OPENROAD) -no_init -no_splash -exit eco/touched.tcl,$(REVB_BUILD)/touched_bad.log,^FAIL touched [0-9]+ of [0-9]+ instances of esch_slice \(4\.1[0-9]%\))

# The ECO route must fail on a short between one of the round's new wires and
# a net that kept its wires, and list markers between untouched objects apart.
.PHONY: eco-route-markers-bad
eco-route-markers-bad:
	@mkdir -p $(REVB_BUILD)
	$(call expect_failure,$(OPENROAD) -no_init -no_splash -exit tests/cases/eco_route_markers.tcl,$(REVB_BUILD)/eco_route_markers.log,^Error: .*left 0 nets unrouted and 1 markers)
	@grep -q "1 router markers on the round's nets and cells, 2 on objects that the round left alone" $(REVB_BUILD)/eco_route_markers.log

# The router's session must fail when a changed net's new shapes come within
# one tile of the edge of its copy.
.PHONY: eco-route-edge-bad
eco-route-edge-bad:
	@mkdir -p $(REVB_BUILD)
	$(call expect_failure,$(OPENROAD) -no_init -no_splash -exit tests/cases/eco_route_edge.tcl,$(REVB_BUILD)/eco_route_edge.log,^Error: .*the router put 6 shapes near the edge of its copy)

# The copy-back must fail when a net that the router left alone has other
# routing, and when a changed net does not read as in the router's copy.
.PHONY: eco-route-copy-bad
eco-route-copy-bad:
	@mkdir -p $(REVB_BUILD)
	$(call expect_failure,ESCH_CASE=outside $(OPENROAD) -no_init -no_splash -exit tests/cases/eco_route_copy.tcl,$(REVB_BUILD)/eco_route_copy_outside.log,^Error: .*routing of net1923 changed outside the router.s copy \(1 faults\))
	$(call expect_failure,ESCH_CASE=differs $(OPENROAD) -no_init -no_splash -exit tests/cases/eco_route_copy.tcl,$(REVB_BUILD)/eco_route_copy_differs.log,^Error: .*routing of net3337 differs from the router.s copy \(1 faults\))

# The top's global route for the nets of a round must fail when one of them
# gets no guides.
.PHONY: revb-global-route-bad
revb-global-route-bad: $(TOP_BUILD)/6_final.odb
	@mkdir -p $(REVB_BUILD)
	$(call expect_failure,ESCH_DB=$(TOP_BUILD)/6_final.odb $(OPENROAD) -no_init -no_splash -exit tests/cases/revb_global_route_guides.tcl,$(REVB_BUILD)/global_route_bad.log,^Error: .*revb: revb_single_pin has no guides after the global route on M4-M7)

# top
# The top's rounds read the Rev B slice's timing views, and its GDS takes the
# Rev B slice's layout.
REVB_TOP_ENV = ESCH_BUILD=$(REVB_TOP_BUILD) ESCH_VARS=$(TOP_VARS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  ESCH_SLICE_LIB_SLOW=$(REVB_SLICE_ABSTRACT)/esch_slice_slow.lib ESCH_SLICE_LIB_FAST=$(REVB_SLICE_ABSTRACT)/esch_slice_fast.lib
REVB_TOP_TCL = $(addprefix $(PROJECT_ROOT)/,eco/revb.tcl eco/top_swap.tcl eco/top_buffer.tcl eco/top_promote.tcl eco/top_setup.tcl eco/top_leaf.tcl eco/top_report.tcl eco/top_extract.tcl \
               eco/route.tcl eco/route_session.tcl flow/common/eco.tcl flow/common/stage.tcl flow/top/corners.tcl flow/top/eco_clock.tcl \
               constraints/revb/esch.sdc) \
               $(REVB_SLICE_ABSTRACT)/esch_slice_slow.lib $(REVB_SLICE_ABSTRACT)/esch_slice_fast.lib

$(REVB_TOP_BUILD)/round0.odb: $(TOP_BUILD)/6_final.odb | revb-slice-abstract
	@mkdir -p $(REVB_TOP_BUILD)/logs $(REVB_TOP_BUILD)/reports $(dir $(subst $(TOP_BUILD),$(REVB_TOP_BUILD),$(TOP_VARS)))
	cp $(TOP_VARS) $(subst $(TOP_BUILD),$(REVB_TOP_BUILD),$(TOP_VARS))
	cp $< $@
	$(call revb_session,round0_extract,$(REVB_TOP_ENV),eco/top_extract.tcl,ESCH_ECO_DB=round0 ESCH_ECO_SPEF=round0.spef,$@)

define revb_top_round
$(REVB_TOP_BUILD)/stamps/$(1): $(REVB_TOP_BUILD)/$(2).odb $(REVB_BUILD)/generated FORCE
	$$(call stamp,$$@,$(REVB_TOP_BUILD)/$(2).odb $(REVB_TOP_TCL) $(PROJECT_ROOT)/eco/touched.tcl,$(REVB_CORES))

$(REVB_TOP_BUILD)/$(1).odb: $(REVB_TOP_BUILD)/stamps/$(1)
	@echo "top rev b $(1)"
	@rm -f $(REVB_TOP_BUILD)/$(1)_swap.odb $$@
	$$(call revb_session,$(1)_swap,$(REVB_TOP_ENV),eco/top_swap.tcl,ESCH_ROUND_IN=$(2) ESCH_ROUND=$(1),$$@)
	$$(call revb_session,$(1)_buffer,$(REVB_TOP_ENV),eco/top_buffer.tcl,ESCH_ROUND_IN=$(2) ESCH_ROUND=$(1),$$@)
	$$(call revb_session,$(1)_extract,$(REVB_TOP_ENV),eco/top_extract.tcl,ESCH_ECO_DB=$(1) ESCH_ECO_SPEF=$(1).spef,$$@)
	$$(call revb_session,$(1)_setup,$(REVB_TOP_ENV),eco/top_setup.tcl,ESCH_ROUND=$(1),$$@)
	$$(call revb_session,$(1)_report_slow,$(REVB_TOP_ENV),eco/top_report.tcl,ESCH_ECO_DB=$(1) ESCH_CORNER=slow,$$@)
	$$(call revb_session,$(1)_report_fast,$(REVB_TOP_ENV),eco/top_report.tcl,ESCH_ECO_DB=$(1) ESCH_CORNER=fast,$$@)
	$$(call revb_session,$(1)_touched,,eco/touched.tcl,ESCH_FROZEN_DB=$(TOP_BUILD)/6_final.odb ESCH_BEFORE_DB=$(REVB_TOP_BUILD)/$(2).odb \
	  ESCH_DB=$$@ ESCH_REPORT=$(REVB_TOP_BUILD)/reports/$(1)_touched.txt,$$@)
	@cat $(REVB_TOP_BUILD)/reports/$(1)_touched.txt
	@head -2 $(REVB_TOP_BUILD)/reports/$(1)_slow.txt $(REVB_TOP_BUILD)/reports/$(1)_fast.txt
endef

$(eval $(call revb_top_round,round1,round0))
$(eval $(call revb_top_round,round2,round1))
REVB_TOP_LAST = round2

$(REVB_TOP_BUILD)/stamps/final: $(REVB_TOP_BUILD)/$(REVB_TOP_LAST).odb FORCE
	$(call stamp,$@,$(REVB_TOP_BUILD)/$(REVB_TOP_LAST).odb $(PROJECT_ROOT)/eco/top_final.tcl $(REVB_TOP_TCL),$(REVB_CORES))

$(REVB_TOP_BUILD)/6_final.odb: $(REVB_TOP_BUILD)/stamps/final
	@echo "top rev b final"
	$(call revb_session,final,$(REVB_TOP_ENV),eco/top_final.tcl,ESCH_ROUND=$(REVB_TOP_LAST),$@)
	$(call revb_session,touched,,eco/touched.tcl,ESCH_FROZEN_DB=$(TOP_BUILD)/6_final.odb ESCH_BEFORE_DB=$(REVB_TOP_BUILD)/$(REVB_TOP_LAST).odb \
	  ESCH_DB=$@ ESCH_REPORT=$(REVB_TOP_BUILD)/reports/final_touched.txt,$@)
	@tail -1 $(REVB_TOP_BUILD)/reports/final_touched.txt

REVB_TOP_GDS_LEFS = $(filter-out $(abspath $(TOP_SLICE_LEF)),$(TOP_GDS_LEFS)) $(REVB_SLICE_ABSTRACT)/esch_slice.lef
REVB_TOP_GDS_FILES = $(filter-out $(abspath $(TOP_SLICE_GDS)),$(TOP_GDS_FILES)) $(REVB_SLICE_BUILD)/6_final.gds

$(REVB_TOP_BUILD)/6_final.gds: $(REVB_TOP_BUILD)/6_final.odb $(REVB_SLICE_BUILD)/6_final.gds
	@mkdir -p $(REVB_TOP_BUILD)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(REVB_TOP_BUILD)/gds/klayout.lyt --lef-files $(REVB_TOP_GDS_LEFS) --reference-dir $(REVB_TOP_BUILD) \
	  > $(REVB_TOP_BUILD)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=esch -rd in_def=$(REVB_TOP_BUILD)/6_final.def \
	  -rd in_files="$(REVB_TOP_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(REVB_TOP_BUILD)/gds/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(REVB_TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(REVB_TOP_BUILD)/logs/gds.log; exit 1; }

.PHONY: revb-top
revb-top: $(REVB_TOP_BUILD)/6_final.gds
