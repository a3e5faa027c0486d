Narcissus-MLFR sign-off summary
===============================

Narcissus-MLFR is signed off at two levels, the block mlfr_core and the
padded chip mlfr_chip, by the ``signoff`` command with the configurations in
signoff/, and by the project's own checks that ``make signoff`` runs beside
it. Only SIGNOFF PASS at both levels signs the design off. This summary gives
release 1.0 as the release run r26 judged it: a clean clone of 9e557be (the
code of ff05fd1, RTL b15deaf), built and signed off by ``make signoff
SIGNOFF_ARGS=--release`` (runs/runs.rst, record r26). The verdicts of earlier
runs are in runs/runs.rst. The current RTL (commit f048a5a, with the mends
made after release 1.0) has not been signed off: its layout (record r33) has
not reached the final stage, so no run below is of it. The ``signoff``
command times each corner with that corner's RC; the project's clock report
and flat timing below, and the block's timing models that the chip's run
reads, were on typical wires at every corner, so their figures are not at a
corner's own parasitics (limitations, rows ``clock-report``,
``clock-insertion`` and ``flat-timing``).

Verdicts
--------

========= ============================================ ============== ==========
Level     Run                                          Verdict        Time
========= ============================================ ============== ==========
mlfr_core ``signoff run signoff/mlfr_core.toml -j 14   SIGNOFF PASS,  2,550 s
          --release``                                  29 passed
mlfr_chip ``signoff run signoff/mlfr_chip.toml -j 3    SIGNOFF PASS,  4,090 s
          --release``, on r26's block                  30 passed
========= ============================================ ============== ==========

At both levels the lock check had nothing to compare (the clone's folder
holds no locked limits beside it), and frozen, rebuilt and faults have
nothing to judge. The block's level check has no level below it. The record
check compares the run's figures with runs/signoff.csv, which holds r25's
rows, and passes within 2% at both levels (22 and 23 items). A release run
cannot renew that file, so its rows stay r25's, from the same block database.

Checks
------

The sign-off command's checks at each level in r26. n/a is the command's own
verdict where a check has nothing to judge. A figure that r26's record does
not give is r25's, named so. r25's block ``final.odb`` carries the same md5
digits as r26's.

=========== ============ ============ ===================================================
Check       mlfr_core    mlfr_chip    Figure or reason
=========== ============ ============ ===================================================
lock        n/a          n/a          no locked limits beside the clone
design      pass         pass
bench       pass         pass         12 of 12 runs
coverage    pass         pass         97.68% lines, 97.56% branches
mutants     pass         pass         block 29 of 30 and 19 of 20; chip 26 of 30 and 18
                                      of 20; the documented survivors only
gatesim     pass         pass         24 of 24 at both levels (r25)
size        pass         pass         61,950 cells without buffers and ties (block, r25)
equiv       pass         pass
rtl         pass         pass
structure   pass         pass
crossings   pass         pass
placement   pass         pass
macros      pass         pass
grid        pass         pass
routing     pass         pass         block: 0 violations, 0 of 91,054 nets open (r25)
antenna     pass         pass
power       pass         pass         block 84.82 mW, chip 98.24 mW
ir          pass         pass         block 0.151% VDD; chip 0.300% on VSS
drc         pass         pass         block without the kit's extra rules (over 10,000
                                      cells) and without density; chip with the extra
                                      rules and density, the block a black box that
                                      passed in its own run
lvs         pass         pass         chip 23 of 23 items, the block a checked macro
corners     pass         pass
parasitics  pass         pass
slack       pass         pass         section Timing
clocks      pass         pass         block: clk_egress port skew 0.165 ns against
                                      0.514 ns, clock-pin slew 107 ps at typical (r25)
electrical  pass         pass         no miss at either level
sdc         pass         pass
constrained pass         pass
exceptions  pass         pass
frozen      n/a          n/a          no start database
rebuilt     n/a          n/a
faults      n/a          n/a
levels      n/a          pass         the chip reads the block's PASS of r26
goals       pass         pass
record      pass         pass         22 and 23 items within 2% of r25's rows
=========== ============ ============ ===================================================

The project's own checks, run by ``make signoff`` after the two levels in
r26:

==================== ============================================ =========
Check                Result                                       State
==================== ============================================ =========
scan-shift           every chain shifts every bit out, every      pass
                     reset control flop toggled
four-state           no control output unknown after reset, on    pass
                     the RTL and with the block's final netlist
                     inside the chip RTL
clock-report         on typical wires: insertion 3.026 ns slow,   fail,
                     1.428 ns fast; skew 0.695 ns slow, 0.321 ns  listed;
                     fast                                         pending
                                                                  at each
                                                                  corner's
                                                                  RC
hold-share           528 hold cells (8,589 um2), 0.48% of cell    pass
                     area
utilization          52.29% of the 2509.92 um core                pass
ir-em                block drop 0.151% VDD, 0.068% VSS, Metal1 at pass
                     16.9% of its current limit
ir-em-chip           chip drop 0.140% on VDD, 0.300% on VSS, both pass
                     levels 0.451%
tm2-spacing          no TopMetal2 pair closer than TM2.bR allows  pass
flat-timing          on typical wires: func slow setup +0.189 ns, pass on
                     hold +0.088 ns; func and shift fast hold     typical
                     +0.024 ns                                    wires;
                                                                  pending
                                                                  at each
                                                                  corner's
                                                                  RC
scan-data-proof      every scan_in load a passive cell, a buffer  pass
                     or a scan data pin held off by scan_en
reorder-terms        row_changed and next_stored_any equal to the pass
                     comparisons they replace
==================== ============================================ =========

The self-tests of scan shift, four-state, the layout checks, flat timing,
the scan data proof and the reorder terms passed in the same call. Each sees
its check fail on a bad input.

Timing
------

Setup and hold slack of the block in ns, worst over all endpoints. The worst
func figures at slow (setup) and fast (hold) are r26's; the others are from
r25's sign-off reports of the same database. Hold includes removal.

===== ================= ================== ==================
Mode  Corner            Setup              Hold
===== ================= ================== ==================
func  slow_1p08V_125C   +0.052 (r26)       +0.113 (r25)
func  typ_1p20V_25C     +2.612 (r25)       +0.074 (r25)
func  fast_1p32V_m40C   +3.185 (r25)       +0.031 (r26)
shift slow_1p08V_125C   +3.638 (r25)       +0.113 (r25)
shift typ_1p20V_25C     +5.531 (r25)       +0.074 (r25)
shift fast_1p32V_m40C   +6.587 (r25)       +0.031 (r25)
===== ================= ================== ==================

The worst setup path runs from ``u_packer.position[0]`` into
``u_reorder.queue_count[3]``; the worst hold path at fast runs from
``row_write_cell[8]`` into the descriptor SRAM's ``A_ADDR[8]`` (r25). The
chip meets every slack item, with setup +2.151 ns and hold +0.305 ns worst
over all modes and corners (r26). Flat timing of the chip with the block's
netlist under it (``make flat-timing``) has no negative slack in r26: func
slow setup +0.189 ns and hold +0.088 ns, fast hold +0.024 ns in func and
shift, on typical wires at both corners.

Known risks
-----------

The specification's five known risks of this design are given below, each
with the latest run that shows where it stands.

Clock tree across the column
    From the corner pad the tree must cross eight 512x64 SRAMs that block
    Metal1 to Metal4, and the SRAM clock pins must be balanced against the
    flops. The designed tree meets the insertion limit of 3.5 ns at both
    corners and the skew limit of 0.6 ns at fast, and misses the skew limit
    at slow. The clock report of r26 on ``final.odb`` with ``final.spef``
    gives, per sink group:

    ========= ================= ================= ================= ========
    Corner    Flops             SRAMs (12)        clk_egress        Skew
    ========= ================= ================= ================= ========
    slow      2.331 to 3.026 ns 2.335 to 2.448 ns 2.472 to 2.910 ns 0.695 ns
    fast      1.124 to 1.428 ns 1.107 to 1.200 ns 1.172 to 1.378 ns 0.321 ns
    ========= ================= ================= ================= ========

    The taps are balanced on estimated wires, and the routed tree adds
    0.35 ns on average and up to 0.7 ns on single detoured leaf nets (r21),
    which the balancing cannot see. Sign-off's clocks check passes (r26).
    The project's skew target stays missed after three attempts, listed as
    ``clock-report`` (Narcissus-MLFR limitations, section mlfr_core).

SRAM-to-flop hold at the fast corner
    Every hold path of the block meets (r26) at every corner and mode, the SRAM
    outputs' too; the worst at fast is a flop into the descriptor SRAM's
    address, by 0.031 ns.
    No run reports the hold slack of the SRAM-to-flop paths by themselves.
    Met.

Flop-to-SRAM setup at the slow corner
    Every setup path of the block meets (r26), and no SRAM input is over its
    slew limit: the address inputs of u_data_4 and u_data_5 that r23 left at
    up to 0.77 ns got buffers in front of their pins in the routed ECO's
    second round. Met.

One-cycle bundle update
    The update of a bundle's row with forwarding to a back-to-back fragment
    of the same bundle takes one cycle. Its function is held by the pipeline
    model (Reorder engine, section Models) and by the reorder engine's
    assertions in every bench run, and gatesim passes on the block (r26). Its
    paths meet setup in r26, where the block's worst path (+0.052 ns at slow)
    runs from ``u_packer.position[0]`` into ``u_reorder.queue_count[3]``.
    Met.

14-cycle release latency
    A fragment that completes its frame reaches the egress output register
    within 14 core cycles of its header leaving the FIFO. The RTL assertion
    of that bound holds in every bench run, and the worst measured latency at
    the pins is 14.96 cycles against the interface manual's 22 (r26). Met in
    simulation, and at 116.64 MHz since the block meets setup (r26).

The listed misses, with their figures and causes, are given in
the limitations document (Narcissus-MLFR limitations).
