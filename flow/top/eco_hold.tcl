source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source flow/top/eco_limits.tcl
source flow/top/names.tcl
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
# keeps their abstract and so every wire.
set cells [esch_eco_cells]
set routes [esch_eco_routes $build/eco_check.def]
set opens [esch_eco_opens]
esch_eco_hold_swaps SRAM {fast slow} $eco_hold_margin $eco_setup_margin
esch_eco_check_swaps $cells $routes $opens $build/eco_check.def $build/reports/eco_hold_check.rpt
esch_eco_touched $cells $build/reports/eco_hold_changes.rpt
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: hold %.1f ps after the swaps" $hold_slack]

# hold buffers
# Only where the swaps leave less than 3 ps, such as a scan input behind a
# balance buffer of the tree whose path has no cell left to swap (run r79,
# -1.8 ps at FF). The repair is told that the design is not routed, as in the
# swaps, and the nets whose pins change are routed again.
set hold_floor 3.0
if {$hold_slack < $hold_floor} {
  esch_eco_begin $::env(FILL_CELLS)
  rename design_is_routed esch_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -verbose
  rename design_is_routed {}
  rename esch_design_is_routed design_is_routed

  # new buffers off the loads' rows
  # The repair puts them beside their loads, which at the top sit among the
  # hold buffers of the routing stages. There, with a site free on each side,
  # their routes left 3 to 11 shorts in run r81, and none once each buffer
  # started 8 um east with three sites free on each side.
  set block [ord::get_db_block]
  set locked {}
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $::esch_eco_insts [$inst getName]]} {
      lappend added [$inst getName]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $added] > 0} {
    foreach name $added {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 8 * [$block getDbUnitsPerMicron]}] $y
    }
    set_placement_padding -instances [get_cells $added] -left 3 -right 3
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  esch_eco_end $build/reports/eco_hold_buffer_changes.rpt

  esch_eco_refill [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
  check_placement
  global_connect
  set_routing_layers -signal M2-M7 -clock M4-M7
  esch_eco_route $build/reports/eco_hold_drc.rpt 21
  check_antennas -report_file $build/reports/eco_hold_antennas.rpt
  esch_top_plain_names
  puts [format "eco: hold %.1f ps after the hold buffers, before extraction" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# the whole round against the routed database
esch_top_eco_limits [esch_eco_read_cells $build/eco_cells.txt] $build/reports/eco_round.rpt $eco_slvt_share $eco_touched_share

esch_save eco
