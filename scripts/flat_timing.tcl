# Times the block flat, each slice by its own netlist and parasitics. Run
# from the project root in sta, one corner and mode a session, with the
# variables that scripts/checks.mk sets.

set top_out $::env(ESCH_TOP_OUT)
set slice_out $::env(ESCH_SLICE_OUT)
set corner $::env(ESCH_CORNER)
set mode $::env(ESCH_MODE)
set reports $::env(ESCH_REPORTS)
set ::env(ESCH_BUILD) $reports
file mkdir $reports
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# libraries
# Both levels' macros are read, and the slice's timing model is not, so the
# slice instances link to its netlist. SLVT and SRAM-threshold libraries are
# added for the cells that timing ECO rounds swap in.
source flow/common/stage.tcl
set slice_macro_libraries $::env(ADDITIONAL_LIBS)
source $::env(ESCH_TOP_VARS)
set ::env(ADDITIONAL_LIBS) [concat $slice_macro_libraries [lsearch -all -inline -not $::env(ADDITIONAL_LIBS) *esch_slice*]]
foreach variable {WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES} {
  foreach file $::env($variable) {
    foreach flavour {_SLVT_ _SRAM_} {
      set other [string map [list _RVT_ $flavour] $file]
      if {$other ne $file && [file exists $other] && $other ni $::env($variable)} {
        lappend ::env($variable) $other
      }
    }
  }
}
esch_read_libraries $corner

# netlists
read_verilog $slice_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design esch
set slices [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  error "found [llength $slices] slice instances"
}
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical]} {
    error "$slice is linked to a cell, not to the slice's netlist"
  }
}

# parasitics
set spef_name [dict get {slow SS typical TT fast FF} $corner]
read_spef $top_out/parasitics/$spef_name.spef
foreach slice $slices {
  read_spef -path $slice $slice_out/parasitics/$spef_name.spef
}

# A driver without loads (an unused input or macro output) has no
# parasitics to annotate and is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} $annotation -> count unannotated partial_count partial]} {
  error "unparsed annotation report: $annotation"
}
set unloaded 0
foreach name [regexp -all -inline -line {^ \S+$} $unannotated] {
  set pin [sta::get_port_pin_error driver [string trim $name]]
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    incr loads [[$connected next] is_load]
  }
  $connected finish
  if {$loads == 0} {
    incr unloaded
  }
}
set loaded [expr {$count - $unloaded}]
if {$loaded + $partial_count > 0} {
  fail "parasitics: $loaded loaded drivers unannotated and $partial_count partially annotated"
  puts $annotation
} else {
  puts "ok   parasitics: every loaded driver annotated from $spef_name.spef ($unloaded drivers without loads)"
}

# constraints
# The top's SDC holds the block's clocks, ports and derates. The slice's
# macros have a typical view only and take the 10% derate of the slice's own
# constraints, which the top's SDC does not name.
# A netlist from before the clock tree is timed with ideal clocks when
# ESCH_IDEAL_CLOCKS is 1, because an unbuffered clock net gives nanoseconds of
# latency that say nothing about the layout.
set ideal [expr {[info exists ::env(ESCH_IDEAL_CLOCKS)] && $::env(ESCH_IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal}]
esch_read_sdc $::env(ESCH_SDC_DIR)/[dict get {func esch.sdc shift esch.shift.sdc} $mode]

# The functional SDC takes setup off the paths from the scan inputs at the
# slices' scan pins, which are hierarchical pins and no endpoints here (STA-1551),
# so the same exception is given through them.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*] -through [get_pins u_slice*/scan_in*]
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# whole block
set summary {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {$worst > 1e10} {
    fail "$check: no constrained path"
    continue
  }
  set line "$check $mode $corner WNS [ps [expr {min($worst, 0)}]] ps TNS [ps $total] ps, worst slack [ps $worst] ps"
  lappend summary $line
  if {$worst < 0} {
    fail $line
  } else {
    puts "ok   $line"
  }
}

# paths across the slice boundaries
set boundary [get_pins [lmap slice $slices {string cat $slice /*}]]
set crossing_report $reports/flat_${mode}_${corner}_crossing.rpt
sta::redirect_file_begin $crossing_report
foreach side {max min} {
  report_checks -through $boundary -path_delay $side -group_path_count 20 -format end
  report_checks -through $boundary -path_delay $side -group_path_count 3 -fields {slew capacitance fanout}
}
sta::redirect_file_end
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "$check: no path crosses a slice boundary"
    continue
  }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  set line "$check $mode $corner across slice boundaries: worst slack [ps [$end slack]] ps, $start to [get_full_name [$end pin]]"
  if {[$end slack] < 0} {
    fail $line
  } else {
    puts "ok   $line"
  }
}

sta::redirect_file_begin $reports/flat_${mode}_${corner}.rpt
puts [join $summary \n]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout}
sta::redirect_file_end

if {[llength $failures] > 0} {
  puts "flat_timing: [llength $failures] failures in $mode at $corner"
  exit 1
}
puts "flat_timing: passed in $mode at $corner"
