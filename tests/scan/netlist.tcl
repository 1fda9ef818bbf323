source [file join [file dirname [info script]] chains.tcl]

read_db $::env(SCAN_DB)
set out $::env(SCAN_OUT)

set block_tables {}
if {[info exists ::env(SCAN_BLOCK_TABLE)]} {
  lassign $::env(SCAN_BLOCK_TABLE) master file
  dict set block_tables $master [scan_read_table $file]
}

set chains [scan_trace $block_tables]
scan_write_table $out/chains.txt $chains
foreach entry $chains {
  lassign $entry chain length inversions route
  puts "trace: chain $chain has $length flops and $inversions inversions $route"
}

set shadowed [scan_shadowed_ports]
set channel [open $out/shadowed.txt w]
foreach name $shadowed {
  puts $channel $name
  puts "netlist: an internal net is written as port bit $name"
}
close $channel

scan_write_verilog $out/netlist.v
