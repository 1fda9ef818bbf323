# Copy-back of an ECO route in which the router changed net3335 and net3337.
# In case outside, net1923, which the router left alone, lost a via, and in
# case differs net3337 came back without one. esch_eco_route_copied must fail
# on the one fault that each case holds.
source flow/common/eco.tcl
source eco/route.tcl

set net1923 {net1923 ( wire1930 Y ) ( wire1931 A ) + USE SIGNAL
  + ROUTED M3 ( 27459 24075 ) ( * 29025 ) NEW M2 ( 27459 24075 ) VIA23 NEW M2 ( 27459 29025 ) VIA23 ;}
set net3335 {net3335 ( wire3341 Y ) ( wire3342 A ) + USE SIGNAL
  + ROUTED M2 ( 26001 27045 ) ( 28017 * ) NEW M1 ( 26001 27045 ) VIA12 NEW M1 ( 28017 27045 ) VIA12 ;}
set net3337 {net3337 ( wire3343 A ) ( wire3344 Y ) + USE SIGNAL
  + ROUTED M3 ( 27009 26055 ) ( * 28485 ) NEW M2 ( 27009 26055 ) VIA23 NEW M2 ( 27009 28485 ) VIA23 ;}
set before [dict create "NETS net1923" $net1923 \
              "NETS net3335" {net3335 ( wire3341 Y ) ( wire3342 A ) + USE SIGNAL ;} \
              "NETS net3337" {net3337 ( wire3343 A ) ( wire3344 Y ) + USE SIGNAL ;}]
set routed [dict create "NETS net1923" $net1923 "NETS net3335" $net3335 "NETS net3337" $net3337]

set after $routed
switch -exact -- $::env(ESCH_CASE) {
  outside {
    dict set after "NETS net1923" [string map {" NEW M2 ( 27459 29025 ) VIA23" ""} $net1923]
  }
  differs {
    dict set after "NETS net3337" [string map {" NEW M2 ( 27009 28485 ) VIA23" ""} $net3337]
  }
  default {
    error "no case $::env(ESCH_CASE)"
  }
}
esch_eco_route_copied $before $after $routed {net3335 net3337}
