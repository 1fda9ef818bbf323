source flow/common/stage.tcl
source flow/top/corners.tcl
esch_top_open groute
set_routing_layers -signal M2-M7 -clock M4-M7

# Fill and decaps go in before routing, as in the slice, because decaps placed after it can break spacing to the
# wires.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# M8 and M9 carry only the supply mesh, as set_routing_layers above says. The markers are written every pass, so that
# a run that stops early still shows where they are.
detailed_route -droute_end_iter 64 -drc_report_iter_step 1 \
  -output_drc $build/reports/droute_drc.rpt -verbose 1

# antennas
# The technology has no antenna rules, so both commands are expected to find nothing. A repair is routed again.
if {[check_antennas -report_file $build/reports/droute_antennas.txt] > 0} {
  repair_antennas
  detailed_route -droute_end_iter 64 \
    -output_drc $build/reports/droute_drc.rpt -verbose 1
  check_antennas -report_file $build/reports/droute_antennas.txt
}

if {![design_is_routed]} {
  error "droute: unrouted nets remain"
}
esch_save droute
