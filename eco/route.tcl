# These replace the procs of the same names in flow/common/eco.tcl for the Rev B
# top's rounds and the buffer session of Rev A's top. The slice's ECO stages
# keep the earlier ones, so that their final databases stay as built.

# Routing of every net as the DEF writes it, by net name. The NETS and
# SPECIALNETS sections hold the pins and every wire and via of each net, and
# no cell master.
proc esch_eco_routes {def} {
  write_def $def
  set routes [esch_eco_def_routes $def]
  file delete $def
  return $routes
}

proc esch_eco_def_routes {def} {
  set in [open $def]
  set text [read $in]
  close $in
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

# The DEF escapes the brackets of a bus bit, unless the name holds the escape
# already.
proc esch_eco_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [regsub -all {\\(.)} $name {\1}]]
  }
  return $net
}

# A key holds the section and the net's name as the DEF writes it, which is
# not read as a list, to keep the escapes.
proc esch_eco_key_name {key} {
  return [string range $key [expr {[string first " " $key] + 1}] end]
}

# Only the nets that lost their wires keep their guides. With a guide on every
# net the router's track assignment and first passes took in the whole slice,
# even with nothing changed, and grew past 26 GB at 4 threads.
#
# Every pass of the router builds every clip of the die, even where nothing is
# open or marked, and its first pass takes in the whole die whatever the ripup
# mode. On the Rev B top that pass ran 12 minutes at 14 GB for 5 nets. The
# router therefore runs in a session of its own (eco/route_session.tcl) on a copy of
# the design that keeps only the cells, wires and power shapes within one clip
# of the open nets' guides, and the wires of every net that it changed there
# are copied back by their DEF records. The copy back must leave every other
# net's routing as it was, and the records on both sides must agree.
proc esch_eco_route {drc_report clip} {
  set block [ord::get_db_block]
  set open_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    } elseif {[llength [$net getGuides]] > 0} {
      lappend open_nets $net
    }
  }
  puts "eco: [llength $open_nets] nets to route"
  if {[llength $open_nets] == 0} {
    return
  }

  # windows around the guides
  set grid [[$block getGCellGrid] getGridX]
  set margin [expr {$clip * ([lindex $grid 1] - [lindex $grid 0])}]
  set windows {}
  foreach net $open_nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  set work $::build/eco_route
  file delete -force $work
  file mkdir $work
  write_db $work/design.odb
  set out [open $work/job.tcl w]
  puts $out [list set eco_route_windows $windows]
  puts $out [list set eco_route_clip $clip]
  puts $out [list set eco_route_drc [file normalize $drc_report]]
  close $out
  set before [esch_eco_routes $work/before.def]

  set ::env(ESCH_ECO_ROUTE) $work
  set failed [catch {exec [info nameofexecutable] -threads [ord::thread_count] -no_init -no_splash -exit \
                       eco/route_session.tcl > $work/route.log 2>@1}]
  set in [open $work/route.log]
  puts -nonewline [read $in]
  close $in
  if {$failed || ![file exists $work/changed.txt]} {
    error "eco: the router's session failed (see $work/route.log)"
  }

  # wires back
  set routed [esch_eco_def_routes $work/routed.def]
  set in [open $work/changed.txt]
  set changed [split [string trim [read $in]] \n]
  close $in
  foreach name $changed {
    set net [esch_eco_find_net $block $name]
    if {$net eq "NULL"} {
      error "eco: the router changed $name, which the design does not hold"
    }
    esch_eco_put_route $net [dict get $routed "NETS $name"]
  }
  file delete $work/design.odb
  esch_eco_route_copied $before [esch_eco_routes $work/after.def] $routed $changed

  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  # nets and cells that the round changed
  set touched [dict create]
  foreach name $changed {
    dict set touched "net:[[esch_eco_find_net $block $name] getName]" 1
  }
  set cells $::esch_eco_insts
  foreach fill $::esch_eco_fills {
    lassign $fill name master x y orient
    dict set cells $name [list $master [list $x $y] $orient]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set touched "inst:$name" 1
    }
  }
  set rerouted [expr {[llength $changed] - [llength $open_nets]}]
  puts "eco: [llength $changed] nets took new wires, $rerouted of them had wires before"
  esch_eco_route_check $drc_report $touched $unrouted
}

# Only the nets that the router changed may differ from the design's routing
# before the route, and each must now read exactly as in the router's copy.
proc esch_eco_route_copied {before after routed changed} {
  set faults {}
  foreach key [esch_eco_changed_routes $before $after] {
    set name [esch_eco_key_name $key]
    if {![string match "NETS *" $key] || $name ni $changed} {
      lappend faults "routing of $name changed outside the router's copy"
    }
  }
  foreach name $changed {
    if {[dict get $after "NETS $name"] ne [dict get $routed "NETS $name"]} {
      lappend faults "routing of $name differs from the router's copy"
    }
  }
  if {[llength $faults] > 0} {
    error "eco: [lindex $faults 0] ([llength $faults] faults)"
  }
}

# A marker between a net and a cell that the round left as they were, wires
# and all, was there before the round, and is listed apart. Every other
# marker fails the route.
proc esch_eco_route_check {drc_report touched unrouted} {
  set in [open $drc_report]
  set text [read $in]
  close $in
  set markers 0
  set before_round 0
  foreach {match type sources box} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs:(.*)\n\s*(bbox = .*)$} $text] {
    set old [expr {[llength [regexp -all -inline {\S+} $sources]] > 0}]
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^(net|inst):} $source] || [dict exists $touched $source]} {
        set old 0
      }
    }
    if {$old} {
      incr before_round
      puts "eco: marker on objects that the round left alone: $type, [string trim $sources], $box"
    } else {
      incr markers
    }
  }
  if {$markers + $before_round != [regexp -all -line {^\s*violation type} $text]} {
    error "eco: $drc_report holds markers in a form that was not read"
  }
  puts "eco: $unrouted nets unrouted, $markers router markers on the round's nets and cells,\
    $before_round on objects that the round left alone"
  if {$unrouted > 0 || $markers > 0} {
    error "eco: the detailed route left $unrouted nets unrouted and $markers markers"
  }
}

# The router's copy of the design. A net is kept, with all its cells, when its
# wires reach into a window or when it is open, and a cell or power shape when
# it meets a window. Windows are looked up in tiles.
proc esch_eco_tiles {windows tile} {
  set tiles [dict create]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    for {set x [expr {$x0 / $tile}]} {$x <= $x1 / $tile} {incr x} {
      for {set y [expr {$y0 / $tile}]} {$y <= $y1 / $tile} {incr y} {
        dict set tiles "$x $y" 1
      }
    }
  }
  return $tiles
}

proc esch_eco_trim {tiles tile def} {
  set block [ord::get_db_block]

  set nets [dict create]
  set insts [dict create]
  dict for {key record} [esch_eco_def_routes $def] {
    if {![string match "NETS *" $key]} continue
    set net [esch_eco_find_net $block [esch_eco_key_name $key]]
    if {![regexp {\+ (ROUTED|FIXED|COVER|NOSHIELD) } $record]} {
      set keep [expr {[llength [$net getGuides]] > 0}]
    } else {
      set keep [esch_eco_route_meets $tiles $tile $record]
    }
    if {$keep} {
      dict set nets $net 1
      foreach iterm [$net getITerms] {
        dict set insts [$iterm getInst] 1
      }
    }
  }

  # the copy is thrown away, so the marks that protect cells do not hold there
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  set removed_nets 0
  foreach net [$block getNets] {
    $net setDoNotTouch 0
    if {![$net isSpecial] && ![dict exists $nets $net]} {
      odb::dbNet_destroy $net
      incr removed_nets
    }
  }
  set removed_insts 0
  foreach inst [$block getInsts] {
    if {[dict exists $insts $inst]} continue
    set box [$inst getBBox]
    if {![esch_eco_meets $tiles $tile [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      odb::dbInst_destroy $inst
      incr removed_insts
    }
  }
  set removed_boxes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![esch_eco_meets $tiles $tile [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          odb::dbSBox_destroy $sbox
          incr removed_boxes
        }
      }
    }
  }
  puts "eco: the router's copy keeps [dict size $nets] nets and [llength [$block getInsts]] cells\
    ($removed_nets nets, $removed_insts cells and $removed_boxes power shapes left out)"
}

# Shapes of a DEF record by their centre lines: a wire from point to point, a
# via at its point and a patch as its rectangle.
proc esch_eco_route_shapes {record} {
  set tokens [regexp -all -inline {\S+} $record]
  set count [llength $tokens]
  set shapes {}
  set x 0
  set y 0
  set first 1
  for {set i [lsearch -regexp $tokens {^(ROUTED|FIXED|COVER|NOSHIELD)$}]} {$i >= 0 && $i < $count} {incr i} {
    set token [lindex $tokens $i]
    switch -exact -- $token {
      ROUTED - FIXED - COVER - NOSHIELD - NEW {
        set layer [lindex $tokens [incr i]]
        set first 1
      }
      ( {
        set new_x [lindex $tokens [expr {$i + 1}]]
        set new_y [lindex $tokens [expr {$i + 2}]]
        if {$new_x eq "*"} {
          set new_x $x
        }
        if {$new_y eq "*"} {
          set new_y $y
        }
        if {!$first} {
          lappend shapes [list $layer [expr {min($x, $new_x)}] [expr {min($y, $new_y)}] \
                            [expr {max($x, $new_x)}] [expr {max($y, $new_y)}]]
        }
        set x $new_x
        set y $new_y
        set first 0
        set i [lsearch -exact -start $i $tokens )]
      }
      RECT {
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x0 y0 x1 y1
        lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        incr i 6
      }
      TAPER - ";" - + {
      }
      default {
        lappend shapes [list $token $x $y $x $y]
      }
    }
  }
  return $shapes
}

proc esch_eco_route_meets {tiles tile record} {
  foreach shape [esch_eco_route_shapes $record] {
    if {[esch_eco_meets $tiles $tile {*}[lrange $shape 1 end]]} {
      return 1
    }
  }
  return 0
}

# Shapes that a record has and another has not must lie one tile inside the
# windows, where the copy holds everything that the design holds.
proc esch_eco_route_outside {tiles tile before after} {
  set old [dict create]
  foreach shape [esch_eco_route_shapes $before] {
    dict set old $shape 1
  }
  set outside 0
  foreach shape [esch_eco_route_shapes $after] {
    if {[dict exists $old $shape]} continue
    lassign $shape layer x0 y0 x1 y1
    for {set x [expr {$x0 / $tile - 1}]} {$x <= $x1 / $tile + 1} {incr x} {
      for {set y [expr {$y0 / $tile - 1}]} {$y <= $y1 / $tile + 1} {incr y} {
        if {![dict exists $tiles "$x $y"]} {
          incr outside
        }
      }
    }
  }
  return $outside
}

# Nets of the router's copy whose shapes moved, by name. The router drops the
# taper of the pin paths of every clock net (nondefault rule) that it writes
# again, so such a net comes back with the same shapes but other DEF records,
# and is left as it was in the design.
proc esch_eco_route_changed {tiles tile before after} {
  set changed {}
  set outside 0
  foreach key [esch_eco_changed_routes $before $after] {
    if {![string match "NETS *" $key]} {
      error "eco: the router changed the special net [esch_eco_key_name $key]"
    }
    set old_shapes [lsort [esch_eco_route_shapes [dict get $before $key]]]
    set new_shapes [lsort [esch_eco_route_shapes [dict get $after $key]]]
    if {$old_shapes eq $new_shapes} continue
    lappend changed [esch_eco_key_name $key]
    incr outside [esch_eco_route_outside $tiles $tile [dict get $before $key] [dict get $after $key]]
  }
  if {$outside > 0} {
    error "eco: the router put $outside shapes near the edge of its copy, where the design holds more than the copy"
  }
  return $changed
}

proc esch_eco_meets {tiles tile x0 y0 x1 y1} {
  for {set x [expr {$x0 / $tile}]} {$x <= $x1 / $tile} {incr x} {
    for {set y [expr {$y0 / $tile}]} {$y <= $y1 / $tile} {incr y} {
      if {[dict exists $tiles "$x $y"]} {
        return 1
      }
    }
  }
  return 0
}

# A net's wires from its DEF record, through the wire encoder as the DEF
# reader does it. A path of a net with a nondefault rule takes the rule's
# width unless it is tapered.
proc esch_eco_put_route {net record} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set tokens [regexp -all -inline {\S+} $record]
  set start [lsearch -regexp $tokens {^(ROUTED|FIXED|COVER|NOSHIELD)$}]
  if {$start < 1 || [lindex $tokens [expr {$start - 1}]] ne "+"} {
    return
  }
  set rule NULL
  set index [lsearch -exact $tokens NONDEFAULTRULE]
  if {$index > 0} {
    set rule_name [lindex $tokens [expr {$index + 1}]]
    set rule [$block findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
      set rule [$tech findNonDefaultRule $rule_name]
    }
    if {$rule eq "NULL"} {
      error "eco: no nondefault rule $rule_name for [$net getName]"
    }
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set type [lindex $tokens $start]
  set count [llength $tokens]
  set x 0
  set y 0
  set new_path 1
  for {set i [expr {$start + 1}]} {$i < $count} {} {
    set token [lindex $tokens $i]
    if {$new_path} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        error "eco: no layer $token in the routing of [$net getName]"
      }
      incr i
      set taper [expr {[lindex $tokens $i] eq "TAPER"}]
      incr i $taper
      if {$rule ne "NULL" && !$taper} {
        $encoder newPath $layer $type [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer $type
      }
      set new_path 0
      continue
    }
    switch -exact -- $token {
      ( {
        set end [lsearch -exact -start $i $tokens )]
        set values [lrange $tokens [expr {$i + 1}] [expr {$end - 1}]]
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        # three arguments add the extension
        if {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
        set i [expr {$end + 1}]
      }
      RECT {
        $encoder addRect {*}[lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
        incr i 7
      }
      NEW {
        set new_path 1
        incr i
      }
      ";" - + {
        break
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            error "eco: [$net getName] is routed with $token, which is neither a keyword nor a via"
          }
          $encoder addVia $via
        }
        incr i
      }
    }
  }
  $encoder end
}
