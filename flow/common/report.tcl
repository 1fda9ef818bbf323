# worst slack at each corner, then the paths behind them
proc esch_corner_report {file corners} {
  esch_report $file {
    foreach corner $corners {
      foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
        puts [format "%s %s worst slack %.1f" $corner $side [get_property $path slack]]
      }
    }
    report_tns -max
    report_tns -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    foreach corner $corners {
      report_checks -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
      report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
  }
}
