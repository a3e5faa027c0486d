# clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 250
set cts_routing_layers Metal4-Metal5
set cts_wire_layer Metal5
set cts_trim_step 0.11
set cts_hold_margin 0.03
set cts_hold_buffer_percent 15

# routing
set route_threads 10
set grt_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set route_end_iteration 64
