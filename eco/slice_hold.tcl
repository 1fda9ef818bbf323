source flow/common/stage.tcl
source flow/slice/route_settings.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source eco/revb.tcl
set round_in $::env(ESCH_ROUND_IN)
set round $::env(ESCH_ROUND)
esch_open ${round}_setup {slow fast}
esch_eco_add_flavours {slow fast}

# The setup swaps kept every wire, so the parasitics of the round's input still hold.
esch_eco_read_timing constraints/revb/esch_slice.sdc $build/$round_in.spef {slow fast}
esch_set_rc
set_dont_use $::env(DONT_USE_CELLS)

set cells [esch_eco_cells]
set routes [esch_eco_routes $build/${round}_check.def]
set opens [esch_eco_opens]
set clock_cells [revb_clock_cells]

# hold swaps
revb_hold_swaps $clock_cells {fast slow} $eco_hold_margin $eco_setup_margin

revb_check_clock_cells $clock_cells
esch_eco_check_swaps $cells $routes $opens $build/${round}_check.def $build/reports/${round}_hold_check.rpt
esch_eco_touched $cells $build/reports/${round}_hold_changes.rpt
esch_corner_report $build/reports/${round}_swap.rpt {slow fast}

esch_save ${round}_swap
