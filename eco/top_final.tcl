source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/eco.tcl
esch_top_open $::env(ESCH_ROUND) {slow fast}
esch_eco_add_flavours {slow fast}

esch_save 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
esch_eco_read_timing constraints/revb/esch.sdc $build/6_final.spef {slow fast}
esch_top_timing $build/reports/final_timing.txt {slow fast}
esch_report $build/reports/final_area.txt {
  report_design_area
  report_cell_usage
}
