source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/top/corners.tcl
esch_open floorplan
esch_read_sdc constraints/esch.flow.sdc
esch_top_set_rc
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tracker memory inputs
# The logic between the tracker's registers and its memories' inputs also feeds the fan-out registers beside the
# north slices, and global placement put part of bank 0's write path in the spine beyond tracker memory 0. The write
# data then crossed the memory twice, on wires driven by x1 and x2 cells, and missed by 61.0 ps on extracted wires
# (run r29). Every combinational cell of a memory's input cone, back to the registers, that lies outside the
# channel between the memories is moved into it, level with where it was, and legalization follows below.
set channel_west 0
set channel_east 1e12
set channel_south 1e12
set channel_north 0
set memories [esch_macros fakeram7_2048x39]
foreach memory $memories {
  set box [$memory getBBox]
  if {[$box xMin] + [$box xMax] < [[$block getDieArea] xMax]} {
    set channel_west [expr {max($channel_west, [$box xMax])}]
  } else {
    set channel_east [expr {min($channel_east, [$box xMin])}]
  }
  set channel_south [expr {min($channel_south, [$box yMin])}]
  set channel_north [expr {max($channel_north, [$box yMax])}]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|TIE)} [$master getName]]}
}

set cone [dict create]
set nets {}
foreach memory $memories {
  foreach iterm [$memory getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend nets [$iterm getNet]
    }
  }
}
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_logic $inst] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
}
set moved 0
set farthest 0
dict for {name inst} $cone {
  lassign [esch_center $inst] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set new_x [expr {max($channel_west + $width, min($channel_east - 2 * $width, $x))}]
  set new_y [expr {max($channel_south, min($channel_north - $height, $y))}]
  if {$new_x == $x && $new_y == $y} continue
  set farthest [expr {max($farthest, abs($new_x - $x) + abs($new_y - $y))}]
  $inst setLocation [expr {$new_x - $width / 2}] [expr {$new_y - $height / 2}]
  incr moved
}
puts [format "place: %d of %d cells of the tracker memories' input cones moved into the channel, %.1f um at most" \
  $moved [dict size $cone] [expr {$farthest / double($dbu)}]]

# buffers at the slice outputs that leave the block
# Slice 1's packet-buffer pins drove 34 fF of wire to their first buffer in the column, 55 um away, and
# pb1_deq_data[15] missed its budget by 53.8 ps on extracted wires (run r29). Each such pin gets a buffer of its own
# beside it, outside the slice, so that the slice drives only that buffer's input.
set pin_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set pin_buffers 0
foreach slice [esch_macros esch_slice] {
  set slice_box [$slice getBBox]
  set slice_middle [expr {([$slice_box xMin] + [$slice_box xMax]) / 2}]
  foreach iterm [$slice getITerms] {
    if {![$iterm isOutputSignal] || ![string match {pb_*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [string map {/ _ [ _ ] _} "[$slice getName]_[[$iterm getMTerm] getName]"]
    set buffer [odb::dbInst_create $block $pin_master pinbuf_$name]
    set input [odb::dbNet_create $block pinnet_$name]
    $iterm disconnect
    $iterm connect $input
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$pin_master getHeight] / 2}]
    if {[$box xMin] > $slice_middle} {
      set x [$slice_box xMax]
    } else {
      set x [expr {[$slice_box xMin] - [$pin_master getWidth]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr pin_buffers
  }
}
puts "place: $pin_buffers slice outputs buffered at their pins"

# The moved cells stand on one line at the channel's edge, so they are legalized before repair sees them.
detailed_placement -max_displacement {1500 300}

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
