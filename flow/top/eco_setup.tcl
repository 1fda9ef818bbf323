source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source flow/top/eco_limits.tcl

# Setup once more at SS alone, as sign-off times it: with both corners in one
# session the port delays count from another reference register, and an
# input path 0.3 ps short at SS stayed over the margin there (run r40).
esch_top_open eco_swap slow
esch_eco_add_flavours slow
set eco_setup_margin 5
set eco_slvt_share 10.0
set eco_touched_share 6.0
esch_eco_read_timing constraints/esch.sdc $build/eco_buffer.spef slow
esch_top_set_rc
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

set cells [esch_eco_cells]
set routes [esch_eco_routes $build/eco_check.def]
set opens [esch_eco_opens]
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
esch_eco_check_swaps $cells $routes $opens $build/eco_check.def $build/reports/eco_setup_check.rpt
esch_top_eco_limits [esch_eco_read_cells $build/eco_cells.txt] $build/reports/eco_setup_changes.rpt $eco_slvt_share $eco_touched_share
puts [format "eco: setup %.1f ps at SS after the second pass" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

esch_save eco_swap
