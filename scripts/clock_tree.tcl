# Clock arrival at every register and macro clock pin of the flat block, the
# slices' own included. Run from the project root in sta, one corner a
# session, with the variables that scripts/checks.mk sets.

set top_out $::env(ESCH_TOP_OUT)
set slice_out $::env(ESCH_SLICE_OUT)
set corner $::env(ESCH_CORNER)
set reports $::env(ESCH_REPORTS)
set skew_limit $::env(ESCH_SKEW_LIMIT)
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

# netlists and parasitics
read_verilog $slice_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design esch
set slices [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  error "found [llength $slices] slice instances"
}
set spef_name [dict get {slow SS typical TT fast FF} $corner]
read_spef $top_out/parasitics/$spef_name.spef
foreach slice $slices {
  read_spef -path $slice $slice_out/parasitics/$spef_name.spef
}

# clocks
# The SDC is read before the clocks are propagated, so that its port delays
# skip the search for the mean arrival, which this report does not need.
esch_read_sdc $::env(ESCH_SDC_DIR)/esch.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# sinks
# Clock gates are part of the tree and are left out. A macro's clock pins are
# its inputs on the clock network.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks [list registers $pin]
  }
}
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sinks [list macros $pin]
    }
  }
}

# arrivals of the rising edge
set table [open $reports/clock_tree_$corner.tsv w]
puts $table "pin\tlevel\tkind\tclock\tearly_ps\tlate_ps"
set groups [dict create]
set unclocked 0
foreach sink $sinks {
  lassign $sink kind pin
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_slice\d+)/} $name -> slice] ? $slice : "top"}]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      break
    }
    lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
  }
  if {[llength $times] != 2} {
    incr unclocked
    if {$unclocked <= 10} {
      fail "$name has no propagated clock arrival"
    }
    continue
  }
  lassign $times early late
  puts $table "$name\t$level\t$kind\t$clock\t[ps $early]\t[ps $late]"
  foreach group [list [list $level $kind $clock] [list all $kind $clock]] {
    dict lappend groups $group [list $early $late]
  }
}
close $table
if {$unclocked > 0} {
  fail "$unclocked clock pins have no propagated clock arrival"
}

# summary
# Insertion delay is the late arrival, and the spread is that of the late
# arrivals within a group.
puts [format "%-9s %-10s %-9s %7s %9s %9s %9s %9s %9s" level kind clock pins early_min early_max late_min late_max spread]
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign $group level kind clock
  set early [lmap pair [dict get $groups $group] {lindex $pair 0}]
  set late [lmap pair [dict get $groups $group] {lindex $pair 1}]
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  set spread [expr {$late_max - $late_min}]
  puts [format "%-9s %-10s %-9s %7d %9s %9s %9s %9s %9s" $level $kind $clock [llength $late] \
    [ps [tcl::mathfunc::min {*}$early]] [ps [tcl::mathfunc::max {*}$early]] [ps $late_min] [ps $late_max] [ps $spread]]
  if {$level eq "all" && $kind eq "registers" && $clock eq "core_clk"} {
    set block_spread [ps $spread]
  }
}
foreach level [concat top $slices] {
  if {![dict exists $groups [list $level registers core_clk]]} {
    fail "$level has no core_clk register with a clock arrival"
  }
}
if {![info exists block_spread]} {
  fail "no core_clk register found"
} elseif {$block_spread > $skew_limit} {
  fail "core_clk arrivals at the registers spread over $block_spread ps at $corner, over $skew_limit ps"
} else {
  puts "ok   core_clk arrivals at the registers spread over $block_spread ps at $corner, within $skew_limit ps"
}

if {[llength $failures] > 0} {
  puts "clock_tree: [llength $failures] failures at $corner"
  exit 1
}
puts "clock_tree: passed at $corner"
