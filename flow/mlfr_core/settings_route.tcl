# clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 250
set cts_routing_layers Metal4-Metal5
set cts_wire_layer Metal5
set cts_trim_step 0.11
set clock_root_buffer sg13g2_buf_16
set clock_trunk_buffer sg13g2_buf_16
set clock_tap_buffer sg13g2_buf_16
set clock_leaf_root_buffer sg13g2_buf_8
set clock_channel_min 40.0
set clock_macro_clearance 12.0
set clock_spine_offset 60.0
set clock_trunk_height 40.0
set clock_trunk_step 800.0
set clock_trim_buffer sg13g2_buf_2
set clock_split_buffer sg13g2_buf_8
# a leaf net whose loads span more than this (half-perimeter, um) is split by position
set clock_split_span 900.0
set clock_trim_delay 0.11
set clock_sram_pull 0.15
set cts_hold_margin 0.03
set cts_hold_buffer_percent 15
set hold_margins {fast 0.08 slow 0.05}

# routing
set grt_congestion_iterations 10
# overflow outside the macros up to this many tracks is left to the detailed router; ten iterations left 986
# after the descriptor was moved, at the channel mouths on the column's right edge
set grt_overflow_outside 1500
# overflow inside the SRAMs' outlines ends as shorts on their supply pins, as the 654 tracks of r10 did
set grt_overflow_inside 100
set route_threads 14
# the read data leaves the channels on Metal3 and Metal5, and the mouths of the two middle channels carry about
# 300 nets each. With 0.35 and 0.15 on those layers the global router found the mouths full and sent the rest
# across the SRAMs, so Metal3 and Metal5 keep fewer tracks back; Metal2 carries the pins.
set grt_adjustments {Metal2 0.65 Metal3 0.2 Metal4 0.15 Metal5 0.05}
# routed nets read heavier than their global routes where the detailed router detours them: in r21 slow setup went
# from -0.86 ns after this stage's repair to -1.56 ns on the extracted routed block, with single nets at up to 2.6
# times their global-route capacitance (0.085 to 0.220 pF on the worst path), and 59 slew and 67 capacitance
# misses. The repair here keeps that much in hand.
set grt_slew_margin 40
set grt_cap_margin 40
set grt_setup_margin 0.7
set grt_antenna_iterations 3
set grt_antenna_margin 10
# decap cells fill the rows where they fit, because the block covers most of the die and plain filler leaves
# Activ and GatPoly under the kit's density minimums (35% and 15%) across the chip
set route_fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
# the router's first iteration alone takes about twelve minutes on this block, and five left 135 violations
set route_end_iteration 20
# r21 left five nets over the ratio after one round of diodes; a second round takes the rerouted nets
set route_antenna_rounds 2

