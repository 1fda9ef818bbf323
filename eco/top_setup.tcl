source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source flow/top/eco_clock.tcl
source eco/revb.tcl
source eco/top_leaf.tcl
set round $::env(ESCH_ROUND)

# Setup once more at SS alone on the round's extracted wires, as sign-off times
# it. With both corners in one session the port delays count from another
# reference register, and the swap session read +2.9 ps on an input path that
# SS alone times at -0.1 ps (Rev B round of run r40).
esch_top_open $round slow
esch_eco_add_flavours slow
esch_eco_read_timing constraints/revb/esch.sdc $build/$round.spef slow
esch_set_rc
set_wire_rc -clock -layer M5
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

set cells [esch_eco_cells]
set routes [esch_eco_routes $build/${round}_check.def]
set opens [esch_eco_opens]
set clock_cells [revb_clock_cells]
revb_protect $clock_cells 1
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
revb_leaf_load_swaps 50.0 $revb_top_setup_margin $build/reports/${round}_leaf_load.txt
revb_protect $clock_cells 0
revb_check_clock_cells $clock_cells

esch_eco_check_swaps $cells $routes $opens $build/${round}_check.def $build/reports/${round}_setup_check.txt
set slvt_share [esch_eco_flavour_share SL]
puts [format "revb: SLVT share %.2f%% of the cells" $slvt_share]
if {$slvt_share > $revb_slvt_cap} {
  error [format "revb: SLVT share %.2f%% is over the cap of %.1f%%" $slvt_share $revb_slvt_cap]
}
esch_eco_touched $cells $build/reports/${round}_setup_changes.txt
puts [format "revb: setup %.1f ps at SS after the second pass" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

esch_save $round
