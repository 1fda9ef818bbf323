source flow/common/stage.tcl
source flow/top/corners.tcl
esch_top_open postcts {slow fast}
set ::clock_tree_built 1
esch_read_sdc constraints/esch.flow.sdc
esch_set_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]

pin_access
global_route -congestion_iterations 50

# slice clock balance
# The tree is balanced on placement estimates, on which the slices' registers came within 75 ps of the top's, but on
# routed wires the top's registers were clocked 100 to 150 ps after the slices' (run r18). On global-route
# parasitics, a slice whose registers are early gets a chain of delay buffers in front of its clock pin, in two
# rounds so that the second sees the first one's wires. Repair is left to the next stage, which routes afresh,
# because in the same session the resizer refused the edited database (EST-0104).
set block [ord::get_db_block]
set slice_tree [esch_slice_tree]
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_step 22.0
set balance [open $build/reports/balance.txt w]
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  set register_mean [mean_clock_arrival core_clk slow]
  set added 0
  foreach slice [esch_macros esch_slice] {
    set pin [$slice findITerm core_clk]
    set arrival [expr {[esch_clock_arrival [$slice getName]/core_clk] + $slice_tree}]
    set count [expr {max(0, int(round(($register_mean - $arrival) / $delay_step)))}]
    puts $balance [format "round %d: %s registers at %.1f ps, top's mean %.1f ps, %d delay buffers added" \
      $round [$slice getName] $arrival $register_mean $count]
    set box [$pin getBBox]
    set net [$pin getNet]
    for {set index 0} {$index < $count} {incr index} {
      set name [$slice getName]_${round}_$index
      set buffer [odb::dbInst_create $block $delay_master clkbuf_balance_$name]
      set output [odb::dbNet_create $block clknet_balance_$name]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set net $output
    }
    $pin connect $net
    incr added $count
  }
  if {!$added} break
  detailed_placement
  global_route -congestion_iterations 50
}
estimate_parasitics -global_routing
set register_mean [mean_clock_arrival core_clk slow]
foreach slice [esch_macros esch_slice] {
  set arrival [expr {[esch_clock_arrival [$slice getName]/core_clk] + $slice_tree}]
  puts $balance [format "after: %s registers at %.1f ps, %+.1f ps from the top's mean %.1f ps" \
    [$slice getName] $arrival [expr {$arrival - $register_mean}] $register_mean]
}
close $balance

check_placement
esch_save balance
