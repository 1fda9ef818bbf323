source flow/common/stage.tcl
source flow/slice/route_settings.tcl
source flow/common/report.tcl
esch_open droute {slow fast}

esch_save 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# extracted timing, one parasitics file a corner
set ::clock_tree_built 1
esch_read_sdc constraints/esch_slice.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
esch_corner_report $build/reports/final_timing.rpt {slow fast}
esch_report $build/reports/final_area.rpt {
  report_design_area
  report_cell_usage
}
esch_report $build/reports/final_clock.rpt {
  report_clock_skew
}
