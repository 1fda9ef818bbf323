source flow/common/stage.tcl
source flow/slice/route_settings.tcl
source flow/common/report.tcl
esch_open postcts {slow fast}
set ::clock_tree_built 1
esch_read_sdc constraints/esch_slice.flow.sdc
esch_set_rc
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
esch_corner_report $build/reports/hold_timing.rpt {slow fast}

global_connect
esch_save hold
