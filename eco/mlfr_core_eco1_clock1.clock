# first round of the clock ECO on release 1.0's final.odb (mlfr_core implementation flow, section Clock ECO)

# clock_tap_3_30_gate: the split buffers clock_split_22 and clock_split_24 put the global counter's fourth gate
# and the tick-count gate 0.6 ns behind the tap's other gates (3.02 and 3.00 ns at slow). Both chains start again
# at the tap tree's two leaf drivers, and clock_split_24 goes.
move clock_split_26/A clknet_1_0__leaf_clock_tap_3_30_gate_net
move clock_split_27/A clknet_1_1__leaf_clock_tap_3_30_gate_net
remove clock_split_24

# clk_egress: u_egress.out_ready hangs two split buffers below clkbuf_2_2__f_clk_egress (2.91 ns at slow)
move clock_split_30/A clknet_2_2__leaf_clk_egress
remove clock_split_28
