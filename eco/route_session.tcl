source flow/common/eco.tcl
source eco/route.tcl
set work $::env(ESCH_ECO_ROUTE)
source $work/job.tcl
read_db $work/design.odb
write_def $work/design.def
set tile 5000
set tiles [esch_eco_tiles $eco_route_windows $tile]
esch_eco_trim $tiles $tile $work/design.def
file delete $work/design.def
set before [esch_eco_routes $work/trimmed.def]

# First pass over the copy, then passes that rip up only around markers. Each
# of these takes other costs, because passes with the same costs turn, once a
# pass fixes nothing, to the stubborn-tile search, which reroutes every marked
# tile of the copy nine times over and never ended on markers between wires
# that the round left alone. With new costs a pass works only in the guides of
# the nets that a marker touches.
set incremental 3
set markers_only 0
detailed_route -single_step_dr -output_drc $eco_route_drc -verbose 1
drt::step_dr $eco_route_clip 0 3 8 0 8 0.95 $incremental 1
foreach {offset shape_cost marker_cost fixed_cost} [list 0 8 32 16 -[expr {$eco_route_clip / 3}] 8 48 16 \
                                                     -[expr {2 * $eco_route_clip / 3}] 16 64 24 0 16 96 32] {
  drt::step_dr $eco_route_clip $offset 8 $shape_cost $marker_cost $fixed_cost 0.95 $markers_only 0
}
drt::step_end

# only nets whose shapes moved go back
write_def $work/routed.def
set changed [esch_eco_route_changed $tiles $tile $before [esch_eco_def_routes $work/routed.def]]
set out [open $work/changed.txt w]
puts $out [join $changed \n]
close $out
