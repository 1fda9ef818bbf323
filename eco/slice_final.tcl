source flow/common/stage.tcl
source flow/slice/route_settings.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
esch_open $::env(ESCH_ROUND) {slow fast}
esch_eco_add_flavours {slow fast}

esch_save 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# extracted timing, with the SDC after the parasitics as in the Rev A final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
esch_eco_read_timing constraints/revb/esch_slice.sdc $build/6_final.spef {slow fast}
esch_corner_report $build/reports/final_timing.rpt {slow fast}
esch_report $build/reports/final_area.rpt {
  report_design_area
  report_cell_usage
}
