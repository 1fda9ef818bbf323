source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/eco.tcl
set stage $::env(ESCH_ECO_DB)
esch_top_open $stage

# The platform gives the M8 and M9 supply straps no resistance. As in the
# slice, extraction runs in a session that saves nothing.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
esch_eco_extract $build/$::env(ESCH_ECO_SPEF) {}
