source flow/common/stage.tcl
source flow/common/eco.tcl
source flow/top/corners.tcl
esch_top_open droute {slow fast}
set ::clock_tree_built 1
esch_read_sdc constraints/esch.flow.sdc
esch_set_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]

# The platform gives the M8 and M9 supply straps no resistance, which stops the extraction's grid reading.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# timing repair on the routed top, with extracted wires at both corners
esch_eco_extract $build/eco_before.spef {slow fast}
esch_top_timing $build/reports/eco_before.txt {slow fast}

esch_eco_begin $::env(FILL_CELLS)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
esch_eco_end $build/reports/eco_changes.txt

esch_eco_refill [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement
global_connect

detailed_route -droute_end_iter 64 -drc_report_iter_step 1 -output_drc $build/reports/eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

esch_eco_extract $build/eco_after.spef {slow fast}
esch_top_timing $build/reports/eco_after.txt {slow fast}
esch_save eco
