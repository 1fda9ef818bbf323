source flow/common/stage.tcl
source flow/common/scan.tcl
esch_open synth

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value grid} {
  expr {round(ceil($value / $grid - 1e-6)) * $grid}
}

# slices and tracker memories
set slices [esch_macros esch_slice]
set trackers [esch_macros fakeram7_2048x39]
if {[llength $slices] != 4 || [llength $trackers] != 2} {
  error "expected 4 slices and 2 tracker memories, found [llength $slices] and [llength $trackers]"
}

# outline
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set tracker_master [[lindex $trackers 0] getMaster]
set tracker_width [expr {[$tracker_master getWidth] / double($dbu)}]
set tracker_height [expr {[$tracker_master getHeight] / double($dbu)}]
set spine_height 75.0
set column_width 60.0
# place_macro moves a slice's origin onto a 0.192 um grid, so the east and
# north slices start on 8.64 um, a multiple of that grid, the rows and the
# sites. On a 2.16 um grid the north slices rose 0.048 um past the die.
set macro_grid 8.64
set east_x [snap [expr {$slice_width + $column_width}] $macro_grid]
set north_y [snap [expr {$slice_height + $spine_height}] $macro_grid]
set die_width [expr {$east_x + $slice_width}]
set die_height [expr {$north_y + $slice_height}]
set column_west [snap $slice_width $site_width]
set column_east $east_x
set spine_south [snap $slice_height $row_height]
set spine_north $north_y

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# The rails of a row on the die's south or north edge lie half outside the die, where the grid puts no vias, and the
# south row's VSS rail was left open (run r17). Those rows are removed.
set die_top [expr {round($die_height * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= 0 || [$box yMax] >= $die_top} {
    odb::dbRow_destroy $row
  }
}

# slices
# Link n takes u_slice<n>. The west slices stand R0 and the east ones MY, so every slice's pin edge faces the centre column.
set slice_places {
  0 {west south}
  1 {west north}
  2 {east south}
  3 {east north}
}
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> link
  lassign [dict get $slice_places $link] side row
  set x [expr {$side eq "west" ? 0 : $east_x}]
  set y [expr {$row eq "south" ? 0 : $north_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$side eq "west" ? "R0" : "MY"}]
}

# tracker memories
# They stand upright in the column with their pin edges facing each other across the tracker logic, memory 0 on the
# west side. A gap to each slice leaves the north slices' pins reachable, and a strip above them takes the pause
# port buffers.
set slice_gap 2.7
set north_strip 5.4
set tracker_y [snap [expr {$die_height - $north_strip - $tracker_height}] $row_height]
place_macro -macro_name [[lindex $trackers 0] getName] -location [list [snap [expr {$column_west + $slice_gap}] $site_width] $tracker_y] -orientation MY
place_macro -macro_name [[lindex $trackers 1] getName] -location [list [snap [expr {$column_east - $slice_gap - $tracker_width}] $site_width] $tracker_y] -orientation R0
foreach inst [concat $slices $trackers] {
  $inst setPlacementStatus FIRM
}

# rows
# The halo removes the rows in the gaps between slices and memories, which would otherwise be slivers without taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $slice_gap -halo_width_y 1.08

# pins
proc bterms {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set spine_range "[expr {$spine_south + 1}]-[expr {$spine_north - 1}]"
set column_range "[expr {$column_west + 1}]-[expr {$column_east - 1}]"
set_io_pin_constraint -pin_names [bterms {cfg_* meta_in_*}] -region left:$spine_range
set_io_pin_constraint -pin_names [bterms {meta_out_*}] -region right:$spine_range
set_io_pin_constraint -pin_names [bterms {pb*}] -region bottom:$column_range
set_io_pin_constraint -pin_names [bterms {pause* core_clk ts_clk core_rst_n ts_rst_n scan_* test_mode}] -region top:$column_range
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks

# power grid
source flow/top/pdn.tcl

# scan flops, except the reset synchronizers' stages
esch_scan_replace {*meta_n* *align_n*} scan_en

# registers placed by the floorplan
# The pass-through stages and the configuration port registers are put on sites here and fixed, instead of being
# fenced for the global placer. With fences, the placer ran on after the last fence had converged and the rest of the
# top then diverged, doubling the wire length and spreading the top's logic along the spine (run r08).
proc place_in_strip {insts x_min x_max y_min y_max} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_min && [$box yMax] <= $y_max && [$box xMin] <= $x_min && [$box xMax] >= $x_max} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  set blocked [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
      dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set cursors [dict create]
  set index 0
  foreach inst $insts {
    set row_index [expr {$index * [llength $rows] / [llength $insts]}]
    incr index
    set width [[$inst getMaster] getWidth]
    while {1} {
      if {$row_index >= [llength $rows]} {
        error "[$inst getName] does not fit between x = $x_min and $x_max"
      }
      set row [lindex $rows $row_index]
      set site [$row getSpacing]
      set origin_x [lindex [$row getOrigin] 0]
      set origin_y [lindex [$row getOrigin] 1]
      set x [expr {[dict exists $cursors $row_index] ? [dict get $cursors $row_index] : $x_min}]
      set x [expr {$origin_x + (($x - $origin_x + $site - 1) / $site) * $site}]
      if {[dict exists $blocked $origin_y]} {
        foreach span [lsort -integer -index 0 [dict get $blocked $origin_y]] {
          lassign $span left right
          if {$x < $right && $x + $width > $left} {
            set x [expr {$origin_x + (($right - $origin_x + $site - 1) / $site) * $site}]
          }
        }
      }
      if {$x + $width <= $x_max} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $origin_y
        $inst setPlacementStatus FIRM
        dict set cursors $row_index [expr {$x + $width}]
        break
      }
      incr row_index
    }
  }
}

# pass-through stages
# Each stage stands in the spine at one third and two thirds of the width, which splits the bus into three segments
# of about 175 um. The stages are found as the first and second register levels behind meta_in, and each register
# is placed at the height of its bit's pin on the west or east edge.
proc registers_behind {nets} {
  set found [dict create]
  set visited [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}
proc pin_height {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  lassign [$bterm getFirstPinLocation] found x y
  return $y
}
set meta_nets {}
foreach bterm [$block getBTerms] {
  if {[string match meta_in* [$bterm getName]]} {
    lappend meta_nets [$bterm getNet]
  }
}
set first_stage [registers_behind $meta_nets]
set first_outputs {}
foreach inst $first_stage {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend first_outputs [$iterm getNet]
    }
  }
}
set second_stage [registers_behind $first_outputs]
set stage_width 12.0
foreach stage {1 2} insts [list $first_stage $second_stage] side {in out} {
  set by_pin {}
  foreach inst $insts {
    set pin "meta_${side}_valid"
    if {[regexp {\[(\d+)\]} [$inst getName] -> bit]} {
      set pin "meta_${side}_data\[$bit\]"
    }
    lappend by_pin [list [pin_height $pin] $inst]
  }
  set centre [expr {$die_width * $stage / 3.0}]
  place_in_strip [lmap entry [lsort -integer -index 0 $by_pin] {lindex $entry 1}] \
    [expr {round(($centre - $stage_width / 2) * $dbu)}] [expr {round(($centre + $stage_width / 2) * $dbu)}] \
    [expr {round(($spine_south + 1) * $dbu)}] [expr {round(($spine_north - 1) * $dbu)}]
  puts "pass-through stage $stage: [llength $insts] registers near x = [format %.1f $centre]"
}

# configuration port registers
# The registers behind the configuration inputs and ahead of its outputs stand at the west end of the spine, beside
# their pins, because the answer leaves through a multiplexer after its registers and both sides have only half a
# period outside. The answer words taken from the slices are left to the placer, since their path from a slice and
# their path to cfg_out_data must share the width of the spine.
proc registers_ahead {nets} {
  set found [dict create]
  set visited [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}
set config_inputs {}
set config_outputs {}
foreach bterm [$block getBTerms] {
  if {![string match cfg_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend config_inputs [$bterm getNet]
  } else {
    lappend config_outputs [$bterm getNet]
  }
}
set answer_nets {}
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    if {[string match cfg_rsp_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend answer_nets [$iterm getNet]
    }
  }
}
set answer_registers [dict create]
foreach inst [registers_behind $answer_nets] {
  dict set answer_registers [$inst getName] 1
}
set config_registers [dict create]
foreach inst [concat [registers_behind $config_inputs] [registers_ahead $config_outputs]] {
  if {![dict exists $answer_registers [$inst getName]]} {
    dict set config_registers [$inst getName] $inst
  }
}
set config_width 20.0
place_in_strip [lmap name [lsort -dictionary [dict keys $config_registers]] {dict get $config_registers $name}] \
  [expr {round(1.0 * $dbu)}] [expr {round($config_width * $dbu)}] \
  [expr {round(($spine_south + 1) * $dbu)}] [expr {round(($spine_north - 1) * $dbu)}]
puts "configuration ports: [dict size $config_registers] registers within [format %.0f $config_width] um of the west edge"

esch_save floorplan

# summary
set report [open $build/reports/floorplan.txt w]
puts $report "die [format %.3f $die_width] x [format %.3f $die_height] um"
puts $report "spine y [format %.2f $spine_south] to [format %.2f $spine_north], column x [format %.2f $column_west] to [format %.2f $column_east]"
foreach inst [concat $slices $trackers] {
  set box [$inst getBBox]
  puts $report [format "%-24s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report
