# A Rev B round that touches 4.1% of the frozen slice's instances, a few of
# each kind, one share point over the slice's limit of 4%. eco/touched.tcl
# must fail on it.
read_db $::env(ESCH_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set logic {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^[A-Z0-9]+x[0-9a-z]+_ASAP7_75t_(R|L)$} $master] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    lappend logic $inst
  }
}
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    incr total
  }
}
set target [expr {int(ceil(0.041 * $total))}]

# 20 removed, 20 added, 200 swapped to SLVT, the rest moved by one site
set index 0
for {set count 0} {$count < 20} {incr count} {
  odb::dbInst_destroy [lindex $logic $index]
  incr index
}
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set count 0} {$count < 20} {incr count} {
  set inst [odb::dbInst_create $block $buffer "revb_bad_buffer_$count"]
  $inst setLocation 10000 10000
  $inst setPlacementStatus PLACED
}
set swapped 0
while {$swapped < 200} {
  set inst [lindex $logic $index]
  incr index
  set slvt [$db findMaster [regsub {_(R|L)$} [[$inst getMaster] getName] _SL]]
  if {$slvt eq "NULL"} continue
  $inst swapMaster $slvt
  incr swapped
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
for {set moved 0} {$moved < $target - 240} {incr moved} {
  set inst [lindex $logic $index]
  incr index
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site}] $y
}
puts "bad case: 20 removed, 20 added, 200 swapped and $moved moved of $total instances"

write_db $::env(ESCH_BAD_DB)
