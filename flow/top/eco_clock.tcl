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
proc esch_top_port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach direction {INPUT OUTPUT} {
    set nets {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne $direction || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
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
proc esch_top_clock_swaps {tolerance report} {
  set db [ord::get_db]
  set faster {SRAM R R L L SL}
  set slower {SL L L R R SRAM}
  set registers [esch_top_port_registers]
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

# worst setup slack at any pin of an instance, in and out
proc esch_top_instance_slack {name} {
  sta::worst_slack_cmd max
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && ($worst eq "" || $pin_slack < $worst)} {
      set worst $pin_slack
    }
  }
  if {$worst eq ""} {
    error "eco: no slack at the pins of $name"
  }
  return $worst
}

# Setup paths that start in a slice and still miss after the threshold swaps
# (the slice's scan outputs to the block's ports) take the slice's clock
# branch one threshold flavour faster, a cell at a time, as long as the
# worst such path gains and hold keeps its margin or what it had.
proc esch_top_slice_launch_swaps {setup_margin hold_margin report} {
  set db [ord::get_db]
  set faster {SRAM R R L L SL}
  set out [open $report w]
  set swaps 0
  set slices [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set cells [get_cells -quiet -of_objects $start]
    if {[llength $cells] == 0} continue
    set inst [sta::sta_to_db_inst $cells]
    if {[[$inst getMaster] getName] ne "esch_slice"} continue
    set slack [get_property $path slack]
    if {![dict exists $slices [$inst getName]] || $slack < [dict get $slices [$inst getName]]} {
      dict set slices [$inst getName] $slack
    }
  }
  dict for {name slack} $slices {
    set slack [esch_top_instance_slack $name]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_floor [expr {min($hold, $hold_margin)}]
    set slice [[ord::get_db_block] findInst $name]
    set driver [esch_top_clock_driver [$slice findITerm core_clk]]
    puts $out [format "%s: worst setup %.1f ps from it, hold %.1f ps" $name $slack $hold]
    foreach inst [esch_top_branch_cells $driver] {
      if {$slack >= $setup_margin} break
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SRAM|R|L|SL)$} $master -> stem flavour] || ![dict exists $faster $flavour]} continue
      set target $stem[dict get $faster $flavour]
      set library_cell [get_lib_cells -quiet */$target]
      if {$target eq $master || [$db findMaster $target] eq "NULL" || [llength $library_cell] == 0} continue
      set cell [get_cells [$inst getName]]
      replace_cell $cell [lindex $library_cell 0]
      sta::worst_slack_cmd max
      set worst [esch_top_instance_slack $name]
      set now [sta::time_sta_ui [sta::worst_slack_cmd min]]
      if {$worst <= $slack || $now < $hold_floor} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        puts $out [format "  %s %s to %s undone: setup %.1f ps, hold %.1f ps" [$inst getName] $master $target $worst $now]
        continue
      }
      puts $out [format "  %s %s to %s: setup %.1f to %.1f ps, hold %.1f ps" [$inst getName] $master $target $slack $worst $now]
      set slack $worst
      incr swaps
    }
  }
  puts $out "$swaps swaps"
  close $out
  puts "eco: slice launch swaps $swaps"
  return $swaps
}
