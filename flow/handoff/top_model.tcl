source flow/handoff/common.tcl
set corner $::env(ESCH_CORNER)
set out $::env(ESCH_HANDOFF_DIR)
set work $::env(ESCH_HANDOFF_WORK)

handoff_open esch $corner
handoff_require_views

# The top's SDC sets the inputs' driving cell for its own sign-off, and
# write_timing_model would count that driver into every arc, where the chip
# adds its own. The view is written from a run-time copy without that line.
set sdc $::env(ESCH_SDC)
set channel [open $sdc]
set text [read $channel]
close $channel
set removed [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {$removed != 1} {
  error "$sdc holds $removed set_driving_cell commands where one was expected"
}
set copy $work/esch_model_$corner.sdc
set channel [open $copy w]
puts -nonewline $channel $text
close $channel

handoff_read_timing $copy
set model $work/esch_$corner.model.lib
write_timing_model -library_name esch_$corner $model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/esch.lef
}

# derated constraints
# As in the slice's views, the model's setup and hold at the data inputs are
# timed again with the derates in place over the input slew.
source flow/slice/view_constraints.tcl
esch_view_constraints $work/esch_$corner.constraints.tsv {0 40 80 160 320} 0
puts [exec python3 scripts/view_constraints.py $model $work/esch_$corner.constraints.tsv $out/esch_$corner.lib]
