source constraints/esch.sdc

# The flow repairs functional and shift paths together, so scan_en is left free. It fans out to both clocks'
# registers and has no single launching clock, so it is bounded from the pin to one core_clk period.
unset_case_analysis [get_ports scan_en]
set_max_delay 1111 -ignore_clock_latency -from [get_ports scan_en]

# test_mode is static, but held by case analysis its net gets neither a port buffer nor slew repair, so the flow
# frees it with the same bound as scan_en.
unset_case_analysis [get_ports test_mode]
set_max_delay 1111 -ignore_clock_latency -from [get_ports test_mode]

# With test_mode free, the flow also sees the reset bypass, which takes the resets from the pins straight to the
# registers in test mode only, where the shift SDC bounds them to half the shift period. The functional paths, into
# the reset synchronizers' stages and the slices' reset pins, keep the bound of one core_clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n ts_rst_n}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n ts_rst_n}] -to [get_pins {*meta_n*/RESETN u_slice*/core_rst_n}]

# The scan ports carry data in shift mode only, at a 10 ns period with half of it outside the block. Timed here at
# the functional period, they keep no outside budget, which is still stricter than shift mode.
set_input_delay {*}$core_outside -max 0 [get_ports -filter "direction == input" $core_chains]
set_output_delay {*}$core_outside -max 0 [get_ports -filter "direction == output" $core_chains]
set_input_delay {*}$ts_outside -max 0 [get_ports {scan_in[38]}]
set_output_delay {*}$ts_outside -max 0 [get_ports {scan_out[38]}]
