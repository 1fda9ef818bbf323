# Holds a routed database of either level to the floorplan targets that the
# sign-off command does not judge. Run from the project root as
#   ESCH_DB=build/esch_slice/6_final.odb openroad -exit scripts/check_layout.tcl
# Pins, orientation and scan of the slice stay with scripts/check_floorplan.tcl,
# which runs on the same database, and routing layers with sign-off.

read_db $::env(ESCH_DB)
set block [ord::get_db_block]
set level [$block getName]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc rect {b} {
  return [list [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]]
}

proc box {object} {
  return [rect [$object getBBox]]
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# gap from a to b where b lies east of a and they share some height
proc gap_east {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$bx1 < $ax2 - 1e-6 || $by1 >= $ay2 - 1e-6 || $ay1 >= $by2 - 1e-6} {
    return ""
  }
  return [expr {$bx1 - $ax2}]
}

proc gap_north {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$by1 < $ay2 - 1e-6 || $bx1 >= $ax2 - 1e-6 || $ax1 >= $bx2 - 1e-6} {
    return ""
  }
  return [expr {$by1 - $ay2}]
}

# a macro's pin side, east or west of its centre line
proc pin_side {inst} {
  lassign [box $inst] x1 y1 x2 y2
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box $iterm] px1 py1 px2 py2
    set sum [expr {$sum + ($px1 + $px2) / 2}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  return [expr {$sum / $count < ($x1 + $x2) / 2 ? "west" : "east"}]
}

lassign [rect [$block getDieArea]] die_left die_bottom die_right die_top
lassign [rect [$block getCoreArea]] core_left core_bottom core_right core_top

# instances by kind
# Taps count as cells. Fillers and decaps are left out, since routed fill
# would otherwise count as logic.
set macros {}
set cells {}
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]] && [$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  fail "cells: the database holds no standard cells"
}

# SLVT share of logic cells
set slvt_cap 25.0
set logic_count 0
set logic_area 0.0
set slvt_count 0
set slvt_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in $physical_types} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> vt]} {
    fail "vt: $name of [$inst getName] has no threshold suffix"
    continue
  }
  incr logic_count
  set logic_area [expr {$logic_area + [area $master]}]
  if {$vt eq "SL"} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + [area $master]}]
  }
}
if {$logic_count > 0} {
  set count_share [expr {100.0 * $slvt_count / $logic_count}]
  set area_share [expr {100.0 * $slvt_area / $logic_area}]
  set figure [format "SLVT %.2f%% of %d cells, %.2f%% of %.0f um2" $count_share $logic_count $area_share $logic_area]
  if {$count_share <= $slvt_cap && $area_share <= $slvt_cap} {
    pass "$figure, cap $slvt_cap%"
  } else {
    fail "$figure, over $slvt_cap%"
  }
}

if {$level eq "esch_slice"} {
  source flow/slice/settings.tcl

  # utilization
  # The standard cells with taps, clock tree and repair buffers, plus the
  # macros, over the core. The cell area over the core left free of macros and
  # halos is printed beside it for the placer's view.
  set utilization_target 52.0
  set utilization_margin 2.0
  set cell_area 0.0
  set macro_area 0.0
  set halo_area 0.0
  foreach inst $cells {
    set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
  }
  foreach inst $macros {
    lassign [box $inst] x1 y1 x2 y2
    set macro_area [expr {$macro_area + [area [$inst getMaster]]}]
    set x1 [expr {max($x1 - $macro_halo, $core_left)}]
    set y1 [expr {max($y1 - $macro_halo, $core_bottom)}]
    set x2 [expr {min($x2 + $macro_halo, $core_right)}]
    set y2 [expr {min($y2 + $macro_halo, $core_top)}]
    set halo_area [expr {$halo_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set core_size [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_size}]
  set density [expr {100.0 * $cell_area / ($core_size - $halo_area)}]
  set figure [format "utilization %.2f%% (cells with taps %.0f um2, macros %.0f um2, core %.0f um2; cells over the free core %.1f%%)" \
    $utilization $cell_area $macro_area $core_size $density]
  if {abs($utilization - $utilization_target) <= $utilization_margin} {
    pass "$figure, target $utilization_target% within $utilization_margin"
  } else {
    fail "$figure, target $utilization_target% within $utilization_margin"
  }

  # channels between macros
  # Each planned gap is measured between the two macros that face across it,
  # and may exceed the plan by the rounding of a macro width to sites, or of
  # a row of macros to the macro grid.
  set state {}
  set param {}
  set leaf {}
  foreach inst $macros {
    switch -- [[$inst getMaster] getName] \
      $state_master {lappend state [list $inst {*}[box $inst]]} \
      $param_master {lappend param [list $inst {*}[box $inst]]} \
      $leaf_master {lappend leaf [list $inst {*}[box $inst]]}
  }
  set state [lsort -real -index 1 $state]
  set channel_faults 0
  set channel_count 0
  proc channel {name have want {tolerance ""}} {
    incr ::channel_count
    if {$tolerance eq ""} {
      set tolerance $::site_width
    }
    if {$have eq ""} {
      fail "channels: $name, the macros overlap or no longer face each other"
      incr ::channel_faults
    } elseif {$have < $want - 1e-6 || $have > $want + $tolerance + 1e-6} {
      fail [format "channels: %s is %.3f um, planned %.3f um" $name $have $want]
      incr ::channel_faults
    }
  }
  if {[llength $state] != 2 * $state_pair_count || [llength $param] != 4 || [llength $leaf] != 1} {
    fail "channels: found [llength $state] state banks, [llength $param] parameter macros and [llength $leaf] leaf macros"
    incr channel_faults
  } else {
    for {set index 0} {$index < [llength $state] - 1} {incr index} {
      set left [lindex $state $index]
      set right [lindex $state [expr {$index + 1}]]
      set name "[[lindex $left 0] getName] to [[lindex $right 0] getName]"
      set want [expr {$index % 2 ? 0.0 : $state_channel_sites * $site_width}]
      channel $name [gap_east [lrange $left 1 end] [lrange $right 1 end]] $want
    }
    set param [lsort -real -index 2 [lsort -real -index 1 $param]]
    lassign $param lower_west lower_east upper_west upper_east
    foreach {west east} [list $lower_west $lower_east $upper_west $upper_east] {
      channel "[[lindex $west 0] getName] to [[lindex $east 0] getName]" \
        [gap_east [lrange $west 1 end] [lrange $east 1 end]] [expr {$param_channel_sites * $site_width}]
    }
    foreach {lower upper} [list $lower_west $upper_west $lower_east $upper_east] {
      channel "[[lindex $lower 0] getName] to [[lindex $upper 0] getName]" \
        [gap_north [lrange $lower 1 end] [lrange $upper 1 end]] 0.0 $macro_grid_y
    }
    set leaf [lindex $leaf 0]
    channel "[[lindex $leaf 0] getName] to the core edge" [expr {$core_right - [lindex $leaf 3]}] $leaf_east_gap
    set last [lindex $state end]
    channel "[[lindex $last 0] getName] to the core edge" [expr {$core_right - [lindex $last 3]}] 0.0
  }
  if {$channel_faults == 0} {
    pass "channels: $channel_count gaps between macros as planned"
  }
} elseif {$level eq "esch"} {
  # These figures are the plan's outline and the top floorplan's gaps. The
  # floorplan puts the east and north slices on an 8.64 um grid, which can
  # widen the spine and the column by up to one step.
  set site_width 0.054
  set macro_grid 8.64
  set spine_height 75.0
  set column_width 60.0
  set slice_gap 2.7
  set plain_channel_limit 12.0

  set slices {}
  set trackers {}
  foreach inst $macros {
    switch -- [[$inst getMaster] getName] {
      esch_slice {lappend slices $inst}
      fakeram7_2048x39 {lappend trackers $inst}
      default {fail "macros: unplanned [[$inst getMaster] getName] [$inst getName]"}
    }
  }
  if {[llength $slices] != 4 || [llength $trackers] != 2} {
    fail "macros: found [llength $slices] slices and [llength $trackers] tracker memories"
    puts "check_layout: [llength $failures] failures"
    exit 1
  }
  set die_middle [expr {($die_left + $die_right) / 2}]

  # spine and centre column
  set west_right {}
  set east_left {}
  set south_top {}
  set north_bottom {}
  foreach inst $slices {
    lassign [box $inst] x1 y1 x2 y2
    if {($x1 + $x2) / 2 < $die_middle} {
      lappend west_right $x2
    } else {
      lappend east_left $x1
    }
    if {($y1 + $y2) / 2 < ($die_bottom + $die_top) / 2} {
      lappend south_top $y2
    } else {
      lappend north_bottom $y1
    }
  }
  if {[llength $west_right] != 2 || [llength $south_top] != 2} {
    fail "slices: not two by two about the spine and column"
    puts "check_layout: [llength $failures] failures"
    exit 1
  }
  set column_west [tcl::mathfunc::max {*}$west_right]
  set column_east [tcl::mathfunc::min {*}$east_left]
  set spine_south [tcl::mathfunc::max {*}$south_top]
  set spine_north [tcl::mathfunc::min {*}$north_bottom]
  set channel_faults 0
  foreach {name have want} [list spine [expr {$spine_north - $spine_south}] $spine_height \
                                 "centre column" [expr {$column_east - $column_west}] $column_width] {
    if {$have < $want - 1e-6 || $have > $want + $macro_grid} {
      fail [format "channels: %s is %.3f um, planned %.1f um and up to %.2f um more" $name $have $want $macro_grid]
      incr channel_faults
    }
  }

  # gaps between facing macros
  # A gap that no row crosses is a plain channel and is held to the
  # specification's limit. The tracker memories keep the planned gap to the
  # slice beside them.
  set rows {}
  foreach row [$block getRows] {
    lappend rows [box $row]
  }
  proc rows_in {x1 y1 x2 y2} {
    foreach row $::rows {
      lassign $row rx1 ry1 rx2 ry2
      if {$rx1 < $x2 - 1e-6 && $x1 < $rx2 - 1e-6 && $ry1 < $y2 - 1e-6 && $y1 < $ry2 - 1e-6} {
        return 1
      }
    }
    return 0
  }
  set placed [concat $slices $trackers]
  set plain_count 0
  foreach a $placed {
    set a_box [box $a]
    foreach direction {east north} {
      set nearest ""
      foreach b $placed {
        if {$b eq $a} continue
        set gap [gap_$direction $a_box [box $b]]
        if {$gap ne "" && ($nearest eq "" || $gap < [lindex $nearest 1])} {
          set nearest [list $b $gap]
        }
      }
      if {$nearest eq ""} continue
      lassign $nearest b gap
      lassign $a_box ax1 ay1 ax2 ay2
      lassign [box $b] bx1 by1 bx2 by2
      if {$direction eq "east"} {
        set region [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
      } else {
        set region [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
      }
      set pair "[$a getName] to [$b getName]"
      set slice_pair [expr {([lsearch -exact $slices $a] >= 0) + ([lsearch -exact $slices $b] >= 0)}]
      if {$direction eq "east" && $slice_pair == 1} {
        if {abs($gap - $slice_gap) > $site_width + 1e-6} {
          fail [format "channels: %s is %.3f um, planned %.2f um" $pair $gap $slice_gap]
          incr channel_faults
        }
      }
      if {![rows_in {*}$region]} {
        incr plain_count
        if {$gap > $plain_channel_limit} {
          fail [format "channels: plain channel %s is %.3f um, over %.1f um" $pair $gap $plain_channel_limit]
          incr channel_faults
        }
      }
    }
  }
  if {$channel_faults == 0} {
    pass [format "channels: spine %.2f um, column %.2f um, %d plain channels within %.1f um" \
      [expr {$spine_north - $spine_south}] [expr {$column_east - $column_west}] $plain_count $plain_channel_limit]
  }

  # macro orientation
  set orientation_faults 0
  foreach inst $slices {
    lassign [box $inst] x1 y1 x2 y2
    set want [expr {$x2 <= $column_west + 1e-6 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} {
      fail "orientation: [$inst getName] is [$inst getOrient], planned $want"
      incr orientation_faults
    }
  }
  foreach inst $trackers {
    lassign [box $inst] x1 y1 x2 y2
    set want [expr {($x1 + $x2) / 2 < $die_middle ? "east" : "west"}]
    if {$x1 < $column_west - 1e-6 || $x2 > $column_east + 1e-6} {
      fail "orientation: [$inst getName] lies outside the centre column"
      incr orientation_faults
    }
    if {[pin_side $inst] ne $want} {
      fail "orientation: the pins of [$inst getName] face [pin_side $inst], planned $want"
      incr orientation_faults
    }
  }
  if {$orientation_faults == 0} {
    pass "orientation: slices R0 in the west and MY in the east, tracker memories facing each other"
  }

  # slice pins
  set slice_pin_faults 0
  set slice_pin_count 0
  foreach inst $slices {
    lassign [box $inst] x1 y1 x2 y2
    set facing [expr {$x2 <= $column_west + 1e-6 ? $x2 : $x1}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr slice_pin_count
      lassign [box $iterm] px1 py1 px2 py2
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$px1 > $facing + 1e-6 || $px2 < $facing - 1e-6} {
        fail [format "slice pins: %s at (%.3f, %.3f) is off the edge at x %.3f" $name $px1 $py1 $facing]
        incr slice_pin_faults
      }
      if {$px1 <= $die_left + 1e-6 || $py1 <= $die_bottom + 1e-6 || $px2 >= $die_right - 1e-6 || $py2 >= $die_top - 1e-6} {
        fail "slice pins: $name lies on the block edge"
        incr slice_pin_faults
      }
      if {$slice_pin_faults > 10} {
        break
      }
    }
  }
  if {$slice_pin_count == 0} {
    fail "slice pins: the slices have no signal pins"
  } elseif {$slice_pin_faults == 0} {
    pass "slice pins: $slice_pin_count pins on the edges facing the column, none on the block edge"
  }

  # block pins
  set spine_span [list [expr {$spine_south + 1}] [expr {$spine_north - 1}]]
  set column_span [list [expr {$column_west + 1}] [expr {$column_east - 1}]]
  set port_groups [list \
    {cfg_* meta_in_*} west $spine_span \
    {meta_out_*} east $spine_span \
    {pb*} south $column_span \
    {pause* core_clk ts_clk core_rst_n ts_rst_n scan_* test_mode} north $column_span]
  set port_faults 0
  set port_count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set planned ""
    foreach {patterns edge span} $port_groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set planned [list $edge $span]
          break
        }
      }
      if {$planned ne ""} break
    }
    if {$planned eq ""} {
      fail "block pins: $name belongs to no planned group"
      incr port_faults
      continue
    }
    lassign $planned edge span
    lassign $span low high
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      fail "block pins: $name is not placed"
      incr port_faults
      continue
    }
    incr port_count
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        lassign [rect $shape] x1 y1 x2 y2
        switch $edge {
          west {set on [expr {$x1 <= $die_left + 1e-6}]; set along [expr {($y1 + $y2) / 2}]}
          east {set on [expr {$x2 >= $die_right - 1e-6}]; set along [expr {($y1 + $y2) / 2}]}
          south {set on [expr {$y1 <= $die_bottom + 1e-6}]; set along [expr {($x1 + $x2) / 2}]}
          north {set on [expr {$y2 >= $die_top - 1e-6}]; set along [expr {($x1 + $x2) / 2}]}
        }
        if {!$on || $along < $low || $along > $high} {
          fail [format "block pins: %s at (%.3f, %.3f) is off the %s edge between %.2f and %.2f um" $name $x1 $y1 $edge $low $high]
          incr port_faults
        }
      }
    }
  }
  if {$port_faults == 0} {
    pass "block pins: $port_count ports on their planned edges and spans"
  }
} else {
  fail "level: no targets for the module $level"
}

if {[llength $failures] > 0} {
  puts "check_layout: [llength $failures] failures"
  exit 1
}
puts "check_layout: passed"
