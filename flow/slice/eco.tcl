source flow/common/stage.tcl
source flow/slice/route_settings.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source flow/top/corners.tcl
source flow/top/eco_clock.tcl
esch_open droute {slow fast}

# SLVT cells may serve the repair, within the slice's share of 10% at Rev A
# (the specification allows 25%, and the rest is kept for Rev B's rounds).
esch_eco_add_flavour SL SLVT {slow fast}

# A timing round for another period (Rev B) sets ESCH_ECO_PERIOD in ps, which
# the flow SDC takes in place of the Rev A period.
if {[info exists ::env(ESCH_ECO_PERIOD)]} {
  set ::esch_period $::env(ESCH_ECO_PERIOD)
}
esch_eco_read_timing constraints/esch_slice.flow.sdc $build/eco_before.spef {slow fast}
esch_set_rc
esch_corner_report $build/reports/eco_before.rpt {slow fast}

# The scan flops are barred from new use, since synthesis must not place them,
# but a change of flavour keeps each one where it is, so they stay free here.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# layout before the swaps
set cells [esch_eco_cells]
esch_eco_write_cells $build/eco_cells.txt $cells
set routes [esch_eco_routes $build/eco_check.def]
set opens [esch_eco_opens]

# port register skew
# Rev B keeps the slice's clock tree and allows 5% of its shorter period
# (53.3 ps), where the routed tree of run r69 put the time registers 55.1 ps
# after the port registers' mean. The top's branch swaps bring them within
# 40 ps here, before the data paths are repaired on the new arrivals. The
# scan enable and the reset bypass, which functional mode holds low, would
# take in every register.
esch_top_clock_swaps 40.0 $build/reports/eco_clock.rpt {scan_en test_mode}

# threshold swaps
# On a routed design repair_timing takes its parasitics from the detailed
# route and opens an incremental global route, whose callback crashed on the
# first swap (grt::GlobalRouter::addDirtyNet) and would drop the wires of every
# net of a swapped cell. The repair is therefore told that the design is not
# routed, so that it estimates the nets of the cells that it changes and never
# opens the global router. A swap between flavours keeps the cell's abstract,
# so its wires stay as routed.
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
esch_eco_slew_swaps
esch_eco_check_swaps $cells $routes $opens $build/eco_check.def $build/reports/eco_swap_check.rpt
set slvt_share [esch_eco_flavour_share SL]
puts [format "eco: SLVT share %.2f%% of the cells" $slvt_share]
if {$slvt_share > $eco_slvt_share} {
  error [format "eco: SLVT share %.2f%% is over the slice's %.1f%%" $slvt_share $eco_slvt_share]
}
esch_eco_touched $cells $build/reports/eco_swap_changes.rpt
esch_corner_report $build/reports/eco_swap.rpt {slow fast}

esch_save eco_swap
