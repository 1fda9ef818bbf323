source flow/common/stage.tcl
source flow/slice/settings.tcl
esch_open scan
esch_read_sdc constraints/esch_slice.flow.sdc
esch_set_rc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Synthesis buffers go, so that repair buffers from placed positions, and
# every port gets a buffer of its own.
remove_buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# one tie cell per constant output
# The reserved output bits are left on one tie cell's net once the synthesis buffers go, and the top, which connects
# each port to a net of its own, found them shorted in LVS (run r17). Every port after the first gets its own tie cell.
set block [ord::get_db_block]
set ties {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
foreach inst $ties {
  set output [$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]]
  set ports [lsort -dictionary [lmap bterm [[$output getNet] getBTerms] {$bterm getName}]]
  foreach name [lrange $ports 1 end] {
    set base [string map {[ _ ] {}} $name]
    set port_net [odb::dbNet_create $block "${base}_tie"]
    [$block findBTerm $name] connect $port_net
    # A cell and a net of one name make the written netlist unreadable.
    set tie [odb::dbInst_create $block [$inst getMaster] "tie_${base}"]
    [$tie findITerm [[$output getMTerm] getName]] connect $port_net
  }
  puts "gplace: [$inst getName] drives [llength $ports] ports, each now on a tie cell of its own"
}

# The first pass places cells without pins, the pins then move to the cells
# they serve within their regions, and the second pass places for timing.
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1
source flow/slice/pin_placement.tcl
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven -routability_driven

estimate_parasitics -placement
esch_report $build/reports/gplace_timing.rpt {
  report_wns
  report_tns
}

global_connect

esch_save gplace
