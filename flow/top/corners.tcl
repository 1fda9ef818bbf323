# The slice has one Liberty view a corner, while the platform settings list only the one read at synthesis, so each
# corner takes the slice view named for it in ESCH_SLICE_LIB_SLOW and ESCH_SLICE_LIB_FAST. The tracker memory has a
# typical view only, which serves every corner under the SDC's derate.
proc esch_top_open {stage {corners slow}} {
  source $::env(PLATFORM_TCL)
  set corner_libraries {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
  define_corners {*}$corners
  foreach corner $corners {
    set slice_lib $::env(ESCH_SLICE_LIB_[string toupper $corner])
    foreach file [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
      if {[file tail $file] eq [file tail $::env(ESCH_SLICE_LIB_SLOW)]} {
        set file $slice_lib
      }
      read_liberty -corner $corner $file
    }
  }
  read_db $::build/$stage.odb
}

# wire model of the top
# The platform's layer values come from a correlation on flat blocks. On the top, whose M5 to M7 carry the spine's
# and the column's buses side by side, the extraction of run r29 read more capacitance per um than those values on
# M3 and M5 to M7 (a least-squares fit over 16,652 routed nets: M6 19% and M7 36% more), and the slice's
# packet-buffer outputs were 63% over their estimate. Those layers take the fitted values, so that repair sees the
# loads that sign-off will extract, and the others keep the platform's.
proc esch_top_set_rc {} {
  esch_set_rc
  foreach {layer capacitance} {M3 0.162 M5 0.174 M6 0.209 M7 0.200} {
    set_layer_rc -layer $layer -capacitance $capacitance
  }
}

proc esch_top_timing {file corners} {
  esch_report $file {
    foreach corner $corners {
      foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
        puts [format "%s %s worst slack %.1f" $corner $side [get_property $path slack]]
      }
    }
    report_tns -max
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    foreach corner $corners {
      report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
      report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
  }
}

proc esch_clock_arrival {name} {
  return [esch_pin_arrival [get_pins $name]]
}

proc esch_pin_arrival {pin} {
  set latest 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      set latest [expr {max($latest, [$path arrival] * 1e12)}]
    }
  }
  $paths finish
  return $latest
}

# late arrivals of the top's own core_clk registers, sorted
proc esch_register_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [string match *ts_clk* [[$iterm getNet] getName]]} continue
    lappend arrivals [esch_pin_arrival $pin]
  }
  return [lsort -real $arrivals]
}

proc esch_clock_summary {file} {
  set arrivals [esch_register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set slowest 0.0
  set slowest_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
  }
  set report [open $file w]
  puts $report [format "top registers: %d from %.1f to %.1f ps, spread %.1f ps, mean %.1f ps" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $mean]
  foreach slice [esch_macros esch_slice] {
    lassign [esch_slice_tree_range] tree_min tree_max
    set arrival [esch_clock_arrival [$slice getName]/core_clk]
    puts $report [format "%s: registers from %.1f to %.1f ps, middle %+.1f ps from the top's mean" [$slice getName] \
      [expr {$arrival + $tree_min}] [expr {$arrival + $tree_max}] [expr {$arrival + ($tree_min + $tree_max) / 2 - $mean}]]
  }
  foreach memory [esch_macros fakeram7_2048x39] {
    set arrival [esch_clock_arrival [$memory getName]/clk]
    puts $report [format "%s: clock pin %.1f ps, %+.1f ps from the top's mean" [$memory getName] $arrival [expr {$arrival - $mean}]]
  }
  puts $report [format "largest clock pin slew %.1f ps at %s" $slowest $slowest_pin]
  close $report
}

# the slice's own tree delay, from its slow view
proc esch_slice_tree {} {
  return [lindex [esch_slice_tree_range] 1]
}

proc esch_slice_tree_range {} {
  set view [open $::env(ESCH_SLICE_LIB_SLOW)]
  set text [read $view]
  close $view
  set range {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {pin\("core_clk"\).*?SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> tree]} {
      error "no ${side}_clock_tree_path for core_clk in $::env(ESCH_SLICE_LIB_SLOW)"
    }
    lappend range $tree
  }
  return $range
}
