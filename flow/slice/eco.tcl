source flow/common/stage.tcl
source flow/slice/route_settings.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
esch_open droute {slow fast}
set ::clock_tree_built 1
esch_read_sdc constraints/esch_slice.flow.sdc
set_propagated_clock [all_clocks]
esch_set_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Timing repair on the routed slice
# The stages before routing repair on estimated wires. Here every corner reads
# the extracted wires of the routed database, the misses that remain are
# repaired, and only the nets whose pins changed are routed again.
esch_eco_extract $build/eco_before.spef {slow fast}
esch_corner_report $build/reports/eco_before.rpt {slow fast}

esch_eco_begin $::env(FILL_CELLS)
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
esch_eco_end $build/reports/eco_changes.rpt

esch_eco_refill [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement
global_connect

detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

esch_eco_extract $build/eco_after.spef {slow fast}
esch_corner_report $build/reports/eco_after.rpt {slow fast}
esch_save eco
