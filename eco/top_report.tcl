source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/eco.tcl

# one corner a session with the Rev B SDC
set corner $::env(ESCH_CORNER)
set stage $::env(ESCH_ECO_DB)
esch_top_open $stage $corner
esch_eco_add_flavours $corner
esch_eco_read_timing constraints/revb/esch.sdc $build/$stage.spef $corner
esch_top_timing $build/reports/${stage}_$corner.txt $corner
