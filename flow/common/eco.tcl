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
# stands, and the gaps left in those rows are closed with plain fillers.
# Decaps placed anew clashed with the wires that stay (6,439 router markers),
# and filler_placement does not see fill that is put back, so the gaps are
# filled here.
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
  set touched [dict create]
  foreach cell $::esch_eco_changed {
    set box [$cell getBBox]
    foreach y [dict keys $rows] {
      if {$y < [$box yMin] - 1 || $y >= [$box yMax]} continue
      set kept {}
      foreach inst [dict get $rows $y] {
        set fill_box [$inst getBBox]
        if {[$fill_box xMax] > [$box xMin] && [$fill_box xMin] < [$box xMax]} {
          odb::dbInst_destroy $inst
          incr removed
          dict set touched $y 1
        } else {
          lappend kept $inst
        }
      }
      dict set rows $y $kept
    }
  }
  puts "eco: [expr {[llength $::esch_eco_fills] - $removed}] fill and decap cells put back, $removed left out"

  # cells by row, and the ones that span rows
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set single [dict create]
  set tall {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {![dict exists $touched [$box yMin]] && [$box getDY] <= $row_height} continue
    if {[$box getDY] > $row_height} {
      lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend single [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set masters [lsort -integer -decreasing -index 1 [lmap name $gap_fillers {
    set master [$db findMaster $name]
    list $master [$master getWidth]
  }]]
  set added 0
  set ::esch_eco_fill_count 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {![dict exists $touched $y]} continue
    set spans [expr {[dict exists $single $y] ? [dict get $single $y] : {}}]
    foreach box $tall {
      lassign $box x0 y0 x1 y1
      if {$y0 < [$row_box yMax] && $y1 > $y} {
        lappend spans [list $x0 $x1]
      }
    }
    set site [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set cursor [$row_box xMin]
    foreach span [concat [lsort -integer -index 0 $spans] [list [list [$row_box xMax] [$row_box xMax]]]] {
      lassign $span left right
      set left [expr {min($left, [$row_box xMax])}]
      set x [expr {$origin + (($cursor - $origin + $site - 1) / $site) * $site}]
      while {$x < $left} {
        foreach entry $masters {
          lassign $entry master width
          if {$x + $width <= $left} break
        }
        if {$x + $width > $left} break
        while {[$block findInst "eco_fill_$::esch_eco_fill_count"] ne "NULL"} {
          incr ::esch_eco_fill_count
        }
        set inst [odb::dbInst_create $block $master "eco_fill_$::esch_eco_fill_count"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr added
        set x [expr {$x + $width}]
      }
      set cursor [expr {max($cursor, $right)}]
    }
  }
  puts "eco: $added fillers close the gaps in [dict size $touched] rows"
  check_placement
}
