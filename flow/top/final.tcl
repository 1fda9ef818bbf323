source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/eco.tcl
source flow/top/names.tcl
esch_top_open eco {slow fast}
esch_eco_add_flavours {slow fast}

# plain names
esch_top_plain_names

esch_save 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# extracted timing at both corners from one parasitics file
# The platform gives the M8 and M9 supply straps no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# The port budgets count from the register nearest the mean on the extracted wires, so the SDC follows the
# parasitics. The parasitics are read once more after it, because the output loads that it sets are not timed
# until they are.
set ::clock_tree_built 1
esch_read_sdc constraints/esch.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
esch_top_timing $build/reports/final_timing.txt {slow fast}
esch_report $build/reports/final_area.txt {
  report_design_area
  report_cell_usage
}
esch_report $build/reports/final_clock.txt {
  report_clock_skew
}
