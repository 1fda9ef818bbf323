# A copy of the slice's netlist in which the first flop of chain 3 takes its data input from the scan input, as if
# scan_in[3] reached a register in functional mode. The hold run must fail chain 3.
source tests/scan/chains.tcl

read_db $::env(SCAN_DB)
set out $::env(SCAN_OUT)
set block [ord::get_db_block]

scan_write_table $out/chains.txt [scan_trace]

set net [[$block findBTerm "scan_in\[3\]"] getNet]
lassign [lindex [scan_reach $net 0] 0] kind flop
set data [$flop findITerm D]
$data disconnect
$data connect [[$flop findITerm SI] getNet]
puts "bad: [$flop getName] takes its data input from the net of scan_in\[3\]"

scan_write_verilog $out/netlist.v
