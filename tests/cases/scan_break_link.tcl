# A copy of the slice's netlist with the scan input of the 200th flop on chain
# 3 left open. The simulation must fail that chain and pass the others, and the
# trace must refuse the broken chain.
source tests/scan/chains.tcl

read_db $::env(SCAN_DB)
set out $::env(SCAN_OUT)
set block [ord::get_db_block]

# table of the intact chains
scan_write_table $out/chains.txt [scan_trace]

# walk to the 200th flop
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set position 1} {$position <= 200} {incr position} {
  lassign [lindex [scan_reach $net 0] 0] kind flop
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
puts "bad: chain 3 is open at the scan input of [$flop getName]"

if {![catch {scan_trace} message]} {
  error "bad: the trace passed an open chain"
}
puts "bad: the trace refused it ($message)"

scan_write_verilog $out/netlist.v
