source flow/common/stage.tcl
source flow/slice/settings.tcl
esch_open pins

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 follow the rails. M5 straps cross the macros, whose supply pins
# are M4 stripes, and the M6 straps above them are the slice's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
set masters [list $state_master $param_master $leaf_master]
# The core grid keeps out of the halo at the pin edges only. A full halo also took the vias of the rail below each
# macro row, and a clock buffer 24 um from the nearest via on that rail had a VSS drop of 3.39% (run r16).
set grid_halo_rail 0.27
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $masters \
  -halo [list $macro_halo $grid_halo_rail $macro_halo $grid_halo_rail]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

esch_save pdn
