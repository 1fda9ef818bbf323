source flow/common/stage.tcl
source flow/slice/route_settings.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source eco/revb.tcl
set round_in $::env(ESCH_ROUND_IN)
set round $::env(ESCH_ROUND)
esch_open ${round}_swap {slow fast}
esch_eco_add_flavours {slow fast}

# The swaps kept every wire, so the parasitics of the round's input still hold.
esch_eco_read_timing constraints/revb/esch_slice.sdc $build/$round_in.spef {slow fast}
esch_set_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Sizing and buffers run only where the swaps leave setup under 0 or hold
# under the 5 ps that flat timing needs, because their nets must be routed
# again. Only the nets whose pins change lose their wires.
set hold_floor 5.0
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "revb: setup %.1f ps, hold %.1f ps after the swaps" $setup $hold]
if {$setup < 0 || $hold < $hold_floor} {
  set clock_cells [revb_clock_cells]
  revb_protect $clock_cells 1
  esch_eco_begin $::env(FILL_CELLS)
  rename design_is_routed esch_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "sizeup,buffer" \
      -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_last_gasp -verbose
  }
  if {$hold < $hold_floor} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -verbose
  }
  rename design_is_routed {}
  rename esch_design_is_routed design_is_routed
  esch_eco_end $build/reports/${round}_buffer_changes.rpt

  esch_eco_refill [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
  check_placement
  global_connect
  esch_eco_route $build/reports/${round}_drc.rpt $eco_route_clip
  check_antennas -report_file $build/reports/${round}_antennas.rpt
  revb_protect $clock_cells 0
  revb_check_clock_cells $clock_cells
}

esch_save $round
