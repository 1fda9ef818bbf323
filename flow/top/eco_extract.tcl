source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/eco.tcl
source flow/top/names.tcl
esch_top_open $::env(ESCH_ECO_DB)
esch_eco_add_flavours slow
esch_top_plain_names

# Extraction rewrites the routed wires of the session's database, so this
# session saves nothing and the ECO sessions read its parasitics.
esch_eco_extract $build/$::env(ESCH_ECO_SPEF) {}
