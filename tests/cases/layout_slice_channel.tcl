# A slice with the channel between state banks 0 and 1 widened by 1.08 um,
# which scripts/check_layout.tcl must reject.
read_db $::env(ESCH_DB)
set block [ord::get_db_block]
set bank [$block findInst {u_state_banks.g_bank\[1\].u_ram.u_ram}]
set location [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setLocation [expr {[lindex $location 0] + 1080}] [lindex $location 1]
$bank setPlacementStatus LOCKED
write_db $::env(ESCH_BAD_DB)
