source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source eco/route.tcl
source flow/top/names.tcl

# Sizing and buffers for the paths that threshold swaps leave under the margin
# at SS on the sign-off SDC, such as a slice's scan output across the block,
# whose cells are all SLVT by then. The swaps come first, because any cell that
# changes master after esch_eco_begin loses the wires of its nets. The changed
# nets are routed again, in a copy of the design trimmed to their surroundings
# as in Rev B's rounds.
esch_top_open eco_swap slow
esch_eco_add_flavours slow
set eco_setup_margin 5
set eco_route_clip 21
esch_eco_read_timing constraints/esch.sdc $build/eco_before.spef slow
esch_top_set_rc
set_routing_layers -signal M2-M7 -clock M4-M7

rename design_is_routed esch_design_is_routed
proc design_is_routed {args} {
  return 0
}
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
  -sequence vt_swap -match_cell_footprint \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp \
  -verbose
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco: setup %.1f ps at SS after the threshold swaps" $setup]

if {$setup < $eco_setup_margin} {
  set_dont_use $::env(DONT_USE_CELLS)
  esch_eco_begin $::env(FILL_CELLS)
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence "sizeup,buffer" \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_last_gasp -verbose
  esch_eco_end $build/reports/eco_buffer_changes.rpt

  esch_eco_refill [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
  check_placement
  global_connect
  esch_eco_route $build/reports/eco_buffer_drc.rpt $eco_route_clip
  check_antennas -report_file $build/reports/eco_buffer_antennas.rpt
  esch_top_plain_names
}
rename design_is_routed {}
rename esch_design_is_routed design_is_routed

esch_save eco_swap
