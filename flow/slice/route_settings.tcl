source flow/slice/settings.tcl

# clock tree
# Clock wires are estimated on M5, where the tree is routed, because the
# platform's default resistance is that of the lower layers.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set macro_clock_pins {clk wclk rclk}
set memory_clock_advance 1
# With obstruction handling on, the tree builder put every level of the
# register tree on the core's south edge, 80 um from some leaves.
set clock_cluster_size 25
set clock_cluster_diameter 50

# repair after the tree
set setup_margin 5
set hold_margin 10
# Repair works on the worst half of the failing endpoints, because all of
# them took over ten minutes a pass after the tree.
set repair_tns 50

# repair after global routing
set groute_hold_margin 20
set groute_slew_margin 10

# routing
set routing_adjustment 0.25
set detailed_route_iterations 64

# ECO on the routed slice, with extracted wires at both corners
# Hold is repaired to 10 ps so that at least 5 ps remain once the changed nets
# are routed, because flat timing of both levels reads hold inside the slice
# 4 to 6 ps worse than the slice alone.
set eco_setup_margin 10
set eco_hold_margin 10
set eco_slew_margin 10
set eco_cap_margin 10
set eco_slvt_share 10.0
set eco_route_clip 21
