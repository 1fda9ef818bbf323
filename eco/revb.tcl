# Rev B rounds
# The instance shares a round may touch come from the specification's late
# change, and the SLVT cap is the specification's 25% at every level. The
# period is in the Rev B SDC.
set revb_touch_limit [dict create esch_slice 4.0 esch 6.0]
set revb_slvt_cap 25.0

# The clock tree is frozen: every cell that drives a clock net, and every
# clock gate, keeps its master and place.
proc revb_clock_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        dict set cells [$inst getName] [[$inst getMaster] getName]
      }
    }
  }
  return $cells
}

# The resizer leaves cells marked do-not-touch alone. The mark is taken off
# again before the database is saved.
proc revb_protect {cells value} {
  set block [ord::get_db_block]
  foreach name [dict keys $cells] {
    [$block findInst $name] setDoNotTouch $value
  }
}

proc revb_check_clock_cells {before} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name master} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend changed $name
    }
  }
  if {[llength $changed] > 0} {
    error "revb: [llength $changed] clock tree cells changed, first [lindex $changed 0]"
  }
  puts "revb: [dict size $before] clock tree cells unchanged"
}

# Slew repair by threshold swaps, as in the Rev A ECO stage, but a pin on the
# frozen clock tree is left as it is and reported.
proc revb_slew_swaps {clock_cells} {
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
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $clock_cells $inst_name]} {
          puts "revb: slew over its limit at $name, driven by the clock tree cell $inst_name"
          continue
        }
        dict set drivers $inst_name 1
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
    puts [format "revb: slew round %d, %d drivers over their limit, %d swaps in all" $round [dict size $drivers] $swaps]
    if {$swaps == $before} break
  }
  return $swaps
}

# Hold repair that keeps every wire, after the Rev A ECO stage's: each cell
# that drives a path under the hold margin takes the slowest flavour that
# leaves setup through it above its margin, trying SRAM, R and L in turn. Scan
# flops take part, because the setup swaps move some of them to SLVT and most
# short hold paths run from a flop's output straight into a scan input. Clock
# gates, latches, ties and the frozen clock tree cells keep their masters.
proc revb_hold_swaps {clock_cells corners hold_margin setup_margin} {
  set db [ord::get_db]
  set slower {SL {SRAM R L} L {SRAM R} R {SRAM}}
  set swaps 0
  set tried $clock_cells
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
          if {[dict exists $tried $inst_name] || [regexp {^(DFF|ICG|DHL|DLL|TIE)} $master]} continue
          dict set tried $inst_name 1
          if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} continue
          foreach target [dict get $slower $flavour] {
            set library_cell [get_lib_cells -quiet */$stem$target]
            if {[$db findMaster $stem$target] eq "NULL" || [llength $library_cell] == 0} continue
            replace_cell $inst [lindex $library_cell 0]
            set setup [get_property $pin slack_max]
            if {[string is double -strict $setup] && $setup < $setup_margin} {
              replace_cell $inst [lindex [get_lib_cells */$master] 0]
              continue
            }
            incr swaps
            break
          }
        }
      }
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "revb: hold round %d, %d swaps in all, hold %.1f ps" $round $swaps $worst]
    if {$worst >= $hold_margin || $swaps == $before} break
  }
  return $swaps
}

# margins of the top's rounds, as in the slice's ECO stage
set revb_top_setup_margin 10
set revb_top_hold_margin 10
# The router's copy takes two clips of the round's nets, because with one
# the long nets moved up to M4 to M7 left 9 shorts and spacings between them
# in run r81's round 1, and none with two.
set revb_top_route_clip 42
