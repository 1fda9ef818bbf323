source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source flow/top/names.tcl
source flow/top/eco_limits.tcl
source flow/top/eco_clock.tcl
esch_top_open droute {slow fast}
esch_top_plain_names

# SLVT cells may serve the repair within the top's share of 10% at Rev A, and
# the round may touch at most 6% of the top's instances.
set eco_setup_margin 10
set eco_slvt_share 10.0
set eco_touched_share 6.0
esch_eco_add_flavour SL SLVT {slow fast}

# Setup is repaired against the functional sign-off SDC, whose port delays
# and case analysis differ from the flow's (an input path 0.3 ps short at SS
# in run r40 was over the margin on the flow's SDC). Hold keeps the flow's,
# which leaves the scan enable free so that shift paths are repaired too.
esch_eco_read_timing constraints/esch.sdc $build/eco_before.spef {slow fast}
esch_top_set_rc
esch_corner_report $build/reports/eco_before.rpt {slow fast}

# Scan flops are barred from new use only, and a change of flavour keeps each
# one where it is.
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# layout before the swaps
set cells [esch_eco_cells]
esch_eco_write_cells $build/eco_cells.txt $cells
set routes [esch_eco_routes $build/eco_check.def]
set opens [esch_eco_opens]

# clock skew swaps
# The port registers are brought within 35 ps of their mean, against the
# sign-off's 55.6 ps, before the data paths are repaired on the new arrivals.
esch_top_clock_swaps 35.0 $build/reports/eco_clock.rpt

# threshold swaps
# The repair is told that the design is not routed, so that it estimates the
# nets of the cells it changes and never opens the global router, whose
# callback crashed on the first swap of a routed design. A swap keeps the
# cell's abstract, so its wires stay as routed.
proc esch_top_setup_swaps {margin} {
  rename design_is_routed esch_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  repair_timing -setup -setup_margin $margin -repair_tns 100 \
    -sequence vt_swap -match_cell_footprint \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp \
    -verbose
  rename design_is_routed {}
  rename esch_design_is_routed design_is_routed
}
esch_top_setup_swaps $eco_setup_margin

# slice clock alignment
# It follows the swaps, so that the paths into each slice are as fast as swaps
# make them before its clock is moved, and the swaps run again after it.
# A slice's registers arrive, late, at their middle 241.1 ps (SS) and 170.1 ps
# (FF) after the edge at its clock pin, plus a fifth of the pin's slew (flat
# timing of run r43, pin slews of 17 to 43 ps). The tree delays of the slice's
# view are early at their low end and start from an ideal edge, so the middle
# that they give lies 21 ps early at SS.
set slice_register_middle {slow 241.1 fast 170.1}
set slice_slew_factor 0.2
esch_top_slice_align $slice_register_middle $slice_slew_factor $eco_setup_margin $build/reports/eco_slice_align.rpt
esch_top_setup_swaps $eco_setup_margin

esch_eco_slew_swaps
esch_eco_check_swaps $cells $routes $opens $build/eco_check.def $build/reports/eco_swap_check.rpt

esch_top_eco_limits $cells $build/reports/eco_swap_changes.rpt $eco_slvt_share $eco_touched_share
esch_corner_report $build/reports/eco_swap.rpt {slow fast}

esch_save eco_swap
