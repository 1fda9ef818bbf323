source flow/common/stage.tcl
source flow/top/corners.tcl
esch_top_open place
esch_read_sdc constraints/esch.flow.sdc
esch_top_set_rc
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# tracker memory clock pins
# The tree builder would give the memories a tree of their own with the slices, clocked well ahead of the registers
# around them, so their clock pins are taken off here and hung on the register tree afterwards.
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

# nearest leaf buffer of the register tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_core_clk_regs [$inst getName]]} {
    lappend leaves $inst
  }
}

# The tracker channel between the two memories is open only at its ends on the layers below M5, so a leaf is kept
# on its own side of a memory.
set channel_west 0
set channel_east 1e12
set channel_south 1e12
set channel_north 0
foreach memory [esch_macros fakeram7_2048x39] {
  set box [$memory getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$center < [expr {[[$block getDieArea] xMax] / 2}]} {
    set channel_west [expr {max($channel_west, [$box xMax])}]
  } else {
    set channel_east [expr {min($channel_east, [$box xMin])}]
  }
  set channel_south [expr {min($channel_south, [$box yMin])}]
  set channel_north [expr {max($channel_north, [$box yMax])}]
}

proc in_channel {x y} {
  expr {$x > $::channel_west && $x < $::channel_east && $y > $::channel_south && $y < $::channel_north}
}

proc nearest_leaf {x y {other ""}} {
  set nearest ""
  set nearest_distance 1e12
  foreach leaf $::leaves {
    if {$leaf eq $other} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    if {[in_channel $leaf_x $leaf_y] != [in_channel $x $y]} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer on the side of the tracker memories of ($x, $y)"
  }
  return [list $nearest $nearest_distance]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer of its own beside a sink, driven from the input net of the nearest leaf buffer, so that the sink is
# clocked with the registers around it.
proc clock_buffer_at {name iterm source} {
  set block [ord::get_db_block]
  lassign [pin_center $iterm] x y
  set buffer [odb::dbInst_create $block [$source getMaster] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$source findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# registers far from their leaf
# The clustering can give a leaf a register far from the rest of its sinks, such as a configuration register on the
# west edge in a cluster of pass-through registers 190 um away, whose clock pin then had 142 ps of slew at TT on
# routed wires (run r19). Such a register moves to the nearest other leaf, or gets a buffer of its own when no leaf
# is near. A register on the other side of a tracker memory counts as far, because a leaf in the tracker channel
# whose sinks lay on both sides was routed 80 um around the memory, with 119 ps of slew on global-route wires.
set far_limit [expr {30 * $dbu}]
set moved 0
set isolated 0
foreach leaf $leaves {
  lassign [$leaf getLocation] leaf_x leaf_y
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_center $iterm] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $far_limit && [in_channel $x $y] == [in_channel $leaf_x $leaf_y]} continue
    lassign [nearest_leaf $x $y $leaf] nearest distance
    if {$distance <= $far_limit} {
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      incr moved
    } else {
      clock_buffer_at far_[incr isolated] $iterm $nearest
    }
    puts "cts: [[$iterm getInst] getName] is [format %.1f [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]] um from [$leaf getName]"
  }
}
puts "cts: $moved registers moved to a nearer leaf, $isolated given a buffer of their own"

# memory and slice clock buffers
# Each memory and each slice gets a buffer of its own beside its clock pin. Hung on a leaf's own net, a memory loaded
# it and its neighbour register's clock slew reached 106 ps (run r17), and a slice pin driven over the column from a
# buffer shared with its neighbour slice saw 239 ps of slew at SS (run r19).
set memory_index 0
foreach entry $memory_clocks {
  lassign $entry iterm root
  lassign [pin_center $iterm] x y
  set x [expr {max($channel_west + 1, min($channel_east - 1, $x))}]
  lassign [nearest_leaf $x $y] nearest distance
  clock_buffer_at memory_[incr memory_index] $iterm $nearest
  puts "cts: [[$iterm getInst] getName] on clkbuf_memory_$memory_index beside [$nearest getName], [format %.1f [expr {$distance / double($dbu)}]] um from it"
}
foreach slice [esch_macros esch_slice] {
  set iterm [$slice findITerm core_clk]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  set name [$slice getName]
  lassign [pin_center $iterm] x y
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The north slices' clock pins face the tracker memories 3 um away, so their buffers legalize in the tracker channel,
# beyond the default reach.
detailed_placement -max_displacement {1500 300}
check_placement

# root buffers of the clock gates
# The tree builder moves a clock gate to the middle of its sinks. u_fanout1's registers lie on both sides of tracker
# memory 0, so its gate and the gated branch's root buffer came to lie over the memory, and legalization put them on
# opposite sides of it, 44 um apart. The gate's ICGx1 drove that wire with 206 ps of slew at SS, so the branch moved
# with every change of the wires near it (run r22). After legalization, a gate whose output runs farther than 10 um
# gets a root buffer of its own beside it.
set gate_limit [expr {10 * $dbu}]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  lassign [pin_center $output] x y
  set farthest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_center $iterm] sink_x sink_y
    set farthest [expr {max($farthest, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  if {$farthest <= $gate_limit} continue
  set buffer [odb::dbInst_create $block $root_master clkbuf_gate_[incr gates]]
  set root [odb::dbNet_create $block clknet_gate_$gates]
  $root setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $root
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] on clkbuf_gate_$gates, its loads [format %.1f [expr {$farthest / double($dbu)}]] um away"
}

# leaves across a tracker memory
# A register behind a clock gate cannot move to a leaf of the ungated tree. The leaf of u_fanout1's gated branch
# stood at slice 1's corner and drove 12 registers on both sides of tracker memory 0, one of which had 66.7 ps of
# clock slew at TT on extracted wires (run r29). The registers of any leaf that lie across a memory from it get a
# buffer of their own in their midst, driven from the leaf's input net.
set split 0
foreach inst [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_*] {
  set leaf [$block findInst $inst]
  set output [$leaf findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  lassign [pin_center [$leaf findITerm A]] leaf_x leaf_y
  set across {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [pin_center $iterm] x y
    if {[in_channel $x $y] != [in_channel $leaf_x $leaf_y]} {
      lappend across $iterm
    }
  }
  if {[llength $across] == 0} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $across {
    lassign [pin_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_side_[incr split]]
  set net [odb::dbNet_create $block clknet_side_$split]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $across {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $across]}] [expr {$sum_y / [llength $across]}]
  $buffer setPlacementStatus PLACED
  puts "cts: [llength $across] registers of $inst across a tracker memory on clkbuf_side_$split"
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
