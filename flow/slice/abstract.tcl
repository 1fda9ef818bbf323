source flow/common/stage.tcl
set corner $::env(ESCH_CORNER)
set source_stage $::env(ESCH_ABSTRACT_SOURCE)

# One corner a session, since with several loaded every view gets the slow
# clock-to-output. The SDC is read without its driving cells, which the top
# would otherwise count twice.
esch_open $source_stage $corner
set ::esch_abstract 1
if {$source_stage eq "6_final"} {
  set ::clock_tree_built 1
}
esch_read_sdc constraints/esch_slice.sdc
esch_set_rc
if {$source_stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name esch_slice_$corner $build/abstract/esch_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/esch_slice.lef
}
