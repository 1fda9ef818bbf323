PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad

# slice sources
SLICE_RTL ?= $(PROJECT_ROOT)/rtl/common/esch_pkg.sv \
             $(filter-out %/esch_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
             $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
SLICE_BUILD = $(PROJECT_ROOT)/build/esch_slice
SLICE_ORFS_WORK = $(SLICE_BUILD)/orfs
SLICE_ORFS_RESULTS = $(SLICE_ORFS_WORK)/results/asap7/esch_slice/base

# DFFHQx4 has no scan twin, and make's command line is the only place where
# the platform does not overwrite the list.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/slice/config.mk \
  WORK_HOME=$(SLICE_ORFS_WORK) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  SLICE_RTL="$(abspath $(SLICE_RTL))" \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"

# A stamp file lists the checksums of a step's inputs and is rewritten only
# when they change, so steps rerun on content and not on dates. Each make
# writes its own temporary file, because CI evaluates one stamp from several
# makes at once.
define stamp
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; { md5sum $(abspath $(2)) | sed 's|$(PROJECT_ROOT)/||'; echo '$(3)'; } > $$new; \
	  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

.PHONY: FORCE
FORCE:

# synthesis
$(SLICE_BUILD)/stamps/synth: FORCE
	$(call stamp,$@,$(SLICE_RTL) $(PROJECT_ROOT)/flow/slice/config.mk,$(SLICE_DONT_USE))

$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/stamps/synth
	rm -rf $(SLICE_ORFS_WORK)
	mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(SLICE_ORFS) $(SLICE_ORFS_RESULTS)/1_2_yosys.v vars > $(SLICE_BUILD)/logs/synth.log 2>&1 || { tail -30 $(SLICE_BUILD)/logs/synth.log; exit 1; }
	cp $(SLICE_ORFS_WORK)/objects/asap7/esch_slice/base/vars.tcl $(SLICE_BUILD)/vars.tcl
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(SLICE_ORFS_WORK)/reports/asap7/esch_slice/base/synth_stat.txt $(SLICE_BUILD)/reports/synth_stat.txt

.PHONY: slice-synth
slice-synth: $(SLICE_BUILD)/1_synth.v

# placement stages
# Each stage reads the database of the one before it and writes its own.
SLICE_STAGES = floorplan macros pins pdn taps scan gplace stitch repair dplace
SLICE_COMMON_TCL = $(PROJECT_ROOT)/flow/common/stage.tcl $(PROJECT_ROOT)/flow/common/scan.tcl \
                   $(PROJECT_ROOT)/flow/common/floorplan.tcl $(PROJECT_ROOT)/flow/common/checks.tcl \
                   $(PROJECT_ROOT)/flow/slice/settings.tcl $(PROJECT_ROOT)/flow/slice/pin_placement.tcl
SLICE_VARS = $(SLICE_BUILD)/vars.tcl
SLICE_SDC = $(wildcard $(PROJECT_ROOT)/constraints/esch_slice*)

define slice_stage
$(SLICE_BUILD)/stamps/$(1): $(2) FORCE
	$$(call stamp,$$@,$(2) $(PROJECT_ROOT)/flow/slice/$(1).tcl $(SLICE_COMMON_TCL) $(3) $(SLICE_SDC),$(or $(SLICE_CORES_$(1)),$(NUM_CORES)))

$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/stamps/$(1)
	@echo "slice $(1)"
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	@cd $(PROJECT_ROOT) && ESCH_BUILD=$(SLICE_BUILD) ESCH_VARS=$(SLICE_VARS) FLOW_HOME=$(FLOW_HOME) \
	  /usr/bin/time -f "$(1): %e s, %M kB" -o $(SLICE_BUILD)/logs/$(1).time \
	  $(OPENROAD) -threads $(or $(SLICE_CORES_$(1)),$(NUM_CORES)) -no_init -no_splash -exit flow/slice/$(1).tcl \
	  > $(SLICE_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/$(1).log; exit 1; }
	@cat $(SLICE_BUILD)/logs/$(1).time
endef

$(eval $(call slice_stage,floorplan,$(SLICE_BUILD)/1_synth.v))
$(eval $(call slice_stage,macros,$(SLICE_BUILD)/floorplan.odb))
$(eval $(call slice_stage,pins,$(SLICE_BUILD)/macros.odb))
$(eval $(call slice_stage,pdn,$(SLICE_BUILD)/pins.odb))
$(eval $(call slice_stage,taps,$(SLICE_BUILD)/pdn.odb))
$(eval $(call slice_stage,scan,$(SLICE_BUILD)/taps.odb))
$(eval $(call slice_stage,gplace,$(SLICE_BUILD)/scan.odb))
$(eval $(call slice_stage,stitch,$(SLICE_BUILD)/gplace.odb))
$(eval $(call slice_stage,repair,$(SLICE_BUILD)/stitch.odb))
$(eval $(call slice_stage,dplace,$(SLICE_BUILD)/repair.odb))

# clock tree and routing
# Detailed routing may take more threads than the other stages.
SLICE_CORES_droute ?= $(NUM_CORES)
SLICE_ROUTE_TCL = $(PROJECT_ROOT)/flow/slice/route_settings.tcl
SLICE_REPORT_TCL = $(SLICE_ROUTE_TCL) $(PROJECT_ROOT)/flow/common/report.tcl
$(eval $(call slice_stage,cts,$(SLICE_BUILD)/dplace.odb,$(SLICE_ROUTE_TCL)))
$(eval $(call slice_stage,postcts,$(SLICE_BUILD)/cts.odb,$(SLICE_ROUTE_TCL)))
$(eval $(call slice_stage,hold,$(SLICE_BUILD)/postcts.odb,$(SLICE_REPORT_TCL)))
$(eval $(call slice_stage,groute,$(SLICE_BUILD)/hold.odb,$(SLICE_REPORT_TCL)))
$(eval $(call slice_stage,droute,$(SLICE_BUILD)/groute.odb,$(SLICE_ROUTE_TCL)))

# ECO, final database, netlist, parasitics and reports
# The ECO stage repairs the routed slice on its extracted wires, each step in
# a session of its own: extraction, threshold swaps for setup, threshold swaps
# for hold, extraction of the result and one timing report a corner. The swaps
# keep every wire, so the stage routes nothing unless hold needs buffers.
# Extraction runs apart because it rewrites the wires of the database that it
# reads.
SLICE_CORES_eco ?= $(SLICE_CORES_droute)
SLICE_ECO_SESSIONS = eco_extract eco eco_hold eco_report
SLICE_ECO_TCL = $(foreach session,$(SLICE_ECO_SESSIONS),$(PROJECT_ROOT)/flow/slice/$(session).tcl) \
                $(PROJECT_ROOT)/flow/common/eco.tcl $(SLICE_REPORT_TCL) \
                $(PROJECT_ROOT)/flow/top/corners.tcl $(PROJECT_ROOT)/flow/top/eco_clock.tcl

# session log, script, environment
define slice_eco_session
	@cd $(PROJECT_ROOT) && ESCH_BUILD=$(SLICE_BUILD) ESCH_VARS=$(SLICE_VARS) FLOW_HOME=$(FLOW_HOME) $(3) \
	  /usr/bin/time -f "$(1): %e s, %M kB" -o $(SLICE_BUILD)/logs/$(1).time \
	  $(OPENROAD) -threads $(SLICE_CORES_eco) -no_init -no_splash -exit flow/slice/$(2).tcl \
	  > $(SLICE_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/$(1).log; exit 1; }
	@cat $(SLICE_BUILD)/logs/$(1).time
endef

$(SLICE_BUILD)/stamps/eco: $(SLICE_BUILD)/droute.odb FORCE
	$(call stamp,$@,$(SLICE_BUILD)/droute.odb $(SLICE_ECO_TCL) $(SLICE_COMMON_TCL) $(SLICE_SDC),$(SLICE_CORES_eco) $(ESCH_ECO_PERIOD))

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/stamps/eco
	@echo "slice eco"
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	@rm -f $(SLICE_BUILD)/eco_swap.odb $@
	$(call slice_eco_session,eco_extract_before,eco_extract,ESCH_ECO_DB=droute ESCH_ECO_SPEF=eco_before.spef)
	$(call slice_eco_session,eco_swap,eco,)
	$(call slice_eco_session,eco_hold,eco_hold,)
	$(call slice_eco_session,eco_extract_after,eco_extract,ESCH_ECO_DB=eco ESCH_ECO_SPEF=eco_after.spef)
	$(call slice_eco_session,eco_report_slow,eco_report,ESCH_CORNER=slow)
	$(call slice_eco_session,eco_report_fast,eco_report,ESCH_CORNER=fast)
	@cat $(SLICE_BUILD)/reports/eco_changes.rpt
	@head -2 $(SLICE_BUILD)/reports/eco_after_slow.rpt $(SLICE_BUILD)/reports/eco_after_fast.rpt

.PHONY: slice-eco eco-swap-bad
slice-eco: $(SLICE_BUILD)/eco.odb

# The swap check must reject a wider cell and a net that lost its wires.
eco-swap-bad: $(SLICE_BUILD)/droute.odb
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(call expect_failure,$(SLICE_RUN) $(OPENROAD) -no_init -no_splash -exit tests/cases/eco_swap_layout.tcl,$(SLICE_BUILD)/logs/eco_swap_bad.log,^FAIL INVx2_ASAP7_75t_R and INVx3_ASAP7_75t_R differ)
	@grep -E '^FAIL (routing of|[0-9]+ open nets)' $(SLICE_BUILD)/logs/eco_swap_bad.log || { echo "the check missed the net without wires"; exit 1; }

$(SLICE_BUILD)/stamps/final: $(SLICE_BUILD)/eco.odb FORCE
	$(call stamp,$@,$(SLICE_BUILD)/eco.odb $(PROJECT_ROOT)/flow/slice/final.tcl $(PROJECT_ROOT)/flow/common/eco.tcl $(SLICE_COMMON_TCL) $(SLICE_REPORT_TCL) $(SLICE_SDC),$(NUM_CORES))

$(SLICE_BUILD)/6_final.odb: $(SLICE_BUILD)/stamps/final
	@echo "slice final"
	@cd $(PROJECT_ROOT) && ESCH_BUILD=$(SLICE_BUILD) ESCH_VARS=$(SLICE_VARS) FLOW_HOME=$(FLOW_HOME) \
	  /usr/bin/time -f "final: %e s, %M kB" -o $(SLICE_BUILD)/logs/final.time \
	  $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit flow/slice/final.tcl \
	  > $(SLICE_BUILD)/logs/final.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/final.log; exit 1; }
	@cat $(SLICE_BUILD)/logs/final.time

# GDS
# The technology file's LEF paths count from the DEF's folder, so it is
# written there, and the memories, which have no GDS, stay empty cells.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
SLICE_GDS_LEFS = $(foreach lef,$(SLICE_LEFS),$(PLATFORM_DIR)/lef/$(lef))
SLICE_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SRAM_220121a.gds

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(SLICE_BUILD)/klayout.lyt --reference-dir $(SLICE_BUILD) \
	  --lef-files $(SLICE_GDS_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=esch_slice -rd in_def=$(SLICE_BUILD)/6_final.def \
	  -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/gds.log; exit 1; }

.PHONY: slice-cts slice-route slice-final slice-gds
slice-cts: $(SLICE_BUILD)/hold.odb
slice-route: $(SLICE_BUILD)/droute.odb
slice-final: $(SLICE_BUILD)/6_final.odb
slice-gds: $(SLICE_BUILD)/6_final.gds

.PHONY: slice-floorplan slice-place
slice-floorplan: $(SLICE_BUILD)/taps.odb
slice-place: $(SLICE_BUILD)/dplace.odb

# placement reports
SLICE_LEFS = asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef \
             fakeregfile_128x64.lef fakeram_256x64.lef fakeregfile_64x64.lef
SLICE_RUN = cd $(PROJECT_ROOT) && ESCH_BUILD=$(SLICE_BUILD) ESCH_VARS=$(SLICE_VARS) FLOW_HOME=$(FLOW_HOME)

$(SLICE_BUILD)/reports/place_timing.rpt: $(SLICE_BUILD)/dplace.odb $(PROJECT_ROOT)/flow/slice/report.tcl
	$(SLICE_RUN) $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit flow/slice/report.tcl \
	  > $(SLICE_BUILD)/logs/report.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/report.log; exit 1; }
	echo "write_def $(SLICE_BUILD)/dplace.def" > $(SLICE_BUILD)/logs/write_def.tcl
	$(OPENROAD) -no_init -no_splash -exit -db $(SLICE_BUILD)/dplace.odb $(SLICE_BUILD)/logs/write_def.tcl > /dev/null
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEFS="$(SLICE_LEFS)" DEF=$(SLICE_BUILD)/dplace.def \
	  PNG=$(SLICE_BUILD)/reports/esch_slice_placed.png klayout -zz -r $(PROJECT_ROOT)/flow/common/picture.py \
	  > $(SLICE_BUILD)/logs/picture.log 2>&1
	head -3 $(SLICE_BUILD)/reports/place_timing.rpt
	cat $(SLICE_BUILD)/reports/place_vt.rpt

slice-place: $(SLICE_BUILD)/reports/place_timing.rpt

# abstract
# The views come from the routed slice; CI takes them from the placed one,
# and the top can start from the globally routed one in a folder of its own.
SLICE_ABSTRACT_SOURCE ?= 6_final
SLICE_ABSTRACT_DIR ?= $(SLICE_BUILD)/abstract
SLICE_CORNERS = slow typical fast
# input slews of the views' setup and hold tables, in ps
SLICE_VIEW_SLEWS ?= 0 40 80 160 320

$(SLICE_ABSTRACT_DIR)/esch_slice_%.lib: $(SLICE_BUILD)/$(SLICE_ABSTRACT_SOURCE).odb $(PROJECT_ROOT)/flow/slice/abstract.tcl $(SLICE_SDC) \
  $(PROJECT_ROOT)/flow/slice/view_constraints.tcl $(PROJECT_ROOT)/scripts/view_constraints.py
	@mkdir -p $(dir $@)
	$(SLICE_RUN) ESCH_CORNER=$* ESCH_ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) ESCH_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR) ESCH_VIEW_SLEWS='$(SLICE_VIEW_SLEWS)' \
	  $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit flow/slice/abstract.tcl \
	  > $(SLICE_BUILD)/logs/abstract_$*.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/abstract_$*.log; exit 1; }

$(SLICE_ABSTRACT_DIR)/esch_slice.lef: $(SLICE_ABSTRACT_DIR)/esch_slice_slow.lib

.PHONY: slice-abstract
slice-abstract: $(foreach corner,$(SLICE_CORNERS),$(SLICE_ABSTRACT_DIR)/esch_slice_$(corner).lib) $(SLICE_ABSTRACT_DIR)/esch_slice.lef

# checks
# CI runs the flow through repair and detailed placement, then holds the
# database to each mode's constraints and to the floorplan and scan targets.
# The utilization target counts repair buffers, so the check reads the
# repaired database.
SLICE_CI_SDC = esch_slice.sdc esch_slice.shift.sdc esch_slice.flow.sdc

.PHONY: slice-ci check-floorplan check-floorplan-bad

slice-ci: $(SLICE_BUILD)/dplace.odb
	@layout=1; for sdc in $(SLICE_CI_SDC); do \
	  ( $(SLICE_RUN) ESCH_SDC=constraints/$$sdc ESCH_LAYOUT_CHECKS=$$layout $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit \
	    flow/slice/ci.tcl > $(SLICE_BUILD)/logs/ci_$$sdc.log 2>&1 ) || { tail -30 $(SLICE_BUILD)/logs/ci_$$sdc.log; exit 1; }; \
	  tail -1 $(SLICE_BUILD)/logs/ci_$$sdc.log; \
	  layout=0; \
	done
	cd $(PROJECT_ROOT) && ESCH_DB=$(SLICE_BUILD)/dplace.odb ESCH_STAGE=placed $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

SLICE_CHECK_DB ?= $(SLICE_BUILD)/dplace.odb
check-floorplan: $(SLICE_CHECK_DB)
	cd $(PROJECT_ROOT) && ESCH_DB=$(SLICE_CHECK_DB) ESCH_STAGE=placed $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The bad cases move one pin to the north edge, and put the utilization and
# the chain length over their limits with no pending row, or within them
# while their rows are listed. The check must fail on each for its own reason.
FLOORPLAN_CHECK = ESCH_DB=$(SLICE_BUILD)/dplace.odb
FLOORPLAN_RUN = $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-bad: $(SLICE_BUILD)/dplace.odb
	cd $(PROJECT_ROOT) && ESCH_DB=$(SLICE_BUILD)/dplace.odb ESCH_BAD_DB=$(SLICE_BUILD)/bad_pin.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/esch_slice_pin_north.tcl > $(SLICE_BUILD)/logs/bad_pin.log 2>&1
	$(call expect_failure,ESCH_DB=$(SLICE_BUILD)/bad_pin.odb ESCH_STAGE=placed $(FLOORPLAN_RUN),$(SLICE_BUILD)/logs/check_floorplan_bad.log,^FAIL pins)
	$(call expect_failure,$(FLOORPLAN_CHECK) ESCH_STAGE=placed ESCH_SETTINGS=tests/cases/utilization_bad/below.tcl \
	  ESCH_PENDING=tests/cases/utilization_bad/pending_none $(FLOORPLAN_RUN),$(SLICE_BUILD)/logs/check_floorplan_below.log,^FAIL utilization.*outside the placed window)
	$(call expect_failure,$(FLOORPLAN_CHECK) ESCH_STAGE=routed ESCH_SETTINGS=tests/cases/utilization_bad/met.tcl \
	  ESCH_PENDING=tests/cases/utilization_bad/pending_listed $(FLOORPLAN_RUN),$(SLICE_BUILD)/logs/check_floorplan_met.log,^FAIL utilization.*must leave)
	$(call expect_failure,$(FLOORPLAN_CHECK) ESCH_STAGE=placed ESCH_SETTINGS=tests/cases/scan_length_bad/short.tcl \
	  ESCH_PENDING=tests/cases/scan_length_bad/pending_none $(FLOORPLAN_RUN),$(SLICE_BUILD)/logs/check_floorplan_chains.log,^FAIL scan: chain .* over 500)
	$(call expect_failure,$(FLOORPLAN_CHECK) ESCH_STAGE=placed ESCH_SETTINGS=tests/cases/scan_length_bad/long.tcl \
	  ESCH_PENDING=tests/cases/scan_length_bad/pending_listed $(FLOORPLAN_RUN),$(SLICE_BUILD)/logs/check_floorplan_chains_met.log,^FAIL scan: every chain .* must leave)
