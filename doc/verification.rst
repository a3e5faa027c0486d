Narcissus-MLFR verification
===========================

The chip is verified at its pins by one self-checking testbench, ``mlfr_tb``
in ``tb/mlfr_tb.sv``, written from the interface manual (Narcissus-MLFR
interface) and not from the RTL. It instantiates ``mlfr_chip`` as ``dut`` and
drives the ingress port, the SPI port and the clocks, while a reference model
(``tb/mlfr_model.sv``) predicts every egress frame, every counter and the free
cell count. The same bench runs on the RTL and, in sign-off, on the netlists.

Structure
---------

The bench has four parts.

=================== =====================================================================
Part                Function
=================== =====================================================================
ingress driver      sends frames on in_clk, back to back at the full rate or with idle
                    cycles between bytes, with random data on idle cycles and on in_err
                    away from in_eof
SPI master          mode 0 transactions at 25 MHz with the shortest spi_cs_n gap, bursts
                    and transactions cut at any edge; checks that spi_miso is 0 outside
                    read data and released while spi_cs_n is high
egress monitor      samples the egress on the falling edge of eg_clk, takes the launching
                    rising edge as the frame's time, and checks eg_clk's period, framing,
                    gaps, the round robin between bundles, that owed acknowledgements
                    go before the next data frame, that eg_valid, eg_sof and eg_eof
                    are low 0.5 ns after rst_n falls, and that no egress output moves
                    between the clk falling edges half a cycle before and after a
                    falling edge of eg_clk, unless rst_n is low
reference model     link map, link integrity subset with acknowledgements, reorder window,
                    duplicates, hunting, timeouts, frames, the eg_err rule, cell
                    accounting, counters and interrupt bits
=================== =====================================================================

The tests and the tasks they call are methods of one class, and every pin is driven
by a process at module scope. A class method is compiled once, where
Verilator inlines a module task at every call, which would make the bench's
C++ take many minutes to compile.

The model takes each ingress frame when its last byte has been sampled, in
ingress order, which is the order in which the chip takes fragments. It keeps
one queue of expected frames per bundle and one of acknowledgements per link,
so frames are compared in order within a bundle and acknowledgements in order
within a link, and the order between bundles is left to the round-robin check.

Timeouts depend on the tick phase and on the background scan, so the model
works with the earliest and latest time at which each timeout can fire. A
fragment that arrives where the two orders cannot be told apart is an error
of the stimulus, except in the runs that step a fragment across the expiry on
purpose. There the model works out both orders, requires that they end in the
same bundle state, and makes the frames that only one order sends optional,
with the counter changes tied to whether those frames appear. The stimulus of
the other runs asks the model whether a bundle is near an expiry before it
sends to that bundle.

Counters are compared as ranges where the manual leaves the count open (see
below), and exactly everywhere else. FREE_CELLS is read at quiet points during
the runs against the model's count and must read 480 at the end of every run.

Runs
----

Each run is one value of ``+test``. Every run ends with a check of all
counters of the links and bundles it used, BUNDLE_FRAMES of all 32 bundles,
FREE_CELLS at 480, FIFO_HIGH_WATER
at most 256 and INT_STATUS against the model, and prints ``FIGURE cycles``
and ``BENCH PASS`` or ``BENCH FAIL``. A watchdog stops a run after 1.5 ms of
simulated time.

=============== ================================================================== ====================
Run             Checks                                                             Covers
=============== ================================================================== ====================
workload        1,152 minimum fragments (4 bytes) back to back over every link and R16, power activity
                32 bundles, up to two links per bundle, frames of one to four
                fragments reordered across links, with sequence wrap; nothing may
                be lost
throughput      31 stored one-byte frames released by their missing fragment, the  R3, R12, S5, goal
                mean eg_sof interval (``fragment_interval_cycles``); then eight
                full windows drained back to back under a minimum-fragment
                backlog, and FIFO_HIGH_WATER (``fifo_high_water_bytes``); then
                for each of the 80 pairs of bundles whose numbers differ in one
                bit, a drain of ten fragments in one followed at once by an
                in-order fragment of the other; then runs of 31 stored
                fragments without B in 8 and in 15 bundles, and of two-cell
                fragments in 4, dropped with their triggers while 150 frames of
                another link follow at the full ingress rate, with
                FIFO_OVERFLOWS, that link's LINK_FRAGMENTS and FIFO_HIGH_WATER
                (``dropped_runs_*_fifo_high_water_bytes``); an open frame of
                300 fragments and five of one dropped by B fragments back to
                back, with the same frames behind them
                (``dropped_frames_fifo_high_water_bytes``); then four one-byte
                frames, each released by its own event behind another bundle's
                dropped run, sent without idle cycles; then a frame of 450 cells
                held open, the timeouts of five bundles, four of them while
                their last fragment arrives, during the walk of its cells, and
                400 four-byte frames at the full ingress rate, with
                FIFO_OVERFLOWS 0, every frame counted and
                ``timeouts_behind_walk_fifo_high_water_bytes``
latency         a B fragment completing a frame with E stored at every distance    R4, S5
                from 1 to 31, with more frames stored behind it, in-order single
                fragments of 1 to 200 bytes and in-order E fragments, each against
                the bound of 22 core cycles (``latency_max_cycles``); then frames
                of stored fragments behind a dropped trigger, with 0 to 29
                dropped fragments of one or several cells, triggers of 5 to 300
                bytes and first fragments of one or several cells, each at three
                phases of clk against eg_clk, against the manual's bound for it
                (``dropped_*_latency_cycles``)
reorder         window full, duplicates, fragments outside the window, wrap from   R1, R2, R12, S3, S5
                4095 to 0, three 500-byte fragments in all six orders, frames of
                1, 2, 8 and 200 bytes on a recycled free list, two bundles
                draining back to back with strict alternation, random orders of
                mixed frames, an open frame of 70 fragments dropped by the next B
                fragment; a B trigger, a drained B fragment and an open frame
                dropped for a stored B, and frames dropped by a timeout while
                their last fragment arrives, with fragments of one and two cells;
                a join behind an open three-cell fragment after frees of frames
                dropped while their last fragment arrives, one of them of 460
                cells, in eight rounds
timeout         one lost fragment of a bundle that receives every slot             R5, S1
                (``loss_recovery_ns``), skew after an idle period longer than the
                timeout, an open frame timing out into hunting, a stored fragment
                released by the timeout with the late one dropped, a link removed
                in mid-frame and its partial frame dropped, frees of eight
                bundles timed out together while the last fragment of one (160
                to 219 bytes over 60 rounds) still arrives, FREE_CELLS read after
                each round
errors          in_err on early, completing and stored fragments, runts, a runt of S2
                one and of two bytes each cut by a one-byte frame (RUNT_FRAMES
                up by 2), bad link numbers, disabled and down links, in_sof
                inside an open frame, the buffer exhausted with 478 cells in
                sixteen windows, a fragment cut at the last free cell, one
                dropped, recovery by timeout, frames with ENABLE clear; a
                fragment of 65 to 120 payload bytes cut by in_sof while 10 to 13
                released runs hold the header parse, so that its close meets the
                next fragment's event, then both bundles' next fragments back to
                back at 50 MHz, in six rounds, FREE_CELLS read after each; then,
                after a reset, one frame of 1,200 payload bytes with in_clk at a
                6.0 ns period, which overflows the FIFO: the frame must leave as
                an errored prefix of itself ending in one byte of 0, with no sof
                behind it, FIFO_OVERFLOWS reads 1, INT_STATUS.FIFO_OVERFLOW is
                set, and the next frames leave whole at 50 MHz
lip             ADD_LINK, HELLO and REMOVE_LINK on several links during a 901-byte R11
                frame, every acknowledgement compared, a replaced acknowledgement,
                ADD_LINK_REJ on a disabled link, unexpected types, short and
                errored messages, hello timeout with LINK_DOWN and irq_n,
                LIP_ENABLE clear; then a message on all 48 links during a stored
                901-byte frame and three times during EGRESS_RESET, so that every
                link owes an acknowledgement at once, each time checked for link
                order, LINK_CONFIG with ENABLE clear on every link, and every
                link's LINK_CONFIG and LINK_STATUS after rst_n
spi             reset values of every register, unlisted addresses, widths, read-  R10
                only registers, bursts, cut transactions, live counters read
                during traffic, W1C, irq_n for each mask bit, FIFO_HIGH_WATER and
                MIN_FREE_CELLS writes, the first access after rst_n
resets          rst_n at 100 ns in mid-traffic, INGRESS_RESET in three released     R7, R8
                frames with runts up to the third in_clk edge after the clear and
                the next frame's sof on the fifth, EGRESS_RESET in mid-frame 30
                times, frames released during EGRESS_RESET starting within 16
                cycles of the clear, EGRESS_RESET taking effect on each of 14
                clk edges from the fourth-last byte of a 300-byte frame to the
                edge after a 4-byte frame behind it (section EGRESS_RESET at the
                pins), spi_cs_n in mid-transaction, both control resets then
                rst_n
reset_steps     rst_n stepped in 2 ns steps across an in_clk cycle from random     R8, R10, R17
                traffic and clock phases, the first ingress byte on the fourth
                in_clk edge after rst_n, rst_n stepped across a SPI write's hand-
                off, spi_cs_n rising at 8 points after a write's last bit,
                INGRESS_RESET stepped across an in_clk cycle in 8 trials and
                cleared at 32 phases of in_clk and clk, each with runts up to the
                third in_clk edge after the clear and a frame on the fifth,
                EGRESS_RESET stepped across eg_clk, all resets at their minimum
                lengths together
cases           (a) fragment 101 before 100 after an idle period, (b) an errored   R6, S1, S2, S4, S5,
                earlier fragment, (c) the next frame linked as the egress sends    Reorder model cases
                the previous frame's last byte, stepped over 10 trials, (d) a B
                fragment completing fragments 10 to 12 with a one-byte frame
                stored behind, (e) sixteen bundles of 26 stored fragments drained
                back to back under traffic (``drain_fifo_high_water_bytes``), a
                fragment and a drain stepped across the timer expiry in 14
                trials; then the six cases of Reorder model cases: (f) a 400-byte
                open fragment freed by a timeout while it arrives, (g) a 10-byte
                frame linked while a 200-byte frame is on the egress, in order
                and drained, in 8 trials, (h) a duplicate followed by a
                three-cell fragment with 8 cells free, stepped over 8 in_clk
                cycles, (i) fragment 19 on a second link taken in order after a
                timeout that finds nothing stored, in 2 rounds, (j) a run of 28
                stored frames drained behind a 600-byte frame, its timeout timed
                on irq_n from the run's trigger (``run_timeout_cycles``), (k)
                frames of two fragments of 10 to 12 cells timed out while they
                arrive, at 1 to 4 in_clk cycles a byte, (l) a stored one-byte
                frame released by a four-byte fragment whose join is written
                into its row as the egress first reads that row, at 8 in_clk
                phases
mixed           150 steps of random traffic with LIP running: frames of one to six
                fragments in random order, lost and repeated fragments, in_err,
                runts, bad links, idle cycles inside frames, register reads and
                W1C writes
=============== ================================================================== ====================

Case (e) stores 26 fragments per bundle rather than 31, because sixteen full
windows and their sixteen missing fragments need 512 cells, and the manual
gives 480. With 416 stored and 16 missing fragments the buffer holds 432 cells
at the peak, which leaves room for the traffic that runs during the drain.

The FIFO overflow path (FIFO_OVERFLOWS, INT_STATUS.FIFO_OVERFLOW) cannot be
reached from the pins while the chip meets its stated rates, since a drain
releases or drops one stored fragment per core cycle and the manual sizes the
FIFO for the longest drain. The highest fill that a run measures at the full
ingress rate is 124 of 256 bytes (cases, sixteen released runs), and 105
bytes with fifteen dropped runs (throughput). The runs at the stated rates
check that the path is never taken. The errors run's last part reaches it
above the stated rate: in_clk at a 6.0 ns period sends bytes faster than the
header parse pops them, so that one frame of 1,200 payload bytes overflows
the FIFO after about 830 bytes. The run makes a single overflow, so the
overflow toggle's crossing, which counts on in_clk being the slower clock,
holds. FIFO_HIGH_WATER then reads 252 (``overflow_fifo_high_water_bytes``),
not 256, since the level is the write pointer as synchronized to clk_core,
which trails the in_clk side by its synchronizer; the run accepts 224 to
256.

Readings of the manual
----------------------

Where the manual leaves an outcome open, the bench takes the reading below.

=============================================== ===============================================================
Point                                           Reading in the bench
=============================================== ===============================================================
"second header byte" in the latency bound       ingress byte 2, the sequence's low byte
cells taken by a fragment                       each stored or in-order fragment takes its own cells,
                                                ceil(payload / 64), from the 480 free ones
a fragment cut for lack of buffer               its payload up to the last full cell is kept
a fragment without B dropped in order           the drop belongs to the advance that passes it, so it alone
                                                does not make the bundle pending
a fragment dropped for lack of buffer           it is not stored; the bench never sends to that bundle again
                                                and counts its timeout as open
INGRESS_RESET in a fragment                     the frame leaves with eg_err and a prefix of its payload;
                                                LINK_FRAGMENTS, LINK_ERRORS and its timeouts are open
HELLO on a down link                            counted in LIP_ERRORS and does not set INT_STATUS.LIP
READY within 64 cycles of rst_n                 not visible at the pins, since the first SPI access may start
                                                200 ns after rst_n; the bench checks READY at that access
acknowledgements "served round robin over the   acknowledgements owed at the same time leave in link order,
links"                                          wrapping after the last link, from the first one owed
"rst_n is asserted asynchronously"              the egress outputs fall without waiting for a clock edge
=============================================== ===============================================================

On four points the bench checks less than the manual states. It sends header
bit 4 as 0, and no run cuts a frame by in_sof right after its third byte, which
the model would take as a runt. It accepts either count of a runt's
LINK_FRAGMENTS and LINK_ERRORS, and either value of INT_STATUS.LINK_DOWN after
REMOVE_LINK or a LINK_CONFIG write that disables an up link. On one point it
checks more. A frame made only of stored fragments, or an acknowledgement, in
which eg_valid falls between two bytes fails the run, although the manual
allows it.

Running
-------

Sign-off builds the bench with Verilator (``--binary --timing``) and runs it
once for each entry of the bench's ``plusargs`` in ``design.json``, from the
project's root, with ``+period_ns=8.573`` added last::

    signoff run signoff/mlfr_chip.toml --only design,bench

A single run can be repeated by hand from a build of the design's file list,
the two bench files and the kit's pad and SRAM models (with
``+define+FUNCTIONAL``), for example ``obj_dir/sim +test=timeout
+period_ns=8.573``. ``+seed=N`` changes the random stimulus.

Results
-------

The table gives the last run of all twelve entries, made with ``signoff run
signoff/mlfr_chip.toml --only design,bench,coverage -j 6`` on the RTL of
commit f048a5a, whose ``rtl/*.v`` files hash to ``57c01fba2319`` (SHA-256 of
their concatenation, first 12 digits), and the bench that adds the errors
run's overflow part. The design, bench and coverage checks passed, and so did
the same run of ``signoff/mlfr_core.toml``, with the same cycle counts and
figures. The runs simulate 8.28 ms together. Wall times are those of the
simulation alone, six runs at a time beside a layout run, and add up to
44.5 s.

=============== ======= =========== ========= ======== ===================================================
Run             Result  Core cycles Simulated Wall (s) Figures
=============== ======= =========== ========= ======== ===================================================
workload        pass    25,771      221 us    1.44
throughput      pass    153,446     1315 us   7.00     ``fragment_interval_cycles`` 4.00,
                                                       ``fifo_high_water_bytes`` 89, the
                                                       five ``*_fifo_high_water_bytes`` of
                                                       the drop cases 58, 1, 105, 1 and 1
latency         pass    79,073      678 us    3.27     ``latency_max_cycles`` 14.96, nine
                                                       ``dropped_*_latency_cycles`` from
                                                       23.99 to 177.99
reorder         pass    116,131     996 us    4.90
timeout         pass    100,602     862 us    4.33     ``loss_recovery_ns`` 20330
errors          pass    100,448     861 us    4.06     ``overflow_fifo_high_water_bytes`` 252
lip             pass    59,378      509 us    3.26
spi             pass    37,515      322 us    1.75
resets          pass    77,175      662 us    3.62
reset_steps     pass    70,745      606 us    3.93
cases           pass    111,229     954 us    4.99     ``drain_fifo_high_water_bytes`` 124,
                                                       ``run_timeout_cycles`` 2039.1
mixed           pass    33,988      291 us    1.98
=============== ======= =========== ========= ======== ===================================================

Release after INGRESS_RESET
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At commit f2f7125 reset_steps failed at both levels, against the figure that
the interface manual then gave: bytes taken from the fourth in_clk edge after
the clearing write's last bit. The frame that the run sent on that edge was
lost in 3 of its 8 trials and taken from the fifth. The figure was wrong,
because CONTROL changes only 25.7 to 34.3 ns after the last bit, and the
fourth edge is reached only when the second in_clk edge after the bit comes
later than that change (control and periphery units, section Resets). The
manual now gives the fifth edge and says that bytes on the first three are
not taken.

The run checks both in the 8 stepped trials and at 32 phases, eight of in_clk
and four of clk against the last bit, which it sets by stretching one in_clk
low phase before the write. A runt is sent on every in_clk edge from before
the last bit up to the third edge after it, RUNT_FRAMES must not change, and
a frame whose sof is on the fifth edge must leave. The fourth edge is left
idle. In a variant of the bench that was not kept, the frame moved back to
the fourth edge was lost in 5 of the 8 trials and at 14 of the 32 phases, and
a runt added on the fourth edge was counted at the other 18 phases, exactly
those at which the first in_clk edge after the last bit comes more than 5.7
ns after the first clk edge, as derived. Both checks have therefore been seen
to fail.

The egress monitor now closes a frame cut by EGRESS_RESET as soon as the
bench has seen the reset, rather than at the next eg_sof. The changed timing
of resets had left its last egress reset on a frame with nothing behind it,
and the run then waited 30 us for a frame that had been aborted.

All six cases of Reorder model cases pass in ``cases``, which now runs for
936 us of the watchdog's 1.5 ms. In case (j) irq_n fell 2039.1 core cycles
after the second header byte of sequence number 1 was sampled, 39 cycles
beyond REORDER_TIMEOUT at one tick a cycle, and the long frame on the other
bundle ended on the egress about 952 cycles after that byte. No state of the
RTL without the fixes that the cases check was run, so none of the six has
been seen to fail.

Cases (f) to (k) follow Reorder model cases in its order, with the changes
below for the pins.

=========================== =====================================================================
Case                        Change
=========================== =====================================================================
(g) released tail           the 10-byte frame follows 0 to 120 ns after the 200-byte one in order,
                            and 0 to 3 us after the missing fragment that drains it
(h) head cell reused        sequence numbers count from the bundle's expected one; 8 cells are
                            left free, one more than the bundle's frames of one trial can hold
                            together, so that no in-order fragment runs out of cells; 12 follows
                            the duplicate after 0 to 7 in_clk cycles, since the pins do not show
                            which cell is the head
(i) late fragment           the case leaves nothing pending after 20 and 21, so no timeout could
                            come; the bundle is made pending by a copy of 21 on the second link
                            in the first round and by 22 with B set and E clear in the second,
                            each dropped and counted
(j) run as one advance      REORDER_TIMEOUT is 2000 rather than 60, since 29 fragments take about
                            270 core cycles to arrive at the full ingress rate and would time out
                            before 1 arrives; the long frame is 600 bytes on another bundle,
                            released just before the run is stored; the timeout is taken from
                            irq_n with INT_MASK.TIMEOUT set, and must fall within the model's
                            bound from the arrival of 1, 170 core cycles after the timer reaches
                            REORDER_TIMEOUT; the long frame is still on the egress about 950
                            cycles after 1 arrives, so a drain that waits for it and restarts the
                            timer would time out about 950 cycles late
(k) free at the close       each frame has two fragments, B on the first and E on the last, and
                            the first is sent at 1, 2, 3 and 4 in_clk cycles a byte; a frame of
                            one fragment of 3 to 4 cells follows each and must leave whole
=========================== =====================================================================

Earlier states of the RTL failed the same runs on frames released from stored
fragments with idle cycles between bytes, on acknowledgements that did not go
before the next data frame, on frames cut short with bytes following outside a
frame, and on frames lost around EGRESS_RESET, so each of those checks has
been seen to fail.

Runts ended on one pop
~~~~~~~~~~~~~~~~~~~~~~

The errors run sends a link byte with in_sof, alone and followed by the header
octet 0x80, and at once a one-byte frame with in_sof and in_eof, with in_valid
high on every in_clk edge. RUNT_FRAMES must rise by 2 each time. On the RTL
without ``runt_pair`` the run read a rise of 1 in both variants, and its final
counter check read RUNT_FRAMES as 7 for 9.

EGRESS_RESET at the pins
~~~~~~~~~~~~~~~~~~~~~~~~

The resets run holds the egress with EGRESS_RESET, sends a 300-byte frame,
clears the reset and sends a one-fragment frame of 3 payload bytes on another
bundle, which leaves right behind the long one. The edge of the long frame's
last byte is taken from its 150th byte, after which the frame leaves without
idle cycles, and the setting write is timed so that CONTROL changes on one of
14 clk edges, from 4 before that edge to 9 after it. Each trial checks the
rule of the interface manual (section Resets).

* The frame cut by the reset ends with the byte launched on the last rising
  edge of eg_clk up to the clk edge on which CONTROL changed, and no byte is
  launched after that edge.
* EGRESS_ABORTS equals the frames that the monitor closed as aborted, and
  BUNDLE_FRAMES of both bundles matches the model, which counts an aborted
  frame in neither BUNDLE_FRAMES nor ACKS_SENT.
* A frame not started before the reset leaves whole after the clear, within
  16 core cycles of the clearing write's last bit.

The 14 trials reset inside the long frame, after its last byte with the short
frame not started, on each of the short frame's three first bytes and after
its last byte, and every one of these six cases comes at a clk edge on which
eg_clk rises and at one on which it falls. The run fails if a case is missing
at either phase. The falling-edge check of the egress monitor runs in every
run.

On the RTL that cleared the egress outputs through the egress reset
synchronizer, the falling-edge check failed in the lip, resets and
reset_steps runs (for example eg_valid went from 1 to 0 and eg_data from 0x60
to 0x00 across a falling edge of eg_clk), and the resets run also failed the
last-byte rule, EGRESS_ABORTS, BUNDLE_FRAMES and the comparison of the frames
sent after the reset.

With both changes on the working tree, ``signoff run signoff/mlfr_core.toml
--only design,bench`` passed all twelve runs, whose simulations took 24.2 s of
wall time together. In that run held frames started at most 12.5 core cycles
after the clearing write's last bit. ``--only coverage`` counted 97.78% of
lines and 97.69% of branches, and the same run of ``signoff/mlfr_chip.toml``
gave the same figures with its bench passing. ``--only mutants -j 4`` on the
block caught 29 of 30 and 19 of 20 in control logic in 8 min 4 s, and the two
survivors are those of mlfr_reorder.v lines 930 and 974 in section Mutants.
The mutants of the chip, gatesim and the netlist checks were not run.

Gate-level runs
~~~~~~~~~~~~~~~

Sign-off's gatesim check runs the twelve runs on the synthesised and the
final netlist, from three random starts of every register and from all ones.
At mlfr_core (run r10 of the run records) all 24 items passed on the block's
own gates. At mlfr_chip, whose netlists hold the block as RTL, none passed in
r10, and the RTL bench of the chip failed 18 of 48 runs from the same starts.

Both failures came from the bench's power-up. rst_n was high at time 0 and
fell only in the first reset task, after the first clk edge of some runs, and
spi_cs_n was high from time 0. An RTL register on an asynchronous reset takes
its reset value only on the reset's falling edge or on a clock edge, so the
SPI shift logic, whose reset is rst_n gated by spi_cs_n and which sees no
spi_sclk edge before the first transaction, started that transaction from its
random state, and the first read returned 0000. The reorder engine's
assertions at mlfr_reorder.v lines 1275 and 1281 fired on the clk edge before
rst_n fell, when the random start had left the core reset released and READY
high. The kit's flop models used for the gates apply a reset that is low at
time 0, which is why the block passed. The bench now starts with spi_cs_n low
and, 0.1 ns later, takes rst_n low and spi_cs_n high, so that every
asynchronous reset falls before the first clock edge. With that change the
chip's RTL bench passed 60 of 60 runs (twelve runs from three random starts,
all ones and zeros), the chip's netlists 48 of 48 each, and
``signoff run signoff/mlfr_chip.toml --only gatesim`` 24 of 24, with the
bench's figures and the coverage unchanged.

Coverage
~~~~~~~~

``signoff run signoff/mlfr_core.toml --only design,bench,coverage -j 6`` and
the same run of ``signoff/mlfr_chip.toml``, on the RTL of commit f048a5a and
the bench with the errors run's overflow part, counted the twelve runs
together at 99.63% of lines (2,137 of 2,145) and 98.95% of branches (850 of
859) at both levels, against a bar of 90%. Nothing is excluded. The run's
``coverage/uncovered.txt`` lists the rest (nine lines): the test_mode arm of
mlfr_reset_sync, the hello timer's saturation at 255, the packer's late cut
of an open fragment, which the reorder never issues, the reorder queue's
repair in the cycle of a fragment's close of an open join at the queue's head
and of open references in the push stages (a free or discard in the first,
either kind in the second), the buffer manager's front list when it holds one
entry at a push, and a discard that the buffer manager finds to span several cells,
which needs a fragment still arriving at its operation to close before the
discard reaches the buffer manager. The FIFO overflow path is covered by the
errors run's overflow part, above the stated ingress rate (section Results).

Mutants
~~~~~~~

``signoff run signoff/mlfr_core.toml --only mutants`` draws 30 mutants over
all modules, of which 26 must be caught, and 20 in control logic, of which
14 must be caught. The first draw on the working tree caught 25 of 30 and 18
of 20. The survivors led to the checks below, after which the same draw caught
29 of 30 and 19 of 20. On the RTL and bench of the mended free path (commit
6084e62), ``signoff run signoff/mlfr_core.toml --only mutants -j 4`` (11 min
51 s, beside a layout run) caught 29 of 30 and 19 of 20 again, with the same
two survivors. The same
draw on the current RTL and bench (commit f048a5a, ``--only
coverage,mutants -j 3``, 14 min beside a layout run) caught 29 of 30 and 19 of
20 with the same two survivors, now at lines 938 and 982, and so did ``--only
mutants -j 2`` (1,150 s, beside a layout run) on that RTL with the bench that
adds the errors run's overflow part. The bench runs in the rows are those of
the runs table.

============================================= ==========================================================
Survivor                                      Check added
============================================= ==========================================================
an owed flag cleared by another link's take   lip: every link owes an acknowledgement at once, and every
                                              one must leave
LINK_CONFIG with ENABLE clear raises UP       lip: LINK_STATUS of every link after ENABLE is cleared,
                                              with LIP_ENABLE clear so that no hello timeout hides it
a hello timer not reset by rst_n              lip: LINK_STATUS of every link after rst_n, with the timers
                                              moved before it
acknowledgements counted in BUNDLE_FRAMES     every run: BUNDLE_FRAMES of all 32 bundles
of bundle 31
a false bypass between bundles 16 and 24      throughput: a drain in each bundle followed at once by an
                                              in-order fragment of a bundle one bit away
============================================= ==========================================================

The reorder run also drops an open frame of 70 fragments now, which takes the
drop count past 63 and covers the split drop pulse. Two mutants of the core
draw survive.

=============================================== ========================================================
Survivor                                        Why it stays
=============================================== ========================================================
mlfr_reorder.v:938, ``next_count >= 56`` read   The flag only stalls issue while a frame of 56 or more
as ``>= 58``                                    fragments is in flight, so that a drop of more than 63
                                                has its cycles. A frame needs 63 fragments for that, and
                                                at 58 the flag still comes in time, so the mutant only
                                                removes stalls for frames of 56 and 57 fragments, which
                                                the pins show as a few cycles of timing within the
                                                manual's bounds.
mlfr_reorder.v:982, the dirty flag carried      The change is lost only when an operation that changes
only when the earlier row was clean             a bundle's row is followed in the very next cycle by a
                                                timeout check of the same bundle that does not fire,
                                                with nothing after it on that bundle. At the pins that
                                                is a one-cycle meeting of a fragment with the timer
                                                scan. A variant of the bench that stepped an E fragment
                                                across the expiry in 60 steps of 11 ns did not catch it,
                                                since the mutant's extra write-backs also move the scan.
=============================================== ========================================================

The same command for ``signoff/mlfr_chip.toml`` draws its own set, since the
instances are named from mlfr_chip. Its first draw on the working tree
caught 22 of 30; the checks in the next table took it to 26 of 30, against a
bar of 26, and 18 of 20 in control logic, against 14
(``signoff run signoff/mlfr_chip.toml --only mutants -j 4``, 7 min 50 s).

============================================= ==========================================================
Survivor                                      Check added
============================================= ==========================================================
mlfr_link_table.v:244, ``k >= pointer`` for   lip: the acknowledgements of a round in which every link
link 4 read as 6                              owes one must leave in link order from the first one owed,
                                              with the first owed on link 5
mlfr_sync.v:13, the egress reset's second     every run: eg_valid, eg_sof and eg_eof low 0.5 ns after
stage not reset                               rst_n falls
mlfr_egress.v:216, no speculative first word  throughput: a release burst slower than one eg_sof every
                                              4.0 core cycles fails the run (the mutant gives 8.00)
mlfr_reorder.v:556, ``command_a_open``        timeout: frees of eight bundles timed out together while
inverted (control)                            the last fragment of one, 160 to 219 bytes, still
                                              arrives, so that its free waits in the command queue at
                                              the close; FREE_CELLS is read after each of 60 rounds
the walk's last cell not kept in              reorder: a 460-cell frame dropped by a timeout while its
walk_splice_last                              last fragment arrives; without the walk's last cell
                                              FREE_CELLS reads short after the rounds
mlfr_egress.v:590, the hold of a speculative  cases (l): a stored one-byte frame released by a
word stuck at 0 (control)                     four-byte fragment, whose join is written into its row
                                              as the egress first reads that row, at 8 in_clk phases
                                              (the hold is reached in 4 of 8 trials at seed 1)
mlfr_ingress_fifo.v:57, full stuck at 1 in    errors: one frame of 1,200 payload bytes with in_clk at
the close entry's write (control)             6.0 ns overflows the FIFO and must leave as an errored
                                              prefix before any later sof; without the close entry
                                              it stays open and the drain after it fails
============================================= ==========================================================

On the RTL of commit f048a5a with the bench that adds the errors run's
overflow part, ``signoff run signoff/mlfr_chip.toml --only mutants -j 4``
(1,110 s, beside a layout run) caught 25 of 30, below the bar of 26 (3 others
proved equivalent, 2 set aside by rule and redrawn), and 19 of 20 in control
logic, against 14, so the chip's mutant check fails. The same draw on the
bench before the overflow part caught 25 of 30 and 18 of 20; the overflow
part caught the control survivor at mlfr_ingress_fifo.v:57. The errors run's rounds of a fragment cut by in_sof
(runs table) meet a close under the next fragment's event six times, with one
or two commands queued, but reach no open join in the queue either: the
packer's close comes a fixed four core cycles after the cutting sof byte, in
the cycle in which the next event is presented at the earliest, so that no
join naming the cut fragment can be queued before it closes. The mended free path removed the case that caught
the queue's repair of an open join: frees no longer wait behind a walk, so the
command queue is never blocked long enough for an open join to sit in it at
its fragment's close. Probes of every run saw the queue blocked for at most two
cycles in a row, closes at least four cycles apart, and no open join in the
queue at a close. The timeout run's frees at a close reach the same repair for
frees (a copy with the whole repair removed fails it with FREE_CELLS 476), but
not for joins. The survivors follow.

================================================= ======================================================
Survivor                                          Why it stays
================================================= ======================================================
mlfr_reorder.v:1259, the queue's repair of an     A join whose first names an open fragment of several
open join stuck at 0, in queue_first only         cells would have to wait in the command queue across
                                                  that fragment's close and across the close of another
                                                  fragment, since until then the buffer manager's record
                                                  of the last closed fragment gives the same tail. No
                                                  run blocks the queue for that long, and no stimulus
                                                  that does was found.
mlfr_reorder.v:1259, the same term inverted       As above: the inverted term changes only a queued open
(control)                                         join on its second or later cell, and one cycle after
                                                  a close it writes the right tail itself.
mlfr_spi.v:138, acknowledge_synced stuck at 1 in  Every second read loads the read buffer one spi_sclk
the read buffer's load                            edge later, which the hand-off's margin of about 157 ns
                                                  absorbs (control and periphery units, Timing budget).
mlfr_sram_512x64.v:15, read enabled during writes The macro then writes through to its output, but the
                                                  buffer manager registers a word the cycle after its
                                                  read, before a write can reach the output.
mlfr_buffer_manager.v:284, the cut inverted in    The reorder never issues a cut. The mutant raises
open_cut                                          open_cut for a free or discard of the open fragment,
                                                  which the packer then writes into the fragment's tail
                                                  row as a late cut two cycles after the command. The
                                                  splice that links that cell onward cannot come before
                                                  the third cycle, so the cut is always overwritten. A
                                                  probe of the mutant counted 157 such late cuts over
                                                  seeds 1 to 3, each two cycles after its command, and
                                                  every run passed.
mlfr_buffer_manager.v:198, ``!walk_splice_valid`` A walk starts only with no splice pending and its end
stuck at 1                                        sets the splice as it clears the walk, so the two are
                                                  never set together and the term is redundant.
================================================= ======================================================

Scan shift and four-state simulations
-------------------------------------

Two simulations check the test logic and the reset values of the outputs.
They are run with make from the project's root and write under ``SIM_BUILD``
(``build/sims`` by default). Each fails when a tool, an input file or its
result line is missing, and each has a negative run that must see it fail.

=========================== ==================================================================
Target                      Run
=========================== ==================================================================
scan-shift                  shift through every chain of the core netlist ``SCAN_NETLIST``
                            (``build/mlfr_core/final.v`` by default)
scan-shift-selftest         the same check on edited copies of that netlist, which must be
                            rejected
four-state                  the chip's RTL in Icarus, with the inputs idle
four-state-selftest         a copy of the RTL in which the eg_clk register keeps its value in
                            reset
four-state-gates            the same bench with the core netlist ``FOUR_STATE_NETLIST`` (by
                            default ``SCAN_NETLIST``) inside the chip's RTL
four-state-gates-selftest   that netlist with the reset of the eg_clk flop tied off
=========================== ==================================================================

Scan shift
~~~~~~~~~~

The chains are traced in the netlist and not taken from names. From each
scan_in the check follows the net through buffers and inverters to the single
SCD pin or lockup latch D pin that it reaches, continues from that cell's
output, and must arrive at the scan_out of the same index. A fork, a loop, a
chain that stops, a flop without a scan input, and a scan flop or lockup latch
on no chain all fail the check. The chains must share the scan flops evenly,
the first taking the odd one, and their lengths, lockup latch counts and last
flops must match the stitch report (``SCAN_CHAIN_REPORT``, by default
``build/mlfr_core/reports/scan_chains.txt``). A flop whose output reaches a
RESET_B pin through logic is counted as a reset control flop.

The netlist is then simulated with Verilator. The cell functions are read by
Yosys from the kit's typical Liberty, the two clock gates are modelled by hand
because the Liberty gives them as state tables, and the SRAMs are empty
shells. Cells without outputs, such as fill, decap and antenna cells, are left
out of the simulated copy. Flops start from random values. With test_mode and
scan_en high, rst_n is held low for four clk cycles and released, and each
chain then receives a 0110 prefix, one longest chain length of alternating
bits and one of pseudo-random bits, 15,906 bits in all at 25 MHz. Each bit must
appear on scan_out exactly the chain length later, since a lockup latch adds
no cycle. Every reset control flop must take both 0 and 1 during the shift,
and every net on a RESET_B pin must stay high throughout, which covers review
finding R9.

Four-state
~~~~~~~~~~

The bench keeps test_mode, scan_en and the data inputs low and spi_cs_n high,
while clk, in_clk and spi_sclk run at 116.64, 50 and 25 MHz. rst_n is high at
time 0 and falls at 20 ns, so that every asynchronous reset sees an edge. It
stays low for 16 clk cycles and then rises. From 1 ns after rst_n falls until
400 clk cycles after it rises, the outputs are sampled every nanosecond, and
the first unknown value stops the run.

======================== ==========================================================
Output                   Rule
======================== ==========================================================
eg_clk, eg_valid,        0 or 1
eg_sof, eg_eof, eg_err,
irq_n
core spi_miso and        0 or 1, taken at the core's ports behind the pads
spi_miso_en
spi_miso pin             high impedance, since spi_cs_n stays high
scan_out                 0 or 1 on the RTL; not checked on the netlist, where it is
                         the last flop of each chain and carries data outside test
                         mode
eg_data                  0 or 1 while eg_valid is high; unknown samples while
                         eg_valid is low are counted and printed
======================== ==========================================================

The bench also counts the rising edges of clk_egress, eg_clk, clk_ingress and
clk_spi after reset and fails if any falls short of its rate, so that a clock
that never runs cannot pass for a quiet output. The RTL run uses the kit's
cell, pad and SRAM models, the SRAMs with ``FUNCTIONAL``. The netlist run
gives the flop outputs of a generated copy of the kit's cell models a delay of
0.1 ns, because with zero-delay clock buffers a flop behind a deeper buffer
would otherwise capture its neighbour's new value. Without the delay, the
netlist with its clock tree gave one clk_egress edge fewer than the RTL.

Results
~~~~~~~

The netlist for these runs was written by ``write_verilog`` from the placed
and stitched core database, with 409,741 fill and decap cells added by
``filler_placement`` to stand in for the final netlist. It was passed as
``SCAN_NETLIST`` and ``FOUR_STATE_NETLIST``, and the stitch report was that of
the same placement. The final netlist has not been run. Wall times are those
of the make targets with three Verilator threads. The Icarus runs used Icarus
Verilog 13.0.

=========================== ======= ======== =======================================================
Target                      Result  Wall (s) Figures
=========================== ======= ======== =======================================================
scan-shift                  pass    127      chain 0 of 7,951 flops with 2 lockup latches, chain 1
                                             of 7,950 flops, no inversion; 7 reset control flops,
                                             5,858 reset pin nets
scan-shift-selftest         pass    173      see below
four-state                  pass    2        3,561 samples; eg_data unknown in 3,397 of them, all
                                             with eg_valid low
four-state-selftest         pass    2        eg_clk unknown at 21 ns
four-state-gates            pass    31       3,561 samples; eg_data unknown in 3,397 with eg_valid
                                             low; scan_out unknown in none
four-state-gates-selftest   pass    37       eg_clk unknown at 21 ns
=========================== ======= ======== =======================================================

scan-shift and four-state-gates also passed, in 128 s and 24 s, on a netlist
written from the core database after clock tree synthesis, without fill cells,
with the same chain lengths and reset control flops.

On the final netlist of the routed block (``build/mlfr_core/final.v``, run
r08 of the run records) scan-shift passed in 98 s, with chains of 7,951 flops
and 2 lockup latches and of 7,950 flops, the same 7 reset control flops and
5,795 reset pin nets held high, and four-state-gates passed in 20 s with no
control output unknown. The selftests were not repeated on that netlist.

The reset control flops found in the first netlist are listed below. In test mode
each reset synchronizer passes rst_n and ignores its domain_reset input, and
the run shows every reset pin held high while each of these flops takes both
values.

======================================== ===== ========
Flop                                     Chain Position
======================================== ===== ========
egress_reset (EGRESS_RESET bit)          1     1,650
ingress_reset (INGRESS_RESET bit)        1     1,675
u_core_reset.release_n                   0     7,276
u_egress_reset.release_n                 0     7,577
u_ingress_fifo.u_read_reset.release_n    0     7,290
u_ingress_reset.release_n                0     2,857
u_spi.u_hold_reset.release_n             0     2,859
======================================== ===== ========

The scan selftest makes two copies of the netlist. In the first, the SCD pins
of two flops a third and two thirds along chain 0 are swapped, and the trace
fails with 2,650 scan flops on no chain. The second copy must trace cleanly
and fail in simulation. It ties the scan enable of a flop in the middle of
chain 1 low, drives the reset pin of a flop on chain 0 from the output of
another chain 0 flop, and ties low the reset pin of the first reset control
flop on chain 0. The run reported 5,248 wrong bits on chain 1, a reset pin net
low during the shift, and two reset control flops that never took 1, each of
which the selftest requires.

Limits
~~~~~~

* The shift simulation is two-state and has no delays. It shows that the
  chains are connected and that test mode holds every reset, not that the
  shift meets timing, which is the shift mode of the sign-off timing. It shows
  that the lockup latches add no cycle, not that they absorb skew.
* The cell functions come from the Liberty and not from the kit's Verilog, and
  the clock gate models are written by hand.
* The reset pin monitor sees settled values only, and one pattern with fixed
  seeds is shifted.
* In Icarus Verilog 12.0 the kit's clock gate model passes no clock edge, so
  the RTL egress domain stays in its reset state there. The edge counts make
  such a run fail rather than pass.
* eg_data is unknown while eg_valid is low, on the RTL and on the netlist,
  because the egress queue is not reset. The interface manual does not state
  what eg_data holds between bytes, so this is left open there.
* The four-state runs send no ingress traffic and no SPI transaction.
