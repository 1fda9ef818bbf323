source flow/common/stage.tcl
source flow/top/corners.tcl
esch_top_open cts {slow fast}

# The port budgets count from the registers' mean clock arrival, which the SDC finds only once the tree exists.
set ::clock_tree_built 1
esch_read_sdc constraints/esch.flow.sdc
esch_set_rc
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]

# repair at both corners
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15

detailed_placement
optimize_mirroring
check_placement
global_connect
esch_save postcts

estimate_parasitics -placement
esch_top_timing $build/reports/postcts_timing.txt {slow fast}
