# Procedures for an ECO round on a routed database, shared by both levels.
#
# A round: extract the routed wires and read them at every corner, take out the
# fill, open an incremental global route, repair, then legalize only the new and
# resized cells, drop the wires of every net whose pins changed or moved, close
# the incremental route, fill again and route in detail.

proc esch_eco_extract {spef corners} {
  if {![info exists ::esch_eco_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::esch_eco_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc esch_eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc esch_eco_begin {fill_cells} {
  set block [ord::get_db_block]
  set ::esch_eco_fills {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      lappend ::esch_eco_fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  puts "eco: [llength $::esch_eco_fills] fill and decap cells removed"
  set ::esch_eco_insts [dict create]
  foreach inst [$block getInsts] {
    dict set ::esch_eco_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::esch_eco_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::esch_eco_nets [$net getName] [esch_eco_net_pins $net]
  }
  global_route -start_incremental
}

proc esch_eco_end {report} {
  set block [ord::get_db_block]
  # Unchanged cells are locked, so that legalization moves only new and resized ones.
  set locked {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::esch_eco_insts $name]} {
      incr added
      continue
    }
    if {[lindex [dict get $::esch_eco_insts $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set ::esch_eco_changed {}

  # Nets whose pins changed, or whose cells moved, lose their wires.
  set moved {}
  set removed_insts 0
  dict for {name record} $::esch_eco_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr removed_insts
      continue
    }
    if {[lindex $record 1] ne [$inst getLocation] || [lindex $record 2] ne [$inst getOrient]} {
      lappend moved $inst
    } elseif {[lindex $record 0] ne [[$inst getMaster] getName]} {
      lappend ::esch_eco_changed $inst
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $::esch_eco_insts [$inst getName]]} {
      lappend ::esch_eco_changed $inst
    }
  }
  lappend ::esch_eco_changed {*}$moved
  set touched [dict create]
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::esch_eco_nets $name] || [dict get $::esch_eco_nets $name] ne [esch_eco_net_pins $net]} {
      dict set touched $name $net
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -end_incremental

  set summary [format "eco: %d cells added, %d resized, %d removed, %d moved; %d nets changed, %d of them lost their wires" \
    $added $resized $removed_insts [llength $moved] [dict size $touched] $destroyed]
  puts $summary
  set out [open $report w]
  puts $out $summary
  close $out
}

# The fill goes back where it was, except where a new, resized or moved cell now
# stands, and the gaps left are filled with plain fillers. Decaps placed anew
# clashed with the wires that stay: a full refill gave 6,439 router markers.
proc esch_eco_refill {gap_fillers} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set rows [dict create]
  foreach fill $::esch_eco_fills {
    lassign $fill name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend rows $y $inst
  }
  set removed 0
  foreach cell $::esch_eco_changed {
    set box [$cell getBBox]
    foreach y [dict keys $rows] {
      if {$y < [$box yMin] - 1 || $y >= [$box yMax]} continue
      set kept {}
      foreach inst [dict get $rows $y] {
        set fill_box [$inst getBBox]
        if {[$fill_box xMax] > [$box xMin] && [$fill_box xMin] < [$box xMax] && [$fill_box yMax] > [$box yMin]} {
          odb::dbInst_destroy $inst
          incr removed
        } else {
          lappend kept $inst
        }
      }
      dict set rows $y $kept
    }
  }
  puts "eco: [expr {[llength $::esch_eco_fills] - $removed}] fill and decap cells put back, $removed left out"
  filler_placement $gap_fillers
  check_placement
}
