# Markers after an ECO route: two between nets and cells that the round left
# alone, and a short between one of the round's new wires (net3337) and a net
# that kept its wires. esch_eco_route_check must list the first two apart and
# fail on the short.
source flow/common/eco.tcl
source eco/route.tcl
set touched [dict create net:net3337 1 net:net3335 1 inst:wire3343 1 inst:eco_fill_0 1]
esch_eco_route_check tests/cases/eco_route_markers.rpt $touched 0
