source flow/common/stage.tcl
source flow/top/corners.tcl
esch_top_open cts {slow fast}
set ::clock_tree_built 1
esch_read_sdc constraints/esch.flow.sdc
esch_top_set_rc
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]

# The port budgets count from the register nearest the mean clock arrival, so the SDC is sourced again once the
# tree's wires are estimated, and the wires once more for the loads that it sets.
estimate_parasitics -placement
esch_read_sdc constraints/esch.flow.sdc
estimate_parasitics -placement

# repair at both corners
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15

# No mirroring here: from one database at 4 threads it flipped two cells in
# about half the runs, and the top's tree and routes differed from there on.
detailed_placement
check_placement
global_connect
esch_save postcts

estimate_parasitics -placement
esch_top_timing $build/reports/postcts_timing.txt {slow fast}
