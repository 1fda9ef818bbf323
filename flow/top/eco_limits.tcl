# A round stops the stage when its SLVT share or its share of the top's
# instances, against the cells before the round, is over its limit.
proc esch_top_eco_limits {before report slvt_limit touched_limit} {
  set touched [esch_eco_touched $before $report]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![esch_eco_is_fill [$inst getMaster]]} {
      incr total
    }
  }
  set slvt_share [esch_eco_flavour_share SL]
  set touched_share [expr {100.0 * $touched / $total}]
  puts [format "eco: SLVT share %.2f%% of the cells, %d of %d instances touched (%.2f%%)" \
    $slvt_share $touched $total $touched_share]
  if {$slvt_share > $slvt_limit} {
    error [format "eco: SLVT share %.2f%% is over the top's %.1f%%" $slvt_share $slvt_limit]
  }
  if {$touched_share > $touched_limit} {
    error [format "eco: %d of %d instances touched, over %.1f%%" $touched $total $touched_limit]
  }
}
