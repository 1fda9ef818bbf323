add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells, slices and bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 3.0
# M8 and M9 at 2.0 um, the widest the deck allows, on the same centres so that the bumps land where they did
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 10.5 -pitch 25.0 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 10.5 -pitch 25.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via arrays break the deck's cut spacing on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices, joined from M7 to their M6 straps
define_pdn_grid -name slices -macro -cells esch_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# tracker memories, whose supply pins are M4 bars across the whole macro
define_pdn_grid -name trackers -macro -cells fakeram7_2048x39 -grid_over_pg_pins -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid trackers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid trackers -layers {M4 M5}
add_pdn_connect -grid trackers -layers {M5 M6}

# M6 keep-outs at the slices' pins
# Each slice has signal pins on M6 along its edge that faces the column, reached
# by M6 wires from the column. The core grid's M6 straps ended 0.3 um from the
# east slices' edge, beside pins 36 nm above them, and the detailed router left
# shorts and spacing markers on M6 there that no pass removed (run r12). Routing
# obstructions over the pin bands, from each slice's edge 6 um into the column,
# cut the straps back while the grid is built, and are removed after it.
set m6 [[ord::get_db_tech] findLayer M6]
set pin_keepout_depth 6.0
set pin_keepout_margin 1.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set keepouts {}
foreach slice [esch_macros esch_slice] {
  set transform [$slice getTransform]
  set spans {}
  set edge_x {}
  foreach iterm [$slice getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m6} continue
        set low [odb::Point]
        $low setX [$shape xMin]
        $low setY [$shape yMin]
        $transform apply $low
        set high [odb::Point]
        $high setX [$shape xMax]
        $high setY [$shape yMax]
        $transform apply $high
        lappend spans [list [expr {min([$low getY], [$high getY])}] [expr {max([$low getY], [$high getY])}]]
        lappend edge_x [expr {([$low getX] + [$high getX]) / 2}]
      }
    }
  }
  if {![llength $spans]} continue
  set box [$slice getBBox]
  set margin [expr {round($pin_keepout_margin * $dbu)}]
  set depth [expr {round($pin_keepout_depth * $dbu)}]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set mean_x [expr {[tcl::mathop::+ {*}$edge_x] / [llength $edge_x]}]
  if {$mean_x > $centre_x} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $depth}]
  } else {
    set x0 [expr {[$box xMin] - $depth}]
    set x1 [$box xMin]
  }
  # pin spans closer than twice the margin form one band
  set bands {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    set low [expr {$low - $margin}]
    set high [expr {$high + $margin}]
    if {[llength $bands] && $low <= [lindex $bands end 1]} {
      lset bands end 1 [expr {max($high, [lindex $bands end 1])}]
    } else {
      lappend bands [list $low $high]
    }
  }
  foreach band $bands {
    lappend keepouts [odb::dbObstruction_create [ord::get_db_block] $m6 $x0 [lindex $band 0] $x1 [lindex $band 1]]
  }
}
puts "pdn: [llength $keepouts] M6 keep-outs at slice pins"

# keep-outs at the block pins
# The block pins on M5, M6 and M7 lie on the die edge, where the core grid's straps on the same layers ran over them
# and shorted them to the supplies (run r14's first passes). Each pin gets a keep-out on its layer from the edge
# inward, 1 um wider than the pin on either side. On the north and south edges it is 2 um deep, since deeper ones left
# rows in the column's north strip without an M5 strap (PDN-0179).
set edge_keepout_depth 2.0
set die [[ord::get_db_block] getDieArea]
set strap_layers {}
foreach name {M5 M6 M7} {
  lappend strap_layers [[ord::get_db_tech] findLayer $name]
}
set block_keepouts 0
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      if {$layer ni $strap_layers} continue
      set x0 [expr {[$pin_box xMin] - $margin}]
      set y0 [expr {[$pin_box yMin] - $margin}]
      set x1 [expr {[$pin_box xMax] + $margin}]
      set y1 [expr {[$pin_box yMax] + $margin}]
      if {[$pin_box xMin] <= [$die xMin]} {
        set x1 [expr {[$die xMin] + $depth}]
      } elseif {[$pin_box xMax] >= [$die xMax]} {
        set x0 [expr {[$die xMax] - $depth}]
      } elseif {[$pin_box yMin] <= [$die yMin]} {
        set y1 [expr {[$die yMin] + round($edge_keepout_depth * $dbu)}]
      } else {
        set y0 [expr {[$die yMax] - round($edge_keepout_depth * $dbu)}]
      }
      set x0 [expr {max($x0, [$die xMin])}]
      set y0 [expr {max($y0, [$die yMin])}]
      set x1 [expr {min($x1, [$die xMax])}]
      set y1 [expr {min($y1, [$die yMax])}]
      lappend keepouts [odb::dbObstruction_create [ord::get_db_block] $layer $x0 $y0 $x1 $y1]
      incr block_keepouts
    }
  }
}
puts "pdn: $block_keepouts keep-outs at block pins"

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# tracker channel straps
# The rows between the tracker memories reach only one M5 strap of each net, because the straps either side of it
# lie just outside them, and their rails ran up to 5.1 um to it, the worst drop of the top (run r37). That strap and
# its vias from M2 are repeated 3.6 um to either side, over the rows beside the memories alone.
set channel_shift [expr {round(3.6 * $dbu)}]
set tracker_boxes [lsort -integer -index 0 [lmap tracker [esch_macros fakeram7_2048x39] {
  set box [$tracker getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set channel_x0 [lindex $tracker_boxes 0 2]
set channel_x1 [lindex $tracker_boxes 1 0]
set channel_y0 [expr {max([lindex $tracker_boxes 0 1], [lindex $tracker_boxes 1 1])}]
set channel_y1 [expr {min([lindex $tracker_boxes 0 3], [lindex $tracker_boxes 1 3])}]
set rows_x0 $channel_x1
set rows_x1 $channel_x0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 && [$box yMin] >= $channel_y0 && [$box yMax] <= $channel_y1} {
    set rows_x0 [expr {min($rows_x0, [$box xMin])}]
    set rows_x1 [expr {max($rows_x1, [$box xMax])}]
  }
}
set m5 [[ord::get_db_tech] findLayer M5]
set channel_straps 0
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    set straps [dict create]
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[regexp -nocase {^via[2-5]} [$via getName]]} {
          lappend vias [list $via {*}[$box getViaXY] [$box getWireShapeType]]
        }
      } elseif {[$box getTechLayer] eq $m5 && [$box xMin] >= $rows_x0 && [$box xMax] <= $rows_x1} {
        dict set straps [$box xMin] [list [$box xMax] [$box getWireShapeType]]
      }
    }
    dict for {x0 strap} $straps {
      lassign $strap x1 type
      foreach dx [list [expr {-$channel_shift}] $channel_shift] {
        if {$x0 + $dx < $rows_x0 || $x1 + $dx > $rows_x1} continue
        odb::dbSBox_create $swire $m5 [expr {$x0 + $dx}] $channel_y0 [expr {$x1 + $dx}] $channel_y1 $type
        incr channel_straps
        foreach entry $vias {
          lassign $entry via x y via_type
          if {$x >= $x0 && $x <= $x1 && $y >= $channel_y0 && $y <= $channel_y1} {
            odb::dbSBox_create $swire $via [expr {$x + $dx}] $y $via_type
          }
        }
      }
    }
  }
}
puts "pdn: $channel_straps M5 straps added in the tracker channel"
