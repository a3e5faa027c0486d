Narcissus-MLFR sign-off summary
===============================

Narcissus-MLFR is signed off at two levels, the block mlfr_core and the
padded chip mlfr_chip, by the ``signoff`` command with the configurations in
signoff/, and by the project's own checks that ``make signoff`` runs beside
it. Only SIGNOFF PASS at both levels signs the design off, and both levels
have it from run r25: the block by a whole run with ``--record``, and the
chip, built on r25's block, by a whole run with ``--record`` that includes
DRC and LVS with the block as a checked macro. Every figure below names the
run that made it (Runs). The block's RTL was f967128 up to run r22 and is
b15deaf from r23 on (the reorder engine's dirty and stored_any terms
restructured); the chip's top changed in c0f551a (spi_miso on the push-pull
pad). The release run (``make signoff`` from a clean checkout) of the present
flow has run to its end: its first build, of ff05fd1 (17,416 s), was lost with
its machine before its sign-off part began (record r25), and its second
start, from a clean clone of 9e557be (ff05fd1's code), built both levels
again and signed them off (runs/runs.rst, record r26): the
block's ``signoff run signoff/mlfr_core.toml -j 14 --release`` ended SIGNOFF
PASS with 29 passed and the chip's ``signoff run signoff/mlfr_chip.toml -j 3
--release`` SIGNOFF PASS with 30 passed, their figures within 2% of r25's
record; the project's checks after them pass with r25's figures, but for the
clock report's listed skew miss.

Verdicts
--------

========= ================================== ============== ========================================
Level     Run                                Verdict        Open
========= ================================== ============== ========================================
mlfr_core r25, whole run with ``--record``   SIGNOFF PASS,  none; hold at fast +0.031 ns
                                             29 passed
mlfr_chip r25, whole run with ``--record``,  SIGNOFF PASS,  none; DRC 4,214 s with the block as a
          on r25's block                     30 passed      checked macro
mlfr_core r24, whole run with ``--record``   SIGNOFF PASS,  none; a first run of the same database
                                             29 passed      failed only on the rows slack,
                                                            electrical and clocks, which had nothing
                                                            left under them and were removed
mlfr_chip r24, whole run with ``--record``,  SIGNOFF PASS,  none; DRC 3,459 s with the block as a
          on r24's block                     30 passed      checked macro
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
30 and 18 of 20, as in r24 and r25. runs/signoff.csv holds both levels'
figures of r25.

Checks
------

The sign-off command's checks at each level, from the whole runs of r25.
n/a is the command's own verdict where a check has nothing to judge.

=========== ============ ============ ===================================================
Check       mlfr_core    mlfr_chip    Figure or reason
            r25          r25
=========== ============ ============ ===================================================
lock        pass         pass
design      pass         pass
bench       pass         pass         12 of 12 runs
coverage    pass         pass         97.68% lines, 97.56% branches
mutants     pass         pass         block 29 of 30 (control 95%); chip 26 of 30 and 18 of 20; the documented survivors only
gatesim     pass         pass         24 of 24 at both levels
size        pass         pass         61,950 cells without buffers and ties (block)
equiv       pass         pass
rtl         pass         pass
structure   pass         pass
crossings   pass         pass
placement   pass         pass
macros      pass         pass
grid        pass         pass
routing     pass         pass         block: 0 violations, 0 of 91,054 nets open
antenna     pass         pass
power       pass         pass         block 84.82 mW, chip 98.24 mW
ir          pass         pass         block 0.151% VDD; chip 0.300% on VSS
drc         pass         pass         block 590 rules; chip 863 rules and density, the
                                      block a checked macro
lvs         pass         pass         block 365,007 instances; chip with the block as a
                                      checked macro
corners     pass         pass
parasitics  pass         pass
slack       pass         pass         section Timing; chip setup +2.151 ns, hold
                                      +0.305 ns
clocks      pass         pass         block: clk_egress port skew 0.165 ns against
                                      0.514 ns, clock-pin slew 107 ps at typical
electrical  pass         pass         no miss at either level
sdc         pass         pass
constrained pass         pass
exceptions  pass         pass
levels      n/a          pass         the chip reads the block's PASS
goals       pass         pass
record      n/a          n/a          figures written to runs/signoff.csv, not compared
=========== ============ ============ ===================================================

The project's own checks, run by ``make signoff`` or by their make targets:

==================== ============================================ ======= =========
Check                Result                                       Run     State
==================== ============================================ ======= =========
scan-shift           2 chains, 7 reset control flops toggled;     r25     pass
                     self-test rejects every bad netlist
four-state           no control output unknown after reset,       c0f551a pass
                     spi_miso 0 while spi_cs_n is high (RTL);
                     r25's final.v inside the chip RTL            r25     pass
reorder-terms        row_changed and next_stored_any equal to the b15deaf pass
                     comparisons they replace, every state and
                     input; self-test rejects two broken copies
clock-report         insertion 3.026 ns slow, 1.428 ns fast; skew r25     fail
                     0.695 ns slow, 0.321 ns fast (three designed
                     attempts: 0.680, 0.816, 0.711 ns slow)
hold-share           528 hold cells (8,589 um2), 0.48% of cell    r25     pass
                     area
utilization          52.29% of the 2509.92 um core against the    r25     a figure
                     planned 53%, in the frozen block outline of
                     2532.96 um (die 3292.96 um)
ir-em                block drop 0.151% VDD, 0.068% VSS, Metal1 at r25     pass
                     16.9% of its current limit
ir-em-chip           chip drop 0.140% on VDD, 0.300% on VSS, both r25     pass
                     levels 0.451%; TopVia2 at 57.6%
tm2-spacing          no TopMetal2 pair closer than TM2.bR allows  r25     pass
flat-timing          func slow setup +0.189 ns, hold +0.088 ns;   r25     pass
                     func and shift fast hold +0.024 ns; shift
                     slow met (r24: -0.019 ns fast hold)
scan-data-proof      every scan_in load a passive cell, a buffer  r25     pass
                     or a scan data pin held off by scan_en;
                     selftest rejects 6 of 6 edits
==================== ============================================ ======= =========

Timing
------

Setup and hold slack of the block in ns, worst over all endpoints, from the
sign-off reports of r25 (final stage from the routed ECO's third round,
``eco3.odb``). Hold includes removal.

===== ================= ================== ==================
Mode  Corner            Setup              Hold
===== ================= ================== ==================
func  slow_1p08V_125C   +0.052             +0.113
func  typ_1p20V_25C     +2.612             +0.074
func  fast_1p32V_m40C   +3.185             +0.031
shift slow_1p08V_125C   +3.638             +0.113
shift typ_1p20V_25C     +5.531             +0.074
shift fast_1p32V_m40C   +6.587             +0.031
===== ================= ================== ==================

The worst setup path runs from ``u_packer.position[0]`` into
``u_reorder.queue_count[3]``; the worst hold path at fast runs from
``row_write_cell[8]`` into the descriptor SRAM's ``A_ADDR[8]``, met by
0.031 ns. The chip on r25's block meets every slack item, with setup
+2.151 ns and hold +0.305 ns worst over all modes and corners.

In r24 the block met setup by 0.034 ns (``u_reorder.s3_bundle[1]`` into
``s4_end_first``) and hold at fast by 0.8 ps, on scan paths from
``u_egress.queue_data`` into ``u_link_table.echo_value``, which the chip's
flat timing read at -0.019 ns.

In r23 the block's slow func setup missed by 0.781 ns at 117 endpoints (TNS
-23.3 ns), worst from ``u_registers.timeout_index`` into the bundle counters'
timeout fields.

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

Flat timing of the chip with the block's netlist under it (``make
flat-timing``) has no negative slack on r25: func slow setup +0.189 ns and
hold +0.088 ns, fast hold +0.024 ns in func and shift. It read -0.019 ns of
fast hold on r24, -0.36 ns of slow setup on r23, and -1.17 ns of setup and
-0.49 ns of hold in r13 (r10's block).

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
    r24   2.330 to 3.026 ns 1.124 to 1.428 ns 0.695 ns   0.321 ns
    r25   2.331 to 3.026 ns 1.124 to 1.428 ns 0.695 ns   0.321 ns
    ===== ================= ================= ========== ==========

    The SRAMs of r25 (as in r24) lie at 2.335 to 2.448 ns at slow and 1.107 to 1.200 ns
    at fast. The taps are balanced on placement estimates, and the routed
    tree adds 0.35 ns on average and up to 0.7 ns on single detoured leaf
    nets (r21), which the balancing cannot see. Sign-off's clocks check
    passes (r25); the project's skew target stays missed after three
    attempts.

SRAM-to-flop hold at the fast corner
    Every hold path of r25's block meets at every corner and mode, the SRAM
    outputs' too; the worst at fast is a flop into the descriptor SRAM's
    address, by 0.031 ns.
    No run reports the hold slack of the SRAM-to-flop paths by themselves.
    Met.

Flop-to-SRAM setup at the slow corner
    Every setup path of r25's block meets, and no SRAM input is over its
    slew limit: the address inputs of u_data_4 and u_data_5 that r23 left at
    up to 0.77 ns got buffers in front of their pins in the routed ECO's
    second round. Met.

One-cycle bundle update
    The update of a bundle's row with forwarding to a back-to-back fragment
    of the same bundle takes one cycle. Its function is held by the pipeline
    model (Reorder engine, section Models) and by the reorder engine's
    assertions in every bench run, and gatesim passes on r25's block. Its
    paths meet setup in r25, where the block's worst path (+0.052 ns at slow)
    runs from ``u_packer.position[0]`` into ``u_reorder.queue_count[3]``.
    Met.

14-cycle release latency
    A fragment that completes its frame reaches the egress output register
    within 14 core cycles of its header leaving the FIFO. The RTL assertion
    of that bound holds in every bench run, and the worst measured latency at
    the pins is 14.96 cycles against the interface manual's 22 (r25). Met in
    simulation, and at 116.64 MHz since the block meets setup (r25).

The open rows of every level, with their figures and causes, are listed in
the limitations document (Narcissus-MLFR limitations).
