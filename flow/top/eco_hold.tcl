source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source flow/top/eco_limits.tcl
esch_top_open eco_swap {slow fast}
esch_eco_add_flavours {slow fast}

# Threshold swaps keep every wire, so the parasitics extracted after the buffer
# session still hold.
set eco_setup_margin 10
set eco_hold_margin 10
set eco_slvt_share 10.0
set eco_touched_share 6.0
esch_eco_read_timing constraints/esch.flow.sdc $build/eco_buffer.spef {slow fast}
esch_top_set_rc
set_dont_use $::env(DONT_USE_CELLS)

# hold swaps
# Cells on the paths under the hold margin go to the SRAM threshold, which
# keeps their abstract and so every wire. The top's stage inserts no hold
# buffer, so whatever the swaps leave is reported and left to the next round.
set cells [esch_eco_cells]
set routes [esch_eco_routes $build/eco_check.def]
set opens [esch_eco_opens]
esch_eco_hold_swaps SRAM {fast slow} $eco_hold_margin $eco_setup_margin
esch_eco_check_swaps $cells $routes $opens $build/eco_check.def $build/reports/eco_hold_check.rpt
esch_eco_touched $cells $build/reports/eco_hold_changes.rpt
puts [format "eco: hold %.1f ps after the swaps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# the whole round against the routed database
esch_top_eco_limits [esch_eco_read_cells $build/eco_cells.txt] $build/reports/eco_round.rpt $eco_slvt_share $eco_touched_share

esch_save eco
