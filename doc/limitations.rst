Narcissus-MLFR limitations
==========================

The design is not signed off. Every check that fails at either level, and
every bench figure that cannot be shown at the pins, stands as a row in
tb/pending with its figure and cause. The rows are given below by level, as
they stand at the runs named in each. A row keyed ``NAME:CHECK`` is one of
the ``signoff`` command's checks at level NAME. A row without a colon is the
testbench's own.

mlfr_core
---------

The rows of the block stand at run r23, whose final stage took the routed
ECO's database (runs/runs.rst, record r23).

``mlfr_core:slack``
    Run r23. Setup misses by 0.78 ns in func at the slow corner, at 117
    endpoints (TNS -23.3 ns), worst from ``u_registers.timeout_index`` into
    the bundle counters' timeout fields: about 30 gates, with weak drivers on
    routed nets (``timeout_index[0]`` drives 104 fF, a nor2_1 79 fF at 1.04 ns
    of slew) and, at the end, ``fanout59120`` (sg13g2_buf_4) on a 440 fF net
    that took a diode in the ECO's first antenna round, with 0.22 ns of clock
    skew against the path. The ECO's sessions repair before its route, so a
    net that the route or a diode round lengthens is not repaired again. Hold
    and removal are met at every corner and mode (r22: -0.15 ns of hold and
    -0.22 ns of removal at fast). r22's worst paths, the reorder engine's
    dirty and stored_any terms, left the worst list with the restructured
    RTL (r23's routed block before the ECO: -0.82 ns, against r22's
    -1.41 ns).

``mlfr_core:electrical``
    Run r23. At slow, 6 pins are over their slew limit (worst
    ``u_data_4``'s ``A_ADDR[1]`` at 0.77 ns against 0.595 ns, then
    ``A_ADDR[6]`` of u_data_4 and u_data_5, ``A_DIN[49]`` of u_data_4, and
    two cells over 2.51 ns) and 8 over their capacitance limit
    (``_163075_/Y`` 397 fF and ``_162805_/Y`` 340 fF against 300 fF, a
    ``data_read_register`` output at 337 fF, five SRAM outputs at 65 to
    78 fF against 64 fF); 4 slew and 5 capacitance misses at typical, 4 and
    1 at fast, the same in shift (r22: 14 and 9 at slow). No pin is over its
    fanout limit; the diodes on four fanout buffers' nets count as load, not
    as fanout.

``mlfr_core:clocks``
    Run r23. The port skew of clk_egress at slow is 0.67 ns against
    0.51 ns: ``eg_data[7]``'s register is clocked at 3.32 ns against the port
    registers' mean of 2.66 ns, behind two split buffers of the egress leaf
    tree (``clock_split_28``, sg13g2_buf_8, on a 453 fF net, then
    ``clock_split_31`` at 0.67 ns). Every other item of the check passes, as
    all did in r22.

The rows ``mlfr_core:routing`` and ``mlfr_core:lvs`` (r22's net58117, shorted
to the supply pins of u_data_2) were removed after run r23's whole sign-off
found nothing failing under them: the detailed route and the routed ECO end
with 0 violations and no unrouted net, and LVS is clean.

The rows ``mlfr_core:antenna`` and ``mlfr_core:crossings`` were removed
after run r22's whole sign-off found nothing failing under them (no antenna
violation after two diode rounds, no scan chain ending on a synchronizer's
first stage); r23 passes both again. The row ``mlfr_core:clocks``, removed
after r22, is back for r23's egress port skew (above).

The project's clock report still misses the skew limit at slow: 0.711 ns in
r22 (2.366 to 3.077 ns), 0.816 ns in r21 and 0.680 ns in r20, against 0.6 ns.
These are the three designed attempts (placement-balanced taps; a tree below
every gate with the fanout split; the taps balanced again at global route),
so the target stands missed with the best figure of r20. The cause is the
same in all three: the tap means move by up to 0.35 ns between the estimate
the taps were balanced on and the routed extraction, and the tree builder's
trees below single taps spread by up to 0.5 ns after routing (r22, route.odb
with its slow extraction: clock_tap_3_25_free 2.74 to 3.23 ns,
clock_tap_2_23_gate 2.47 to 2.97 ns). Run r23, built with the tree of r22 on
the new RTL and taken through the routed ECO, reads 1.019 ns at slow: the
flops alone spread 0.697 ns (2.329 to 3.026 ns) and clk_egress reaches
3.348 ns through the split buffers of its leaf tree (the port skew above);
at fast 0.588 ns, within the limit. Insertion is met at both corners
(3.35 ns slow, 1.70 ns fast in r23).

mlfr_chip
---------

``mlfr_chip:levels``
    The block has not passed a whole sign-off run at its own level. r23's
    run left slack, electrical and clocks open (see above).

The row ``mlfr_chip:electrical`` (the spi_miso pad at 10.25 pF against the
tri-state pad's tables) was removed when spi_miso moved to the push-pull
sg13g2_IOPadOut16mA, whose tables reach 15 pF (Narcissus-MLFR interface,
section SPI).

The chip's whole run of r21 (``signoff run signoff/mlfr_chip.toml -j 4
--record``) found nothing failing under the former rows ``mlfr_chip:drc``,
``mlfr_chip:lvs`` and ``mlfr_chip:record``, which were removed: DRC (every
deck, the extra rules too) and LVS pass with r21's block as a checked macro,
and runs/signoff.csv holds the chip's figures of r21.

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
