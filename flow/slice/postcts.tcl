source flow/common/stage.tcl
source flow/slice/route_settings.tcl
esch_open cts

# The port budgets count from the registers' mean clock arrival, which the
# SDC finds only once the tree exists.
set ::clock_tree_built 1
esch_read_sdc constraints/esch_slice.flow.sdc
esch_set_rc
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_propagated_clock [all_clocks]

# Setup is repaired with the slow corner alone, since a second corner made
# each pass several times slower. Hold follows in a stage with both.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -verbose

detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
esch_report $build/reports/postcts_slow.rpt {
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout}
}

global_connect
esch_save postcts
