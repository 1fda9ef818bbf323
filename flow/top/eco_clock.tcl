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
  set swapped [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    sta::worst_slack_cmd max
    set arrivals [esch_top_port_arrivals $registers]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set sorted [lsort -real $values]
    set line [format "round %d: %d port registers, mean %.1f ps, from %.1f to %.1f ps" $round \
      [llength $values] $mean [lindex $sorted 0] [lindex $sorted end]]
    puts "eco: clock $line"
    puts $out $line

    # branches by leaf buffer, each with its worst register
    set branches [dict create]
    dict for {name arrival} $arrivals {
      set leaf [esch_top_clock_driver [lindex [dict get $registers $name] 0]]
      if {$leaf eq ""} continue
      set offset [expr {$arrival - $mean}]
      set key [$leaf getName]
      if {![dict exists $branches $key] || abs($offset) > abs([dict get $branches $key])} {
        dict set branches $key $offset
      }
    }
    set before $swaps
    dict for {key offset} $branches {
      if {abs($offset) <= $tolerance} continue
      set steps [expr {$offset > 0 ? $faster : $slower}]
      foreach inst [esch_top_branch_cells [[ord::get_db_block] findInst $key]] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(SRAM|R|L|SL)$} $master -> stem flavour]} continue
        # a cell moves one way only, so that rounds cannot undo each other
        set direction [expr {$offset > 0 ? "faster" : "slower"}]
        if {[dict exists $swapped [$inst getName]] && [dict get $swapped [$inst getName]] ne $direction} continue
        if {![dict exists $steps $flavour] || [dict get $steps $flavour] eq $flavour} continue
        set target $stem[dict get $steps $flavour]
        set library_cell [get_lib_cells -quiet */$target]
        if {[$db findMaster $target] eq "NULL" || [llength $library_cell] == 0} continue
        replace_cell [get_cells [$inst getName]] [lindex $library_cell 0]
        dict set swapped [$inst getName] $direction
        puts $out [format "  %s %+.1f ps: %s %s to %s" $key $offset [$inst getName] $master $target]
        incr swaps
      }
    }
    if {$swaps == $before} break
  }
  puts $out "$swaps swaps"
  close $out
  return $swaps
}
