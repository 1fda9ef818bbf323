source flow/common/stage.tcl
source flow/top/corners.tcl
esch_top_open place
esch_read_sdc constraints/esch.flow.sdc
esch_set_rc
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# tracker memory clock pins
# The tree builder would give the memories a tree of their own with the slices, clocked well ahead of the registers
# around them, so their clock pins are taken off here and hung on the register tree afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memory_clocks {}
foreach memory [esch_macros fakeram7_2048x39] {
  set iterm [$memory findITerm clk]
  lappend memory_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# clock tree
# The slices are sinks whose own tree delay is read from their Liberty view (max_clock_tree_path), so the builder
# starts their branch earlier by that much and their registers line up with the top's.
# The registers are spread over the whole die, and one BUFx8 of the third level drove 14 leaf buffers over 190 um and
# 100 fF, whose inputs reached 352 ps of slew on global-route wires (run r19). The tree is built from the two
# strongest buffers only, with buffers every 60 um along its branches.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 60 \
  -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L

# memory clock buffers
# Each memory gets a buffer of its own beside its clock pin, driven from the input net of the nearest leaf buffer, so
# that it is clocked with the registers around it. Hung on the leaf's own net, the memory loaded it and its
# neighbour register's clock slew reached 106 ps (run r17).
set memory_index 0
foreach entry $memory_clocks {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set origin [$inst getLocation]
    set distance [expr {abs([lindex $origin 0] - $x) + abs([lindex $origin 1] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $inst
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_memory_[incr memory_index]]
  set net [odb::dbNet_create $block clknet_memory_$memory_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$iterm getInst] getName] on clkbuf_memory_$memory_index beside [$nearest getName], [format %.1f [expr {$nearest_distance / double($dbu)}]] um from it"
}

detailed_placement
check_placement
global_connect
esch_save cts

# balance against the slices
# A slice's registers see the arrival at its clock pin plus the tree delay inside it that its view gives, which is
# compared here with the mean arrival at the top's own registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

set slice_tree [esch_slice_tree]
set register_mean [mean_clock_arrival core_clk]
set report [open $build/reports/cts_balance.txt w]
puts $report [format "top registers: mean arrival %.1f ps" $register_mean]
foreach slice [esch_macros esch_slice] {
  set arrival [esch_clock_arrival [$slice getName]/core_clk]
  puts $report [format "%s: clock pin %.1f ps, inside %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" \
    [$slice getName] $arrival $slice_tree [expr {$arrival + $slice_tree}] [expr {$arrival + $slice_tree - $register_mean}]]
}
foreach memory [esch_macros fakeram7_2048x39] {
  set arrival [esch_clock_arrival [$memory getName]/clk]
  puts $report [format "%s: clock pin %.1f ps, %+.1f ps from the top's mean" [$memory getName] $arrival [expr {$arrival - $register_mean}]]
}
close $report
esch_report $build/reports/cts_clock.txt {
  report_clock_skew
  report_clock_latency
  report_check_types -max_slew -violators
}
