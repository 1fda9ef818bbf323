# Clock skew repair on the extracted wires, by threshold swaps that keep every
# wire. The balance lines the branches up on global-route estimates, and on
# the routed top of run r33 the branches moved apart by up to 73 ps against
# them (the tracker's late, the configuration engine's early), so the port
# registers spread past the sign-off's 5% of the period around their mean.
# Each branch whose port registers lie over the tolerance from the mean gets
# its leaf buffer and the single-fanout chain in front of it one threshold
# flavour faster (late) or slower (early), in rounds, at the slow corner.

# registers on paths from or to the top's ports, by instance name, found
# through the combinational cells between them
proc esch_top_port_registers {{held {}}} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach direction {INPUT OUTPUT} {
    set nets {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne $direction || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
      if {[$bterm getName] in $held} continue
      lappend nets $net
    }
    set seen [dict create]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set forward [expr {$direction eq "INPUT"}]
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          set clock [$inst findITerm CLK]
          if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
            if {![string match *ts_clk* [[$clock getNet] getName]] && ![regexp {^ICG} [$master getName]]} {
              dict set found [$inst getName] $clock
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            if {[$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  dict for {name clock} $found {
    dict set found $name [list $clock [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]]
  }
  return $found
}

proc esch_top_clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# the leaf buffer and the buffers in front of it that drive nothing else
proc esch_top_branch_cells {leaf} {
  set cells [list $leaf]
  set inst $leaf
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set driver [esch_top_clock_driver $input]
    if {$driver eq "" || [[$driver getMaster] isBlock]} break
    set loads 0
    foreach other [[$input getNet] getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    lappend cells $driver
    set inst $driver
  }
  return $cells
}

proc esch_top_port_arrivals {registers} {
  set arrivals [dict create]
  dict for {name pins} $registers {
    dict set arrivals $name [esch_pin_arrival [lindex $pins 1]]
  }
  return $arrivals
}

# worst offset from the mean among a branch's port registers
proc esch_top_branch_offset {registers names mean} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach name $names {
    set offset [expr {[esch_pin_arrival [lindex [dict get $registers $name] 1]] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# A swap of a delay cell in a chain moves its branch by 10 to 60 ps, so the
# cells are swapped one at a time, each kept only if it brings the branch
# nearer the mean, until the branch lies within the tolerance.
proc esch_top_clock_swaps {tolerance report {held {}}} {
  set db [ord::get_db]
  set faster {SRAM R R L L SL}
  set slower {SL L L R R SRAM}
  set registers [esch_top_port_registers $held]
  if {[dict size $registers] == 0} {
    error "eco: no port registers found"
  }
  set out [open $report w]
  set swaps 0
  for {set round 1} {$round <= 3} {incr round} {
    sta::worst_slack_cmd max
    set arrivals [esch_top_port_arrivals $registers]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set sorted [lsort -real $values]
    set line [format "round %d: %d port registers, mean %.1f ps, from %.1f to %.1f ps" $round \
      [llength $values] $mean [lindex $sorted 0] [lindex $sorted end]]
    puts "eco: clock $line"
    puts $out $line

    # branches by leaf buffer, with their registers and worst offset
    set members [dict create]
    set branches [dict create]
    dict for {name arrival} $arrivals {
      set leaf [esch_top_clock_driver [lindex [dict get $registers $name] 0]]
      if {$leaf eq ""} continue
      set offset [expr {$arrival - $mean}]
      set key [$leaf getName]
      dict lappend members $key $name
      if {![dict exists $branches $key] || abs($offset) > abs([dict get $branches $key])} {
        dict set branches $key $offset
      }
    }
    set before $swaps
    dict for {key offset} $branches {
      if {abs($offset) <= $tolerance} continue
      set steps [expr {$offset > 0 ? $faster : $slower}]
      foreach inst [esch_top_branch_cells [[ord::get_db_block] findInst $key]] {
        if {abs($offset) <= $tolerance} break
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(SRAM|R|L|SL)$} $master -> stem flavour]} continue
        if {![dict exists $steps $flavour] || [dict get $steps $flavour] eq $flavour} continue
        set target $stem[dict get $steps $flavour]
        set library_cell [get_lib_cells -quiet */$target]
        if {[$db findMaster $target] eq "NULL" || [llength $library_cell] == 0} continue
        set cell [get_cells [$inst getName]]
        replace_cell $cell [lindex $library_cell 0]
        set moved [esch_top_branch_offset $registers [dict get $members $key] $mean]
        if {abs($moved) >= abs($offset)} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          continue
        }
        puts $out [format "  %s %+.1f to %+.1f ps: %s %s to %s" $key $offset $moved [$inst getName] $master $target]
        set offset $moved
        incr swaps
      }
    }
    if {$swaps == $before} break
  }
  sta::worst_slack_cmd max
  set values [lsort -real [dict values [esch_top_port_arrivals $registers]]]
  set line [format "after: mean %.1f ps, from %.1f to %.1f ps, %d swaps" \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end] $swaps]
  puts "eco: clock $line"
  puts $out $line
  close $out
  return $swaps
}

# late arrival of the rising edge at a pin, at one corner, from one clock
proc esch_top_corner_arrival {pin corner clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
        && $path_corner eq $corner && $path_clock eq $clock} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

proc esch_top_corner_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "eco: no rising slew at [get_full_name $pin] at $corner"
  }
  return $slew
}

# earliest and latest core_clk arrival among the top's own registers
proc esch_top_register_range {corner} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set arrival [esch_top_corner_arrival $pin $corner core_clk]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "eco: no core_clk register arrival at $corner"
  }
  set sorted [lsort -real $arrivals]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# middle of a slice's registers, from its clock pin
proc esch_top_slice_middle {slice corner offset slew_factor} {
  set pin [get_pins $slice/core_clk]
  set arrival [esch_top_corner_arrival $pin $corner core_clk]
  if {$arrival eq ""} {
    error "eco: no core_clk arrival at $slice/core_clk at $corner"
  }
  return [expr {$arrival + $offset + $slew_factor * [esch_top_corner_slew $pin $corner]}]
}

# Every slice's registers are brought to the middle of the top's own at each
# corner, by threshold flavours of the cells in front of its clock pin. Every
# choice among R, L and SLVT is timed, and the one with the least offset summed
# over the corners is kept, each changed cell counting as 0.5 ps so that a
# change must gain that much. A swap moves a branch about three times as far at
# SS as at FF, while the wires that set the slices apart move it about 1.3
# times as far, so the sum favours SS.
#
# An earlier slice clock takes setup time from the paths into the slice, and
# the port paths into it are buffered already (run r70: pb1_enq_valid into
# slice 1 at -6.7 ps after a 55 ps move). A choice is kept only if the worst
# setup slack at the slice's inputs stays at the floor, or where it was.
proc esch_top_input_slack {inputs} {
  set worst 1e30
  foreach pin $inputs {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc esch_top_slice_align {offsets slew_factor setup_floor report} {
  set flavours {R L SL}
  set out [open $report w]
  set corners [dict keys $offsets]
  sta::worst_slack_cmd max
  set targets [dict create]
  foreach corner $corners {
    lassign [esch_top_register_range $corner] low high
    dict set targets $corner [expr {($low + $high) / 2}]
    set line [format "%s: top registers from %.1f to %.1f ps, slices aimed at %.1f ps" $corner $low $high \
      [dict get $targets $corner]]
    puts "eco: slice align $line"
    puts $out $line
  }
  set swaps 0
  foreach slice [esch_macros esch_slice] {
    set name [$slice getName]
    set cells {}
    set stems {}
    set masters {}
    foreach inst [esch_top_branch_cells [esch_top_clock_driver [$slice findITerm core_clk]]] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SRAM|R|L|SL)$} $master -> stem flavour]} continue
      lappend cells [get_cells [$inst getName]]
      lappend stems $stem
      lappend masters $master
    }
    set before {}
    sta::worst_slack_cmd max
    foreach corner $corners {
      lappend before [expr {[esch_top_slice_middle $name $corner [dict get $offsets $corner] $slew_factor] - [dict get $targets $corner]}]
    }
    set inputs {}
    foreach pin [get_pins -quiet $name/* -filter "direction == input"] {
      if {![regexp {/(core_clk|ts_clk)$} [get_full_name $pin]]} {
        lappend inputs $pin
      }
    }
    set slack_before [esch_top_input_slack $inputs]
    set floor [expr {min($setup_floor, $slack_before)}]

    # every choice, counted in base 3 over the cells
    set best ""
    set current $masters
    set count [expr {int(pow([llength $flavours], [llength $cells]))}]
    for {set code 0} {$code < $count} {incr code} {
      set choice {}
      set rest $code
      foreach stem $stems {
        lappend choice $stem[lindex $flavours [expr {$rest % [llength $flavours]}]]
        set rest [expr {$rest / [llength $flavours]}]
      }
      foreach cell $cells old $current new $choice {
        if {$old ne $new} {
          replace_cell $cell [lindex [get_lib_cells */$new] 0]
        }
      }
      set current $choice
      sta::worst_slack_cmd max
      set cost 0.0
      set offsets_now {}
      foreach corner $corners {
        set offset [expr {[esch_top_slice_middle $name $corner [dict get $offsets $corner] $slew_factor] - [dict get $targets $corner]}]
        lappend offsets_now $offset
        set cost [expr {$cost + abs($offset)}]
      }
      foreach old $masters new $choice {
        if {$old ne $new} {
          set cost [expr {$cost + 0.5}]
        }
      }
      set slack [esch_top_input_slack $inputs]
      if {$slack < $floor} continue
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $choice $offsets_now $slack]
      }
    }
    if {$best eq ""} {
      set best [list 0.0 $masters $before $slack_before]
    }
    lassign $best cost choice after slack_after
    foreach cell $cells old $current new $choice {
      if {$old ne $new} {
        replace_cell $cell [lindex [get_lib_cells */$new] 0]
      }
    }
    puts $out [format "%s: %s ps from the middle, after the swaps %s ps; input setup slack %.1f to %.1f ps" $name \
      [join [lmap corner $corners offset $before {format "%s %+.1f" $corner $offset}] ", "] \
      [join [lmap corner $corners offset $after {format "%s %+.1f" $corner $offset}] ", "] \
      $slack_before $slack_after]
    foreach cell $cells old $masters new $choice {
      if {$old ne $new} {
        puts $out "  [get_full_name $cell] $old to $new"
        incr swaps
      }
    }
  }
  sta::worst_slack_cmd max
  puts $out "$swaps swaps"
  close $out
  puts "eco: slice align swaps $swaps"
  return $swaps
}
