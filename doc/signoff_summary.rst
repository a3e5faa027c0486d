Narcissus-MLFR sign-off summary
===============================

Narcissus-MLFR is signed off at two levels, the block mlfr_core and the
padded chip mlfr_chip, by the ``signoff`` command with the configurations in
signoff/, and by the project's own checks that ``make signoff`` runs beside
it. Only SIGNOFF PASS at both levels signs the design off. Neither level has
it yet. Every figure below names the run that made it (Runs). The block's RTL
was f967128 up to run r22 and is b15deaf from r23 on (the reorder engine's
dirty and stored_any terms restructured); the chip's top changed in c0f551a
(spi_miso on the push-pull pad). The latest block is r23's, judged by a whole
sign-off run with ``--record``. The latest chip is r23's, built on r23's block
and judged by a run of every check but mutants, drc, lvs and record; the
mutants of both levels were judged on b15deaf's RTL on their own. The chip's
last whole run is r21's, on r21's block.

Verdicts
--------

========= ================================== ============== ========================================
Level     Run                                Verdict        Open
========= ================================== ============== ========================================
mlfr_core r23, whole run with ``--record``   SIGNOFF FAIL,  clocks failed (egress port skew, no row
                                             24 passed      when the run began); routing and lvs
                                                            failed only on r22's stale rows, since
                                                            removed; slack and electrical open
mlfr_chip r23, ``--only`` of every check     SIGNOFF        levels (the block is not signed off);
          but mutants, drc, lvs and record,  PARTIAL,       drc, lvs and record not run on r23's
          on r23's block                     26 passed      block
mlfr_core r22, whole run with ``--record``   SIGNOFF FAIL,  routing and lvs failed (one shorted net);
                                             22 passed      antenna, crossings and clocks failed only
                                                            on stale pending rows, since removed;
                                                            slack and electrical open
mlfr_chip r22, ``--only`` of 24 checks, on   SIGNOFF        none failed; mutants passed on their own
          r22's block                        PARTIAL,       (c0f551a); drc, lvs, power, ir, levels,
                                             24 passed      record not run
mlfr_core r21, whole run with ``--record``   SIGNOFF FAIL,  crossings failed; antenna, slack, clocks,
                                             24 passed      electrical open
mlfr_chip r21, whole run with ``--record``,  SIGNOFF FAIL,  drc, lvs and record failed only on stale
          on r21's block                     26 passed      pending rows, since removed; electrical
                                                            and levels open
mlfr_chip r20, trial ``--only`` of eleven    SIGNOFF        electrical
          layout and timing checks, on       PARTIAL,
          r20's block                        10 passed
mlfr_chip r17, ``--only`` every check but    SIGNOFF        electrical, mutants, levels; drc from an
          drc and lvs, on r10's block        PARTIAL        earlier build of the same flow; lvs not
                                                            run; record not renewed
mlfr_chip r13, last whole run, on r10's      SIGNOFF OPEN,  mutants, gatesim, ir, drc, lvs, slack,
          block                              22 passed      electrical, levels
========= ================================== ============== ========================================

The block's crossings check fails rather than stands open, because its miss
is new in r21 and had no pending row when the run was made. r20's chip trial
covered placement, macros, grid, routing, antenna, ir, corners, parasitics,
slack, clocks and electrical, and passed every one but electrical, which is
the spi_miso pad load alone. The chip's mutant check passes in r21 at 26 of
30 and 18 of 20. runs/signoff.csv still holds the chip's
figures of r10, since no whole chip run with ``--record`` has renewed them.

Checks
------

The sign-off command's checks at each level. The block's column is r23's
whole run. The chip's column gives the latest run that judged each check:
r23 for the checks of its ``--only`` run, b15deaf for mutants, r21 for drc
and lvs. n/a is the command's own verdict where a check has nothing to judge,
and "not run" marks a check that no run of the present chip has made.

=========== ============ ============ ===================================================
Check       mlfr_core    mlfr_chip    Figure or reason
            r23
=========== ============ ============ ===================================================
lock        pass         pass r23
design      pass         pass r23
bench       pass         pass r23     12 of 12 runs
coverage    pass         pass r23     97.68% lines, 97.56% branches
mutants     pass         pass         on b15deaf's RTL at both levels, the documented
                         b15deaf      survivors only
gatesim     pass         pass r23     24 of 24 at both levels
size        pass         pass r23
equiv       pass         pass r23
rtl         pass         pass r23
structure   pass         pass r23
crossings   pass         pass r23     block: no chain ends on a synchronizer's first
                                      stage
placement   pass         pass r23
macros      pass         pass r23
grid        pass         pass r23
routing     pass (row    pass r23     block: 0 violations after the routed ECO (r22:
            stale)                    three shorts of net58117)
antenna     pass         pass r23     block: none after the ECO's two diode rounds
power       pass         pass r23     block 84.66 mW, chip 98.08 mW (r23)
ir          pass         pass r23     block and chip pass (r23); chip 0.300% on VSS,
                                      0.450% together (r23, ``make ir-em-chip``)
drc         pass         pass r21     chip: every deck, the extra rules too, with r21's
                                      block a checked macro; not run on r23's block
lvs         pass (row    pass r21     block: clean (r23); chip: r21's block a checked
            stale)                    macro, not run on r23's
corners     pass         pass r23
parasitics  pass         pass r23
slack       open         pass r23     section Timing; chip setup +2.171 ns, hold
                                      +0.297 ns
clocks      fail         pass r23     block: clk_egress port skew 0.669 ns against
                                      0.514 ns at slow
electrical  open         pass r23     block: 6 slew and 8 capacitance misses at slow;
                                      chip: spi_miso within the push-pull pad's tables
sdc         pass         pass r23
constrained pass         pass r23
exceptions  pass         pass r23
levels      n/a          open r23     the block has not passed sign-off
goals       pass         pass r23
record      n/a          not run      block: 20 figures written, not compared (r23)
=========== ============ ============ ===================================================

The project's own checks, run by ``make signoff`` or by their make targets:

==================== ============================================ ======= =========
Check                Result                                       Run     State
==================== ============================================ ======= =========
scan-shift           chains of 7,951 and 7,950 flops, 7 reset     r23     pass
                     control flops toggled; self-test rejects
                     every bad netlist
four-state           no control output unknown after reset,       c0f551a pass
                     spi_miso 0 while spi_cs_n is high (RTL);
                     r23's final.v inside the chip RTL            r23     pass
reorder-terms        row_changed and next_stored_any equal to the b15deaf pass
                     comparisons they replace, every state and
                     input; self-test rejects two broken copies
clock-report         insertion 3.348 ns slow, 1.695 ns fast; skew r23     fail
                     1.019 ns slow, 0.588 ns fast (three designed
                     attempts: 0.680, 0.816, 0.711 ns slow)
hold-share           513 hold cells (8,344 um2), 0.46% of cell    r23     pass
                     area
utilization          52.26% of the 2509.92 um core against the    r23     a figure
                     planned 53%, in the frozen block outline of
                     2532.96 um (die 3292.96 um)
ir-em                block drop 0.151% VDD, 0.068% VSS, Metal1 at r23     pass
                     17.4% of its current limit
ir-em-chip           chip drop 0.139% on VDD, 0.300% on VSS, both r23     pass
                     levels 0.450%
tm2-spacing          no TopMetal2 pair closer than TM2.bR allows  r23     pass
flat-timing          func slow setup -0.360 ns (18 endpoints);    r23     fail
                     func and shift fast hold -0.018 ns (3);
                     shift slow met
scan-data-proof      every scan_in load a scan data pin held off  r17     pass
                     by scan_en; selftest rejects 6 of 6 edits
==================== ============================================ ======= =========

Timing
------

Setup and hold slack of the block in ns, worst over all endpoints, from the
sign-off reports of r23 (final stage from the routed ECO's ``eco.odb``).
Hold includes removal.

===== ================= ================== ==================
Mode  Corner            Setup              Hold
===== ================= ================== ==================
func  slow_1p08V_125C   -0.781             +0.075
func  typ_1p20V_25C     +2.619             +0.021
func  fast_1p32V_m40C   +3.187             +0.002
shift slow_1p08V_125C   +3.637             +0.075
shift typ_1p20V_25C     +5.531             +0.021
shift fast_1p32V_m40C   +6.587             +0.002
===== ================= ================== ==================

In r23 the block's slow func setup misses at 117 endpoints (TNS -23.3 ns),
worst from ``u_registers.timeout_index`` into the bundle counters' timeout
fields. Hold and removal are met everywhere.

In r22 (final stage from ``route.odb``) slow func setup missed by 1.406 ns at
3198 endpoints (TNS -1545 ns), worst from ``u_reorder.s4_stored`` into
``s5_dirty`` and ``stored_any``; hold missed by 0.147 ns and removal (spi_cs_n
into the SPI shift register's resets) by 0.215 ns at fast.

In r21 the block's slow func setup missed at 2523 endpoints (TNS -898 ns), worst
from ``register_address[2]`` to the GATE pin of the link table's config
clock gates, whose clock pins are 0.96 ns ahead of the flops. The hold
misses are scan paths between ``u_reorder.stored_mask`` bits (18 to 45
endpoints). Removal misses by 0.107 ns at fast, from spi_cs_n to the resets
of the SPI shift register (14 endpoints). The eg_clk output hold in shift is
met.

The chip on r21's block meets every slack item (24 of 24), with setup
+2.335 ns and hold +0.286 ns worst over all modes and corners. The chip on
r20's block gave +2.617 ns and +0.350 ns. Both time
the block through its Liberty models, which describe the functional mode
alone.

r20's routed ECO, which the final stage took, was extracted by the ECO's
own report sessions but not judged by sign-off:

===== ================= ======================== ============================
Mode  Corner            Setup                    Hold
===== ================= ======================== ============================
func  slow_1p08V_125C   -1.411 (409 misses,      -0.129 (11 misses)
                        TNS -242 ns)
func  fast_1p32V_m40C   not recorded             -0.114 (57 misses)
shift fast_1p32V_m40C   not recorded             -0.114 (80 misses)
===== ================= ======================== ============================

Flat timing of the chip with the block's netlist under it gave func slow
setup -1.17 ns over 145 endpoints and hold -0.49 ns in r13 (r10's block). It
has not been run on a later block.

Known risks
-----------

The specification's five known risks of this design are given below, each
with the latest run that shows where it stands.

Clock tree across the column
    From the corner pad the tree must cross eight 512x64 SRAMs that block
    Metal1 to Metal4, and the SRAM clock pins must be balanced against the
    flops. The designed tree of r20 and r21 meets the insertion limit of
    3.5 ns and misses the skew limit of 0.6 ns at slow only. The clock report
    on ``final.odb`` with ``final.spef`` gives:

    ===== ================= ================= ========== ==========
    Run   Flops, slow       Flops, fast       Skew, slow Skew, fast
    ===== ================= ================= ========== ==========
    r20   2.114 to 2.794 ns 0.959 to 1.425 ns 0.680 ns   0.466 ns
    r21   2.328 to 3.144 ns 1.145 to 1.651 ns 0.816 ns   0.528 ns
    ===== ================= ================= ========== ==========

    The SRAMs of r21 lie at 2.333 to 2.505 ns at slow and 1.123 to 1.247 ns
    at fast. The taps are balanced on placement estimates, and the routed
    tree of r21 adds 0.35 ns on average and up to 0.7 ns on single detoured
    leaf nets, which the balancing cannot see. Open.

SRAM-to-flop hold at the fast corner
    The hold misses that r21 names at fast are the reorder engine's
    ``stored_mask`` scan paths, at -0.214 ns, and not SRAM-to-flop paths.
    r20's ECO left 57 fast hold misses, whose endpoints its record does not
    name. No run reports the hold slack of the SRAM-to-flop paths by
    themselves, so their own margin is not measured. Open, with the block's
    hold.

Flop-to-SRAM setup at the slow corner
    In r21 the worst setup path ends at the link table's config clock gates,
    not at an SRAM. The data SRAMs' ``A_DIN`` inputs still see slew misses
    at typical and fast (0.605 ns against 0.476 ns at typical, 0.490 ns
    against 0.38 ns at fast, r21), on nets detoured round the SRAMs. The
    setup slack of the paths into the SRAMs is not reported by itself, so it
    is not measured. Open, with the block's setup and slew.

One-cycle bundle update
    The update of a bundle's row with forwarding to a back-to-back fragment
    of the same bundle takes one cycle. Its function is held by the pipeline
    model (Reorder engine, section Models) and by the reorder engine's
    assertions in every bench run, and gatesim passes on r21's block. Its
    path, ``u_reorder.s4_end`` to ``u_reorder.s5_dirty``, was the worst of
    r16 at -2.199 ns, and r19 traced that miss to detours round the SRAMs.
    With ideal clocks on r16's placement estimates it still misses by
    0.163 ns (r19). It is not the worst path of r21, and its own slack in r21
    is not recorded. Open, with the block's setup.

14-cycle release latency
    A fragment that completes its frame reaches the egress output register
    within 14 core cycles of its header leaving the FIFO. The RTL assertion
    of that bound holds in every bench run, and the worst measured latency at
    the pins is 14.96 cycles against the interface manual's 22 (r21). Met in
    simulation. The cycle count stands at 116.64 MHz only once the block
    meets setup, which it does not yet.

The open rows of every level, with their figures and causes, are listed in
the limitations document (Narcissus-MLFR limitations).
