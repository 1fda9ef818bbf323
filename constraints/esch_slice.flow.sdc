# An ECO round for another period (Rev B) sets esch_period before reading this.
if {[info exists ::esch_period]} {
  set period $::esch_period
} else {
  set period 1111
}

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# scan_en and test_mode are left free, so that repair sees the functional and
# the shift paths at once, both at the functional period.
source [file join [file dirname [info script]] esch_slice.env.tcl]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# packet buffer
set pb_inputs [get_ports -filter "direction == input" pb_*]
set pb_outputs [get_ports -filter "direction == output" pb_*]
set_input_delay {*}$outside -max [expr {0.55 * $period}] $pb_inputs
set_input_delay {*}$outside -min 0 $pb_inputs
set_output_delay {*}$outside -max [expr {0.55 * $period}] $pb_outputs
set_output_delay {*}$outside -min 0 $pb_outputs

# ports from the top's fan-out registers
set top_inputs [get_ports -filter "direction == input" {pause_* cfg_* time_now*}]
set top_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$outside -max [expr {0.35 * $period}] $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max [expr {0.35 * $period}] $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# test ports
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
set_input_delay {*}$outside 0 [get_ports core_rst_n]

# core_rst_n asserts asynchronously into the reset synchronizer and, through
# the test-mode bypass, reaches every synchronous reset. The bypass paths are
# bounded to one period. The synchronizer's stages keep half a period, as in
# the sign-off constraints, because the top's flow takes the other half up to
# the slice's pin. Hold is skipped, because the functional release is
# resynchronized.
set_max_delay $period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay [expr {0.5 * $period}] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {*meta_n*/RESETN}]
set_false_path -hold -from [get_ports core_rst_n]

# test_mode
# test_mode is static, held low in functional mode and high in every test
# mode, so its paths are not timed against the functional period.
set_false_path -from [get_ports test_mode]
