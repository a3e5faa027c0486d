# functional constraints, less what the chip times itself

# the pads belong to the chip. write_timing_model adds the driving cell of the clk port to every arc of the
# model, and the timer has no command that removes a driving cell, so set_driving_cell is skipped while the
# functional constraints are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/mlfr_core.func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# write_timing_model hangs clocked arcs only on clock ports, so the egress outputs would lose theirs to the clock
# created on the egress gate. Both egress clocks go, the egress registers are timed on clk, and the chip's
# constraints relate the egress outputs to clk through the model.
delete_generated_clock [get_clocks {clk_egress_fwd clk_egress}]
