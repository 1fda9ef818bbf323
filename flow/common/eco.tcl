# Another threshold flavour for the repair: its LEF goes into the database,
# unless an earlier round put it there, and its Liberty into each corner,
# named after the LVT files.
proc esch_eco_add_flavour {lef_suffix lib_flavour corners} {
  set corner_libraries {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$lef_suffix] eq "NULL"} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${lef_suffix}_1x_220121a.lef
  }
  foreach corner $corners {
    foreach file $::env([dict get $corner_libraries $corner]) {
      if {[string match *_LVT_* $file]} {
        read_liberty -corner $corner [string map [list _LVT_ _${lib_flavour}_] $file]
      }
    }
  }
}

# the flavours that ECO rounds swap in: SLVT for setup, the SRAM threshold
# (the slowest) for hold
proc esch_eco_add_flavours {corners} {
  esch_eco_add_flavour SL SLVT $corners
  esch_eco_add_flavour SRAM SRAM $corners
}

# share of one threshold flavour among the cells, fill and taps left out
proc esch_eco_flavour_share {suffix} {
  set count 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} continue
    incr total
    if {[string match *_ASAP7_75t_$suffix $master]} {
      incr count
    }
  }
  return [expr {100.0 * $count / $total}]
}

proc esch_eco_read_spef {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# The SDC picks the reference pin of its port delays from the clock arrival
# that the session sees while it is read, so the parasitics come first. They
# are read again after it, because a load set after read_spef is timed wrongly
# until then. With the SDC read first, hold at FF read 10.9 ps better than
# sign-off on the routed slice of run r20.
proc esch_eco_read_timing {sdc spef corners} {
  esch_eco_read_spef $spef $corners
  set ::clock_tree_built 1
  esch_read_sdc $sdc
  set_propagated_clock [all_clocks]
  esch_eco_read_spef $spef $corners
}

# masters and places of the cells, fill and taps included
proc esch_eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc esch_eco_write_cells {file cells} {
  set out [open $file w]
  dict for {name record} $cells {
    puts $out [list $name {*}$record]
  }
  close $out
}

proc esch_eco_read_cells {file} {
  set cells [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $in
  return $cells
}

# Instances that a round touched, against the cells before it. A resized cell
# that also moved counts once, as resized. Fill and taps are left out of the
# count and of the total.
proc esch_eco_touched {before report} {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set swapped 0
  set moved 0
  set total 0
  set names [dict create]
  foreach inst [$block getInsts] {
    if {[esch_eco_is_fill [$inst getMaster]]} continue
    incr total
    set name [$inst getName]
    dict set names $name 1
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] master location orient
    set new [[$inst getMaster] getName]
    if {$master ne $new} {
      incr resized
      if {[esch_eco_same_layout $master $new]} {
        incr swapped
      }
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    }
  }
  set removed 0
  dict for {name record} $before {
    if {![dict exists $names $name] && ![esch_eco_is_fill [[ord::get_db] findMaster [lindex $record 0]]]} {
      incr removed
    }
  }
  set touched [expr {$added + $resized + $removed + $moved}]
  set out [open $report w]
  foreach line [list \
    [format "added %d" $added] \
    [format "resized %d" $resized] \
    [format "swapped %d (resized to another threshold flavour only)" $swapped] \
    [format "removed %d" $removed] \
    [format "moved %d" $moved] \
    [format "touched %d of %d instances (%.2f%%)" $touched $total [expr {100.0 * $touched / $total}]]] {
    puts "eco: $line"
    puts $out $line
  }
  close $out
  return $touched
}

proc esch_eco_is_fill {master} {
  if {$master eq "NULL"} {
    return 0
  }
  set name [$master getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]}]
}

# Routing of every net as the DEF writes it, by net name. The NETS and
# SPECIALNETS sections hold the pins and every wire and via of each net, and
# no cell master.
proc esch_eco_routes {def} {
  write_def $def
  set in [open $def]
  set text [read $in]
  close $in
  file delete $def
  set routes [dict create]
  foreach section {SPECIALNETS NETS} {
    set start [string first "\n$section " $text]
    set end [string first "\nEND $section" $text $start]
    if {$start < 0 || $end < 0} {
      error "eco: $def has no $section section"
    }
    set body [string range $text [string first "\n" $text [expr {$start + 1}]] $end]
    set records [lrange [split [regsub -all {\n\s*- } $body \x01] \x01] 1 end]
    foreach record $records {
      dict set routes "$section [lindex [split $record] 0]" $record
    }
    if {[llength $records] == 0} {
      error "eco: no net read from the $section section of $def"
    }
  }
  return $routes
}

# names of the nets whose routing differs, or that only one side has
proc esch_eco_changed_routes {before after} {
  set changed {}
  dict for {name record} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $record} {
      lappend changed $name
    }
  }
  dict for {name record} $after {
    if {![dict exists $before $name]} {
      lappend changed $name
    }
  }
  return $changed
}

# nets with two pins or more and no wire
proc esch_eco_opens {} {
  set opens 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr opens
    }
  }
  return $opens
}

# A cell's abstract as the router sees it: size, site, and the shapes of every
# pin and obstruction on the routing and cut layers. The threshold implants
# (LVTN, SLVTP and so on) are obstructions in the LEF, and differ by flavour.
proc esch_eco_abstract {master} {
  set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [lsort -command esch_eco_by_name [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [esch_eco_box $box]
      }
    }
    lappend shapes [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] ni {ROUTING CUT}} continue
    lappend obstructions [esch_eco_box $box]
  }
  lappend shapes [lsort $obstructions]
  return $shapes
}

proc esch_eco_by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc esch_eco_box {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    set via [$box getTechVia]
    set layer [expr {$via eq "NULL" ? "via" : [$via getName]}]
  } else {
    set layer [$layer getName]
  }
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A threshold round may change masters only, each to a master of the same
# abstract, and no wire. The check fails on any added, removed or moved cell,
# on a master whose size, pins or obstructions differ from the one it
# replaced, on any net whose routing changed and on any new open net.
proc esch_eco_check_swaps {before_cells before_routes before_opens def report} {
  set db [ord::get_db]
  set faults {}
  set pairs [dict create]
  set after [esch_eco_cells]
  dict for {name record} $before_cells {
    if {![dict exists $after $name]} {
      lappend faults "removed $name"
      continue
    }
    lassign $record master location orient
    lassign [dict get $after $name] new new_location new_orient
    if {$location ne $new_location || $orient ne $new_orient} {
      lappend faults "moved $name"
    }
    if {$master ne $new} {
      dict incr pairs "$master $new"
    }
  }
  dict for {name record} $after {
    if {![dict exists $before_cells $name]} {
      lappend faults "added $name"
    }
  }
  set swapped 0
  dict for {pair count} $pairs {
    lassign $pair master new
    if {[esch_eco_abstract [$db findMaster $master]] ne [esch_eco_abstract [$db findMaster $new]]} {
      lappend faults "$master and $new differ in size, pins or obstructions"
    }
    incr swapped $count
  }
  set changed [esch_eco_changed_routes $before_routes [esch_eco_routes $def]]
  foreach name [lrange $changed 0 9] {
    lappend faults "routing of $name changed"
  }
  set opens [esch_eco_opens]
  if {$opens > $before_opens} {
    lappend faults "$opens open nets, $before_opens before"
  }

  set out [open $report w]
  foreach line [list \
    "$swapped cells changed master, [dict size $pairs] pairs of masters, each pair compared in size, site, pin and obstruction shapes" \
    "[llength $changed] of [dict size $before_routes] nets changed their routing" \
    "$opens open nets, $before_opens before"] {
    puts "eco: $line"
    puts $out $line
  }
  foreach fault $faults {
    puts "FAIL $fault"
    puts $out "FAIL $fault"
  }
  close $out
  if {[llength $faults] > 0} {
    error "eco: the threshold round changed the layout: [lindex $faults 0] ([llength $faults] faults, see $report)"
  }
}

# Run extraction only on a database that is saved already or not saved at all,
# because it rewrites the wires in the session (see eco_extract.tcl).
# Hold repair that keeps every wire. Each cell that drives a path under the
# hold margin goes to the given (slower) flavour, one at a time, and the swap
# is undone if setup through the cell falls under its margin. Flops, latches
# and clock gates keep their flavour. The paths are read by pin name before
# any swap, since a swap frees the path objects that the timer returned.
proc esch_eco_hold_swaps {suffix corners hold_margin setup_margin} {
  set db [ord::get_db]
  set swaps 0
  set tried [dict create]
  for {set round 1} {$round <= 10} {incr round} {
    set before $swaps
    foreach corner $corners {
      set work {}
      foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set drivers {}
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] eq "output" && [llength [get_cells -quiet -of_objects $pin]] > 0} {
            lappend drivers [get_full_name $pin]
          }
        }
        lappend work [list [get_full_name [get_property $path endpoint]] $drivers]
      }
      foreach item $work {
        lassign $item endpoint drivers
        foreach name $drivers {
          if {[get_property [get_pins $endpoint] slack_min] >= $hold_margin} break
          set pin [get_pins $name]
          set inst [get_cells -of_objects $pin]
          set inst_name [get_full_name $inst]
          set master [get_property $inst ref_name]
          if {[dict exists $tried $inst_name] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master]} continue
          dict set tried $inst_name 1
          set target [regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$suffix]
          if {$target eq $master || [$db findMaster $target] eq "NULL"} continue
          set library_cell [get_lib_cells -quiet */$target]
          if {[llength $library_cell] == 0} continue
          replace_cell $inst [lindex $library_cell 0]
          set setup [get_property $pin slack_max]
          if {[string is double -strict $setup] && $setup < $setup_margin} {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
            continue
          }
          incr swaps
        }
      }
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: hold round %d, %d swaps to %s in all, hold %.1f ps" $round $swaps $suffix $worst]
    if {$worst >= $hold_margin || $swaps == $before} break
  }
  return $swaps
}

# Slew repair that keeps every wire. The driver of each pin over its slew
# limit moves one threshold flavour faster (R, L, then SL), which raises its
# drive without a change of abstract.
proc esch_eco_slew_swaps {} {
  set db [ord::get_db]
  set faster {R L L SL}
  set swaps 0
  for {set round 1} {$round <= 3} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text]
    set drivers [dict create]
    foreach {line name} $pins {
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    if {[dict size $drivers] == 0} break
    set before $swaps
    foreach inst_name [dict keys $drivers] {
      set inst [get_cells $inst_name]
      set master [get_property $inst ref_name]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] || $flavour eq "SL"} continue
      set target $stem[dict get $faster $flavour]
      set library_cell [get_lib_cells -quiet */$target]
      if {[$db findMaster $target] eq "NULL" || [llength $library_cell] == 0} continue
      replace_cell $inst [lindex $library_cell 0]
      incr swaps
    }
    puts [format "eco: slew round %d, %d drivers over their limit, %d swaps in all" $round [dict size $drivers] $swaps]
    if {$swaps == $before} break
  }
  return $swaps
}

proc esch_eco_extract {spef corners} {
  if {![info exists ::esch_eco_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::esch_eco_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  esch_eco_read_spef $spef $corners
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

# a swap between threshold flavours only, which a round's record counts apart
proc esch_eco_same_layout {old new} {
  set pattern {_ASAP7_75t_(R|L|SL|SRAM)$}
  return [expr {[regsub $pattern $old {}] eq [regsub $pattern $new {}]}]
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
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::esch_eco_insts $name]} {
      incr added
      continue
    }
    set old [lindex [dict get $::esch_eco_insts $name] 0]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
      incr resized
      if {[esch_eco_same_layout $old $new]} {
        incr swapped
      }
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # New cells keep a site free on each side, since a hold buffer that abutted
  # a routed cell left a short to that cell's net at its pin (run r78).
  set new_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $::esch_eco_insts [$inst getName]]} {
      lappend new_insts [$inst getName]
    }
  }
  if {[llength $new_insts] > 0} {
    set_placement_padding -instances [get_cells $new_insts] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set ::esch_eco_changed {}

  # Nets whose pins changed, or whose cells moved or changed master, lose their
  # wires. The incremental global route drops the wires of a resized cell's
  # nets in any case, a swap of threshold flavour included.
  set moved {}
  set resized_insts {}
  set removed_insts 0
  dict for {name record} $::esch_eco_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      incr removed_insts
      continue
    }
    set master [[$inst getMaster] getName]
    if {[lindex $record 1] ne [$inst getLocation] || [lindex $record 2] ne [$inst getOrient]} {
      lappend moved $inst
    } elseif {[lindex $record 0] ne $master} {
      lappend ::esch_eco_changed $inst
      lappend resized_insts $inst
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $::esch_eco_insts [$inst getName]]} {
      lappend ::esch_eco_changed $inst
    }
  }
  lappend ::esch_eco_changed {*}$moved
  set touched [dict create]
  foreach inst [concat $moved $resized_insts] {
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

  set total [llength [$block getInsts]]
  set touched_insts [expr {$added + $resized + $removed_insts}]
  set lines [list \
    [format "eco: %d cells added, %d resized (%d of them to another threshold flavour only), %d removed, %d moved" \
      $added $resized $swapped $removed_insts [llength $moved]] \
    [format "eco: %d of %d instances touched (%.2f%%)" $touched_insts $total [expr {100.0 * $touched_insts / $total}]] \
    [format "eco: %d nets changed, %d of them lost their wires" [dict size $touched] $destroyed]]
  set out [open $report w]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
}

# Only the nets that lost their wires, and the routed nets near a changed
# cell, keep their guides. With a guide on every
# net the router's track assignment and first passes took in the whole slice,
# even with nothing changed, and grew past 26 GB at 4 threads.
#
# Every pass of the router builds every clip of the die, even where nothing is
# open or marked, and a quarter of the clips stay in memory at once whatever
# the thread count. In its own clips of 7 gcells a pass over the slice passed
# 16 GB at 4 threads (run r23). The passes are therefore run one at a time in
# clips of the given size, which share the 2 um margin around each clip among
# more gcells: one that routes the open nets, then passes that rip up only
# around markers, with the clips shifted between them.
proc esch_eco_route {drc_report clip} {
  set block [ord::get_db_block]
  # Routed nets within 2 um of a changed cell keep their guides as well, so
  # that the passes can move them off a new pin.
  set open_nets 0
  set near {}
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach inst $::esch_eco_changed {
    set box [$inst getBBox]
    lappend near [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      set keep 0
      if {[llength [$net getGuides]] > 0} {
        foreach guide [$net getGuides] {
          set gbox [$guide getBox]
          foreach area $near {
            lassign $area x0 y0 x1 y1
            if {[$gbox xMax] >= $x0 && [$gbox xMin] <= $x1 && [$gbox yMax] >= $y0 && [$gbox yMin] <= $y1} {
              set keep 1
              break
            }
          }
          if {$keep} break
        }
      }
      if {$keep} {
        incr kept
        continue
      }
      $net clearGuides
    } elseif {[llength [$net getGuides]] > 0} {
      incr open_nets
    }
  }
  puts "eco: $open_nets nets to route, $kept routed nets near the changed cells keep their guides"
  if {$open_nets == 0} {
    return
  }

  # The router's clips judged the routed clock wires by the tree's
  # non-default rules and marked 48 spacings to the rails that the full route
  # had left without a marker (run r78), so the rules are taken off.
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "eco: $ndr_nets nets leave their non-default rule"

  set shape_cost 8
  set marker_cost 32
  set incremental 3
  set markers_only 0
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  drt::step_dr $clip 0 3 $shape_cost 0 $shape_cost 0.95 $incremental 1
  foreach scale {1 1 1 2} offset [list 0 -[expr {$clip / 3}] -[expr {2 * $clip / 3}] 0] {
    drt::step_dr $clip $offset 8 [expr {$scale * $shape_cost}] $marker_cost [expr {($scale + 1) * $shape_cost}] 0.95 $markers_only 0
  }
  drt::step_end

  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  set in [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  puts "eco: $unrouted nets unrouted, $markers router markers"
  if {$unrouted > 0 || $markers > 0} {
    error "eco: the detailed route left $unrouted nets unrouted and $markers markers"
  }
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
