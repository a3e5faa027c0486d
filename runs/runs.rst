Runs
====

Each row is one run that decided something. The pictures are drawn by
``make pictures`` (scripts/layout_dump.tcl and scripts/layout_picture.py):
standard-cell density in grey, macros in blue, pads in brown, signal pins in
red. Timing is at the slow corner
(slow_1p08V_125C) with 5% derates and 0.26 ns of setup uncertainty, scan
flops and clock gates in, ideal clocks, from the flow's own reports. Hold
before the clock tree is shown for reference only; it is repaired with the
tree. Area is standard-cell area after scan, macros aside. From r06 on the
clocks are propagated; r06 and r07 give the tree stage's figures at
placement parasitics, r08 sign-off's timing of the routed block (slow corner,
func, extracted), with global-route overflow in tracks and the detailed
router's violations.

====== ============== ========== ========= ========= ========= ======== ===== ============== ======================================
Run    RTL commit     Stage      WNS ns    TNS ns    Hold ns   Overflow DRC   Area um2       Decided
====== ============== ========== ========= ========= ========= ======== ===== ============== ======================================
r01    c8c72bf        synthesis                                                1.28 mm2 (64)  LINKS = 48 (record r01)
                                                                               1.19 mm2 (48)
r02    c8c72bf        bench                                                                   egress gaps, acknowledgement order and
                                                                                              word length fixed (record r02)
r03    c8c72bf        placement  -0.530    -6.83     -1.373                   1,437,783      link lookup registered (record r03)
r04    1112b23        placement  -0.641    -45.7     -1.381                                   same cause, wider (record r03)
r05    f967128        placement  -0.175    -6.145    -1.498                   1,444,714      placement milestone met (record r05)
r06    f967128        clock tree -0.284    -18.2     0.041                                   Metal5 tree at 250 um, egress chain
                                                                                              trimmed, fast-corner hold (record r06)
r07    f967128        global     -0.122    -2.81     0.036     14,000 /       1,846,685      descriptor 200 um from the column,
                      route                                    986                            routability placement (record r07)
r08    f967128        routed     -4.855    -1,617    -0.530    1,298    135   1,846,685      first routed block, ECO not run
                                                                                              (record r08)
r09    f967128        global     -0.889    -99.5               1,298    39                   repair at global route; make signoff
                      route                                                                   stopped in the antenna round (record r09)
r10    f967128        routed     -2.024    -192      -0.561    1,333    437   1,863,347      hold per corner and mode; make signoff
                                                                                              on both levels (record r10)
r11    f967128        routed     -4.088    -207      -0.262              381                  routed ECO on r08's block, kept off by
                      ECO                                                                     default (record r11)
r12    f967128        routed     -2.527    -372      -0.254              103                  routed ECO on r10's block: hold nearly
                      ECO                                                                     closed, setup worse (record r12)
r13    f967128        routed     -2.024    -192      -0.561    1,333    437   1,863,347      make signoff from a clean clone of
                                                                                              424724c, r10's block again (record r13)
r14    f967128        routed     -2.802    -157      +0.107              124                  one hold repair at slow, guarded delay
                      ECO                                                                     cells; fanout trees cost setup (record r14)
r15    f967128        routed     -2.982    -166      +0.105              133                  strong buffers only: delay cells taken
                      ECO                                                                     instead (record r15)
r16    f967128        routed     -2.199    -278      -0.683    205      0     1,863,113      Metal3 and Metal5 adjustments: block
                                                                                              routes clean, DRC and LVS pass (record r16)
r17    f967128        chip       +1.708              +0.753                                   chip with ring taps, fill off the block,
                                                                                              bench and scan_in fixes (record r17)
r18    f967128        routed     -1.229    -22.2     +0.181              6                    ECO on r16's block with strong buffers
                      ECO                                                                     only: setup -2.20 to -1.23 ns (record r18)
====== ============== ========== ========= ========= ========= ======== ===== ============== ======================================

r01: trial synthesis
--------------------

The first synthesis of the whole core (Yosys ``synth -flatten`` with the
default ABC script to the slow Liberty, before scan) gave 60,056 cells and
17,177 flops at LINKS = 64, and 56,424 cells and 15,865 flops at LINKS = 48.
The plan's estimate was 31,000. Both are far over it, so LINKS was set to 48,
the value nearest the estimate, and the specification (section Size) records
the real size. The flops are where the estimate went wrong: the link table
holds 5,341 of them at 64 links, the reorder engine 4,576, the 256-byte FIFO
2,934 and the register file 1,794. Clock gating of the link table and register
banks had already cut those two from 22,339 and 8,574 cells to 15,370 and
5,499.

r02: first bench run
--------------------

``signoff run signoff/mlfr_chip.toml --only lock,design,bench`` on c8c72bf
failed all nine runs of the bench as it then stood::

    fail run/test=throughput: BENCH FAIL (248 errors), after: ERROR: egress: frame of bundle 1 has 2 idle cycles although its fragments were all stored
    fail run/test=latency: BENCH FAIL (27 errors), after: ERROR 47394.9 ns: egress byte 6d outside a frame
    fail run/test=lip: BENCH FAIL (11 errors), after: ERROR 78758.2 ns: data frame of bundle 1 starts while link 5 owes an acknowledgement since 63688.0 ns

The walker sent a frame's bundle byte before its data could follow, and its
row reads waited behind the reorder's joins on descriptor port B. A word
granted in the cycle of its row took the next cell's length. The link
table's pending flag was low for one cycle after each take, and a data frame
was picked in that cycle. After the fixes of 1112b23, eleven of the twelve
runs pass on 4b286c3 and later:

=================================== =========
Figure                              Value
=================================== =========
fragment_interval_cycles (goal 4.0) 4.00
latency_max_cycles (bound 22)       14.96
fifo_high_water_bytes               89
drain_fifo_high_water_bytes         124
=================================== =========

reset_steps still fails: a frame whose in_sof is on the fourth in_clk edge
after the write that clears INGRESS_RESET is lost in three of eight trials.
The clearing write crosses from clk_spi to clk_core and then through the
ingress reset synchronizer, which takes about 34 ns plus two to three in_clk
edges. It stands in tb/pending.

r03: link lookup in front of the event register
-----------------------------------------------

The first placement of the real netlist, on a 2449.44 um core, ended with::

    wns_ns -0.530
    tns_ns -6.830
      -0.530  lip_link[2]$_DFFE_PN0P_/Q -> event_bundle[3]$_DFFE_PN0P_/D
      -0.272  u_reorder.s4_stored[1]$_DFFE_PN0P_/Q -> u_reorder.push_a_first[6]$_DFF_PN0_/D

The link register drove the link table's 48-to-1 lookup, and its result
decided the event, the start of a fragment and the packer's registers in the
same cycle. After the egress fixes (r04) the same cone reached the packer's
free-list registers at -0.641 ns. Placement repair could only resize these
cells. The fix in f967128 takes the lookup into flops while the header octets
arrive, works out the reorder engine's look-ahead over the stored run a stage
earlier, as a tree, and checks the sequence without a 12-bit subtraction. On
the unplaced netlist the link path gained 2.5 ns and the reorder paths 1.9 to
4.2 ns, with the bench result unchanged.

r05: placement milestone
------------------------

From a clean build of f967128 the flow gave:

================================ ================
Figure                           Value
================================ ================
cells after synthesis            131,292
cells without buffers/inverters  58,851
scan flops                       15,901
scan chains                      7,951 and 7,950
lockup latches                   2
core side                        2449.44 um
utilization after placement      51.9%
setup WNS / TNS                  -0.175 / -6.145 ns
hold WNS before the tree         -1.498 ns
slew, capacitance, fanout        0 violations
CI path (core-gpl, core-check)   365 s
================================ ================

The worst paths now run from the reorder engine's command queue read pointer
through the buffer manager's free-list splice into the packer's free-list
registers, about 48 cells deep::

      -0.175  u_reorder.queue_read[0]$_DFFE_PN0P_/Q -> packer_free_first[4]$_DFFE_PN0P_/D
      -0.172  u_reorder.queue_read[0]$_DFFE_PN0P_/Q -> u_buffer_manager.walk_queue_last[14]$_DFFE_PN0P_/D

The WNS moved between -0.18 and -0.64 ns as the RTL changed during the
trial, so the milestone of -0.43 ns is met with little margin. The cross-unit
decision from the command queue to the free list needs a register of its own.
Not run: clock tree, global and detailed routing, parasitic extraction,
sign-off timing at the fast corner, and the shift-mode timing after placement.

.. image:: pictures/mlfr_core_place.png
   :width: 500

The chip flow was run with an interim abstract of a 2070 um block, before
the block's real outline was known; it placed the pad ring and the block and
routed the 39 pad-to-pin nets with no violation.

.. image:: pictures/mlfr_chip_route.png
   :width: 400

r06: clock tree
---------------

The first tree (tree builder defaults, buffers 100 um apart, the platform's
mean wire) reached the core flops 3.4 to 4.5 ns after the clk edge and put a
chain of about 50 delay buffers in front of the egress clock gate, so the
divided domain arrived 8.4 to 8.6 ns after the edge and setup read -3.47 ns
before repair. Three trees were built on the same placement (slow corner,
placement parasitics, without the pad):

======================================= ============ ========== ==========
Tree                                    Core flops   Skew       WNS before
                                        (ns)         (ns)       repair (ns)
======================================= ============ ========== ==========
100 um, mean wire, latency balancing    3.39-4.51    1.12       -3.47
100 um, mean wire, no balancing         2.97-4.46    1.49       -0.90
250 um, Metal5 wire, balancing          1.83-2.75    0.92       -0.28
======================================= ============ ========== ==========

The third was kept, with the delay chain in front of the egress gate trimmed
to the flops' mean arrival (24 buffers removed, 2.46 ns). The balancing pads
that gate by about half a clk period too much, which looks like the divided
clock's falling edge being taken for its target. The flow's clock report,
which counts from the clk port with the pad's drive, then gave (hold.odb of
the kept placement, placement parasitics):

====== ============== =========== ==========
Corner Flops (ns)     clk_egress  Skew (ns)
====== ============== =========== ==========
slow   2.999-3.973    3.694-3.820 0.975
fast   1.745-2.546    2.270-2.385 0.802
====== ============== =========== ==========

Insertion is 0.47 ns over the 3.5 ns limit at the slow corner and skew is
over 0.6 ns at both; the gated branches (356 clock gates with their own
subtrees) are balanced against the free ones only coarsely. Both stay open.

In the same run the hold repair with both corners loaded could not close the
egress outputs (-1.81 ns at the fast corner). A session with the fast corner
alone found them 0.2 ns short, since with both corners loaded the divided and
forwarded egress clocks carry the slow latency up to their gate. Hold is now
repaired in a stage of its own with the fast corner alone, which closed it
(0.080 ns at the fast corner, 545 hold cells from the tree stage and 239 from the hold stage).

r07: global route
-----------------

The first global route on the placement of r05's floorplan did not finish
in 70 minutes of congestion iterations. A run with two iterations and the
overflow allowed showed about 14,000 tracks of overflow, 97% of them in
gcells inside macro outlines and almost all vertical::

    inside 12,814   edge 519   outside 0
    3,395 u_buffer_manager.u_descriptor.u_macro
    2,082 u_buffer_manager.u_data_3.u_macro
    2,051 u_buffer_manager.u_data_4.u_macro

The nets were the data SRAMs' read registers, the write bus buffers between
channels, and the FIFO and header nets pinched between the descriptor SRAM
and the column, which stood 40 um apart. The global router counts no
vertical track over an SRAM although the macros' Metal4 obstructions are
stripes 2.29 um wide every 5.62 um, so the overflow inside the outlines is
for the detailed router to resolve in those gaps.

The descriptor SRAM was moved to 200 um from the column and placement made
routability-driven, which took placement WNS from -0.179 to -0.077 ns and
the tree stage's WNS from -0.284 to -0.122 ns. A fence that held the read
path's 1,445 cells right of the column was tried twice: as an inclusive
region it was ignored by the placer, and as an exclusive fence the global
placer diverged (GPL-0305). It is not in the flow. The global router also
dropped the tree's double-spacing rule from one clock net at a time, running
all its iterations again after each, on 1,254 nets, so the rules are cleared
before global routing.

r08: first routed block
-----------------------

With Metal3's adjustment lowered from 0.5 to 0.35, ten congestion
iterations left 626 tracks of overflow inside macro outlines and 672 outside
them, at the channel mouths on the column's right edge (2,513 and 986 at
0.5). The repair after global routing was dropped from the stage, because
each incremental reroute ran the congestion iterations again for over ten
minutes. Detailed routing ran on fourteen threads for five iterations:

========= ===========
Iteration Violations
========= ===========
0         30,077
1         5,768
5         135
========= ===========

The 135 left are 99 shorts and 36 Metal spacing markers, with no unrouted
net. Antenna repair was not run after routing (362 nets in violation by
check_antennas). Stage times: global route 763 s, detailed route 1,488 s,
final stage 386 s.

Global-route parasitics read setup at -3.09 ns (TNS -1,120 ns) at the slow
corner, against -0.12 ns after the tree. The worst paths carry inverters and
buffers of drive 1 loaded with 150 to 220 fF of detoured wire (slew up to
1.14 ns), which the dropped repair would have sized; the routed ECO stage
(``eco.tcl``) is written for this and was not run in this pass.

Sign-off of the routed block was run by group with ``signoff run
signoff/mlfr_core.toml --only GROUP`` (timing, layout, logic, crossings),
each into its own folder. Excerpts::

    FAIL  slack        29 of 39 items passed
        fail setup/func/slow_1p08V_125C: -4.8552 ns, u_reorder.s4_sequence[1] to u_reorder.s5_dirty; 2375 of 33266 endpoints miss
        fail hold/func/fast_1p32V_m40C: -0.51496 ns, u_reorder.queue_second[1] to u_buffer_manager.u_descriptor.u_macro/B_DIN[1]
        fail hold/shift/slow_1p08V_125C: -3.2297 ns, u_ingress_fifo.pop_gray[1] to u_ingress_fifo.u_read_pointer_sync.stage_first[1]
    FAIL  electrical   6 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 195 pins over; worst place44912/X 915.6 fF (at most 300)
    FAIL  clocks       13 of 19 items passed
        fail port_skew/func/slow_1p08V_125C/clk_ingress: 0.6859 ns (at most 0.6)
    FAIL  antenna      362 nets break an antenna rule
    ERROR power        the parasitics do not fit the layout (instance scan_out\[0\]_scan_buffer:A not found)
    PASS  placement, grid, macros, size, structure, equiv, crossings, corners, constrained, sdc, exceptions

The egress outputs meet setup and hold in func at every corner (review
finding R14); in shift the eg_clk output misses hold by 0.006 to 0.124 ns.
The clock report on final.odb with the final SPEF gave insertion 2.45 to
4.27 ns and skew 1.82 ns at the slow corner (1.23 to 2.69 ns and 1.46 ns at
the fast one), worse than after the tree, since the clock nets were routed
on Metal4 and Metal5 round the SRAMs. Hold cells are 0.69% of cell area and
utilization 55.66%. The scan shift simulation passed on final.v, and the
four-state run passed with final.v inside the chip RTL. Flat timing of the
chip over both final netlists gave func slow setup -3.98 ns and hold
-0.45 ns. The chip's own sign-off groups gave placement, macros, grid,
routing, antenna, power, IR, crossings, corners, constrained, sdc,
exceptions and clocks passing; slack fails only on the scan inputs into the
block and electrical only on the spi_miso pad.

Not run in this pass: the routed ECO, antenna repair after routing, DRC and
LVS to the end at either level, gatesim, the whole ``signoff run`` of each
level, and ``make signoff`` from a clean checkout.

.. image:: pictures/mlfr_core_route.png
   :width: 500

The chip on the routed block's views (die 3232.48 um, pads in brown, signal
pins in red, the block in blue):

.. image:: pictures/mlfr_chip_final.png
   :width: 400

r09: make signoff from a clean clone
------------------------------------

``make signoff`` was started on a clean clone of b2af278 with an empty HOME.
That commit repairs slew, capacitance and setup on global-route parasitics,
places antenna diodes at global route, builds the tree without routing rules,
names the scan-out buffers without brackets, and gives the detailed router 20
iterations and one antenna round. The placement was the same as r08's, since
nothing before the tree had changed.

================== ========
Stage              Seconds
================== ========
synth              61
scan               24
gpl                350
place              156
cts                273
hold               45
grt                1,141
drt (routing)      2,193
================== ========

At global route the repair found 275 slew and 93 capacitance violations and
put 344 buffers on 333 nets; setup repair then sized 433 cells up and added
170 buffers. Antenna repair added 315 diodes and 214 jumpers. Setup at the
slow corner went from -3.09 ns (TNS -1,120 ns) to -0.89 ns (TNS -99.5 ns)
after the incremental reroute, with 89 slew or capacitance pins still over,
most of them SRAM address and data inputs (limit 0.38 ns) of the stacked
data pairs. Detailed routing went from 31,100 violations to 39 in 20
iterations (418 after four), against 135 after five in r08. 58 nets then
broke an antenna rule, and the antenna round stopped the run after 4,477 s
(DPL-0036): the rows were full of the fill placed before routing, so no
diode could be legalised. The round now takes the fill out while it places
the diodes; tried on r08's routed database, it placed 950 diodes and left
no antenna violation before rerouting.

r10: make signoff on the routed block
-------------------------------------

The hold stage was split into four sessions of one corner and one mode each
(8f0a793), and the antenna round fixed (9cc6168). ``make signoff`` was then run
at 9cc6168 in the working build, from r09's clock-tree database (the stages
before it were unchanged), through the hold sessions, global and detailed
routing, the final stage, the views, the chip, both levels' sign-off side by
side and the project's checks. It was not a clean checkout.

=================== ========= ========================================================
Stage               Seconds   Result
=================== ========= ========================================================
hold fast func      38        -0.355 to +0.080 ns, 239 delay cells
hold fast shift     31        -1.181 to +0.080 ns, 129 delay cells
hold slow func      33        +0.101 ns, nothing to repair
hold slow shift     27        +0.101 ns, nothing to repair
grt                 1,424     overflow 654 inside macros and 679 outside; setup -3.00 to
                              -0.63 ns (TNS -1,100 to -106 ns) at the slow corner
drt                 3,883     31,332, then 105 after 16 iterations and 384 after 20;
                              60 antenna nets, 150 diodes, 437 after the second pass
final               282
=================== ========= ========================================================

At global route the repair put 334 buffers on 326 nets for 264 slew and 95
capacitance violations, then sized 485 cells up and added 187 buffers for
setup, and 369 antenna diodes went in. 84 pins stayed over their slew or
capacitance limit, most of them SRAM inputs. The detailed router's count
fell to 105 and then rose to 385 in the 17th iteration, which rips up more;
the antenna round's second pass, which starts its iterations over, ended at
437. r09 had reached 39 on the same kind of placement.

Both levels' sign-off ran side by side, with seven cores each, in 2,276 s;
the project's checks took 520 s more, and the whole ``make signoff`` 7,169 s
from the start of detailed routing. Excerpts of the block's run::

    OPEN  slack        28 of 39 items passed
        fail setup/func/slow_1p08V_125C: -2.0241 ns, u_buffer_manager.word_index_2[2] to u_egress.queue_data[3][38]; 566 of 33266 endpoints miss, by 192.2 ns in all
        fail hold/func/slow_1p08V_125C: -0.56053 ns, u_buffer_manager.data_read_register[3][18] to data_read_register[3][16]/SCD; 155 of 33242 endpoints miss
        fail hold/func/fast_1p32V_m40C: -0.53466 ns, u_reorder.queue_read[1] to u_buffer_manager.u_descriptor.u_macro/B_DIN[4]; 522 of 33242 endpoints miss
        fail output_hold/shift/fast_1p32V_m40C: -0.2051 ns, eg_clk
    OPEN  electrical   slew 106 and capacitance 110 pins over at slow; worst 3.584 ns, 530.7 fF
    OPEN  routing      10 Metal4 and 6 Metal5 spacing, 42 Metal4 and 2 Metal5 shorts, 7 supply shorts, all near (1790, 1045) at u_data_3
    OPEN  drc          rule/M5.b: 3 markers near (1834.56, 1060.20)
    OPEN  lvs          1 short: VDD with VSS with net43679
    OPEN  antenna      1 net, ratio 371.63 on Metal3
    PASS  gatesim, mutants, rtl, equiv, structure, crossings, placement, macros, grid, corners, sdc, constrained, exceptions
    PASS  power (97.2 mW), ir (0.20%, 2.4 mV), parasitics
    FAIL  record       no runs/signoff.csv yet

Setup at the slow corner improved from -4.86 ns to -2.02 ns and the failing
endpoints from 2,375 to 566; typical went from +0.66 to +2.39 ns. The shift
mode's hold at the FIFO pointer synchronizers is met (-3.23 ns in r08); the
hold misses left are scan paths in the buffer manager and the descriptor
SRAM's inputs, which the tree's skew after routing opens (1.81 ns at slow).
Every routing, DRC and LVS marker of the block lies at the edge of the data
SRAM u_data_3, where a clock net and signal nets cross its supply pins on
Metal4 and Metal5. The power, IR and parasitics checks, which stopped on the
bracketed buffer names in r08, pass. The chip's run passed everything but
slack and electrical (as in r08), drc (density over the SRAMs' empty
placeholders, fill spacing), lvs (the block counts as unchecked), levels,
mutants (24 of 30) and gatesim, which fails on all 24 items with the block as
RTL (verification document, Gate-level runs).

``make signoff`` wrote ``pass`` for both sign-off steps into its summary
although both had ended SIGNOFF FAIL: with the shell's errexit, a failing
step left the background group before it wrote its status, and a status
file of an earlier dry run was read. The recipe now writes the status in the
branch of an ``if`` and removes old files first. Both levels failed on rows of
tb/pending that no longer fail (parasitics, power, ir) and on the record
check; with tb/pending brought up to date, each level was run again with
``--record``, into build/signoff/NAME_record. The chip's run then failed its
drop check, which had passed: with the block's report present, the chip's
power took in the block's 97 mW (13 mW before, the pads alone), and VDD
dropped 1.12% at the block, over the chip's 1%. The chip's run had read no
block report while both ran side by side, so ``make signoff`` runs the block
first again. With a row for the drop, the chip's run was made once more.

The current-density check had stopped on a solver segment that runs through
the overlapping VSS pins of two cells in abutting rows, and on the chip's
pad ring. It now judges such a segment on the narrowest shape of the chain
that covers it; the block passes with Metal1 at 59.6% of the LEF's limit at
worst. On the chip's second run folder, with the block's current, it finds
TopMetal2 at 10.1% of its limit and fails on the 1.12% drop, as sign-off
does; in ``make signoff`` it had passed on the first folder, whose drop was
0%. The clock report and flat timing (func slow setup -1.17 ns over 145
endpoints, hold -0.49 ns) failed.

The last runs of each level, with ``--record`` into build/signoff/NAME_record,
wrote runs/signoff.csv (the command's own file of figures, which the record
check holds later runs to) and ended::

    SIGNOFF OPEN mlfr_core (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN mlfr_chip (not signed off): 22 passed; open: mutants, gatesim, ir, drc, lvs, slack, electrical, levels; not applicable: frozen, rebuilt, faults, record

.. image:: pictures/mlfr_core_route.png
   :width: 500

r11: routed ECO on r08's block
------------------------------

The routed ECO stage (``eco_repair.tcl`` and ``eco.tcl``) was tried on a copy
of r08's ``route.odb`` on four threads, with the detailed router held to four
iterations and no antenna round, through a wrapper that set those values. Its
own report sessions on ``route.odb`` matched sign-off's r08 figures (setup
-4.855 ns at slow, hold -0.530 ns slow and -0.515 ns fast in func).

=================== ======== ====================================================
Session             Seconds  Result in the session (estimated wires)
=================== ======== ====================================================
report slow, fast   72, 75   SPEF of each corner
setup slow func     249      -4.855 to -3.356 ns, 3,749 to 210 misses; slew misses
                             714 to 401, capacitance 195 to 56; 76 buffers, 747
                             cells sized, 141 pin swaps
hold fast func      81       -0.515 to +0.080 ns, 1,243 cells
hold fast shift     49       -1.663 to +0.080 ns, 176 cells
hold slow func      54       +0.25 ns, nothing to repair
hold slow shift     49       nothing to repair
sizing slow func    79       -3.909 to -3.620 ns
route               2,513    16,558 to 381 violations in four iterations, 4,888
                             nets routed again, 0 unrouted
=================== ======== ====================================================

Extracted again after the route, in one session per corner and mode:

=================== ============================== ==============================
Corner and mode     route.odb                      eco.odb
=================== ============================== ==============================
slow func setup     -4.855 ns, 2,376 misses        -4.088 ns, 391 misses
slow func hold      -0.530 ns, 156 misses          +0.100 ns
slow shift hold     -3.23 ns (sign-off)            +0.100 ns
fast func hold      -0.515 ns, 539 misses          -0.262 ns, 20 misses
fast shift hold     -1.66 ns (sign-off)            -0.262 ns, 20 misses
slew, capacitance   714 and 195 at slow            537 and 84 at slow
=================== ============================== ==============================

Hold is nearly closed by the ECO. The 20 fast misses are at the descriptor
SRAM's data inputs, where the sizing session had turned 41 delay cells into
plain buffers; it now leaves the hold cells untouched, which was tried in a
sizing session alone and not rerouted. Setup and slew are not: with extracted
wires the resizer could not buffer the nets detoured round the SRAMs (EST-0027,
RSZ-0075), and the worst slow paths end at the data SRAMs' A_DIN pins, whose
slew reaches 2.8 ns. That is a floorplan matter, not the ECO's. Without the
4.5 ns reserve of fast setup slack, the fast hold cells took slow setup from
-3.4 to -6.7 ns. The stage is therefore committed, and the final stage keeps
``route.odb`` by default. Not tried: the DRT-1231 retry, the delay-cell
fallback, the antenna round, and the stage at 20 router iterations on
fourteen threads.

r12: routed ECO on r10's block
------------------------------

The committed ECO stage (7c81e5c) ran on a copy of r10's ``route.odb`` with
the committed settings: 20 router iterations on fourteen threads and one
antenna round, from a script that ran the stage's sessions in the order of
the make rules. The report session on ``route.odb`` gave sign-off's figures
to the picosecond (setup -2.024 ns, TNS -192.2 ns, 566 endpoints; hold
-0.561 ns at slow).

=================== ======== ====================================================
Session             Seconds  Result in the session (estimated wires)
=================== ======== ====================================================
setup slow func     124      -2.024 to -0.894 ns, 1,796 to 32 misses; slew misses
                             106 to 46, capacitance 110 to 40
hold fast func      76       -0.535 to +0.080 ns, 534 endpoints
hold fast shift     47       -0.368 to +0.080 ns, 22 endpoints
hold slow func      55       +0.264 ns; slow setup now -2.741 ns
hold slow shift     50       nothing to repair
sizing slow func    75       -2.741 to -2.174 ns
route               1,599    12,381 to 60 violations in 20 iterations; 34
                             antenna nets repaired, then 103 after the
                             second pass; 4,241 nets routed again
=================== ======== ====================================================

Extracted again after the route:

=================== ============================== ==============================
Corner and mode     route.odb (r10)                eco.odb
=================== ============================== ==============================
slow func setup     -2.024 ns, 566 misses          -2.527 ns, 451 misses
slow func hold      -0.561 ns, 155 misses          -0.254 ns, 2 misses
fast func hold      -0.535 ns, 522 misses          -0.177 ns, 4 misses
slow shift          setup +2.51, hold -0.561 ns    setup +2.07, hold -0.254 ns
slew, capacitance   106 and 110 at slow            89 and 36 at slow
router, antennas    437 violations, 1 net          103 violations, 0 nets
=================== ============================== ==============================

The ECO leaves six hold endpoints and a third of the capacitance misses, and
a quarter of the router's markers, but costs 0.5 ns of setup at the slow
corner: the fast hold sessions' cells took the setup session's -0.89 ns to
-2.74 ns, although they kept 4.5 ns of fast setup slack, and sizing won back
only part of it. The final stage therefore keeps ``route.odb``. A hold
session at the slow corner before the fast ones, or a slow-corner setup guard
in the fast sessions, is the next thing to try; neither was run.

r14: routed ECO with one hold repair at the slow corner
-------------------------------------------------------

The ECO stage was changed after r12 and run on a copy of r10's ``route.odb``
(r13's clean build later wrote a byte-identical ``hold.odb`` and the same
global route). Only the slow func hold session runs ``repair_timing -hold``;
the slow shift and both fast sessions put delay cells in front of the pins
that miss hold, guarded by the slow func setup slack that the slow func
session lists. The func sessions hold scan_en at 0 as sign-off does; before,
they left it free and timed the scan paths against the func period, which
gave 1,796 setup misses on ``route.odb`` against sign-off's 566. A first
try in which the slow shift session still ran ``repair_timing -hold`` took
the slow func setup estimate from -0.89 to -2.21 ns with 239 buffers on nets
that also carry functional paths. The detailed route ran on eight threads
beside other runs.

=================== ======== ====================================================
Session             Seconds  Result in the session (estimated wires)
=================== ======== ====================================================
setup slow func     123      -2.024 to -0.893 ns, 566 to 32 misses; slew misses
                             106 to 46, capacitance 110 to 38; 99 cells added
hold slow func      63       -0.561 to +0.050 ns, 201 cells
hold slow shift     50       -0.195 to +0.002 ns, 11 delay cells
hold fast func      60       -0.380 to -0.037 ns, 537 delay cells, 2 pins left
                             for want of slow setup slack
hold fast shift     53       -0.314 to -0.037 ns, 22 delay cells
sizing slow func    69       -1.039 to -0.888 ns
route               3,864    79 violations after 20 iterations; 30 antenna
                             nets repaired, then 124 after the second pass;
                             2,339 nets routed again, 0 unrouted
=================== ======== ====================================================

Extracted again after the route, one session per corner and mode:

=================== ============================== ==============================
Corner and mode     route.odb (r10)                eco.odb (r14)
=================== ============================== ==============================
slow func setup     -2.024 ns, 566 misses,         -2.802 ns, 366 misses,
                    TNS -192 ns                    TNS -157 ns
slow func hold      -0.561 ns, 155 misses          +0.107 ns
fast func hold      -0.535 ns, 522 misses          -0.111 ns, 22 misses
slow shift          setup +2.51, hold -0.561 ns    setup +2.45, hold +0.107 ns
fast shift hold     -0.535 ns                      -0.111 ns, 21 misses
slew, capacitance   106 and 110 at slow            98 and 38 at slow
router, antennas    437 violations, 1 net          124 violations, 0 nets
=================== ============================== ==============================

Hold at slow is met and the fast misses are down to 22 pins, among them the
removal checks of spi_miso and spi_miso_en from spi_cs_n and one link table
counter. Setup is worse at its worst path, although the number of misses and
their total fell. The worst path, register_address[2] to table_read_data[9],
now runs through a fanout tree of ``sg13g2_buf_1`` cells that the setup
session's ``repair_design`` built: fanout58876 drives 0.444 pF at a slew of
2.8 ns and takes 2.0 ns. The nets that a session makes have no parasitics
until the block is routed again, so the session read them as free.

r15: routed ECO with strong buffers in the setup session
--------------------------------------------------------

As r14, on the same ``route.odb``, with ``sg13g2_buf_1`` and ``sg13g2_buf_2``
barred in the setup session and ``repair_timing`` there limited to sizing and
pin swaps, so that its new nets would not be read as free. The session's
estimate was the same (-2.024 to -0.884 ns), and the hold sessions added 203,
11, 538 and 22 cells as in r14. The detailed route (8 threads, beside other
runs) ended at 133 violations after the antenna round, 0 unrouted nets.
Extracted again, slow func setup was -2.982 ns (333 misses, TNS -166 ns),
slow hold +0.105 ns, fast func hold -0.123 ns (25 misses), slow shift setup
+1.85 ns, slew and capacitance misses 62 and 35 at slow. The worst path is
r14's: with the weak buffers barred, ``repair_design`` built the same fanout
tree from ``sg13g2_dlygate4sd3_1`` delay cells, which take 2.3 and 2.1 ns
there. The setup session now bars the delay cells as well; that has not
been run.

r13: make signoff from a clean checkout
---------------------------------------

``make signoff`` ran on a clean clone of 424724c with an empty HOME, beside
the runs r14 to r16 and four other jobs on the same machine. The build
stages took 8,552 s from synthesis to both levels' GDS and views (detailed
routing 5,476 s of it, against 3,883 s in r10 with the machine to itself).
Every stage up to the routed block wrote the same database as r10:
``hold.odb`` and ``route.odb`` are byte for byte identical, and so are the
global-route and detailed-route reports. The first sign-off of the block was
stopped after 22 minutes when the kernel ran out of memory with the other
jobs and killed the command's own process; no report was written. The whole
sign-off part of ``make signoff`` then ran again in the same clone, with the
build stages up to date, in 2,946 s.

=============== ======================================================================
Step            Result
=============== ======================================================================
signoff-core    SIGNOFF OPEN, 21 passed; open: routing, antenna, drc, lvs, slack,
                clocks, electrical (all as r10, record check passed)
signoff-chip    SIGNOFF OPEN, 22 passed; open: mutants, gatesim, ir, drc, lvs, slack,
                electrical, levels (as r10)
clock-report    fails: skew 1.81 ns and insertion 4.24 ns at slow (as r10)
ir-em-chip      fails: chip drop on VDD 1.12%
flat-timing     fails: func slow setup -1.17 ns, hold -0.49 ns
the other steps pass: scan shift, four-state on RTL and gates, hold share at both
                levels, utilization, block IR and current density, TopMetal2
                spacing, and every selftest
=============== ======================================================================

At 424724c the chip was streamed with an empty ``mlfr_core``: its makefile
decided whether to merge the block's GDS when make read it, before the clean
build had written that file. The chip's DRC figures of r10 and r13 (density
and fill spacing) therefore describe the chip's fill over an empty outline.
This is fixed in be543db; the chip runs since are r17.

r16: global-route adjustments that keep nets out of the SRAMs
-------------------------------------------------------------

r10's routing, DRC and LVS misses were all at the edge of the data SRAMs
u_data_3 and u_data_2. A clock net (clknet_6_32_0_clk_regs) and five signal
nets made short Metal4 hops between Via4 cuts inside the SRAMs' outlines,
each under a Metal5 strap of the SRAM grid and onto one of the SRAM's Metal4
supply pins; the clock net landed on VDD! and VSS! in turn, which made the
LVS short, and its Via4 pads the three M5.b markers. An SRAM's Metal4 is
covered edge to edge by its supply pins and the obstructions between them,
so a net inside an outline cannot change rows without such a hop. The global
router had sent them there: the right-hand mouths of the two middle channels
carry 313 and 298 nets against about 190 tracks a layer, and with
``-allow_congestion`` the overflow (654 tracks inside the macros) went
through the SRAMs. The check of the router's own markers on ``route.odb``
found the same 54 markers as sign-off round u_data_2 and u_data_3 and none at
the other pairs.

With 0.2 on Metal3 and 0.05 on Metal5 in place of 0.35 and 0.15 (Metal5 is
12% used over the block), global routing of r13's ``hold.odb`` (identical to
r10's) gave:

================================= ================== ==================
Figure                            r10                r16
================================= ================== ==================
overflow inside / outside macros  654 / 679          61 / 144
total overflow after 10 passes    1,349              239
global wire length                9,211,075 um       9,066,916 um
slow setup after repair           -0.629 ns          -0.661 ns
slow TNS after repair             -106 ns            -157 ns
stage time                        1,339 s (r13)      1,237 s
detailed route                    437 markers        0 markers
                                  3,883 s (r10)      3,241 s
antenna nets after the round      1                  5
================================= ================== ==================

The detailed router reached 0 violations at its sixth optimization
iteration and kept it through the antenna round's second route (1,997 to 0
in five iterations). Both stages ran on the flow of e726646 in a work
folder beside other runs; the final stage, the GDS and the views then ran in
a clone of that commit over r13's build, with the stages up to global
routing marked up to date (their inputs are unchanged in content).
``signoff run signoff/mlfr_core.toml --record`` on the result:

r17: the chip with its fixes, on r10's block
--------------------------------------------

Three faults of r10's chip were found and fixed, and the chip was judged on
r10's block (which r13 rebuilt byte for byte):

* The bench raised rst_n only in its first reset task, after the first clk
  edge of some runs, and held spi_cs_n high from time 0, so from a random
  start the SPI shift logic and the reorder assertions saw state that no
  reset had cleared (verification document, Gate-level runs). Fixed in
  e15f729.
* The kit's scan flop keeps its scan data checks whatever its scan enable,
  so the chip timed scan_in into the first flop of each chain in func
  (setup -0.33 ns, hold -0.11 ns). The func constraints now bound scan_in by
  one core period without a hold check, with ``make scan-data-proof``
  (1f6eedd).
* The chip's GDS held an empty block whenever make started before the
  block's GDS existed, and the top and bottom core supply pads reached the
  grid through the ring corners only. The stream now looks for the block's
  GDS when it runs, the fill keeps 3 um off the block, and 120 TopMetal1
  taps join the block's supply pins to the ring above and below it (be543db).

``signoff run signoff/mlfr_chip.toml --only`` with every check but drc and
lvs, into build/signoff/chip_r17 of the working build (12 minutes at four cores):

================ ================================================================
Check            Result
================ ================================================================
slack            pass: func setup +1.708 ns, hold +0.753 ns (fast); shift setup
                 +7.47 ns, hold +3.15 ns
gatesim          pass, 24 of 24
ir               pass: VDD 0.167%, VSS 0.371% (4.45 mV); pad currents 7.0, 34.5
                 and 39.5 mA from the left, top and bottom VDD pads (45.2, 20.8
                 and 15.0 mA before)
electrical       open: u_pad_spi_miso/pad at 10.25 pF
mutants          open: 24 of 30 (80%, 85% needed)
levels           open: the block is not signed off
the rest         pass: lock, design, bench, coverage, size, equiv, rtl,
                 structure, crossings, placement, macros, grid, routing,
                 antenna, power (110.6 mW), corners, parasitics, clocks, sdc,
                 constrained, exceptions
================ ================================================================

The chip's DRC with the block merged ran once, on the chip build before two
last edits of the taps (three taps moved off diode via stacks, two strap
pairs removed), in 75 minutes at four cores. The fill spacing markers of
r10 (7,471 TM1Fil.c, 3 M3Fil.c) and the Activ and GatPoly density misses are
gone; the latter had come from the empty block, not from the SRAMs. New with
the block merged: global Metal2 density 33.24% against 35% (M2.j), M2Fil.h,
M3Fil.h and M4Fil.h in 15, 9 and 6 windows inside the block, 5,854 TM2Fil.c
markers from the block's own TopMetal2 fill under the chip's straps, 6
TV2.b (fixed by the last edits), the block's 3 M5.b, and 9,728
metal1_pin_Offgrid markers inside the kit's SRAM cells, which the block's run
takes as black boxes. Five of the six extra decks were stopped by the kernel
for want of memory (11 to 16 GB each) and are not judged. The whole chip run
with ``--record`` was not made: its DRC alone is over an hour with the block
merged.
SIGNOFF OPEN, 23 passed; open: antenna, slack, clocks, electrical (1,450 s at
twelve cores). Routing, DRC and LVS pass.

=================== ============================== ==============================
Figure              r10 and r13                    r16
=================== ============================== ==============================
slow func setup     -2.024 ns, 566 endpoints,      -2.199 ns, 910 endpoints,
                    TNS -192 ns                    TNS -278 ns
hold slow/typ/fast  -0.561 / -0.558 / -0.535 ns    -0.683 / -0.658 / -0.598 ns
slew, capacitance   106 and 110 at slow            130 and 90 at slow
antennas            1 net (372)                    5 nets (247.5 worst)
routing, DRC, LVS   67 markers, 3 M5.b, 1 short    clean
clock insertion     4.24 ns slow, 2.67 ns fast     4.16 ns slow, 2.59 ns fast
clock skew          1.81 ns slow, 1.45 ns fast     1.72 ns slow, 1.37 ns fast
IR drop             VDD 0.202%, VSS 0.114%         VDD 0.206%, VSS 0.105%
current density     Metal1 at 59.6%                Metal1 at 55.2%
hold buffers        909 cells, 0.80%               912 cells, 0.80%
power               97.16 mW                       97.15 mW
=================== ============================== ==============================

The worst setup path moved to the reorder engine (u_reorder.s4_end to
s5_dirty), and the hold misses are the buffer manager's scan paths as before,
from the tree's skew. Scan shift passed on r16's final netlist (chains of
7,951 and 7,950 flops). The chip was not rebuilt on this block.

r18: routed ECO on r16's block
------------------------------

The ECO stage of b5d27a8, whose setup session bars ``sg13g2_buf_1``,
``sg13g2_buf_2`` and the delay cells, ran on r16's ``route.odb`` with the
committed settings (detailed route on eight threads, the machine otherwise
idle). It was run from a script in the order of the make rules, not through
make, and the final stage did not take it.

=================== ======== ====================================================
Session             Seconds  Result in the session (estimated wires)
=================== ======== ====================================================
setup slow func     125      -2.199 to -0.926 ns, 910 to 24 misses; 94 cells added
hold slow func      57       -0.683 to +0.053 ns, 150 cells
hold slow shift     52       -0.168 ns at one pin, 1 delay cell
hold fast func      52       -0.337 to 0.000 ns, 436 delay cells, none left
hold fast shift     49       -0.262 ns at 16 pins, 18 delay cells
sizing slow func    70       -1.179 to -0.973 ns
route               1,888    3 violations after 20 iterations; 35 antenna nets
                             repaired, then 6 after the second pass; 2,037 nets
                             routed again, 0 unrouted
=================== ======== ====================================================

Extracted again after the route, one session per corner and mode:

=================== ============================== ==============================
Corner and mode     route.odb (r16)                eco.odb (r18)
=================== ============================== ==============================
slow func setup     -2.199 ns, 910 misses,         -1.229 ns, 123 misses,
                    TNS -278 ns                    TNS -22.2 ns
slow func hold      -0.683 ns, 118 misses          +0.181 ns
fast func hold      -0.598 ns, 470 misses          -0.051 ns, 32 misses
slow shift          setup +2.32, hold -0.683 ns    setup +3.22, hold +0.182 ns
fast shift hold     -0.598 ns                      -0.051 ns, 32 misses
slew, capacitance   130 and 90 at slow             65 and 29 at slow
router, antennas    0 violations, 5 nets           6 violations, 1 net (router's
                                                   check)
=================== ============================== ==============================

With the fanout trees built from strong buffers, the ECO keeps its gain
through the route for the first time: slow setup improves by 0.97 ns and its
misses fall from 910 to 123, slow hold is met and 32 fast hold pins remain
at -0.051 ns, at the data SRAMs' inputs. The worst setup path is still in
the reorder engine (row_expected to s5_dirty). Sign-off has not judged this
database; its routing, DRC and LVS were not checked, and the final stage
still takes ``route.odb`` by default.
