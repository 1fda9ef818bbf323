source flow/common/stage.tcl
source flow/slice/route_settings.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source eco/revb.tcl
set round_in $::env(ESCH_ROUND_IN)
set round $::env(ESCH_ROUND)
# Setup and slew are repaired at SS alone, since FF loaded as well doubles the
# timer's work in every repair step.
esch_open $round_in slow
esch_eco_add_flavours slow

# Repair reads the functional SDC of Rev B and not the flow SDC, whose free
# scan enable would spend the round's share of instances on paths that the
# functional mode holds off. Shift runs at 10 ns and needs no setup repair.
esch_eco_read_timing constraints/revb/esch_slice.sdc $build/$round_in.spef slow
esch_set_rc
esch_corner_report $build/reports/${round}_before.rpt slow

# The scan flops may change flavour, since that keeps them in place.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# layout before the swaps
set cells [esch_eco_cells]
set routes [esch_eco_routes $build/${round}_check.def]
set opens [esch_eco_opens]
set clock_cells [revb_clock_cells]
revb_protect $clock_cells 1

# setup swaps
# The repair is told that the design is not routed, for the reason given in
# the Rev A ECO stage (flow/slice/eco.tcl): a swap keeps the cell's abstract
# and so its wires, and the router's callback crashed on a routed design.
rename design_is_routed esch_design_is_routed
proc design_is_routed {args} {
  return 0
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
  -sequence vt_swap -match_cell_footprint \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp \
  -verbose
rename design_is_routed {}
rename esch_design_is_routed design_is_routed
revb_slew_swaps $clock_cells

revb_protect $clock_cells 0
revb_check_clock_cells $clock_cells
esch_eco_check_swaps $cells $routes $opens $build/${round}_check.def $build/reports/${round}_setup_check.rpt
set slvt_share [esch_eco_flavour_share SL]
puts [format "revb: SLVT share %.2f%% of the cells" $slvt_share]
if {$slvt_share > $revb_slvt_cap} {
  error [format "revb: SLVT share %.2f%% is over the cap of %.1f%%" $slvt_share $revb_slvt_cap]
}
esch_eco_touched $cells $build/reports/${round}_setup_changes.rpt
esch_corner_report $build/reports/${round}_setup.rpt slow

esch_save ${round}_setup
