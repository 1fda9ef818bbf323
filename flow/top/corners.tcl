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
  set latest 0.0
  set paths [[lindex [[get_pins $name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      set latest [expr {max($latest, [$path arrival] * 1e12)}]
    }
  }
  $paths finish
  return $latest
}

# the slice's own tree delay, from its slow view
proc esch_slice_tree {} {
  set view [open $::env(ESCH_SLICE_LIB_SLOW)]
  set found [regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} [read $view] -> tree]
  close $view
  if {!$found} {
    error "no max_clock_tree_path for core_clk in $::env(ESCH_SLICE_LIB_SLOW)"
  }
  return $tree
}
