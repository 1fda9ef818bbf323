# A copy of the slice's sign-off output whose parasitics lack the net at the D
# pin of the now[9] register, which scripts/flat_timing.tcl must reject.
set source $::env(ESCH_SLICE_OUT)
set target $::env(ESCH_BAD_OUT)
file mkdir $target/layout $target/parasitics
file copy -force $source/layout/final.v $target/layout/final.v

set netlist [read [open $source/layout/final.v]]
if {![regexp {now\[9\]\$_DFF_P_\s+\([^;]*?\.D\((\w+)\)} $netlist -> net]} {
  error "no now\[9\] register in $source/layout/final.v"
}
foreach spef [glob $source/parasitics/*.spef] {
  set text [read [open $spef]]
  set start [string first "*D_NET $net " $text]
  if {$start < 0} {
    error "no net $net in $spef"
  }
  set end [string first "*END" $text $start]
  set output [open $target/parasitics/[file tail $spef] w]
  puts -nonewline $output [string range $text 0 $start-1][string range $text $end+4 end]
  close $output
}
