source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/report.tcl
source flow/common/eco.tcl

# One corner a session, as sign-off times it.
set corner $::env(ESCH_CORNER)
esch_top_open eco $corner
esch_eco_add_flavours $corner
esch_eco_read_timing constraints/esch.sdc $build/eco_after.spef $corner
esch_corner_report $build/reports/eco_after_$corner.rpt $corner

# touched instances, swaps and threshold share of the whole round
if {$corner eq "slow"} {
  esch_eco_touched [esch_eco_read_cells $build/eco_cells.txt] $build/reports/eco_changes.rpt
  set out [open $build/reports/eco_changes.rpt a]
  puts $out [format "SLVT share %.2f%% of the cells" [esch_eco_flavour_share SL]]
  puts $out [format "SRAM threshold share %.2f%% of the cells" [esch_eco_flavour_share SRAM]]
  close $out
}
