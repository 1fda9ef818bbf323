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
# registers in test mode only, where the shift SDC bounds them to half the shift period. The functional paths into
# the reset synchronizers' stages keep the bound of one core_clk period. Each slice takes half of it from its own
# reset pin, so the top's share up to the slices' pins is the other half.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n ts_rst_n}]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n ts_rst_n}] -to [get_pins {*meta_n*/RESETN}]
set_max_delay 555.5 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_slice*/core_rst_n]
