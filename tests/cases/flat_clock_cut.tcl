# A copy of the slice's sign-off output with the clock pin of the now[9]
# register tied low, which scripts/clock_tree.tcl must reject.
set source $::env(ESCH_SLICE_OUT)
set target $::env(ESCH_BAD_OUT)
file mkdir $target/layout $target/parasitics
foreach spef [glob $source/parasitics/*.spef] {
  file copy -force $spef $target/parasitics/
}

set netlist [read [open $source/layout/final.v]]
if {![regsub {(now\[9\]\$_DFF_P_\s+\(\.CLK\()\w+\)} $netlist {\11'b0)} netlist]} {
  error "no clock pin of now\[9\] in $source/layout/final.v"
}
set output [open $target/layout/final.v w]
puts -nonewline $output $netlist
close $output
