create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ts_clk -period 10000 [get_ports ts_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift holds the scan enable and test mode high
set_case_analysis 1 [get_ports {scan_en test_mode}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_period 10000
set core_outside [at_mean_arrival core_clk]
set ts_outside [at_mean_arrival ts_clk]

# every data port, with the last scan chain on ts_clk
set core_chains {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.50 * $shift_period}] [get_ports -filter "direction == input" {pb* pause* cfg* meta*}]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" {pb* pause* cfg* meta*}]
set_output_delay {*}$core_outside -max [expr {0.50 * $shift_period}] [get_ports -filter "direction == output" {pb* pause* cfg* meta*}]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" {pb* pause* cfg* meta*}]
set_input_delay {*}$core_outside -max [expr {0.50 * $shift_period}] [get_ports -filter "direction == input" $core_chains]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" $core_chains]
set_output_delay {*}$core_outside -max [expr {0.50 * $shift_period}] [get_ports -filter "direction == output" $core_chains]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" $core_chains]
set_input_delay {*}$ts_outside -max [expr {0.50 * $shift_period}] [get_ports {scan_in[38]}]
set_input_delay {*}$ts_outside -min 0 [get_ports {scan_in[38]}]
set_output_delay {*}$ts_outside -max [expr {0.50 * $shift_period}] [get_ports {scan_out[38]}]
set_output_delay {*}$ts_outside -min 0 [get_ports {scan_out[38]}]

# resets
# The resets have no launching register, and their bound below ignores clock latency, so their input delay counts
# from the clock edge at the pin rather than from the port registers' clock.
set_input_delay -clock core_clk 0 [get_ports {core_rst_n ts_rst_n}]

# In test mode the reset bypass takes the resets from the pins straight to the registers, and the tester changes them
# at the shift rate, so they are bounded to half the shift period like the other inputs.
set_max_delay [expr {0.50 * $shift_period}] -ignore_clock_latency -from [get_ports {core_rst_n ts_rst_n}]
# an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ts_rst_n}]

# the time count crosses into core_clk in Gray code through two-flop synchronizers, and each bit is bounded to
# one functional core_clk period so that the bits of one count arrive together
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_pins {*gray_sync*stage1*/D}]
# the two clocks are unrelated, so the crossing has no hold relation
set_false_path -hold -from [get_clocks ts_clk] -to [get_pins {*gray_sync*stage1*/D}]
