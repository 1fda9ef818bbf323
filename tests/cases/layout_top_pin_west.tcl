# A top with pb0_deq_valid moved from the south edge to the west edge, which
# scripts/check_layout.tcl must reject.
read_db $::env(ESCH_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm pb0_deq_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {min([$box getDX], [$box getDY])}]
set y [expr {[$die yMax] / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] 0 $y [expr {4 * $width}] [expr {$y + $width}]
write_db $::env(ESCH_BAD_DB)
