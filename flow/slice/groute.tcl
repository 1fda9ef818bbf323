source flow/common/stage.tcl
source flow/slice/route_settings.tcl
source flow/common/report.tcl
esch_open hold {slow fast}
set ::clock_tree_built 1
esch_read_sdc constraints/esch_slice.flow.sdc
esch_set_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_propagated_clock [all_clocks]

# Cells that a repair left alone are locked while the new and resized ones are
# legalized. Legalizing every cell changed the wire length by 1%, and the
# incremental route after it took 297 s (run r20).
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/groute_congestion.rpt -verbose

# repair on global-route parasitics
# Hold is repaired again here, because the margin that the hold stage gave on
# placement estimates left 30 endpoints failing at FF after routing (run r16).
estimate_parasitics -global_routing
set before [cell_masters]
repair_design
global_route -start_incremental
legalize_changed $before
global_route -end_incremental

estimate_parasitics -global_routing
set before [cell_masters]
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -verbose
repair_timing -hold -hold_margin $groute_hold_margin -verbose

# Setup repair leaves slews over the limit, so the design rules are repaired
# last, with a margin for the routed wires (64 pins over after routing, run r16).
estimate_parasitics -global_routing
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_slew_margin
global_route -start_incremental
legalize_changed $before
global_route -end_incremental

# The platform has no antenna rules, so this finds nothing unless that changes.
repair_antennas
check_antennas -report_file $build/reports/groute_antennas.rpt

estimate_parasitics -global_routing
esch_corner_report $build/reports/groute_timing.rpt {slow fast}

global_connect
esch_save groute
