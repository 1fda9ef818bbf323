# setup and hold at the data inputs
# write_timing_model leaves set_timing_derate out, and its scalar constraints
# assume a sharp edge at the pin, so the top read boundary paths 40 to 50 ps
# better than flat timing (run r56). Each input's worst setup and hold are
# timed here with the derates in place at several input slews, and once
# without them at no slew, which must give the view's own values.
proc esch_view_constraints {file slews {input_delays 1}} {
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  set inputs [all_inputs -no_clocks]
  # The top's SDC counts its input delays from a register's clock pin, which
  # OpenSTA cannot replace, so each path is taken from its own launch time at
  # the port, the clock edge of its own clock.
  if {$input_delays} {
    set_input_delay 0 -clock [get_clocks core_clk] $inputs
  }

  set rows {}
  foreach derated {1 0} {
    if {!$derated} {
      unset_timing_derate
      set slews 0
    }
    foreach slew $slews {
      set_input_transition $slew $inputs
      foreach port $inputs {
        foreach edge {rise fall} {
          foreach side {max min} {
            set worst {}
            foreach path [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -sort_by_slack] {
              set endpoint_clock [get_property $path endpoint_clock]
              if {$endpoint_clock eq "NULL" || $endpoint_clock eq ""} {
                continue
              }
              set launch_clock [get_property $path startpoint_clock]
              if {$launch_clock eq "NULL" || [get_name $launch_clock] ne [get_name $endpoint_clock]} {
                continue
              }
              set launch [get_property [lindex [get_property $path points] 0] arrival]
              set slack [get_property $path slack]
              if {$side eq "max"} {
                set value [expr {[get_property $endpoint_clock period] - $launch - $slack}]
              } else {
                set value [expr {$launch - $slack}]
              }
              if {$worst eq "" || $value > $worst} {
                set worst $value
              }
            }
            if {$worst eq ""} {
              continue
            }
            lappend rows [join [list [get_full_name $port] $edge [dict get {max setup min hold} $side] $derated $slew [format %.5f $worst]] \t]
          }
        }
      }
    }
  }

  set channel [open $file w]
  puts $channel [join $rows \n]
  close $channel
}
