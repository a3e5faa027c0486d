Narcissus-MLFR limitations
==========================

Both levels are signed off (run r25), and tb/pending holds only the
testbench's two rows. Every check that fails at either level, and
every bench figure that cannot be shown at the pins, stands as a row in
tb/pending with its figure and cause. The rows are given below by level, as
they stand at the runs named in each. A row keyed ``NAME:CHECK`` is one of
the ``signoff`` command's checks at level NAME. A row without a colon is the
testbench's own.

mlfr_core
---------

The block has no row left. Run r25 (runs/runs.rst, record r25) made the
routed ECO's second and third rounds again on r23's first-round database,
with a hold target of 0.03 ns at fast, and its whole sign-off with
``--record`` ended SIGNOFF PASS with 29 passed: setup +0.052 ns at slow, hold
+0.031 ns at fast, no slew, capacitance or fanout miss, and clk_egress's port
skew at 0.165 ns against 0.514 ns. Run r24 passed before it with hold at fast
met by 0.8 ps. Earlier rows and their runs are in runs/runs.rst (r22: routing
and lvs, net58117; antenna and crossings; r23: slack, electrical, clocks).

The project's clock report misses the skew limit at slow: 0.695 ns in r25
and r24 (r25: flops 2.331 to 3.026 ns, SRAMs 2.335 to 2.448 ns, clk_egress
2.472 to 2.910 ns), against 0.6 ns; 0.711 ns in r22, 0.816 ns in r21 and
0.680 ns in r20. Those three are the designed attempts (placement-balanced
taps; a tree below every gate with the fanout split; the taps balanced again
at global route), so the target stands missed with the best figure of r20.
The cause is the same in all three: the tap means move by up to 0.35 ns
between the estimate the taps were balanced on and the routed extraction,
and the tree builder's trees below single taps spread by up to 0.5 ns after
routing (r22, route.odb with its slow extraction: clock_tap_3_25_free 2.74 to
3.23 ns, clock_tap_2_23_gate 2.47 to 2.97 ns). r23 to r25 kept r22's tree;
the routed ECO's later rounds moved eg_data[7]'s clock pin to a nearer leaf
net and put useful-skew buffers in front of early registers' clock pins,
within the flops' spread. At fast the skew is 0.321 ns, within the limit,
and insertion is met at both corners (3.03 ns slow, 1.43 ns fast in r25).

mlfr_chip
---------

The chip has no row left. On r25's block its whole run (``signoff run
signoff/mlfr_chip.toml -j 3 --record``) ended SIGNOFF PASS with 30 passed:
DRC with every deck and density, and LVS, with the block as a checked
macro, and the level check reading the block's PASS (r24 passed the same
way). The row ``mlfr_chip:levels`` was removed before r24's run, once the
block had passed. The row ``mlfr_chip:electrical`` (the spi_miso pad at
10.25 pF against the tri-state pad's tables) was removed when spi_miso moved
to the push-pull sg13g2_IOPadOut16mA, whose tables reach 15 pF
(Narcissus-MLFR interface, section SPI); the rows ``mlfr_chip:drc``,
``mlfr_chip:lvs`` and ``mlfr_chip:record`` after r21's whole run.

The project's flat timing of the chip with the block's netlist under it
(``make flat-timing``, the flow's own SPEFs) has no negative slack on r25:
func slow setup +0.189 ns and hold +0.088 ns, fast hold +0.024 ns in func and
shift. On r24 it missed hold at fast by 0.019 ns on 3 scan paths into
``u_link_table.echo_value``, which r24's block met by 0.8 ps.

Testbench
---------

``bench-fifo-overflow``
    The FIFO overflow path (FIFO_OVERFLOWS and INT_STATUS.FIFO_OVERFLOW)
    cannot be reached from the pins at the stated rates, so no bench run
    covers it. The highest FIFO fill in any run is 124 of 256 bytes (r21).

``bench-ready-bound``
    READY within 64 core cycles of rst_n is not observable at the pins,
    since the first SPI access may start only 200 ns after rst_n. The runs
    check READY at that access.

Other limits
------------

Limits that are not sign-off rows are kept with their subject: the reorder
engine's (Reorder engine, section Weaknesses), the testbench's and the
simulations' (Narcissus-MLFR verification, section Limits), the project's
layout checks' (mlfr_core implementation flow, section Known limits), and
test (Narcissus-MLFR test, section Not done).
