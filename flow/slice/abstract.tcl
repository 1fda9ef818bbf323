source flow/common/stage.tcl
source flow/common/eco.tcl
set corner $::env(ESCH_CORNER)
set source_stage $::env(ESCH_ABSTRACT_SOURCE)
set abstract_dir $::env(ESCH_ABSTRACT_DIR)

# One corner a session, since with several loaded every view gets the slow
# clock-to-output. The SDC is read without its driving cells, which the top
# would otherwise count twice.
esch_open $source_stage $corner
esch_eco_add_flavours $corner
set ::esch_abstract 1
set tree_built [expr {$source_stage ni {dplace repair}}]
if {$tree_built} {
  set ::clock_tree_built 1
}
# Rev B's views are written from its own constraints.
if {[info exists ::env(ESCH_ABSTRACT_SDC)]} {
  esch_read_sdc $::env(ESCH_ABSTRACT_SDC)
} else {
  esch_read_sdc constraints/esch_slice.sdc
}
esch_set_rc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$source_stage eq "6_final"} {
  read_spef $build/6_final.spef
} elseif {$source_stage eq "groute"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name esch_slice_$corner $abstract_dir/esch_slice_$corner.model.lib
if {$corner eq "slow"} {
  # The top's IR analysis draws a macro's current at the middle of each
  # supply pin shape, so the straps are written as pieces of the top's pitch.
  write_abstract_lef -bloat_occupied_layers $abstract_dir/esch_slice.whole.lef
  puts [exec python3 scripts/supply_pieces.py $abstract_dir/esch_slice.whole.lef $abstract_dir/esch_slice.lef 5.4]
}

# derated constraints
# The views of a placed slice, which only the top's early run reads, keep the
# model's own constraints (ESCH_VIEW_SLEWS empty).
set slews {0 40 80 160 320}
if {[info exists ::env(ESCH_VIEW_SLEWS)]} {
  set slews $::env(ESCH_VIEW_SLEWS)
}
set model $abstract_dir/esch_slice_$corner.model.lib
set view $abstract_dir/esch_slice_$corner.lib
if {[llength $slews] == 0} {
  file copy -force $model $view
} else {
  source flow/slice/view_constraints.tcl
  esch_view_constraints $abstract_dir/esch_slice_$corner.constraints.tsv $slews
  puts [exec python3 scripts/view_constraints.py $model $abstract_dir/esch_slice_$corner.constraints.tsv $view]
}
