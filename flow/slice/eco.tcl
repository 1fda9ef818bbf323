source flow/common/stage.tcl
source flow/slice/route_settings.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
esch_open droute {slow fast}

# SLVT cells may serve the repair, within the slice's share of 10% at Rev A
# (the specification allows 25%, and the rest is kept for Rev B's rounds).
esch_eco_add_flavour SL SLVT {slow fast}

# A timing round for another period (Rev B) sets ESCH_ECO_PERIOD in ps, which
# the flow SDC takes in place of the Rev A period.
if {[info exists ::env(ESCH_ECO_PERIOD)]} {
  set ::esch_period $::env(ESCH_ECO_PERIOD)
}
set ::clock_tree_built 1
esch_read_sdc constraints/esch_slice.flow.sdc
set_propagated_clock [all_clocks]
esch_set_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# extracted wires before repair, from a session of their own
esch_eco_read_spef $build/eco_before.spef {slow fast}
esch_corner_report $build/reports/eco_before.rpt {slow fast}

# repair
# Every corner reads the extracted wires of the routed slice. Nets that the
# repair creates have no wires until they are routed, so the figures are read
# again after the route.
esch_eco_begin $::env(FILL_CELLS)
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
esch_eco_end $build/reports/eco_changes.rpt
set slvt_share [esch_eco_flavour_share SL]
puts [format "eco: SLVT share %.2f%% of the cells" $slvt_share]
if {$slvt_share > $eco_slvt_share} {
  error [format "eco: SLVT share %.2f%% is over the slice's %.1f%%" $slvt_share $eco_slvt_share]
}

esch_eco_refill [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement
global_connect

# route the changed nets
esch_eco_route $build/reports/eco_drc.rpt $eco_route_clip
check_antennas -report_file $build/reports/eco_antennas.rpt

esch_save eco

# extracted wires after repair
esch_eco_extract $build/eco_after.spef {slow fast}
esch_corner_report $build/reports/eco_after.rpt {slow fast}
