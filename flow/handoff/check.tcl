source $::env(ESCH_VARS)
set views $::env(ESCH_HANDOFF_DIR)
set check $::env(ESCH_CHECK)
set corner $::env(ESCH_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc view {name} {
  set path $::views/$name
  if {![file isfile $path]} {
    error "$name is missing from $::views"
  }
  return $path
}

# platform and memory views
proc read_platform_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach flavour {R L SL SRAM} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach memory {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_2048x39} {
    read_lef $::platform_dir/lef/$memory.lef
  }
}

proc read_platform_libraries {corner} {
  set corner_libraries {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
  source $::env(PLATFORM_TCL)
  define_corners $corner
  foreach file $::env([dict get $corner_libraries $corner]) {
    read_liberty -corner $corner $file
    foreach flavour {SLVT SRAM} {
      if {[string match *_LVT_* $file]} {
        read_liberty -corner $corner [string map [list _LVT_ _${flavour}_] $file]
      }
    }
  }
  foreach memory {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64 fakeram7_2048x39} {
    read_liberty -corner $corner $::platform_dir/lib/NLDM/$memory.lib
  }
}

# Every instance of the linked netlist needs a LEF master and a timing view.
proc check_linked {level} {
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    fail "$level: the netlist did not link"
    return
  }
  set missing {}
  set count 0
  set physical 0
  foreach inst [$block getInsts] {
    set types [lmap mterm [[$inst getMaster] getMTerms] {$mterm getSigType}]
    if {![llength [lsearch -all -inline -not -regexp $types {POWER|GROUND}]]} {
      incr physical
      continue
    }
    incr count
    set master [[$inst getMaster] getName]
    if {[get_lib_cells -quiet */$master] eq ""} {
      lappend missing $master
    }
  }
  set missing [lsort -unique $missing]
  if {[llength $missing]} {
    fail "$level: no timing view at $::corner for [join [lrange $missing 0 9] {, }]"
  } else {
    pass "$level: $count instances linked to LEF masters and $::corner timing views ($physical physical cells)"
  }
}

# A driver whose net reaches no load has no wire to extract (unread inputs,
# the tree's dummy loads), so only drivers with loads must be annotated.
proc driver_loads {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } elseif {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
    set net [[$inst findITerm $pin_name] getNet]
  } else {
    return -1
  }
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc check_parasitics {level spef} {
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "$level: no annotation report for [file tail $spef]"
    puts $text
    return
  }
  set unloaded 0
  set missed {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated} $line]} {
      set listing 1
    } elseif {[regexp {^Found} $line]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
      if {[driver_loads [string trim $line]] == 0} {
        incr unloaded
      } else {
        lappend missed [string trim $line]
      }
    }
  }
  set drivers [expr {$unannotated - $unloaded}]
  if {$drivers > 0 || $partial > 0} {
    fail "$level: [file tail $spef] leaves $drivers drivers with loads unannotated and $partial partly annotated ([join [lrange $missed 0 4] {, }])"
  } else {
    pass "$level: [file tail $spef] annotates every driver with loads ($unloaded without loads)"
  }
}

# Each mode's SDC must name only objects of the netlist. The functional one is
# also timed, with the parasitics read again after it as in the flow.
proc check_constraints {level spef} {
  foreach mode {func shift} {
    set sdc [view $level.$mode.sdc]
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    set misses [regexp -all -line {^.*(not found|matched no|matches no).*$} $text]
    if {$failed || $misses} {
      fail "$level: [file tail $sdc] names $misses objects that the netlist lacks [expr {$failed ? $message : {}}]"
      puts [join [lrange [split $text "\n"] 0 9] "\n"]
      continue
    }
    if {$mode ne "func"} {
      pass "$level: [file tail $sdc] names only objects of the netlist"
      continue
    }
    read_spef $spef
    set slacks {}
    foreach side {max min} {
      lappend slacks [get_property [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0] slack]
    }
    pass [format "%s: %s names only objects of the netlist, worst setup %.1f ps and hold %.1f ps at %s" \
      $level [file tail $sdc] {*}$slacks $::corner]
  }
}

# The LEF's signal pins and the Liberty view's ports must name the same bits.
proc check_pins {master_name lib_file} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "$master_name: no LEF macro"
    return
  }
  set lef_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend lef_pins [$mterm getName]
    }
  }
  set lib_cell [get_lib_cells -quiet */$master_name]
  if {$lib_cell eq ""} {
    fail "$master_name: no cell in [file tail $lib_file]"
    return
  }
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    if {![$pin is_bus] && ![$pin is_bundle] && [get_name $pin] ni $supplies} {
      lappend lib_pins [get_name $pin]
    }
  }
  set lef_only [lsort [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]]
  set lib_only [lsort [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[llength $lef_only] || [llength $lib_only]} {
    fail "$master_name: pins only in the LEF: [lrange $lef_only 0 9]; only in [file tail $lib_file]: [lrange $lib_only 0 9]"
  } elseif {[lsort $supplies] ne {VDD VSS}} {
    fail "$master_name: supply pins [lsort $supplies] instead of VDD and VSS"
  } else {
    pass "$master_name: $width x $height um, [llength $lef_pins] signal pins in the LEF and [file tail $lib_file], supplies VDD and VSS"
  }
}

# The earliest clock insertion of a view must not exceed its latest, rise and
# fall alike.
proc check_tree_paths {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set faults 0
  foreach clock {core_clk ts_clk} {
    if {![regexp -indices "pin\\(\"$clock\"\\)" $text where]} continue
    set section [string range $text [lindex $where 0] end]
    set section [string range $section 0 [string first "\n    pin(" $section 1]]
    foreach edge {rise fall} {
      foreach side {min max} {
        set pattern "${side}_clock_tree_path;.*?cell_${edge}\\(scalar\\)\[^v\]*values\\(\"(\[-0-9.\]+)\"\\)"
        if {![regexp $pattern $section -> tree($side)]} {
          fail "[file tail $lib_file]: $clock has no $side clock tree path for $edge"
          incr faults
          continue
        }
      }
      if {[info exists tree(min)] && [info exists tree(max)] && $tree(min) > $tree(max)} {
        fail [format "%s: %s %s clock tree path from %.1f ps (min) to %.1f ps (max)" [file tail $lib_file] $clock $edge $tree(min) $tree(max)]
        incr faults
      }
      array unset tree
    }
  }
  if {!$faults} {
    pass "[file tail $lib_file]: clock tree paths run from min to max"
  }
}

# ports of a netlist's module, as Verilog declarations
proc module_ports {netlist module} {
  set channel [open $netlist]
  set inside 0
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp "^module $module\\s*\\(" $line]
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+);} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line] && [llength $declarations]} {
      break
    }
  }
  close $channel
  return $declarations
}

# pin shapes of a LEF macro as {pin {layer x0 y0 x1 y1} ...}, obstructions left out
proc lef_pin_shapes {file macro} {
  set channel [open $file]
  set shapes [dict create]
  set inside 0
  set pin ""
  while {[gets $channel line] >= 0} {
    set words [regsub -all {[;]} $line { }]
    if {[lindex $words 0] eq "MACRO"} {
      set inside [expr {[lindex $words 1] eq $macro}]
    } elseif {!$inside} {
      continue
    } elseif {[lindex $words 0] eq "PIN"} {
      set pin [lindex $words 1]
    } elseif {$pin ne "" && [lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$pin ne "" && [lindex $words 0] eq "RECT"} {
      dict lappend shapes $pin [format "%s %.3f %.3f %.3f %.3f" $layer {*}[lrange $words 1 4]]
    }
  }
  close $channel
  return $shapes
}

proc master_pin_shapes {master} {
  set shapes [dict create]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend shapes [$mterm getName] [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  return $shapes
}

switch $check {
  layout {
    # The top must have been routed to the pins of the slice that is handed
    # over, or the block's layout would not connect to it.
    read_db $::env(ESCH_TOP_DB)
    set master [[ord::get_db] findMaster esch_slice]
    set built [master_pin_shapes $master]
    set handed [lef_pin_shapes [view esch_slice.lef] esch_slice]
    set moved {}
    foreach pin [lsort -unique [concat [dict keys $built] [dict keys $handed]]] {
      set old [expr {[dict exists $built $pin] ? [lsort [dict get $built $pin]] : "none"}]
      set new [expr {[dict exists $handed $pin] ? [lsort [dict get $handed $pin]] : "none"}]
      if {$old ne $new} {
        lappend moved [list $pin $old $new]
      }
    }
    if {[llength $moved]} {
      lassign [lindex $moved 0] pin old new
      fail "layout: [llength $moved] of [dict size $handed] pins of the top's esch_slice differ from esch_slice.lef ($pin: [join $old {, }] in the top, [join $new {, }] in the LEF)"
    } else {
      pass "layout: the top's esch_slice has the [dict size $handed] pins of esch_slice.lef"
    }
  }
  slice {
    read_platform_lefs
    read_platform_libraries $corner
    read_verilog [view esch_slice.v]
    link_design esch_slice
    check_linked esch_slice
    check_parasitics esch_slice [view esch_slice_$corner.spef]
    check_constraints esch_slice [view esch_slice_$corner.spef]
  }
  top {
    read_platform_lefs
    read_lef [view esch_slice.lef]
    read_platform_libraries $corner
    read_liberty -corner $corner [view esch_slice_$corner.lib]
    read_verilog [view esch.v]
    link_design esch
    check_linked esch
    check_parasitics esch [view esch_$corner.spef]
    check_constraints esch [view esch_$corner.spef]
  }
  model {
    # LEF and Liberty of both levels, and one path through the block's model
    read_lef $::env(TECH_LEF)
    read_lef [view esch_slice.lef]
    read_lef [view esch.lef]
    define_corners $corner
    read_liberty -corner $corner [view esch_slice_$corner.lib]
    read_liberty -corner $corner [view esch_$corner.lib]
    check_pins esch_slice [view esch_slice_$corner.lib]
    check_pins esch [view esch_$corner.lib]
    check_tree_paths [view esch_slice_$corner.lib]
    check_tree_paths [view esch_$corner.lib]

    set ports [module_ports [view esch.v] esch]
    set wrapper $::env(ESCH_HANDOFF_WORK)/esch_chip.v
    set channel [open $wrapper w]
    puts $channel "module esch_chip ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
      lassign $port direction range name
      puts $channel "  $direction $range $name;"
    }
    puts $channel "  esch u_esch ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design esch_chip

    # clocks as the block's own functional SDC gives them
    set channel [open [view esch.func.sdc]]
    set sdc [read $channel]
    close $channel
    foreach clock {core_clk ts_clk} {
      if {![regexp "create_clock -name $clock -period (\[0-9.\]+)" $sdc -> period]} {
        error "esch.func.sdc creates no $clock"
      }
      create_clock -name $clock -period $period [get_ports $clock]
      set periods($clock) $period
    }
    set data_inputs {}
    foreach port [all_inputs] {
      if {[get_name $port] ni {core_clk ts_clk}} {
        lappend data_inputs $port
      }
    }
    set_clock_groups -asynchronous -group core_clk -group ts_clk
    set_input_delay 0 -clock core_clk $data_inputs
    set_output_delay 0 -clock core_clk [all_outputs]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set core_period $periods(core_clk)

    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
      if {$path eq ""} {
        fail "esch_$corner.lib: no $side path through the model"
        continue
      }
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      if {![string is double -strict $slack] || abs($slack) >= $core_period || $arrival < 0 || $arrival >= $core_period} {
        fail "esch_$corner.lib: $side path from $start to $end arrives at $arrival with slack $slack"
      } else {
        pass [format "esch_%s.lib: worst %s path from %s to %s, arrival %.1f ps, slack %.1f ps" $corner $side $start $end $arrival $slack]
      }
    }
    report_checks -path_delay max -digits 1
    report_checks -path_delay min -digits 1
  }
  default {
    error "ESCH_CHECK must be slice, top or model"
  }
}

if {$failures} {
  puts "handoff check $check $corner: FAIL ($failures)"
  exit 1
}
puts "handoff check $check $corner: pass"
