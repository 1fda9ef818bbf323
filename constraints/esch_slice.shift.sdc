set period 10000

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Shift mode holds the scan enable and the reset bypass high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] esch_slice.env.tcl]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# every data port
set data_inputs [get_ports -filter "direction == input" {pb_* pause_* cfg_* time_now* scan_in* core_rst_n}]
set data_outputs [all_outputs]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# The reset synchronizer's two stages take core_rst_n on their reset pins in
# every mode, and their release is resynchronized before any other register
# sees it, so their removal check is skipped here as in functional mode. The
# registers that test_mode puts directly on core_rst_n keep their check.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {*reset_sync*meta_n*/RESETN}]
