# floorplan
# The core is 263.52 x 107.19 um, 4880 sites by 397 rows, sized for 52% of
# the placed slice's measured area with room for the clock tree and hold
# buffers, and shaped so that the block stays 2:1 around its spine and
# column. The 2.16 um margin puts the core origin on both the row grid and the
# M4 track grid, so macros placed on multiples of 2.16 um have their M4 pins
# on track.
set die_area {0 0 267.84 111.51}
set core_area {2.16 2.16 265.68 109.35}
set site_width 0.054
set row_height 0.27
set macro_grid_y 2.16

# macros
set macro_halo 1.08
set state_master fakeregfile_128x64
set param_master fakeram_256x64
set leaf_master fakeregfile_64x64
set state_pair_count 8
set state_channel_sites 120
set param_channel_sites 80
set leaf_east_gap 40.0

# pins
set pin_layers {M4 M6}
set pin_min_tracks 2
set pb_pin_span {2.16 26.0}
set control_pin_span {28.0 32.0}
set top_pin_span {34.0 58.0}

# power grid
set power_pin_layer M6
set rail_pitch 0.54
set strap_pitch 5.4

# scan
set scan_chain_count 8
set scan_chain_limit 600
set scan_flop_master SDFHx1_ASAP7_75t_R
set scan_skip_patterns {*rst_sync* *meta_n* *align_n*}
set sync_first_stage_pattern *stage1*

# placement
set place_density 0.55
set max_routing_layer M6
set min_routing_layer M2
# The target is 52% within 2 points on the routed slice. The clock tree and
# hold buffers come after placement and added 1.4 points from run r32a (53.0%
# placed) to run r38 (54.41% routed), so the placed window is the routed one
# moved down by that growth.
set utilization_routed {50.0 54.0}
set utilization_growth 1.4
set utilization_placed [lmap bound $utilization_routed {expr {$bound - $utilization_growth}}]
