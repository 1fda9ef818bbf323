source flow/common/stage.tcl
source flow/top/corners.tcl
esch_top_open balance {slow fast}
set ::clock_tree_built 1
esch_read_sdc constraints/esch.flow.sdc
esch_set_rc
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]

pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/groute_congestion.rpt -verbose

# M6 over the tracker memories
# A net that crosses the column in the spine needs M6 over the memories, because they block M1 to M4 and M5 and
# M7 run north-south, and the slices beside the rest of the column block M6. Each net is counted once at a cut
# through the middle of each memory, within the spine and over the whole memory.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 30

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
}
check_placement
global_connect
esch_save groute

estimate_parasitics -global_routing
esch_top_timing $build/reports/groute_timing.txt {slow fast}
esch_clock_summary $build/reports/groute_clock.txt
