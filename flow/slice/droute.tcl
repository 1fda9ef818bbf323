source flow/common/stage.tcl
source flow/slice/route_settings.tcl
esch_open groute
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Fill and decaps go in before routing, because decaps placed after it can
# break spacing to the wires.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

detailed_route -output_drc $build/reports/droute_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1
check_antennas -report_file $build/reports/droute_antennas.rpt

if {![design_is_routed]} {
  error "droute: unrouted nets remain"
}
esch_save droute
