# Rev B keeps Rev A's tree, whose latest port registers lie up to 53.5 ps after
# the mean at SS (run r43), against 5% of the shorter period (53.3 ps). The
# other sinks of such a register's leaf buffer take the SRAM flavour, whose
# clock pin is the lightest, so that the leaf drives less and clocks the
# register earlier. A swap stays only if setup through the cell keeps the
# margin. In run r44's top the 20 other sinks of clknet_leaf_40_core_clk_regs
# moved u_pause.u_bank1.expiry[17] 0.19 ps earlier at SS.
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
    error "revb: no slack at the pins of $name"
  }
  return $worst
}

proc revb_leaf_load_swaps {tolerance setup_margin report} {
  set registers [esch_top_port_registers]
  if {[dict size $registers] == 0} {
    error "revb: no port registers found"
  }
  sta::worst_slack_cmd max
  set arrivals [esch_top_port_arrivals $registers]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set out [open $report w]
  set swaps 0
  set leaves [dict create]
  dict for {name arrival} $arrivals {
    if {$arrival - $mean <= $tolerance} continue
    set clock [lindex [dict get $registers $name] 0]
    dict set leaves [[$clock getNet] getName] [list $name [format %.1f [expr {$arrival - $mean}]]]
  }
  dict for {leaf late} $leaves {
    puts $out "$leaf: [lindex $late 0] [lindex $late 1] ps after the mean of [format %.1f $mean] ps"
    foreach iterm [[[ord::get_db_block] findNet $leaf] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} continue
      set library_cell [get_lib_cells -quiet */${stem}SRAM]
      if {[llength $library_cell] == 0} continue
      set cell [get_cells [$inst getName]]
      replace_cell $cell [lindex $library_cell 0]
      if {[esch_top_instance_slack [$inst getName]] < $setup_margin} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        continue
      }
      puts $out "  [$inst getName] $master to ${stem}SRAM"
      incr swaps
    }
  }
  sta::worst_slack_cmd max
  set values [lsort -real [dict values [esch_top_port_arrivals $registers]]]
  set line [format "leaf load: %d swaps, port registers from %.1f to %.1f ps, mean %.1f ps" $swaps \
    [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  puts "revb: $line"
  puts $out $line
  close $out
  return $swaps
}
