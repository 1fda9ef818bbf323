create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ts_clk -period 6400 [get_ports ts_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan is off in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_period 1111
set core_outside [at_mean_arrival core_clk]
set ts_outside [at_mean_arrival ts_clk]

# packet buffer
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports -filter "direction == input" pb*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" pb*]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports -filter "direction == output" pb*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" pb*]

# pause messages
set_input_delay {*}$core_outside -max [expr {0.55 * $core_period}] [get_ports -filter "direction == input" pause*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" pause*]
set_output_delay {*}$core_outside -max [expr {0.55 * $core_period}] [get_ports -filter "direction == output" pause*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" pause*]

# configuration
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports -filter "direction == input" cfg*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" cfg*]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports -filter "direction == output" cfg*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" cfg*]

# pass-through bus
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports -filter "direction == input" meta*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" meta*]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports -filter "direction == output" meta*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" meta*]

# scan chains, the last one on ts_clk
set core_chains {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports -filter "direction == input" $core_chains]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" $core_chains]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports -filter "direction == output" $core_chains]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" $core_chains]
set_input_delay {*}$ts_outside -max 3200 [get_ports {scan_in[38]}]
set_input_delay {*}$ts_outside -min 0 [get_ports {scan_in[38]}]
set_output_delay {*}$ts_outside -max 3200 [get_ports {scan_out[38]}]
set_output_delay {*}$ts_outside -min 0 [get_ports {scan_out[38]}]

# scan_en and test_mode are held low by the case analysis above, so the slices' scan inputs select no register
# input and the paths from the block's scan inputs into them are false for setup in this mode. The scan testbench's
# functional hold run toggles every scan input with both held low and checks that no register changes. The shift
# SDC times these paths.
set_false_path -setup -from [get_ports scan_in*] -to [get_pins u_slice*/scan_in*]

# resets
# The resets have no launching register, and their bound below ignores clock latency, so their input delay counts
# from the clock edge at the pin rather than from the port registers' clock.
set_input_delay -clock core_clk 0 [get_ports {core_rst_n ts_rst_n}]

# the resets assert asynchronously and are released through reset synchronizers here and in each slice, so they
# are bounded to one core_clk period from the pin
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n ts_rst_n}]
# an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ts_rst_n}]

# the time count crosses into core_clk in Gray code through two-flop synchronizers, and each bit is bounded to
# one core_clk period so that the bits of one count arrive together
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_pins {*gray_sync*stage1*/D}]
# the two clocks are unrelated, so the crossing has no hold relation
set_false_path -hold -from [get_clocks ts_clk] -to [get_pins {*gray_sync*stage1*/D}]
