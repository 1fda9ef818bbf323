source flow/common/stage.tcl
source flow/slice/route_settings.tcl
source flow/common/eco.tcl
esch_open droute

# Extraction rewrites the routed wires of the session's database, and a
# detailed route that starts from them finds their shapes broken (43,280
# markers where the routed slice had 15, run r23). The ECO session therefore
# reads these parasitics and never extracts before its route.
esch_eco_extract $build/eco_before.spef {}
