Narcissus-MLFR limitations
==========================

Release 1.0 signs off at both levels (SIGNOFF PASS in the release run r26),
and it misses one target of the specification, the clock skew at the slow
corner. Three targets, the flat timing, the insertion and the skew at the fast
corner, were read on typical wires only and are pending at each corner's own
parasitics. Every miss is listed as a row in tb/pending with its figure and
cause. A row keyed ``NAME:CHECK`` would be one of the ``signoff`` command's
checks at level NAME, and release 1.0 has none. A row without a colon is the
project's own: a project check that misses its target, or a bench figure that
the pins cannot show. The ``signoff`` command leaves such rows to the project
and parses only the keyed ones, so ``signoff run --only lock,design,bench``
passes at both levels with the four rows below.

The current RTL (commit f048a5a), which mends defects of release 1.0 at the
pins, has no signed-off layout: its build (runs/runs.rst, record r33) went
through detailed routing and the first routed ECO round's repair sessions, at
-0.247 ns of slow setup, and stopped in that round's detailed routing pass. Release 1.0's RTL drains dropped
fragments by a walk of their cells, and its FIFO overflows at the stated rates
behind such drains; the current RTL's FIFO holds at most 124 of 256 bytes in
the runs at the stated rates, and the errors run reaches the overflow path
only with in_clk above its stated rate (verification document, section
Results). The layout figures below are release 1.0's, measured on typical
wires at every corner, and none is of the current RTL or at a corner's own
parasitics.

=========================== ============================================== ==========
Row                         Miss                                           Since
=========================== ============================================== ==========
``clock-report``            clock skew at slow, 0.695 ns against 0.6 ns    r20
                            on typical wires, 0.739 ns at slow parasitics
``clock-insertion``         insertion not measured at each corner's own    r26
                            parasitics on a final layout
``flat-timing``             flat timing not measured at each corner's own  r26
                            parasitics
``bench-ready-bound``       READY bound not observable at the pins         r21
=========================== ============================================== ==========

mlfr_core
---------

The block has no sign-off row. In the release run its ``signoff run
signoff/mlfr_core.toml --release`` ended SIGNOFF PASS with 29 passed.

``clock-report``
    The project's clock report misses the skew limit at the slow corner:
    0.695 ns against 0.6 ns in r25 and r26 (flops 2.331 to 3.026 ns, SRAMs
    2.335 to 2.448 ns, clk_egress 2.472 to 2.910 ns). At the fast corner the
    skew is 0.321 ns and the insertion 3.026 ns slow and 1.428 ns fast, all
    on typical wires (section Other limits, Parasitics of the views, flat
    timing and clock report). The three designed attempts read 0.680 ns (r20, the
    best), 0.816 ns (r21) and 0.711 ns (r22): taps balanced on placement, a
    tree below every gate with the fanout split, and the taps balanced again
    at global route. The cause is the same in all three. The tap means move by
    up to 0.35 ns between the estimate that the taps were balanced on and the
    routed extraction, and the tree builder's trees below single taps spread
    by up to 0.5 ns after routing (r22, route.odb with its slow extraction:
    clock_tap_3_25_free 2.74 to 3.23 ns, clock_tap_2_23_gate 2.47 to
    2.97 ns). Runs r23 to r26 keep r22's tree. The routed ECO's later rounds
    moved eg_data[7]'s clock pin to a nearer leaf net and put useful-skew
    buffers in front of early registers' clock pins, within the flops'
    spread. ``make signoff`` fails its ``clock-report`` step on this miss.

mlfr_chip
---------

The chip has no sign-off row. In the release run its ``signoff run
signoff/mlfr_chip.toml --release`` on r26's block ended SIGNOFF PASS with 30
passed, DRC and LVS with the block as a checked macro. The project's flat
timing of the chip with the block's netlist under it has no negative slack
(r26: func slow setup +0.189 ns and hold +0.088 ns, fast hold +0.024 ns in
func and shift).

On the current RTL the chip's mutant check fails: ``signoff run
signoff/mlfr_chip.toml --only mutants -j 3`` caught 25 of 30 mutants against
a bar of 26. The verification document (section Mutants) gives that draw's
figures, control logic included, and its survivors. Two survivors sit in the
reorder queue's repair of an open join whose fragment closes while it waits,
which no run reaches since the queue is never blocked for more than two
cycles; the others are argued unreachable at the pins there.

Testbench
---------

``bench-ready-bound``
    READY within 64 core cycles of rst_n is not observable at the pins,
    since the first SPI access may start only 200 ns after rst_n. The runs
    check READY at that access.

Flow
----

These limitations are known in release 1.0 and left there, because any
change of the flow would void its release run.

Block databases of two clean builds
    Two clean builds of ff05fd1 gave different block databases (the first
    build's ``final.odb`` has md5 00d614046b39..., r26's
    7f6adc127645...). The stage ``electrical_buffers`` orders an SRAM
    net's loads by their object handles, whose text is an address, so the
    names of the buffers that it inserts can change from build to build. A
    later clean build of the same code agreed with r26, and the build of
    r27 with the first build, so two of four builds gave each database. The
    clock report reads the same figures on both. Ordering the loads by pin name removes it, but that changes
    a stage of 1.0, so it is left for a release that builds the block again.

Make rules of the views and pictures
    A parallel make (``make -j``) of the views stops at once, because
    ``final.spef`` has no rule of its own. The views rule tests for
    ``final.gds`` when make reads the Makefile, not when the rule runs. ``make
    pictures`` depends on the whole chain, so it starts the build when any
    input is newer. ``make signoff`` runs serially and is not affected. The three rules are fixed after the tag
    ``v1.0`` (commit 33bfd6a), with no change of any stage.

Parasitics of the views, flat timing and clock report
    Release 1.0's final stages wrote one SPEF of each level, with the
    platform's extraction rules unscaled, and the block's three timing
    models, the flat timing at slow and fast and the clock report at both
    corners read it. Sign-off times slow with maximum and fast with minimum
    RC, the rules' capacitance times 1.12 and 0.88, so those results are on
    typical wires. So are the block's boundary arcs at slow and fast in the
    chip's sign-off, which reads the block through its models. The flat
    timing's fast hold of +0.024 ns and the clock report's insertion of
    3.026 ns and skew of 0.695 ns at slow (run r26) are such figures. On
    r27's ``eco2.odb``, which differs from 1.0's ``final.odb`` by the third
    round's 100 nets, the scaled extraction read flops up to 3.136 ns and a
    skew of 0.739 ns at slow (record r27). After the tag ``v1.0`` the flow
    writes the SPEF of each corner with sign-off's RC, and the models, the
    flat timing and the clock report read the file of their own corner
    (mlfr_core implementation flow, section Parasitics by corner). This has
    not run on the block or the chip, so the flat timing (row
    ``flat-timing``), the insertion (row ``clock-insertion``) and the skew at
    the fast corner (row ``clock-report``) have no figure at their corner's
    own parasitics; the targets table gives each as pending, with its
    typical-wire figure.

Other limits
------------

Limits that are not rows are kept with their subject: the reorder
engine's (Reorder engine, section Weaknesses), the testbench's and the
simulations' (Narcissus-MLFR verification, section Limits), the project's
layout checks' (mlfr_core implementation flow, section Known limits), and
test (Narcissus-MLFR test, section Not done).
