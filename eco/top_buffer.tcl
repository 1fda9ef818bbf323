source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source eco/route.tcl
source eco/revb.tcl
source eco/top_promote.tcl
set round_in $::env(ESCH_ROUND_IN)
set round $::env(ESCH_ROUND)
esch_top_open ${round}_swap {slow fast}
esch_eco_add_flavours {slow fast}

esch_eco_read_timing constraints/revb/esch.sdc $build/$round_in.spef {slow fast}
esch_set_rc
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# sizing and buffers only where the swaps left setup under its margin or hold
# under 0, and long nets moved up where setup stays under its margin
# Sizing aims at the setup margin, not at 0, because the round's estimate of
# the new wires reads a few ps better than their extraction (run r81's round 2:
# +1.7 ps after sizing to 0, -2.6 ps once extracted).
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "revb: setup %.1f ps, hold %.1f ps after the swaps" $setup $hold]
if {$setup < $revb_top_setup_margin || $hold < 0} {
  set clock_cells [revb_clock_cells]
  revb_protect $clock_cells 1
  esch_eco_begin $::env(FILL_CELLS)
  rename design_is_routed esch_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  if {$setup < $revb_top_setup_margin} {
    repair_timing -setup -setup_margin $revb_top_setup_margin -repair_tns 100 -sequence "sizeup,buffer" \
      -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_last_gasp -verbose
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $revb_top_hold_margin -setup_margin 0 -verbose
  }
  rename design_is_routed {}
  rename esch_design_is_routed design_is_routed
  esch_eco_end $build/reports/${round}_buffer_changes.txt

  set unguided [revb_unguided_nets]
  puts "revb: [llength $unguided] nets without wires or guides after legalization"
  if {[llength $unguided] > 0} {
    revb_global_route $unguided M2-M7 M2-M7
  }

  # layer promotion
  set promoted [revb_promote_nets $revb_top_setup_margin $revb_top_promote_length]
  puts [format "revb: setup %.1f ps after sizing, %d long nets on paths under %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [llength $promoted] $revb_top_setup_margin]
  if {[llength $promoted] > 0} {
    revb_global_route $promoted $revb_top_promote_layers M2-M7
  }

  esch_eco_refill [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
  check_placement
  global_connect
  esch_eco_route $build/reports/${round}_drc.txt $revb_top_route_clip
  check_antennas -report_file $build/reports/${round}_antennas.txt
  revb_protect $clock_cells 0
  revb_check_clock_cells $clock_cells
}

esch_save $round
