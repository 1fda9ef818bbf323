source flow/common/stage.tcl
source flow/slice/route_settings.tcl
source flow/common/report.tcl
source flow/common/eco.tcl

# One corner a session with the Rev B SDC, as sign-off times it.
set corner $::env(ESCH_CORNER)
set stage $::env(ESCH_ECO_DB)
esch_open $stage $corner
esch_eco_add_flavours $corner
esch_eco_read_timing constraints/revb/esch_slice.sdc $build/$stage.spef $corner
esch_corner_report $build/reports/${stage}_$corner.rpt $corner
