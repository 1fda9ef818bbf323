ifeq ($(origin SLICE_BUILD),undefined)
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

TOP_THREADS ?= 4
TOP_BUILD ?= $(PROJECT_ROOT)/build/esch
TOP_ORFS_WORK = $(TOP_BUILD)/orfs
TOP_ORFS_RESULTS = $(TOP_ORFS_WORK)/results/asap7/esch/base
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# sources, with the slice as a black box whose ports come from its RTL
TOP_RTL ?= $(PROJECT_ROOT)/rtl/common/esch_pkg.sv \
           $(filter-out %/esch_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
           $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
TOP_SLICE_STUB = $(TOP_BUILD)/esch_slice_stub.sv

# slice abstract and layout
TOP_SLICE_LEF ?= $(SLICE_ABSTRACT_DIR)/esch_slice.lef
TOP_SLICE_LIB ?= $(SLICE_ABSTRACT_DIR)/esch_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(SLICE_ABSTRACT_DIR)/esch_slice_fast.lib
TOP_SLICE_GDS ?= $(SLICE_BUILD)/6_final.gds

TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk \
  WORK_HOME=$(TOP_ORFS_WORK) \
  TOP_ROOT=$(PROJECT_ROOT) \
  TOP_RTL_FILES="$(abspath $(TOP_RTL)) $(TOP_SLICE_STUB)" \
  TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
  TOP_SLICE_LIB=$(abspath $(TOP_SLICE_LIB)) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_VARS = $(TOP_ORFS_WORK)/objects/asap7/esch/base/vars.tcl
TOP_COMMON_TCL = $(PROJECT_ROOT)/flow/common/stage.tcl $(PROJECT_ROOT)/flow/common/scan.tcl
TOP_SDC = $(PROJECT_ROOT)/constraints/esch.flow.sdc $(PROJECT_ROOT)/constraints/esch.sdc
TOP_ENV = ESCH_BUILD=$(TOP_BUILD) ESCH_VARS=$(TOP_VARS) FLOW_HOME=$(FLOW_HOME) \
  ESCH_SLICE_LIB_SLOW=$(abspath $(TOP_SLICE_LIB)) ESCH_SLICE_LIB_FAST=$(abspath $(TOP_SLICE_FAST_LIB))
TOP_OPENROAD = cd $(PROJECT_ROOT) && $(TOP_ENV) $(OPENROAD) -threads $(TOP_THREADS) -no_init -no_splash -exit

# synthesis
$(TOP_SLICE_STUB): $(PROJECT_ROOT)/rtl/slice/esch_slice.sv
	@mkdir -p $(@D)
	{ sed '/^);/q' $<; echo; echo endmodule; } > $@

$(TOP_BUILD)/stamps/synth: FORCE | $(TOP_SLICE_STUB) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
	$(call stamp,$@,$(TOP_RTL) $(PROJECT_ROOT)/rtl/slice/esch_slice.sv $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) \
	  $(PROJECT_ROOT)/flow/top/config.mk $(PROJECT_ROOT)/flow/top/synth.tcl,$(TOP_DONT_USE))

$(TOP_BUILD)/synth.odb: $(TOP_BUILD)/stamps/synth
	rm -rf $(TOP_ORFS_WORK)
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_ORFS) $(TOP_ORFS_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/synth.log; exit 1; }
	# the kept module names hold a '$$' that the variables file would not quote
	$(TOP_ORFS) SYNTH_KEEP_MODULES= vars >> $(TOP_BUILD)/logs/synth.log 2>&1
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	$(TOP_OPENROAD) flow/top/synth.tcl > $(TOP_BUILD)/logs/synth_odb.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/synth_odb.log; exit 1; }

.PHONY: top-synth
top-synth: $(TOP_BUILD)/synth.odb

# floorplan, pins, power grid and taps
$(TOP_BUILD)/stamps/floorplan: FORCE | $(TOP_BUILD)/synth.odb
	$(call stamp,$@,$(TOP_BUILD)/synth.odb $(TOP_VARS) $(TOP_COMMON_TCL) $(PROJECT_ROOT)/flow/top/floorplan.tcl $(PROJECT_ROOT)/flow/top/pdn.tcl \
	  $(PROJECT_ROOT)/flow/top/bumps.tcl,)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_BUILD)/logs/floorplan.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/floorplan.log; exit 1; }
	$(TOP_OPENROAD) flow/top/bumps.tcl > $(TOP_BUILD)/logs/bumps.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/bumps.log; exit 1; }

.PHONY: top-floorplan
top-floorplan: $(TOP_BUILD)/floorplan.odb

# placement and repair
$(TOP_BUILD)/stamps/place: FORCE | $(TOP_BUILD)/floorplan.odb
	$(call stamp,$@,$(TOP_BUILD)/floorplan.odb $(TOP_VARS) $(TOP_COMMON_TCL) $(TOP_SDC) $(PROJECT_ROOT)/flow/top/corners.tcl $(PROJECT_ROOT)/flow/top/place.tcl \
	  $(PROJECT_ROOT)/flow/top/image.tcl,$(TOP_THREADS))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/stamps/place
	$(TOP_OPENROAD) flow/top/place.tcl > $(TOP_BUILD)/logs/place.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/place.log; exit 1; }
	$(TOP_OPENROAD) flow/top/image.tcl > $(TOP_BUILD)/logs/image.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/image.log; exit 1; }

.PHONY: top-place
top-place: $(TOP_BUILD)/place.odb

# clock tree, repair, routing and fill
# Each stage reads the database of the one before it and writes its own, and reruns when the content of its inputs
# changes. The later stages time both corners, so they also depend on the slice's fast view.
TOP_STAGE_TCL = $(TOP_COMMON_TCL) $(PROJECT_ROOT)/flow/top/corners.tcl

define top_stage
$(TOP_BUILD)/stamps/$(1): FORCE | $(TOP_BUILD)/$(2).odb
	$$(call stamp,$$@,$(TOP_BUILD)/$(2).odb $(TOP_VARS) $(TOP_STAGE_TCL) $(TOP_SDC) $(PROJECT_ROOT)/flow/top/$(1).tcl $(TOP_SLICE_FAST_LIB),$(TOP_THREADS))

$(TOP_BUILD)/$(3).odb: $(TOP_BUILD)/stamps/$(1)
	@echo "top $(1)"
	@cd $(PROJECT_ROOT) && $(TOP_ENV) /usr/bin/time -f "$(1): %e s, %M kB" -o $(TOP_BUILD)/logs/$(1).time \
	  $(OPENROAD) -threads $(TOP_THREADS) -no_init -no_splash -exit flow/top/$(1).tcl \
	  > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@cat $(TOP_BUILD)/logs/$(1).time
endef

$(eval $(call top_stage,cts,place,cts))
$(eval $(call top_stage,postcts,cts,postcts))
$(eval $(call top_stage,balance,postcts,balance))
$(eval $(call top_stage,groute,balance,groute))
$(eval $(call top_stage,droute,groute,droute))
$(eval $(call top_stage,final,eco,6_final))

# ECO on the routed top
# Threshold swaps for setup, slew and hold on the extracted wires, which keep
# every wire, each step in a session of its own as in the slice: extraction,
# clock, setup and slew swaps, sizing and buffers where the swaps fall short
# with their nets routed again, extraction, setup and hold swaps, extraction of
# the result and one timing report a corner.
TOP_ECO_TCL = $(foreach session,eco_extract eco eco_buffer eco_setup eco_hold eco_report,$(PROJECT_ROOT)/flow/top/$(session).tcl) \
              $(PROJECT_ROOT)/eco/route.tcl $(PROJECT_ROOT)/eco/route_session.tcl $(PROJECT_ROOT)/flow/top/names.tcl $(PROJECT_ROOT)/flow/top/eco_limits.tcl $(PROJECT_ROOT)/flow/top/eco_clock.tcl $(PROJECT_ROOT)/flow/common/eco.tcl $(PROJECT_ROOT)/flow/common/report.tcl

define top_eco_session
	@cd $(PROJECT_ROOT) && $(TOP_ENV) $(3) /usr/bin/time -f "$(1): %e s, %M kB" -o $(TOP_BUILD)/logs/$(1).time \
	  $(OPENROAD) -threads $(TOP_THREADS) -no_init -no_splash -exit flow/top/$(2).tcl \
	  > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@cat $(TOP_BUILD)/logs/$(1).time
endef

$(TOP_BUILD)/stamps/eco: FORCE | $(TOP_BUILD)/droute.odb
	$(call stamp,$@,$(TOP_BUILD)/droute.odb $(TOP_VARS) $(TOP_STAGE_TCL) $(TOP_ECO_TCL) $(TOP_SDC) $(TOP_SLICE_FAST_LIB),$(TOP_THREADS))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/stamps/eco
	@echo "top eco"
	@rm -f $(TOP_BUILD)/eco_swap.odb $@
	$(call top_eco_session,eco_extract_before,eco_extract,ESCH_ECO_DB=droute ESCH_ECO_SPEF=eco_before.spef)
	$(call top_eco_session,eco_swap,eco,)
	$(call top_eco_session,eco_buffer,eco_buffer,)
	$(call top_eco_session,eco_extract_buffer,eco_extract,ESCH_ECO_DB=eco_swap ESCH_ECO_SPEF=eco_buffer.spef)
	$(call top_eco_session,eco_setup,eco_setup,)
	$(call top_eco_session,eco_hold,eco_hold,)
	$(call top_eco_session,eco_extract_after,eco_extract,ESCH_ECO_DB=eco ESCH_ECO_SPEF=eco_after.spef)
	$(call top_eco_session,eco_report_slow,eco_report,ESCH_CORNER=slow)
	$(call top_eco_session,eco_report_fast,eco_report,ESCH_CORNER=fast)
	@cat $(TOP_BUILD)/reports/eco_changes.rpt
	@head -2 $(TOP_BUILD)/reports/eco_after_slow.rpt $(TOP_BUILD)/reports/eco_after_fast.rpt

# The router prints its overflow only to the log.
$(TOP_BUILD)/reports/groute_overflow.txt: $(TOP_BUILD)/groute.odb
	sed -n '/Final congestion report/,/^Total/p' $(TOP_BUILD)/logs/groute.log > $@
$(TOP_BUILD)/stamps/droute: | $(TOP_BUILD)/reports/groute_overflow.txt

# The limits of a round must stop a round that touches 7% more of the top.
.PHONY: eco-top-limits-bad
eco-top-limits-bad: $(TOP_BUILD)/eco.odb
	$(call expect_failure,$(TOP_ENV) $(OPENROAD) -no_init -no_splash -exit tests/cases/eco_top_limits.tcl,$(TOP_BUILD)/logs/eco_top_limits_bad.log,instances touched. over 6.0%)

.PHONY: top-cts top-route top-eco top-final
top-cts: $(TOP_BUILD)/postcts.odb
top-route: $(TOP_BUILD)/droute.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/6_final.odb

# GDS
# The slice's layout is merged from TOP_SLICE_GDS. The memories have no layout, neither the tracker memory nor the slice's.
TOP_GDS_DIR = $(TOP_BUILD)/gds
# The ECO stage's threshold swaps bring SLVT and SRAM-threshold cells.
TOP_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(abspath $(TOP_SLICE_LEF))
TOP_GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SRAM_220121a.gds \
  $(abspath $(TOP_SLICE_GDS))

$(TOP_BUILD)/stamps/gds: FORCE | $(TOP_BUILD)/6_final.odb
	$(call stamp,$@,$(TOP_BUILD)/6_final.def $(TOP_GDS_FILES) $(TOP_GDS_LEFS),)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/stamps/gds
	@echo "top gds"
	@mkdir -p $(TOP_GDS_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_GDS_DIR)/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_BUILD) \
	  > $(TOP_BUILD)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=esch -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_GDS_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }

.PHONY: top-gds
top-gds: $(TOP_BUILD)/6_final.gds

# picture of the routed top, from its DEF with the slice's abstract
TOP_PICTURE_LEFS = asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef fakeram7_2048x39.lef

$(TOP_BUILD)/reports/esch_final.png: $(TOP_BUILD)/6_final.odb $(PROJECT_ROOT)/flow/common/picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(TOP_PICTURE_LEFS) $(abspath $(TOP_SLICE_LEF))" \
	  DEF=$(TOP_BUILD)/6_final.def PNG=$@ WIDTH=800 HEIGHT=410 klayout -zz -r $(PROJECT_ROOT)/flow/common/picture.py \
	  > $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }

.PHONY: top-picture
top-picture: $(TOP_BUILD)/reports/esch_final.png
