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
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L

# memories onto the nearest leaf buffer of their own clock net
foreach entry $memory_clocks {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set origin [$inst getLocation]
    set distance [expr {abs([lindex $origin 0] - $x) + abs([lindex $origin 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [[$inst findITerm Y] getNet]
    }
  }
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName] on [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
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

proc clock_arrival {name} {
  set latest 0.0
  set paths [[lindex [[get_pins $name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      set latest [expr {max($latest, [$path arrival] * 1e12)}]
    }
  }
  $paths finish
  return $latest
}

set view [open $::env(ESCH_SLICE_LIB_SLOW)]
regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} [read $view] -> slice_tree
close $view
set register_mean [mean_clock_arrival core_clk]
set report [open $build/reports/cts_balance.txt w]
puts $report [format "top registers: mean arrival %.1f ps" $register_mean]
foreach slice [esch_macros esch_slice] {
  set arrival [clock_arrival [$slice getName]/core_clk]
  puts $report [format "%s: clock pin %.1f ps, inside %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" \
    [$slice getName] $arrival $slice_tree [expr {$arrival + $slice_tree}] [expr {$arrival + $slice_tree - $register_mean}]]
}
foreach memory [esch_macros fakeram7_2048x39] {
  set arrival [clock_arrival [$memory getName]/clk]
  puts $report [format "%s: clock pin %.1f ps, %+.1f ps from the top's mean" [$memory getName] $arrival [expr {$arrival - $register_mean}]]
}
close $report
esch_report $build/reports/cts_clock.txt {
  report_clock_skew
  report_clock_latency
}
