set eco_setup_margin 0.02
set eco_slew_margin 20
set eco_cap_margin 20
# buffers that the setup session may not add: the weak ones, and the delay cells, which repair_design took for
# fanout buffers once the weak ones were barred (run r15)
set eco_setup_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# setup slack that hold repair keeps at its own corner
set eco_hold_setup_margins {fast 0.5 slow 0.05}
set eco_hold_cell sg13g2_dlygate4sd3_1
set eco_hold_cell_delay 1.0
set eco_hold_rounds 3
# the other hold sessions' guard: slow func setup slack per endpoint from the slow func hold session, listed up to
# 3 ns, and the delay cell's slow delay with a light load (0.66 to 0.81 ns in the slow Liberty)
set eco_slow_slack eco_hold_slow_func.slack
set eco_slow_slack_listed 3.0
set eco_hold_slow_reserve 0.05
set eco_hold_cell_slow_delay 0.85
# a later round's hold target at each corner, and the slow setup slack that a cell on a pin that already meets hold
# must leave: the sign-off tool's guide (closing, ihp-sg13g2 at size) found that a hold margin of 0.03 ns left no miss
set eco_hold_targets {fast 0.03 slow 0.0}
set eco_hold_margin_slow_reserve 0.15
# the ECO's detailed route, at a count of its own: fourteen, as the detailed route stage, since a round's pass
# on the first round's 687 nets took over 40 minutes at eight (record r32) and nothing else runs beside it
set eco_route_threads 14
# the buffer in front of an SRAM pin whose net the routed ECO left with violations, and its distance from the edge
set eco_pin_buffer sg13g2_buf_4
set eco_pin_offset 3.0
# its nets are few, and the routed ECO before it has had its own antenna rounds
set eco_pin_antenna_rounds 1
# the second round (eco_second.tcl): setup margin of its sizing on the extracted wires, where the resized cells'
# nets are routed again; port registers further than the target from their group's clock mean move to a leaf net
# of the group within reach; the buffers it puts at ports and on nets over a slew or capacitance limit
set eco_second_setup_margin 0.10
set eco_port_skew_target 0.35
# the egress leaf nets drive port registers up to 420 um from their buffers, and a register placed apart from its
# group can lie 260 um from the nearest of them
set eco_port_skew_reach 300.0
set eco_port_buffer sg13g2_buf_2
set eco_electrical_buffer sg13g2_buf_8
set eco_diode_cell sg13g2_antennanp
# useful skew in the second round's last session: slack sought at each register past its miss, the buffer and its
# delay with one register's clock pin at slow and fast (kept high), the setup slack kept on the paths a delayed
# register launches, and the hold slack kept at its inputs, in buffers' worth; pins that the fast sessions' hold
# files do not list keep at least the listed bound
set eco_skew_margin 0.15
set eco_skew_buffer sg13g2_buf_2
set eco_skew_buffer_slow_delay 0.15
set eco_skew_buffer_fast_delay 0.08
set eco_skew_reserve 0.5
set eco_skew_hold_reserve 1.0
set eco_skew_max_buffers 4
set eco_hold_listed 1.0
