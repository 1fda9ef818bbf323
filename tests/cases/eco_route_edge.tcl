# The router's copy of one window, in tiles 4 to 6 each way. net3335 is routed
# in the middle tile and net3337 runs up into the top row, next to tiles that
# the copy left out. Its wire and its upper via each meet three such tiles, so
# esch_eco_route_changed must fail with a count of 6.
source flow/common/eco.tcl
source eco/route.tcl
set tile 5000
set tiles [esch_eco_tiles {{20000 20000 30000 30000}} $tile]

set before {
  {NETS net3335} {net3335 ( wire3341 Y ) ( wire3342 A ) + USE SIGNAL ;}
  {NETS net3337} {net3337 ( wire3343 A ) ( wire3344 Y ) + USE SIGNAL ;}
}
set after {
  {NETS net3335} {net3335 ( wire3341 Y ) ( wire3342 A ) + USE SIGNAL
    + ROUTED M2 ( 26001 27045 ) ( 28017 * ) NEW M1 ( 26001 27045 ) VIA12 NEW M1 ( 28017 27045 ) VIA12 ;}
  {NETS net3337} {net3337 ( wire3343 A ) ( wire3344 Y ) + USE SIGNAL
    + ROUTED M3 ( 27009 26055 ) ( * 32085 ) NEW M2 ( 27009 26055 ) VIA23 NEW M2 ( 27009 32085 ) VIA23 ;}
}
esch_eco_route_changed $tiles $tile $before $after
