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

The rows of the block stand at run r22, whose final stage took ``route.odb``
because its routed ECO left six trunk clock nets open (runs/runs.rst, record
r22).

``mlfr_core:slack``
    Run r22. Setup misses by 1.41 ns in func at the slow corner, at 3198
    endpoints (TNS -1545 ns), worst from ``u_reorder.s4_stored`` into
    ``s5_dirty`` and ``stored_any``: the reorder engine's dirty and
    stored_any terms run through about 25 gates, several of them single-drive
    gates on routed nets of 74 to 120 fF, with 0.39 ns of clock skew against
    the path. Hold misses by 0.003 ns at slow, 0.10 ns at typical and
    0.15 ns at fast, in func and in shift, on the scan paths from
    ``u_reorder.stored_mask`` into ``end_mask`` (1 to 28 endpoints). Removal
    misses by 0.22 ns at fast, from spi_cs_n into the resets of the SPI shift
    register. The routed ECO of r22 estimated -0.49 ns of slow setup and
    -0.12 ns of fast hold on its own database, whose trunk nets its
    detailed route rerouted and left open, so those figures are not results.

``mlfr_core:electrical``
    Run r22. At slow, 14 pins are over their slew limit and 9 over their
    capacitance limit, 2 over capacitance at typical, none at fast (r21: 59
    and 67 at slow). The worst slew is 2.74 ns against 2.51 ns at
    ``_156035_/A2``; ``_162981_/Y`` drives 375 fF and the
    ``data_read_register`` outputs up to 345 fF against 300 fF. No pin is
    over its fanout limit.

``mlfr_core:routing``
    Run r22. Three Metal4 shorts of ``net58117`` (``u_data_2``'s
    ``A_DIN[48]``, from a repair buffer right of the SRAM) with the SRAM's
    Metal4 supply pins at 1877.76 um, 976.1 to 979.0 um: the detailed router
    took the net over the SRAM on Metal5 and down to the pin on its top edge
    through Metal4 jogs. The detailed route, two antenna rounds and the
    routed ECO left it as it was. The SRAM-pin stage (a buffer in front of the
    pin outside the SRAM) routed it clean in a trial on ``route.odb``, and
    stopped on ``eco.odb``, whose trunk nets are open.

``mlfr_core:lvs``
    Run r22. One short, ``net58117`` to VDD, the same shorts as under
    ``mlfr_core:routing``. r21's block was clean.

The rows ``mlfr_core:antenna``, ``mlfr_core:crossings`` and
``mlfr_core:clocks`` were removed after run r22's whole sign-off found nothing
failing under them: no antenna violation after two diode rounds, no scan chain
ends on a synchronizer's first stage, and the nine clock pins behind the
egress reset meet the slew limit with the long egress leaf nets split.

The project's clock report still misses the skew limit at slow: 0.711 ns in
r22 (2.366 to 3.077 ns), 0.816 ns in r21 and 0.680 ns in r20, against 0.6 ns.
These are the three designed attempts (placement-balanced taps; a tree below
every gate with the fanout split; the taps balanced again at global route),
so the target stands missed with the best figure of r20. The cause is the
same in all three: the tap means move by up to 0.35 ns between the estimate
the taps were balanced on and the routed extraction, and the tree builder's
trees below single taps spread by up to 0.5 ns after routing (r22, route.odb with its slow extraction:
clock_tap_3_25_free 2.74 to 3.23 ns, clock_tap_2_23_gate 2.47 to 2.97 ns).
Insertion is met at both corners (3.08 ns slow, 1.67 ns fast) and skew at
fast (0.518 ns).

mlfr_chip
---------

``mlfr_chip:levels``
    The block has not passed a whole sign-off run at its own level. r22's
    run left slack and electrical open (see above).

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
