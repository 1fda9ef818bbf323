# The top after its ECO round, with another 7% of its instances moved to the
# SLVT flavour in this session only. esch_top_eco_limits must stop on the
# share of instances touched, which the specification holds to 6% a round.
source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/eco.tcl
source flow/top/eco_limits.tcl
esch_top_open eco
esch_eco_add_flavours slow
set before [esch_eco_read_cells $build/eco_cells.txt]

set db [ord::get_db]
set block [ord::get_db_block]
set total 0
foreach inst [$block getInsts] {
  if {![esch_eco_is_fill [$inst getMaster]]} {
    incr total
  }
}
set wanted [expr {int(0.07 * $total)}]
set swapped 0
foreach inst [$block getInsts] {
  if {$swapped >= $wanted} break
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "bad case: $swapped more cells moved to SLVT"

esch_top_eco_limits $before $build/reports/eco_top_limits.rpt 10.0 6.0
