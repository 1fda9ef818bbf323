source flow/common/stage.tcl
source flow/top/corners.tcl
esch_top_open balance {slow fast}
set ::clock_tree_built 1
esch_read_sdc constraints/esch.flow.sdc
esch_top_set_rc
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slice outlines beyond their obstructions
# The routed slice's abstract leaves bands of its outline open on M1 to M6 (1.093 um at the south edge, 2.0 um at
# the north edge and 2.16 um at the side away from its pins). The detailed router ran wires in the band along slice
# 1's south edge and left shorts to the slice's obstruction there that no pass removed (run r22). Each band gets
# obstructions on the abstract's routing layers. A band that the top's own supply shapes reach on those layers is
# left open, because an obstruction over fixed wiring is a marker that the router cannot remove.
proc supply_overlaps {block box layers} {
  set names [lmap layer $layers {$layer getName}]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] <= [lindex $box 0] || [$wire xMin] >= [lindex $box 2]
            || [$wire yMax] <= [lindex $box 1] || [$wire yMin] >= [lindex $box 3]} continue
        if {[$wire isVia]} {
          set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
          set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set shape_layers [list [[$wire getTechLayer] getName]]
        }
        foreach name $shape_layers {
          if {$name in $names} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set report [open $build/reports/groute_slices.txt w]
foreach slice [esch_macros esch_slice] {
  set master [$slice getMaster]
  set layers {}
  set inner {1e12 1e12 -1e12 -1e12}
  foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    if {$layer ni $layers} {
      lappend layers $layer
    }
    lassign $inner x0 y0 x1 y1
    set inner [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
      [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
  }
  lassign $inner x0 y0 x1 y1
  set width [$master getWidth]
  set height [$master getHeight]
  set bands [list [list 0 0 $width $y0] [list 0 $y1 $width $height] [list 0 $y0 $x0 $y1] [list $x1 $y0 $width $y1]]
  set origin [$slice getBBox]
  set orient [$slice getOrient]
  if {$orient ni {R0 MY MX R180}} {
    error "groute: [$slice getName] has orientation $orient"
  }
  foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    if {$bx1 <= $bx0 || $by1 <= $by0} continue
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $bx1}] [expr {$width - $bx0}]] bx0 bx1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1
    }
    set box [list [expr {[$origin xMin] + $bx0}] [expr {[$origin yMin] + $by0}] \
      [expr {[$origin xMin] + $bx1}] [expr {[$origin yMin] + $by1}]]
    set where [format "%s band %.3f %.3f %.3f %.3f" [$slice getName] {*}[lmap value $box {expr {$value / double($dbu)}}]]
    if {[supply_overlaps $block $box $layers]} {
      puts $report "$where: left open, the top's supply shapes reach it"
      continue
    }
    foreach layer $layers {
      odb::dbObstruction_create $block $layer {*}$box
    }
    puts $report "$where: obstructed on [join [lmap layer $layers {$layer getName}]]"
  }
}

# mouths of the channels between the north slices and the tracker memories
# Every net between the tracker channel or a slice's pins and the spine turns at the slice's corner beside the
# memory, where 280 nets crossed a box of 7 by 9 um against 202 at the mirrored corner, and the five markers that no
# pass removed lay there (run r22). The global router sees half the tracks there, so that it spreads these nets.
foreach slice [esch_macros esch_slice] {
  set slice_box [$slice getBBox]
  foreach memory [esch_macros fakeram7_2048x39] {
    set memory_box [$memory getBBox]
    if {[$memory_box yMax] <= [$slice_box yMin] || [$memory_box yMin] >= [$slice_box yMax]} continue
    if {[$memory_box xMin] >= [$slice_box xMax]} {
      set gap [list [$slice_box xMax] [$memory_box xMin]]
    } elseif {[$memory_box xMax] <= [$slice_box xMin]} {
      set gap [list [$memory_box xMax] [$slice_box xMin]]
    } else {
      continue
    }
    if {[lindex $gap 1] - [lindex $gap 0] > 5 * $dbu} continue
    set corners {}
    if {[$memory_box yMin] < [$slice_box yMin]} {
      lappend corners [list [$slice_box yMin] -3.0 6.0]
    }
    if {[$memory_box yMax] > [$slice_box yMax]} {
      lappend corners [list [$slice_box yMax] -6.0 3.0]
    }
    foreach corner $corners {
      lassign $corner y below above
      set region [list [expr {[lindex $gap 0] / double($dbu) - 3.0}] [expr {$y / double($dbu) + $below}] \
        [expr {[lindex $gap 1] / double($dbu) + 3.0}] [expr {$y / double($dbu) + $above}]]
      foreach layer {M2 M3 M4 M5 M6} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 0.5
      }
      puts $report [format "%s and %s: channel mouth %.2f %.2f %.2f %.2f at half capacity on M2 to M6" \
        [$slice getName] [$memory getName] {*}$region]
    }
  }
}
close $report

pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/groute_congestion.rpt -verbose

# M6 over the tracker memories
# A net that crosses the column in the spine needs M6 over the memories, because they block M1 to M4 and M5 and
# M7 run north-south, and the slices beside the rest of the column block M6. Each net is counted once at a cut
# through the middle of each memory, within the spine and over the whole memory.
set spine_south 0
set spine_north [[$block getDieArea] yMax]
foreach slice [esch_macros esch_slice] {
  set box [$slice getBBox]
  if {[$box yMin] == 0} {
    set spine_south [expr {max($spine_south, [$box yMax])}]
  } else {
    set spine_north [expr {min($spine_north, [$box yMin])}]
  }
}
set m6 [[ord::get_db_tech] findLayer M6]
set m6_pitch [$m6 getPitchY]
set report [open $build/reports/groute.txt w]
foreach memory [esch_macros fakeram7_2048x39] {
  set memory_box [$memory getBBox]
  set cut [expr {([$memory_box xMin] + [$memory_box xMax]) / 2}]
  foreach span [list [list $spine_south $spine_north "the spine's"] [list [$memory_box yMin] [$memory_box yMax] "the memory's"]] {
    lassign $span south north label
    set crossing 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      foreach guide [$net getGuides] {
        set shape [$guide getBox]
        if {[$guide getLayer] eq $m6 && [$shape xMin] < $cut && [$shape xMax] > $cut
            && [$shape yMax] > $south && [$shape yMin] < $north} {
          incr crossing
          break
        }
      }
    }
    set power 0
    foreach name {VDD VSS} {
      foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $m6 && [$wire xMin] < $cut && [$wire xMax] > $cut
              && [$wire yMin] >= $south && [$wire yMax] <= $north} {
            incr power
          }
        }
      }
    }
    set tracks [expr {($north - $south) / $m6_pitch}]
    puts $report [format "%s: %d signal nets cross on M6, %d tracks over %s %.1f um, %.1f%% use, %d supply straps" \
      [$memory getName] $crossing $tracks $label [expr {($north - $south) / double($dbu)}] [expr {100.0 * $crossing / $tracks}] $power]
  }
}
close $report

# repair on global-route parasitics
# The SDC is sourced again, because the register that the port budgets count from must be chosen on these wires.
# Read only before global routing, it was chosen on placement estimates and clocked 69 ps after the mean on
# global-route wires (run r19), so the flow saw the inputs that late and the outputs that early. The first reading
# stays, because without clocks the router takes the tree for signal nets and left a leaf on M2 and M3 around a
# tracker memory, with 119 ps of clock slew. The wires are estimated once more for the loads that the SDC sets.
estimate_parasitics -global_routing
esch_read_sdc constraints/esch.flow.sdc
estimate_parasitics -global_routing

# Without a length bound, a 35 fF net from a scan port's buffer ran unbuffered to a south slice's pin, with a slew
# of 330 ps even at the fast corner (run r19), because the slice view gives its pins no transition limit.
repair_design -max_wire_length 120
global_route -start_incremental
detailed_placement
global_route -end_incremental

proc hold_status {step} {
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
    puts [format "groute: %s hold worst slack %.1f ps %s" $corner [get_property $path slack] $step]
  }
}

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 30
hold_status "after hold repair"

# Setup repair removes buffers and left 140 pins over the slew limit here (run r15), so the design rules are repaired
# once more, with a margin for the routed wires.
# Legalizing the hold buffers moved cells and left 29 pins over the limit again (run r19), so the repair runs twice.
# With a margin of 10%, 5 pins still came out of detailed routing up to 7% over the limit (run r19).
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 120
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  hold_status "after design-rule round $round"
}

# The design-rule rounds and their rerouting took the shift paths from the 30 ps of the hold repair to -17.4 ps at
# FF (run r22), so hold is repaired once more on the final wires, and the design rules after it.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 120
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
hold_status "at the end"
check_placement
global_connect
esch_save groute

estimate_parasitics -global_routing
esch_top_timing $build/reports/groute_timing.txt {slow fast}
esch_clock_summary $build/reports/groute_clock.txt
