source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source eco/revb.tcl
set round_in $::env(ESCH_ROUND_IN)
set round $::env(ESCH_ROUND)
esch_top_open $round_in {slow fast}
esch_eco_add_flavours {slow fast}

# functional SDC of Rev B, for the reason given in eco/slice_swap.tcl
esch_eco_read_timing constraints/revb/esch.sdc $build/$round_in.spef {slow fast}
esch_set_rc
set_wire_rc -clock -layer M5
esch_top_timing $build/reports/${round}_before.txt {slow fast}
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

set cells [esch_eco_cells]
set routes [esch_eco_routes $build/${round}_check.def]
set opens [esch_eco_opens]
set clock_cells [revb_clock_cells]
revb_protect $clock_cells 1

# setup swaps, with the router's callback kept closed as in the slice
rename design_is_routed esch_design_is_routed
proc design_is_routed {args} {
  return 0
}
repair_timing -setup -setup_margin $revb_top_setup_margin -repair_tns 100 \
  -sequence vt_swap -match_cell_footprint \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp \
  -verbose
rename design_is_routed {}
rename esch_design_is_routed design_is_routed
revb_slew_swaps $clock_cells

# hold swaps
set_dont_use $::env(DONT_USE_CELLS)
revb_hold_swaps $clock_cells {fast slow} $revb_top_hold_margin $revb_top_setup_margin

revb_protect $clock_cells 0
revb_check_clock_cells $clock_cells
esch_eco_check_swaps $cells $routes $opens $build/${round}_check.def $build/reports/${round}_swap_check.txt
set slvt_share [esch_eco_flavour_share SL]
puts [format "revb: SLVT share %.2f%% of the cells" $slvt_share]
if {$slvt_share > $revb_slvt_cap} {
  error [format "revb: SLVT share %.2f%% is over the cap of %.1f%%" $slvt_share $revb_slvt_cap]
}
esch_eco_touched $cells $build/reports/${round}_swap_changes.txt
esch_top_timing $build/reports/${round}_swap.txt {slow fast}

esch_save ${round}_swap
