source flow/common/stage.tcl
source flow/common/scan.tcl
esch_open floorplan
esch_read_sdc constraints/esch.flow.sdc
esch_set_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
# The top's cells fill only a few percent of the free rows, so a low target density keeps each unit compact near
# its own pins instead of spreading it over the spine. The placer stops at 30% overflow, which the legalizer clears
# with short moves, because its last spreading steps pushed the units apart (wire length up 12% in 20 iterations,
# doubled in run r08). It runs without timing-driven buffering, whose buffers in half-spread nets became chains along
# the spine, and repair follows below.
remove_buffers
global_placement -density 0.45 -pad_left 1 -pad_right 1 -overflow 0.3

# scan chains
# Chains stay within one clock. The core_clk registers take the block's chains after the slices' own, split into
# strips across the width, and the ts_clk registers take the last chain.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set block [ord::get_db_block]
set core_flops {}
set ts_flops {}
foreach inst [esch_scan_flops] {
  if {[clock_port $inst] eq "ts_clk"} {
    lappend ts_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set first_chain 32
set core_chains 6
set by_x [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [esch_center $inst] 0]}]]
set strips {}
for {set strip 0} {$strip < $core_chains} {incr strip} {
  set start [expr {$strip * [llength $by_x] / $core_chains}]
  set end [expr {($strip + 1) * [llength $by_x] / $core_chains - 1}]
  lappend strips [lmap entry [lrange $by_x $start $end] {lindex $entry 0}]
}
lappend strips $ts_flops
set chain $first_chain
foreach members $strips {
  if {[llength $members] > 600} {
    error "scan: chain $chain would hold [llength $members] flops"
  }
  set order [esch_chain_end [esch_chain_order $members] *gray_sync*stage1*]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out connect $previous
  # The old net can keep other constant loads, and under the port's name the netlist writer would tie the port to it.
  $old rename "scan_out_${chain}_released"
  esch_remove_dead_driver $old
  puts "scan: chain $chain has [llength $order] flops, ends on [[lindex $order end] getName]"
  incr chain
}

# port buffers and repair
# A fanout limit makes repair build scan_en and the reset fan-out as trees rather than chains of slew buffers.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design -max_wire_length 120
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement
repair_design -max_wire_length 120

# legalization
# Global placement leaves some cells over the slices and memories, up to 43 um from a free site (run r19), and with
# other slice views one cell lay beyond the default reach of 27 um.
detailed_placement -max_displacement {1500 300}
optimize_mirroring
check_placement -verbose

esch_save place

# reports
estimate_parasitics -placement
esch_report $build/reports/place_timing.txt {
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_design_area
}
