source flow/common/stage.tcl
source flow/top/corners.tcl
esch_top_open postcts {slow fast}
set ::clock_tree_built 1
esch_read_sdc constraints/esch.flow.sdc
esch_top_set_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]

pin_access
global_route -congestion_iterations 50

# clock balance on global-route wires
# The tree builder balances on its own wire model, and on routed wires the top's registers spread over 155 ps, with
# the gated fan-out branches and the tracker's leaves furthest apart (run r19). Here every branch that ends on
# core_clk sinks is measured on global-route parasitics at the slow corner and gets a chain of delay buffers in
# front of it until it lines up with the latest one. A branch is a leaf buffer or clock gate with its registers, a
# memory with its buffer, or a slice pin, whose registers are taken at the middle of the tree delays that its view
# gives. The measurement runs in rounds, so that each sees the wires of the buffers added before it, and the target
# stays that of the first round, because a branch made late by its legalized chain would otherwise raise it for all. Repair is left to
# the next stage, which routes afresh, because in the same session the resizer refused the edited database
# (EST-0104).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [esch_slice_tree_range] slice_tree_min slice_tree_max
set slice_middle [expr {($slice_tree_min + $slice_tree_max) / 2}]

# delay steps
# Chains of BUFx12f, 22 ps a step, put 726 buffers in front of the branches (run r29), and some 60 clock buffers
# stood in the tracker channel's rows beside tracker memory 0, where the VDD drop reached 2.07%. The chains are
# built from the hold buffers instead, with about a fifteenth of a BUFx12f's switching energy a step. The resizer
# keeps off these cells, which the platform bars for data paths, and the clock nets are not repaired. A step's delay
# below is its delay in a chain at SS on global-route wires, 1.22 times the Liberty's figure into the next one's
# input, and a branch's first chain costs 7 ps more, because its last cell drives the branch's buffer (fitted over
# the 108 chains of a first trial of run r33, within 4 ps). A chain takes the longest steps first, as long as a step
# overshoots what is left by less than half the shortest step.
set delay_steps {HB4xp67_ASAP7_75t_L 72.0 HB3xp67_ASAP7_75t_L 56.9 HB2xp67_ASAP7_75t_L 43.2 HB1xp67_ASAP7_75t_L 30.4}
set delay_tolerance 15.0
set first_chain_delay 7.0

proc delay_chain {needed} {
  set chain {}
  foreach {master delay} $::delay_steps {
    while {$needed >= $delay - $::delay_tolerance} {
      lappend chain $master
      set needed [expr {$needed - $delay}]
    }
  }
  return $chain
}

# The branches as {name input-pin arrival sinks}, the input pin being where a delay chain goes in.
proc branches {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[string match *ts_clk* [$net getName]]} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} continue
    dict lappend groups [$driver getName] [esch_pin_arrival $pin]
  }
  set found {}
  dict for {name arrivals} $groups {
    set driver [$block findInst $name]
    set input [$driver findITerm [expr {[$driver findITerm CLK] eq "NULL" ? "A" : "CLK"}]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend found [list $name $input $mean [llength $arrivals]]
  }
  foreach memory [esch_macros fakeram7_2048x39] {
    set driver ""
    foreach iterm [[[$memory findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lappend found [list [$memory getName] [$driver findITerm A] [esch_clock_arrival [$memory getName]/clk] 1]
  }
  # A slice's chain goes in front of its clock buffer, which drives the slice's 20 fF clock pin.
  foreach slice [esch_macros esch_slice] {
    set driver ""
    foreach iterm [[[$slice findITerm core_clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set arrival [expr {[esch_clock_arrival [$slice getName]/core_clk] + $::slice_middle}]
    lappend found [list [$slice getName] [$driver findITerm A] $arrival 4476]
  }
  return $found
}

set balance [open $build/reports/balance.txt w]
set details [open $build/reports/balance_branches.txt w]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set measured [branches]
  set early [lsort -real [lmap entry $measured {lindex $entry 2}]]
  if {[lindex $early 0] <= 0.0} {
    error "balance: a branch has no propagated clock arrival"
  }
  if {$round == 1} {
    set target [lindex $early end]
  }
  set added 0
  foreach entry $measured {
    lassign $entry name pin arrival sinks
    set needed [expr {$target - $arrival}]
    if {![string match clknet_balance_* [[$pin getNet] getName]]} {
      set needed [expr {$needed - $first_chain_delay}]
    }
    set chain [delay_chain $needed]
    set count [llength $chain]
    puts $details [format "round %d: %-40s %5d sinks at %6.1f ps, %d delay buffers" $round $name $sinks $arrival $count]
    if {$count == 0} continue
    set box [$pin getBBox]
    set net [$pin getNet]
    for {set index 0} {$index < $count} {incr index} {
      set buffer_name [string map {/ _ . _} $name]_${round}_$index
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $chain $index]] clkbuf_balance_$buffer_name]
      set output [odb::dbNet_create $block clknet_balance_$buffer_name]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set net $output
    }
    $pin disconnect
    $pin connect $net
    incr added $count
  }
  puts $balance [format "round %d: %d branches from %.1f to %.1f ps, target %.1f ps, %d delay buffers added" \
    $round [llength $measured] [lindex $early 0] [lindex $early end] $target $added]
  if {!$added} break
  detailed_placement -max_displacement {1500 300}
  global_route -congestion_iterations 50
}

# registers after the balance
estimate_parasitics -global_routing
close $balance
close $details
esch_clock_summary $build/reports/balance_clock.txt
esch_report $build/reports/balance_slew.txt {
  report_check_types -max_slew -violators
}

check_placement
esch_save balance
