mlfr_core implementation flow
=============================

mlfr_core is hardened by the project's own flow: one Yosys or OpenROAD Tcl
script per stage, each starting from the checkpoint that the stage before it
wrote under ``build/mlfr_core/``. The make fragment ``flow/mlfr_core.mk``
chains the stages, and the top Makefile includes it. The views are those of
the IHP SG13G2 kit, read where the kit and the flow platform keep them.

Stages
------

=============== ================================= =============== ========================== ========================================
Target          Script                            Starts from     Writes                     Stops on
=============== ================================= =============== ========================== ========================================
core-synth      ``flow/mlfr_core/synth.tcl``      RTL             ``synth.v``                an unmapped cell
core-scan       ``scan.tcl``                      ``synth.v``     ``scan.odb``, ``scan.v``   a flop without a scan twin
core-floorplan  ``floorplan.tcl``,                ``scan.odb``    ``floorplan.odb``          a constraint that matches nothing, an
                ``macros.tcl``, ``pins.tcl``                                                 illegal macro, a port without a side
core-pdn        ``pdn.tcl``                       floorplan       ``pdn.odb``                an unconnected supply pin or grid
core-gpl        ``gpl.tcl``, ``stitch.tcl``,      ``pdn.odb``     ``gpl.odb``                an unconstrained endpoint, an unclocked
                ``check_sdc.tcl``                                                            or multiply clocked register, a loop
                                                                                             (both modes)
core-place      ``place.tcl``                     ``gpl.odb``     ``place.odb``              an illegal cell or macro, an
                                                                                             unconnected supply
core-cts        ``cts.tcl``                       ``place.odb``   ``cts.odb``                an illegal cell, an unconnected supply
core-hold       ``hold.tcl``, four sessions       ``cts.odb``     ``hold_*.odb``,            an illegal cell
                                                                  ``hold.odb``
core-grt        ``grt.tcl``                       ``hold.odb``    ``grt.odb``, ``grt.guide`` overflow outside a macro, an illegal
                                                                                             cell, an unconnected supply
core-route      ``drt.tcl``                       ``grt.odb``     ``route.odb``              (counts violations and open nets)
core-eco        ``eco_repair.tcl``, ``eco.tcl``   ``route.odb``   ``eco.odb``                an illegal cell, a router stop
                                                                                             (reports slack per corner and mode)
core-eco2/3     ``eco_second.tcl``, the same      ``eco.odb``,    ``eco2.odb``,              the same
                                                  ``eco2.odb``    ``eco3.odb``
core-final      ``final.tcl``                     ``eco3.odb``    ``final.odb``, ``.def``,   an unconnected supply
                                                  by default      ``.v``
core-parasitics ``flow/common/parasitics.tcl``,   ``final.odb``   ``final_slow.spef``,       an unknown corner, a missing database
                one session a corner                              ``final_typical.spef``,
                                                                  ``final_fast.spef``
core-gds        flow's ``def2stream.py``          ``final.def``   ``final.gds``              a cell without layout
core-check      ``scripts/check_floorplan.tcl``   ``gpl.odb``     report in the log          a missed floorplan or scan target
core-budgets    ``pad_budgets.tcl``               kit Liberty     ``budgets/budgets.txt``    (prints the port budgets)
=============== ================================= =============== ========================== ========================================

CI runs ``make core-gpl core-check``. ``core-place`` continues through
repair and detailed placement and writes the timing reports. Each stage
leaves its log in ``build/mlfr_core/logs/`` and its reports in
``build/mlfr_core/reports/``, and a failing stage prints the lines that
stopped it. The settings of every stage are in ``flow/mlfr_core/settings.tcl``,
the kit's views and sign-off's RC scaling by corner in
``flow/common/kit.tcl`` and the procedures that several
stages share (reading views and constraints, the checks) in
``flow/common/open.tcl``; the clock tree and routing stages take theirs from
``flow/mlfr_core/settings_route.tcl``. OpenROAD runs on six threads (fourteen
in detailed routing and the ECO), Yosys and ABC on one.

Views
-----

The technology and cell LEF are the flow platform's copies, since sign-off
judges the layout against those. Synthesis maps to the kit's slow Liberty
(``sg13g2_stdcell_slow_1p08V_125C.lib``); the OpenROAD stages time with the
platform's Liberty at the slow and fast corners. The SRAM LEF and Liberty come
from the kit's ``sg13g2_sram`` folder for all four macros: the platform's
copies of the 512x64 and 64x64 Liberty state an output ``max_capacitance`` of
6.4e-14 pF, which stops the resizer (RSZ-0169), where the kit states
0.064 pF. The SRAMs have no -40 C view, so the fast corner uses their
``fast_1p32V_m55C`` Liberty. The pad Liberty (``sg13g2_io``) is read at every
corner, because the constraints drive the inputs with the pad cells.

Synthesis
---------

Yosys reads the RTL files that ``designs/mlfr_core.json`` lists with its
built-in ``read_slang``, with the cell and SRAM Liberty as black boxes, and
synthesizes flat. Registers keep their RTL names bit by bit (``splitnets``
and ``rename -wire`` ahead of ``dfflibmap``), so that equivalence checks match
them at once. Flops map to the kit's reset flops; scan flops, delay cells,
clock gates, pads, fill and the ``sg13g2_dfrbp_2`` that the platform bars are
kept from the mapper. ABC maps with the flow's delay-driven script
(``abc_area.script``: ``dch``, ``map -B 0.9``, buffering and sizing) against
the 8.573 ns period, which gives faster logic on this kit than the default
script. ABC's buffers are removed again at the scan stage, and cells are
counted without them. ``reports/synth_cells.txt`` gives the count of all
cells, the count without buffers and inverters, and the cell area.

Scan
----

The scan stage removes the buffers that ABC added (the cells that the RTL
instantiates, and buffers at ports, stay), then replaces every flop by its
scan twin with OpenROAD's ``scan_replace`` (``sg13g2_dfrbpq_1`` becomes
``sg13g2_sdfrbpq_1``). It runs before the floorplan, because the kit's
replacement fails once a power grid exists. Every scan enable (SCE) is tied to
``scan_en`` at once, so that placement and repair see that net, and the
stage fails if a flop is left without a scan twin.

The two chains are stitched by placement, right after global placement, by
``stitch.tcl``, because ``execute_dft_plan`` inserts no lockup latches and
mixes clocks within a chain. Flops are grouped by the clock source seen
through buffers and clock gates: clk itself, or the ingress or SPI test clock
mux. The egress gate and the RTL's row clock gates sit in the clk tree, which
the tree builder balances, so passing between them needs no latch. Each group is walked in serpentine bands 50 um high. The largest group
(clk_core) is split between the two chains and the smaller groups stay whole
at either end, so that a chain changes branch as seldom as possible. The joined
list is cut into two chains whose lengths differ by at most one flop. Where a
chain passes from one branch to another, an ``sg13g2_dllrq_1`` lockup latch
on the launching flop's clock (GATE_N on that clock, RESET_B tied high) holds
the bit for half a period. A chain whose last flop would be a synchronizer's
first stage (``stage_first`` inside ``mlfr_sync``) has that flop moved
forward, since a first stage must feed its second stage alone. Each chain runs
from ``scan_in[i]`` to ``scan_out[i]``; the tie that drove the unstitched
output is replaced by a buffer beside the pin. ``reports/scan_chains.txt``
gives each chain's length, lockup latches and last flop.

Floorplan
---------

The core is square and sized for 53% utilization of macros and cells over the
core area. Its side follows from the measured areas, the twelve SRAMs
(1,492,577 um2) and the cells after scan replacement, with 15% added for the
clock tree, hold and timing repair that come after placement:

    side = sqrt((A_macros + 1.15 x A_cells) / 0.53)

The floorplan stage prints the side that the current netlist gives
(``reports/floorplan_area.txt``), and the side in the settings is that figure
rounded to a multiple of 30.24 um, the smallest length on both the 0.48 um
site grid and the 3.78 um row grid, so that the core is exactly square on both.

=============================== ==================== ==========================
Figure                          Plan                 This netlist
=============================== ==================== ==========================
cells after scan                about 0.78 mm2 with  1,444,714 um2
                                tree and repair
derived side                    about 2.07 mm        2439.5 um
core (rows)                     \-                   2509.92 x 2509.92 um
block outline (die)             \-                   2532.96 x 2532.96 um
=============================== ==================== ==========================

The block's outline is the chip's core. The rows start 11.52 um from the left
edge and 11.34 um from the bottom edge, which puts the core's corner on both
grids, and the margins of about 11.5 um keep the pins clear of the rows.
The netlist is about twice the cell area that the plan assumed, so the core
is 2.51 mm, not 2.07 mm, and the chip's die grows with it. At RTL freeze the
side was fixed from the routed block of r10 (cells 1,863,347 um2 with tree
and repair, macros 1,492,577 um2): sqrt(3,355,924 / 0.53) = 2516.3 um, and
the nearest multiple of 30.24 um is 2509.92 um (53.3%). Runs up to r18 used
the earlier side of 2449.44 um.

Tracks on Metal1 to Metal5 are made on the cells' own grid (0.48 um across,
0.42 um up), since the platform's tracks miss it.

Data column
~~~~~~~~~~~

The eight RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34 um) stand in one
column at the centre right, 480 um from the right edge of the core, in word
order from the bottom. Each pair faces a shared channel of 80 um: the lower
macro is mirrored (MX) so that its pins, all on one edge, look up, and the
upper one is upright (R0) with its pins down. Backs are 20 um apart. The
column is 8 x 191.34 + 4 x 80 + 3 x 20 = 1910.72 um tall and is centred
vertically, 269.4 um from the top and bottom of the core. Every pin face has a
keep-out of 10 um, a hard placement blockage across the macro's width; backs
have none, and the 20 um gaps between backs are blocked, since logic there
could only reach its neighbours over the macros. That leaves 60 um of rows in
each channel, 15 full rows, for the two macros' input drivers, hold cells and
read registers. The write bus reaches the channels from the left and the read
data leaves to the right.

Left region
~~~~~~~~~~~

The left region, 1185 um wide, holds the other four macros and most of the
logic.

=============================== ====== ============================================
Macro                           Orient Place
=============================== ====== ============================================
RM_IHPSG13_2P_512x32_c2_bm_bist R0     200 um left of the column, centred on the
(descriptors)                          back gap between the second and third pairs,
                                       so that no channel mouth is covered and the
                                       write bus can rise beside the column; pins
                                       down to the buffer manager
RM_IHPSG13_1P_64x64_c2_bm_bist  R0     40 um from the left edge, under a band of
(bundle state)                         100 um kept for SPI and registers by their
                                       pins; pins down
RM_IHPSG13_1P_512x16_c2_bm_bist MX     200 um below the bundle state, 60 um apart,
(window, even and odd)                 pins up, so that the reorder engine sits in
                                       the channel between the three
=============================== ====== ============================================

Every macro is R0 or MX, fixed, on the manufacturing grid, with its pin face
toward logic; the floorplan stage stops on any macro outside the core, off the
grid, in another orientation or overlapping another.

Pins
~~~~

Each signal pin faces the core-side pin of its pad, so that every pad net is
a straight wire across the chip's core ring. ``pins.tcl`` holds the position
of every pin along its edge for the planned 2070 um block, as the chip
integration document gives it in its table of block pins, and moves each by
half the difference between the real outline and 2070 um (231.48 um at
2532.96 um), since the pad slots are centred on each side. Pins are 0.3 um
wide and 2 um deep, on Metal3 on the left and right edges and on Metal2 on the
top and bottom, each on the routing track nearest its position. Ingress is on
the left, egress on the right, SPI, interrupt and test on the top, and clk and
rst_n at the left of the bottom edge, by the clock pad.

Power grid
~~~~~~~~~~

The block grid has Metal1 rails (0.44 um) along the rows and TopMetal1 straps
4 um wide, one pair every 75.6 um, across the whole block; the straps are also
the block's supply pins, which the chip joins from TopMetal2. Over each SRAM,
Metal5 straps 2 um wide, one pair every 15 um, cross the macros' Metal4 supply
pins (VDD!, VDDARRAY! and VSS!) and are tied up to the TopMetal1 straps. At
that pitch the shortest supply region, the 19 um of VDDARRAY! on the 64x64,
still gets a strap. Both arrays go to VDD. The pdn stage stops unless every
supply pin of every instance is on its net and ``check_power_grid`` finds
each net connected. The static drop is judged at sign-off.

Placement
---------

Global placement starts with a tie cell beside each tied pin and a buffer at
every port, and runs timing-driven and routability-driven at a target density
of 0.60 with one site of padding on each side of every cell. The scan chains are stitched at once
and the new cells joined to the supplies. The placement stage then repairs
slew, capacitance and fanout with 10% margins, legalizes, and repairs setup
at the slow corner. The first repair strings chains of ``rebuffer`` cells on
side paths, which bind once they are legal, so they are removed and a second
repair only sizes, swaps pins and clones. Hold waits for the clock tree. The
stage stops on an illegal cell or macro or an unconnected supply, and writes
``reports/place_timing.txt`` (WNS, TNS and the ten worst endpoints),
``reports/place_paths.txt`` (those paths in full) and
``reports/place_electrical.txt``.

Clock tree
----------

The clock tree is designed rather than left to the tree builder, because the
builder's tree from the clk pin (run r16) reached the flops 2.44 to 3.85 ns
after the edge at the slow corner, with 1.72 ns of skew, gated branches
balanced only coarsely and nets detoured round the data column.
``clock_tree.tcl`` builds the upper levels itself and leaves the builder only
the leaves below each tap.

================= ============================================================
Level             Construction
================= ============================================================
root              ``sg13g2_buf_16`` at the clk pin on the bottom edge
trunk             ``sg13g2_buf_16`` about every 800 um, 40 um above the core's
                  bottom edge and then up a spine 60 um left of the column
spine             ``sg13g2_buf_16`` at the middle height of the four channels
ribs              one ``sg13g2_buf_16`` for each channel, on the spine at the
                  channel's height
rib branches      ``sg13g2_buf_16`` a quarter of the core's width either side
                  of the core's centre line, on the rib's height
taps              32 sites, an eighth and a sixteenth of the width from each
                  branch; at each site a free tap (flops) and a gate tap
                  (clock gates), both ``sg13g2_buf_16``
own taps          each SRAM clock pin, the egress gate and each test clock mux
                  has a tap of its own, fed from the nearest site's branch
                  (the muxes from the root's net)
leaves            the tree builder below every tap and below every clock
                  gate and mux (``-clk_nets``), ``sg13g2_buf_4`` to ``_16``,
                  clusters of eight within 60 um, the default rule
trims             ``sg13g2_buf_2`` chains in front of a tap
================= ============================================================

The ribs run along the channels, so the tree reaches the right region and the
channels through the column and never round it. Tree buffers are placed at
their computed sites, moved off the macros and their halos when a site falls
on one, legalised and then fixed. Every sink goes to its nearest site. The
root, trunk, spine, ribs and branches carry a rule of double width and double
spacing on Metal4 and Metal5 (``clock_trunk``); the tap and leaf nets keep the
default rule. A net below a clock gate whose name holds an escaped bracket is
renamed, since the tree builder splits its net list on blanks.

After the tree builder, a clock net with more than eight loads is split by
position under ``sg13g2_buf_8`` buffers (``clock_split_*``), and so is a net
of the tree builder or of a gate whose loads span more than 900 um
(half-perimeter, ``clock_split_span``): in r21 two leaf nets of the divided
egress clock spanned 1,110 um with four loads each and left nine clock pins at
267 ps of slew. The trunk, ribs and taps are long by design and are not split
for span.

Each tap's sinks are then balanced by delay, not by depth
(``clock_balance.tcl``). The target is the latest register tap's mean
arrival as the tree builder left it, less the trims it already has. Every other
register tap, the egress gate's tap and each SRAM's tap (its target 0.15 ns
earlier, which favours the SRAMs' read paths and the hold of their inputs)
get trim buffers in front of them, in three passes that measure the delay of
one trim stage and add or remove stages. A test clock mux's target is the
arrival at its clk input that puts its registers on the core's target in
shift, taken from the delay of the mux and of the tree below it in func
(``reports/cts_tap_balance.txt``).

In runs r20 and r21 the taps were balanced on placement parasitics only, and
after detailed routing single taps' leaf nets came out up to 0.5 ns late
(slow skew 0.680 and 0.816 ns). From run r22 the global-route stage runs the
same balancing again on global-route parasitics, before its repairs, and
legalises and reroutes the trims it adds or removes incrementally
(``reports/grt_tap_balance.txt``, ``reports/grt_skew.txt``). The balancing
code reads the taps, their kinds and their trim chains from the database, so
both stages run the same procedure.

The budget below is from the trial of the tree on the frozen outline (run
r19, ``cts_tree.odb`` of the placement of run r20, placement parasitics with
clock wires on Metal5). The arrival is at the output of each level, from the
clk pin; the pad comes on top at the chip.

======================== ================ ================
Level (output)           Slow (ns)        Fast (ns)
======================== ================ ================
root                     0.15             0.07
trunk, two buffers       0.46             0.23
spine                    0.66             0.32
ribs                     0.86 to 0.91     0.41 to 0.47
rib branches             1.05 to 1.12     0.50 to 0.56
taps with trims          1.21 to 2.02     0.6 to 0.9
registers (clk_core)     2.02 to 2.41     0.94 to 1.19
clk_egress registers     2.23 to 2.41     1.05 to 1.18
======================== ================ ================

Measured after detailed routing with sign-off's parasitics, insertion and
skew are given under Project layout checks (Clock tree).

After the tree the constraints are read again with ``::clock_tree_built``
set, so that port budgets count from the mean arrival of the built tree. The
stage then repairs slew and capacitance, setup, hold at both corners with a
margin of 0.03 ns, and setup again by sizing only. The SRAMs' hold times
(about 0.9 ns at the slow corner) take most of the hold cells.

test_mode keeps its functional value from here on. With it free, the flow
repaired the paths from the test_mode port into the reset pins as if they
were timed, which they are not in any mode.

Hold by corner and mode
-----------------------

With the slow and fast corners loaded in one session, the divided egress
clock and the forwarded eg_clk carry the slow corner's latency up to their
gate at the fast corner too. The egress outputs then read 1.8 ns short of
hold, where a session of the fast corner alone, as sign-off times it, finds
0.2 ns. The hold stage therefore runs ``hold.tcl`` four times, each session
with one corner and one mode: fast func, fast shift, slow func and slow
shift, with margins of 0.08 ns at fast and 0.05 ns at slow
(``reports/hold_CORNER_MODE.txt``). The last session writes ``hold.odb``.
The shift sessions repair the scan paths between the clock trees of the
four domains, which meet only in test. Both modes as scenes of one session
were tried and dropped, because the port budgets of the SDC are computed when
it is read, before any scene exists, and moved the input paths by 0.6 ns.
Global routing repairs no hold of its own.

Routing
-------

Global routing (``grt.tcl``) runs on Metal2 to Metal5 with the platform's
track pitches, a resource adjustment of 0.65 on Metal2, 0.2 on Metal3, 0.15
on Metal4 and 0.05 on Metal5, and ten congestion iterations. The global
router counts no track over the SRAMs, and the detailed router finds none
for a vertical wire there either. An SRAM's Metal4 is covered edge to edge by
its VDD!, VDDARRAY! and VSS! pins and the obstructions between them, which
leave slits of 0.26 um, and the grid's Metal5 straps cross the macro every
7.5 um. A net that the global router sends through an SRAM's outline can
change rows there only by landing Metal4 on a supply pin. In r10 a clock net
and five signal nets were shorted so to the supply pins of u_data_3 and
u_data_2. They had been pushed out of the right-hand mouths of the two
middle channels, which carry about 300 nets each on Metal3 and Metal5,
against about 130 to 200 at the outer channels. Metal3 and Metal5 therefore
keep fewer tracks back than Metal2. The overflow inside and outside the
macros' outlines is written to ``reports/grt_overflow.txt``, and more than
100 tracks inside or 1,500 outside stops the flow.

Nets that cross the data column, or leave its channels, are detoured round
the SRAMs, and the placement estimate had left single small gates driving
them (up to 0.2 pF and 5 ns of slew, -3.09 ns of setup in r08). The stage
therefore repairs slew and capacitance, then setup, on global-route
parasitics. The margins are 40% and 0.7 ns from run r22 (20% and 0.1 ns
before): in r21 slow setup went from -0.86 ns after this stage's repair to
-1.56 ns on the extracted routed block, because the detailed router detoured
single nets to up to 2.6 times their global-route capacitance (0.085 to
0.220 pF on the worst path); on a sample of 350 nets the routed wire
capacitance was 0.93 times the global-route estimate overall, 0.65 times for
nets under 5 fF and 1.15 times for nets over 0.1 pF. The resizer reroutes each net
that it changes; the cells are then legalised and their nets rerouted
incrementally. Antenna diodes follow, in up to three rounds with a ratio
margin of 10%. Last, the rows are filled with decap and filler cells before
detailed routing, because the block covers most of the die and plain filler
would leave the chip's Activ and GatPoly below the kit's density minimums.

Detailed routing (``drt.tcl``) runs on fourteen threads for at most 20
iterations, followed by up to two rounds of antenna repair (one until r21,
which left five nets over the ratio), and writes
``route.odb`` with the count of violations and unrouted nets in
``reports/drt_result.txt``. Violations that are left are judged by
sign-off's checks.

Routed ECO
----------

The routed ECO repairs the routed block in sessions of one corner and one
mode, as the hold stage does, and routes once at the end. ``eco_repair.tcl``
first extracts ``route.odb`` once per corner with the platform's rules, its
capacitance scaled by 1.12 at slow and 0.88 at fast as sign-off's corners
are, and writes ``route_slow.spef`` and ``route_fast.spef``. The repair
sessions then read those files, since extraction rewrites the wires of a
database in an order that the router later reads as non-orthogonal
(DRT-1010), and no database is written after an extraction.

=============== ======== ======= ======================================================
Session         Corner   Mode    Work
=============== ======== ======= ======================================================
setup           slow     func    slew and capacitance with a margin of 20%, then setup
hold            slow     func    hold by ``repair_timing``, keeping 0.05 ns of setup
                                 slack, then the setup slack of every endpoint below
                                 3 ns written for the later sessions
hold            slow     shift   delay cells at the pins that miss hold
hold            fast     func    the same
hold            fast     shift   the same
sizing          slow     func    setup by sizing and pin swaps, the hold cells untouched
=============== ======== ======= ======================================================

Only the slow func session runs ``repair_timing -hold``, because only there
does the resizer see the setup that binds. Elsewhere a ``sg13g2_dlygate4sd3_1``
goes in front of each pin that misses hold, up to three in a row, where the
session's own setup slack keeps 0.5 ns (0.05 ns at slow) above the cell's delay
and the slow func slack that the list gives keeps 0.05 ns above 0.85 ns a
cell. A cell in front of a load pin delays only the paths that end there. On
r10's routed block, ``repair_timing`` in the fast sessions took slow func setup
from -0.89 to -2.74 ns, and in the slow shift session to -2.21 ns, with
buffers on nets that also carry functional paths. The func sessions hold
scan_en at 0 as sign-off does; the scan paths are repaired in the shift
sessions. In the slow func session, a delay cell also goes in front of each
pin that ``repair_timing`` gave up on (RSZ-0064).

Cells that a session does not change are locked while the new ones are
legalised, every net whose pins, cells or places changed loses its wires and
is routed globally, and the list of such nets is passed on. ``eco.tcl`` then
fills the rows, routes the block with the detailed router and runs the antenna
rounds. A pin without an access point (DRT-1231) costs its net's wires and a
new attempt, five at most; a pin of an SRAM costs the wires of every net on
that SRAM's pins, because in r21 the router stopped three times in a row on
address pins of u_data_7, one pin at a time. The stage writes ``eco.odb`` with
``reports/eco_result.txt``. A report session of each corner and mode follows.
Nets that the detailed router left with violations lose their wires before the
ECO's route and are routed again. Where the ECO's own route still leaves
violations on a net that reaches an SRAM pin, ``eco_pins.tcl`` (target
``eco_pins.odb``) puts a ``sg13g2_buf_4`` in front of each such pin, 3 um
outside the SRAM's nearest edge before legalisation, so that the pin's net is
a short stub and the long net ends beside the SRAM, and routes those nets
alone. In r22 one write-data net of u_data_2 ran from a repair buffer right
of the SRAM over it on Metal5 and down to its pin on the top edge through a
Metal4 jog onto the SRAM's Metal4 supply pins (three shorts), through the
detailed route, both antenna rounds and the ECO's route. The stage routed that
net clean in a trial on ``route.odb``, but on r22's ``eco.odb`` it stopped at the
end of its route (DRT-0206) on trunk nets that ``eco.odb`` already had open.
On the ECO database of the trial with the trunk held (below) it gave the pin
one buffer and ended with 0 violations and no unrouted net (2171 s with its
antenna round).

In r22 the routed ECO's database left six trunk nets open (clock_spine_net
and five ``clock_rib_*`` nets): sign-off found partial parasitics on them,
as did the ECO's own extraction, while ``route.odb`` has none. No ECO session
changed a trunk net, and the trunk nets' wires are the same in ``route.odb``
and in the sessions' last database (``eco_hold.odb``), but different in
``eco.odb``. So ``eco.tcl``'s detailed route rerouted the trunk and left six
of its nets open; r22's final stage took ``route.odb``.

Since then every detailed route on a routed block (the ECO's, its antenna
rounds' and the SRAM-pin stage's, all through ``route_changed`` in
``route_changed.tcl``) holds the trunk. The router neither rips up nor
rewrites a net whose wire is encoded with the wire type FIXED, so before
each route the wire of every clock net with the trunk's non-default rule is
decoded and encoded again as FIXED, and after it as ROUTED; a held wire that
comes out of the route changed, or a wire that does not encode back to the
same opcode stream, stops the stage. The decoder's ``getRect`` has no Tcl
binding, so a patch rectangle's four offsets are read from the wire's opcode
stream. A net that an antenna round gives a diode is not held in that round.
On r22's ``eco_hold.odb`` (ECO trials in build folders of their own, flow of
this change):

=========================== ============= ===================================
Held                        Held nets     Detailed route of the ECO
=========================== ============= ===================================
every clock net             5172          all unchanged; 13 shorts, 10 of them
                                          between held leaf nets' Metal2 and
                                          pins of cells the sessions had moved
trunk nets (the rule's)     17            all unchanged; 3 shorts, all of
                                          net58117 as before, and 9 after the
                                          two antenna rounds, all of net58117;
                                          the trunk's wires stay those of
                                          ``route.odb`` (3271 s)
=========================== ============= ===================================

The leaf nets are therefore left free; only the trunk is held.
The final stage takes the third round's database (below) by default;
``CORE_ROUTED=eco.odb`` makes it take the first round's, ``CORE_ROUTED=route.odb``
the detailed router's and ``CORE_ROUTED=eco_pins.odb`` the SRAM pin stage's. On r10's routed block (runs r14 and r15) the
stage met hold at slow and left 22 to 25 pins at fast (-0.11 ns), but slow
setup read -2.80 and -2.98 ns after the route, through fanout buffers that the
setup session's ``repair_design`` had built on nets it read without
parasitics. With weak buffers and delay cells barred there, the stage took
r16's block from -2.20 to -1.23 ns of slow setup, met slow hold and left 32
fast hold pins at -0.05 ns (run r18); sign-off has not judged that database.

Later rounds
~~~~~~~~~~~~

The first round's sessions read the wires of ``route.odb``, and every net
that a session changes keeps its old wire there, or none, until it is routed.
In r23 the first round estimated -0.143 ns of slow setup before its route,
and the routed, extracted ``eco.odb`` read -0.781 ns: a fanout buffer's net
had got an antenna diode and 0.44 pF of wire, and weak drivers sat on long
routed nets. Two later rounds therefore repair the routed database again with
the wires that its own report sessions extracted: ``eco2`` on ``eco.odb``
(``eco_slow.spef``, ``eco_fast.spef``) and ``eco3`` on ``eco2.odb`` (targets
``core-eco2`` and ``core-eco3``, files ``eco2_*`` and ``eco3_*``); the final
stage takes ``eco3.odb``. A round's first session, ``second``
(``eco_second.tcl``), makes these edits in order:

* a ``sg13g2_buf_2`` at each input port whose net reaches a cell that is not
  a buffer or delay cell, antenna diodes aside (r23: scan_in[1], whose chain
  was stitched after the ports were buffered);
* the clock pin of a port register (a register whose output reaches an
  output port, or whose D input an input port reaches, through buffers and
  delay cells alone) whose clock arrives more than 0.35 ns from the mean of
  its clock's port registers moves to the leaf net of a register of the same
  group whose leaf buffer lies within 300 um and arrives nearest the mean; a
  clock buffer left without a load is removed. In r23 the egress port
  registers sat together, but eg_data[7]'s clock came through two split
  buffers of the egress leaf tree 540 um apart, 0.67 ns after the group's
  mean. The egress leaf nets drive their own registers up to 420 um from
  their buffers, and in r29 eg_sof lay 256 um from the nearest, at 0.98 ns
  past the mean;
* a ``sg13g2_buf_8`` on each net that breaks a slew or capacitance limit at
  slow, after the net's antenna diodes are removed: in front of the SRAM's
  pin, 3 um outside the SRAM, where an SRAM drives the net (taking every
  load) or where the slew breaks at an SRAM's input (driving that pin alone),
  and otherwise beside the driver, taking every load;
* sizing and pin swaps for setup with a margin of 0.1 ns, the hold cells
  untouched.

A removed diode's name goes to the diode with the highest number, since
``repair_antennas`` names its next diode ``ANTENNA_`` with the count of
antenna cells plus one: in the first try of r25 the second round removed
``ANTENNA_274``, the antenna round's first new diode took the name
``ANTENNA_481``, which was in use, and the route stopped with a
segmentation fault in the diode placement.

Hold at each corner and mode follows as in the first round, reading the same
files, with a target of 0.03 ns at fast (``eco_hold_targets``): a pin under
it gets a delay cell even where it meets hold, provided its slow func setup
slack keeps 0.15 ns on top of the cell's slow delay
(``eco_hold_margin_slow_reserve``, against 0.05 ns for a pin that misses),
since the cell's new net has no wire until the block is routed again. A
kept delay cell that drives a port takes the new cell at its input, with its
dont_touch mark lifted for that insertion. The
first round keeps a target of 0. The fast sessions also write the hold slack
of every pin under 1 ns. The round's last session sizes again and then gives useful skew: a
register whose D input keeps less than 0.15 ns of setup gets one to four
``sg13g2_buf_2`` in front of its clock pin (one chain for the registers of one
leaf net), as many as its need asks at 0.15 ns a buffer, while the paths that
it launches keep 0.5 ns and each of its inputs keeps a buffer's delay of hold
(0.15 ns a buffer at slow from the session itself, 0.08 ns at fast from the
fast sessions' files). ``eco.tcl`` then routes the changed nets with the trunk
held and runs the antenna rounds (``ECO_ROUND``, ``ECO_PREVIOUS``). A net that
the resizer changes loses its extracted wire in that session and is timed
without one, so each session's figures after its repair are estimates.

On r23's routed block (run r24; slow func setup as the next report session
extracted it):

======================================= ============ ============== =================================
Round                                   Estimate     Routed         Electrical at slow (routed)
======================================= ============ ============== =================================
first (r23, from ``route.odb``)         -0.143 ns    -0.781 ns      6 slew, 8 capacitance
second, buffers at the driver-load      +0.101 ns    -3.516 ns      a nor2_2 on 1.02 pF round the
midpoint (a first try, no final stage)                              SRAM column
second, buffers by SRAM pin or driver,  +0.081 ns    -0.001 ns      0 slew, 3 capacitance (one to a
useful skew on 78 leaf nets                          (2 endpoints)  diode left 820 um away)
third, diodes removed, skew on 19 nets  +0.048 ns    +0.034 ns      none; sign-off passes (r24)
======================================= ============ ============== =================================

The midpoints of the first try lay inside the SRAM column, and legalisation
took those buffers to a channel beside their loads, so that the drivers drove
the whole wire again. Fast hold read +0.001 ns after the second and third
rounds of r24, and sign-off +0.0008 ns: its hold sessions gave a delay cell
only to a pin whose slack was negative, which left no margin for the chip's
flat timing (-0.019 ns at fast on the same scan paths). A trial fourth round
on r24's ``eco3.odb`` with the 0.03 ns target and the 0.05 ns slow reserve
met fast hold (+0.027 ns) but lost slow setup to -0.001 ns through one of its
cells, which led to the 0.15 ns reserve.

Run r25 made the second and third rounds again on r23's ``eco.odb`` with the
target, the reserve and the diode names (same extraction as above):

======================================= ============ ============== =================================
Round (r25)                             Estimate     Routed         Fast hold, routed
======================================= ============ ============== =================================
second: 9 delay cells at fast func and  +0.081 ns    -0.072 ns      func +0.027 ns (shift not
5 at fast shift, on pins that met hold;              (2 endpoints)  reported); 1 capacitance miss at
skew on 78 leaf nets                                                slow
third: 1 buffer, 1 delay cell, skew on  +0.048 ns    +0.052 ns      func and shift +0.031 ns; no
27 nets                                                             electrical miss
======================================= ============ ============== =================================

Both later rounds name their buffers from 0 under the same prefixes, and
insert_buffer numbers them apart.

Final database and GDS
----------------------

The final stage adds metal fill by the project's rules
(``flow/mlfr_core/fill.json``), checks the
supplies, and writes ``final.odb``, ``final.def``, ``final.v`` and
``final_power.v`` with supply pins. ``make core-gds`` streams ``final.def``
through the flow's KLayout script with the kit's cell and SRAM layouts
merged in. The SRAM layouts hold 16 empty bit-cell placeholders, which the
merge is told to allow.

The platform's fill rules (bars of 2 by 5 um with 1 um of clearance) left
r16's Metal2 at 14% in the sparsest 800 um window over the cells, where the
kit asks 25% (M2Fil.h), and Metal3 and Metal4 under it too. The project's
rules place squares and bars of 1 to 5 um, 0.6 um apart and 0.5 um from
other metal, on Metal1 to Metal4, with 1 um of clearance on Metal5 to stay
under its 60% maximum, TopMetal1 at 3.1 um, and no TopMetal2, which the chip
fills. On r16's block they took the sparsest windows to 40.2, 29.5, 29.3,
36.8 and 41.7% on Metal1 to Metal5 (kit density deck, 800 um windows).

Parasitics by corner
--------------------

``make core-parasitics`` writes the SPEF of the final database at each
corner, ``final_slow.spef``, ``final_typical.spef`` and ``final_fast.spef``,
which the views, the flat timing and the clock report read. Each corner is
extracted in an OpenROAD session of its own by ``flow/common/parasitics.tcl``
with the platform's extraction rules (``IHP_rcx_patterns.rules``), and its
ground and coupling capacitance is then scaled as sign-off scales its
corners.

========= =========== ==================== ============
Corner    RC          Capacitance factor   Resistance
========= =========== ==================== ============
slow      maximum     1.12                 as extracted
typical   nominal     1.0                  as extracted
fast      minimum     0.88                 as extracted
========= =========== ==================== ============

The factors are ``kit_rc_scale`` in ``flow/common/kit.tcl``, which the
routed ECO's report sessions read too. Sign-off writes its corner files from
one extraction with these factors as the capacitance unit of the SPEF, so
its files and the stage's carry the same capacitance. ``write_spef`` stamps
the time of day in the header, and the stage writes the database's
modification time there instead, so that a run on the same database gives
the same file. ``make chip-parasitics`` writes the chip's three files under
``build/mlfr_chip/`` with the same script. Neither flow writes any other
SPEF of its final database.

The stage has been tried only on the flow platform's routed example design
gcd. There every net's capacitance in the slow file was 1.12 times that in
the typical file and 0.88 times in the fast file, the resistances were
equal, and the typical file equalled the platform flow's own extraction. It
has not run on mlfr_core or on the chip.

Clock ECO
---------

A clock ECO of release 1.0's routed block, ``build/mlfr_core/final.odb``,
was written as the level mlfr_core_eco1 to bring the skew at the slow corner
within the specification's 0.6 ns. It edits that database alone, so it is
not part of the build of the current RTL. Its scripts stay in
``flow/mlfr_core_eco1/`` with their make file ``flow/mlfr_core_eco1.mk``,
which the Makefile of commit effbe0b includes and the current one does not.
They run at that commit, where make builds release 1.0's databases first and
the ECO writes ``build/mlfr_core_eco1``. Its clock edits are patches in
``eco/``, one file a round (``eco/mlfr_core_eco1_ROUND.clock``).

======================== ==================================================
Stage                    Work
======================== ==================================================
start                    a copy of 1.0's ``final.odb``, and its report
                         sessions at each corner and mode, whose func
                         sessions write ``start_slow.spef`` and
                         ``start_fast.spef`` with sign-off's RC scaling
clock analysis           ``clock_analysis.tcl``, one corner a session:
                         every sink's arrival with its leaf net, tap and
                         clock gate, each leaf net's driver, length,
                         layers, load and detour, and each tap's spread
                         (``make core-eco1-analysis-start``)
clock edits              ``clock_edit.tcl``: the metal fill is removed and
                         the round's edits are applied (resize, move,
                         trim, split, rule, remove), new and resized cells
                         are legalised with every other cell locked, and
                         the changed nets are routed globally
repair                   release 1.0's sessions of one corner and one mode
                         on the start's extracted wires: setup at slow,
                         then hold at slow and fast in func and shift
route                    ``route.tcl``: one detailed route with the trunk
                         and every leaf clock net that the round did not
                         change held, and antenna rounds; a held wire that
                         changes stops the stage
reports                  the round's report sessions and clock analysis,
                         after the last antenna pass, and the comparison
                         of every clock net's wire with 1.0's
                         (``clock_wires.tcl``)
final                    release 1.0's final stage on the last round's
                         database: fill, netlists and SPEF, then GDS and
                         views, and the chip rebuilt on them
                         (``build/mlfr_chip_eco1``)
======================== ==================================================

Clock plan of the first round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan was made from 1.0's ``final.odb`` with ``final.spef``, the
extraction that the project's clock report reads, in run r27. At the slow
corner the flops reach 2.331 to 3.026 ns, the SRAMs 2.335 to 2.448 ns and
clk_egress 2.472 to 2.910 ns (skew 0.695 ns). The analysis finds the late
tail in three places, and in each the leaf net adds under 10 ps. The delay
is in chains of the split buffers that break a long clock net (section Clock
tree) above a clock gate or register.

=================================== ======= ============== =============================================
Sinks                               Count   Slow (ns)      Cause
=================================== ======= ============== =============================================
global counter, fourth gate         16      3.018 to 3.026 ``clock_split_22``, ``_24`` and ``_26`` in
                                                           series below ``clock_tap_3_30_gate``
tick-count gate                     10      3.003 to 3.005 ``clock_split_22``, ``_24`` and ``_27``,
                                                           although the gate stands beside the tap
``u_egress.out_ready``              1       2.910          ``clock_split_28`` and ``_30`` below
                                                           ``clkbuf_2_2__f_clk_egress``
=================================== ======= ============== =============================================

The early end is the link table's timer and configuration gates below
``clock_tap_2_23_gate``, whose trees have one level less than the
acknowledge gates' (2.331 ns at the earliest), and the SRAM
``u_data_7`` (2.335 ns). With the 27 late sinks moved, the window of 0.55 ns
from 2.331 ns holds every other sink (the latest is 2.867 ns), so the round
moves no early sink and neither the SRAMs nor clk_egress as a group. Its
edits start the two chains of ``clock_tap_3_30_gate`` again at the tap tree's
leaf drivers and the egress chain at ``clkbuf_2_2__f_clk_egress``, and remove
``clock_split_24`` and ``clock_split_28``.

====================== =============================== =====================
Budget                 Bound                           Plan
====================== =============================== =====================
skew, slow             0.55 ns on the flow's           0.536 ns
                       extraction, 0.05 ns kept for
                       sign-off's parasitics
skew, fast             0.6 ns                          0.321 ns in 1.0
insertion              3.5 ns at both corners          3.026 ns in 1.0
setup of moved sinks   slack >= 0 at slow              +1.533 ns func
hold of moved sinks    slack >= 0 at fast              +0.078 ns func and
                                                       shift
====================== =============================== =====================

The timing budget (``clock_budget.tcl``, on the start's extraction at each
corner and mode) takes the 27 sinks 0.33 to 0.45 ns earlier at slow and the
sinks that share the edited nets 0.03 to 0.05 ns later, the fast corner's
moves scaled by each sink's ratio of fast to slow arrival. Each path's slack
changes by the move of its capturing register less that of its launching
register, over the 50 worst paths into and out of each sink. No useful-skew
buffer of 1.0 is removed.

A move of a sink is checked against the fanout limit of 8 and must stay
under the same clock gate or tap, and in the same phase, so that neither the
enable of a register nor a scan chain's clock branch changes. Every list of
the ECO's own stages is sorted by name.

Constraints
-----------

The constraints are one SDC for each mode, ``constraints/mlfr_core.func.sdc``
and ``constraints/mlfr_core.shift.sdc``, arranged by clock and interface. The
flow and sign-off read the same files. Objects inside the block are found by
query on leaf cells (the egress clock gate is the ``sg13g2_slgcp_1`` inside
``u_egress_gate``, the test clock muxes the ``sg13g2_mux2_2`` inside
``u_ingress_mux`` and ``u_spi_mux``), because sign-off reads the layout flat.

================ ========================== ================== =========================================
Clock            Source                     Period             Mode
================ ========================== ================== =========================================
clk_core         port clk                   8.573 ns, 40 ns    func, shift
clk_egress       egress gate output, edges  17.146 ns          func
                 1, 2 and 5 of clk
clk_egress_fwd   port eg_clk, clk / 2       17.146 ns          func
clk_ingress      port in_clk                20 ns              func
clk_spi          port spi_sclk              40 ns              func
================ ========================== ================== =========================================

clk_egress is generated on the gate's output with ``-edges {1 2 5}``: the
gate passes every second rising edge of clk and its output is high for half a
clk period. The kit's gate has no arc from its enable to its output, so the
divided clock's latency follows the clock pin alone. eg_clk is a register
toggled by clk_core, generated with ``-divide_by 2``; its rising edges are
those of clk_egress, so the egress data launched on one edge is captured by
the board on the next. In func, test_mode and scan_en are held at 0. OpenSTA
still propagates clk through the test inputs of the two clock muxes under that
case analysis and then reports two clocks on every ingress and SPI flop, so
those arcs (A1 to X) are disabled in func; they carry no clock there. In
shift, test_mode and scan_en are held at 1, and clk_core at 40 ns clocks every
flop through the muxes and the open egress gate. Uncertainty is 0.26 ns for
setup and 0.05 ns for hold; cells and nets have 5% derates, early and late.

The flow itself leaves test_mode and scan_en free (``unset_case_analysis``
after reading the SDC), so that their nets are buffered and shift paths are
timed with the functional ones; sign-off holds them in each mode.

Port budgets
~~~~~~~~~~~~

The board budgets stand at the chip's pins. At mlfr_core the ports see the
pads, so the block's budgets are those at the pins with the pad delays added
on the data side and taken off on the clock side. ``make core-budgets``
(``flow/mlfr_core/pad_budgets.tcl``) measures the kit's pads in OpenSTA, each
loaded with the board's 10 pF and, for inputs, driven by the board's
``sg13g2_buf_4``, with the 5% derates applied late to the data pad and early
to the clock pad.

====================== ============= ============= =================
Pad (10 pF)            Slow rise     Slow fall     Fast rise / fall
====================== ============= ============= =================
sg13g2_IOPadIn         0.106 ns      0.744 ns      0.043 / 0.309 ns
sg13g2_IOPadOut30mA    4.147 ns      3.909 ns      1.870 / 1.467 ns
sg13g2_IOPadOut16mA    4.308 ns      4.050 ns      1.882 / 1.508 ns
sg13g2_IOPadTriOut16mA 4.439 ns      4.282 ns      1.909 / 1.605 ns
====================== ============= ============= =================

An input and its clock pass the same input pad, so their delays cancel except
for the pad's rise and fall difference and the derates: the data can arrive
0.681 ns later and 0.011 ns earlier than the rising clock. Port budgets count
from the mean clock arrival at the registers (``at_mean_arrival``), so the
block's own clock insertion, which the chip's pins do see, is allowed for
separately: 2.0 ns at the fast corner for hold of inputs, and the 3.5 ns
insertion limit at the slow corner for setup of outputs launched by a clock
that enters through a pad. eg_clk leaves through a 30 mA pad like its data,
and the egress outputs are timed to clk_egress_fwd at the eg_clk port itself,
so only the pads' difference enters there (0.415 ns for setup, 0.641 ns for
hold). The tester of the shift mode drives and strobes a quarter period after
the clk edge. irq_n, and scan_out in func, are levels that must reach their
pins within one core cycle of their register's clock, so their budget is the
16 mA pad's 4.523 ns.

=========================== ======= ========================= ============ ============
Ports                       Mode    Against                   Min (ns)     Max (ns)
=========================== ======= ========================= ============ ============
in_data, in_valid, in_sof,  func    clk_ingress, mean         -0.02        9.69
in_eof, in_err
eg_data, eg_valid, eg_sof,  func    clk_egress_fwd at eg_clk  -1.65        7.92
eg_eof, eg_err
spi_mosi, spi_cs_n          func    clk_spi, mean             -2.02        18.69
spi_miso, spi_miso_en       func    clk_spi, mean             0.0          26.14
irq_n, scan_out             func    clk_core, mean            0.0          4.53
test_mode, scan_en, scan_in func    clk_core, mean            0.13         2.83
every input but clocks and  shift   clk_core, mean            7.98         10.69
rst_n
every output                shift   clk_core, mean            0.0          18.14
=========================== ======= ========================= ============ ============

For example, the ingress maximum is 9 ns plus 1.05 x 0.744 ns of a falling
data pad less 0.95 x 0.106 ns of the rising clock pad, 9.681 ns; the ingress
minimum is 2 ns less 0.011 ns of pad difference and 2.0 ns of insertion,
-0.011 ns. The SPI inputs take 0 ns as the board's minimum, since the
requirements give only the 18 ns maximum. The SDC rounds every budget outwards
to 10 ps. Inputs are driven by ``sg13g2_IOPadIn`` (its p2c pin), outputs load
the pads' c2p pins: 0.039 pF for the 30 mA and 16 mA output pads, spi_miso's
included, and 0.029 pF, a tri-state pad's enable pin, for spi_miso_en, which
the chip leaves open. The spi_miso budget counts the 16 mA push-pull pad that
drives it (4.634 ns at the slow corner with the clock's input pad). The kit's
fanout limit of 8 is set on the design.

Crossings
~~~~~~~~~

Every exception bounds its paths rather than removing them. rst_n is
asynchronous and released through the reset synchronizers: its paths are
bounded by one core period (``set_max_delay 8.573 -ignore_clock_latency``)
with no hold check, in both modes. Between clk_ingress and clk_core (Gray
pointers and held FIFO words, both ways) and between clk_spi and clk_core
(the synchronized toggle handshake and its held word, both ways) every path is
bounded by one core period, which keeps the skew between the bits of a Gray
pointer under one period of the faster clock, and has no hold check, since
each crossing lands on a synchronizer or on a word that a synchronized signal
qualifies. clk_egress and clk_egress_fwd are generated from clk_core and are
timed with it.

Checks that stop the flow
-------------------------

Each failure below ends its stage with ``FLOW FAIL``, the reason and exit
status 1, so that make and CI stop. Each was seen failing once, on a copy of
the design's own database or constraints with one fault put in.

=============================== ===================================== =============================================
Failure                         Check                                 Seen failing
=============================== ===================================== =============================================
a constraint that matches       every OpenSTA warning while the SDC   the func SDC with in_valid misspelt: STA-366,
nothing                         is read is an error                   port 'in_vlid' not found
                                (``read_constraints``)
an unconstrained endpoint       ``check_setup`` (unconstrained        the func SDC without the egress output
                                endpoints, unclocked and multiply     delays: 12 problems, the first the
                                clocked registers, loops, generated   unconstrained endpoint eg_data[0]
                                clocks) on ``gpl.odb``, both modes
an illegal macro                ``check_macros`` at floorplan, global the 64x64 turned R90 in a copy of
                                and detailed placement: inside the    ``gpl.odb``: u_reorder.u_state.u_macro lies
                                core, on the grid, R0 or MX, fixed,   outside the core and is oriented R90
                                no overlap
an unconnected supply           every supply pin on its net, and      the grid without the Metal4 to Metal5 vias
                                ``check_power_grid`` on VDD and VSS   over the SRAMs: 36 SRAM supply pins
                                (pins only after global placement)    unconnected (PSM-0039), connectivity failed
                                                                      on VDD and VSS (PSM-0069)
=============================== ===================================== =============================================

Pins tied to a constant (the SRAMs' BIST inputs, flop resets that the RTL
leaves out) and the ports that clocks are defined on have no path to time.
``check_setup`` lists them as unconstrained, so the flow lists them apart in
``reports/check_sdc_MODE.txt`` and lets them pass; every other unconstrained
endpoint fails.

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` (``make core-check``, on ``gpl.odb`` unless
``CORE_CHECK_ODB`` names another database) holds the placed design and the
flow's settings to the targets.

=============================== ==============================================================
Target                          Held as
=============================== ==============================================================
utilization 53%                 macros and cells over the core within 3 points, the cells
                                with the 15% growth that the floorplan allows for the clock
                                tree, hold and repair still to come; the settings' target is
                                53%. On the frozen outline the placed design reads 49.4%
                                without that growth (run r20)
square core                     width equals height
macro keep-outs                 each macro R0 or MX, a blockage of at least 9.5 um across its
                                pin face, no legal cell inside a macro or its keep-out
data column                     eight 512x64 in pairs MX below R0, gaps 80 and 20 um,
                                1910.72 um tall
pin sides                       ingress left, egress right, SPI and test on top, clk and rst_n
                                on the bottom within 15% of the left corner; signal pins on
                                Metal1 to Metal5
supply                          block supply pins on TopMetal1 only, no supply wire above it
routing layers                  the settings route signals within Metal1 to Metal5
scan                            two chains traced from scan_in to scan_out through buffers,
                                lengths within one flop, every scan flop on a chain, every flop
                                a scan flop, a lockup latch on the launching clock at each
                                change of clock branch, no chain ending on a first stage
=============================== ==============================================================

It was seen failing on a copy of ``gpl.odb`` in which the 64x64 was turned
R90, the in_valid pin moved to the bottom edge and scan_in[1] cut from its
first flop. It reported six misses and exited 1:

::

    MISS  macro u_reorder.u_state.u_macro is R90
    MISS  macro u_reorder.u_state.u_macro has a keep-out of 9.5 um or more on its pin face
    MISS  port in_valid on the bottom edge (left wanted) on Metal2
    MISS  chain 1: 0 flops, 0 lockup latches, from scan_in[1] to  {net scan_in[1] feeds 0 scan inputs}
    MISS  every scan flop is on a chain (15799 flops, 7899 left out ...)
    MISS  chains balanced within one flop (7900 0)

Results
-------

The figures below are those of one run from a clean build folder
(``make core-clean``, then ``make core-gpl core-check``, ``make core-place``
and ``make core-check CORE_CHECK_ODB=build/mlfr_core/place.odb``) on the RTL
that ``designs/mlfr_core.json`` listed at the time, on this machine with the
thread counts above. Timing is at the slow corner with 5% derates and 0.26 ns
of uncertainty, ideal clocks and placement parasitics, with scan flops and
clock gates in.

======================================== ==================================
Figure                                   Value
======================================== ==================================
cells after synthesis                    131,292 (58,851 without buffers
                                         and inverters), 1,778,364 um2
ABC buffers removed at the scan stage    69,326
scan flops                               15,901 (2 chains of 7,951 and
                                         7,950, 2 lockup latches)
cell area after scan                     1,444,714 um2
derived core side                        2439.5 um (core set at 2449.44 um)
utilization after detailed placement     51.9% (macros 1,492,577 um2, cells
                                         1,620,707 um2)
setup WNS / TNS after placement          -0.175 ns / -6.145 ns
hold WNS before the clock tree           -1.498 ns
slew, capacitance, fanout violations     0
check_floorplan on gpl.odb, place.odb    every target met
======================================== ==================================

================================= ==========
Stage                             Seconds
================================= ==========
synthesis                         72
scan replacement                  31
floorplan                         1
power grid                        6
global placement and stitching    227
SDC checks, func and shift        16
CI path, make core-gpl core-check 365
repair and detailed placement     200
check_floorplan on place.odb      13
================================= ==========

The ten worst endpoints after placement all start at the reorder engine's
``u_reorder.queue_read[0]`` and end at the packer's free-list registers
(``packer_free_first``, ``packer_free_count``, ``packer_free_last``) and the
buffer manager's ``walk_queue_last``, through 48 cells. Earlier runs on
earlier RTL ended at the same free-list registers from the header parse's
link register, and at the egress ``released`` counters from the buffer
manager's ``list_count``, with WNS between -0.21 and -0.64 ns. These paths
carry a decision across two or three units in one cycle; they are for the RTL
to cut with a register, since repair at placement only sizes them. A first
repair that was allowed to buffer made them worse once the cells were legal.

The netlist is about twice the 31,000 cells that the plan assumed, and holds
15,901 flops, most of them in the link table, the reorder engine, the ingress
FIFO and the registers, so the core is 2.45 mm and not 2.07 mm. The SRAM hold
times and the egress output hold (1.65 ns at the port) give the hold misses
that the clock tree stage must repair.

Sign-off inputs
---------------

The sign-off configuration of mlfr_core names the flow's outputs and the same
views. The synthesized netlist is ``build/mlfr_core/synth.v``, the layout
``build/mlfr_core/final.odb`` and ``build/mlfr_core/final.gds``. Its modes are ``func`` (``constraints/mlfr_core.func.sdc``) and
``shift`` (``constraints/mlfr_core.shift.sdc``), with the port budgets of the
table above. Each corner adds the kit's pad Liberty as an extra library,
since the SDC drives the inputs with ``sg13g2_IOPadIn``, and the 512x64 and
64x64 macros take their Liberty from the kit's ``sg13g2_sram`` folder, as the
flow does. The scan ports and SCE pins are inserted after synthesis, so they
are compared with scan_en held at 0. With these settings ``signoff run
--early`` passed lock, sdc, constrained and exceptions on ``gpl.odb``.

Block views and flat timing
---------------------------

The chip reads mlfr_core through views written from the routed block,
``build/mlfr_core/final.odb``, with the block's parasitics at each corner,
``build/mlfr_core/final_slow.spef``, ``final_typical.spef`` and
``final_fast.spef`` (section Parasitics by corner). ``make core-views``
writes them to ``build/mlfr_core/views/``, in one OpenROAD session for the
abstract and netlist and one for each corner, on two threads each. The make
fragment is ``flow/views.mk`` and the script ``flow/mlfr_core/views.tcl``,
which takes its corner from ``VIEWS_CORNER`` (``abstract``, ``slow``,
``typical`` or ``fast``).

========================= ====================== ==============================================
View                      Written by             Content
========================= ====================== ==============================================
``mlfr_core.lef``         ``write_abstract_lef`` outline, signal pins on Metal2 and Metal3 at
                                                 the edges, the TopMetal1 straps as the VDD and
                                                 VSS pins, obstructions on every layer used
``mlfr_core_slow.lib``    ``write_timing_model`` timing model at 1.08 V, 125 C
``mlfr_core_typical.lib`` same                   timing model at 1.20 V, 25 C
``mlfr_core_fast.lib``    same                   timing model at 1.32 V, -40 C (SRAMs at -55 C)
``mlfr_core.v``           ``write_verilog``      the block's netlist, without supply ports
``mlfr_core.gds``         copy                   ``build/mlfr_core/final.gds``, once written
========================= ====================== ==============================================

Abstract
~~~~~~~~

The abstract session compares the LEF that it wrote with the database and
stops on any difference: the LEF's ``SIZE`` must equal the die, every port
must have a pin of the same name and use, drawn with the same rectangles on
the same layers, the supply pins must lie on TopMetal1 alone, and the LEF may
hold no other pin. The comparison is written to ``abstract_check.txt``. With
``VIEWS_CHECK_LEF`` set, the session checks that LEF instead of writing one.

Timing models
~~~~~~~~~~~~~

Each Liberty model is written in a session that loads only its own corner.
With several corners loaded, ``write_timing_model`` takes the clock to output
delays of the fast model from the slow corner, which hides the hold checks
at the top level.

The models are written from ``constraints/mlfr_core.views.sdc``, which reads
the functional constraints with two changes. The first is that the pads'
driving cells are not set. ``write_timing_model`` counts the driving cell of
the clk port into every arc of the model, and the chip's own timing adds the
pads a second time. The timer has no command that removes a driving cell, so
``set_driving_cell`` is replaced by an empty procedure while the functional
constraints are read. The second change is that the two egress clocks are
deleted. The model hangs a clocked arc only on a clock port, so a clock
created on the egress gate leaves the egress outputs without any arc. With
the clocks gone, the egress registers are timed on clk and the model relates
the egress outputs to clk, as the chip's constraints expect. Port delays,
port loads and derates do not enter a model, because ``write_timing_model``
sets them aside while it measures.

The session then checks the model against the block's ports, writes the
result to ``model_check_<corner>.txt`` and stops on any miss:

- every port is a pin of the model,
- each clock port (clk, in_clk, spi_sclk) has its minimum and maximum clock
  tree path,
- each input that is neither a clock nor held by case analysis has a setup
  arc and a hold arc to a clock port, except rst_n, whose hold check the
  constraints cut,
- each output has an arc,
- every arc is related to a clock port, and the supply pins have no arc.

The models describe the functional mode. test_mode and scan_en are held at 0,
so they have no arcs, and the shift mode is not modelled. The chip's shift
timing on the models is therefore incomplete, and the flat timing below
covers it. Scan chain 0 starts in the ingress domain, so the models relate
scan_in[0] to in_clk. write_timing_model lists VDD and VSS as input pins
without arcs.

Use in the chip
~~~~~~~~~~~~~~~

The chip's flow takes the abstract from ``CHIP_CORE_LEF``, which names
``build/mlfr_core/views/mlfr_core.lef``, with ``CHIP_CORE_UM`` at 2472.48 um,
the outline that its floorplan compares with the abstract. Sign-off of the
chip reads the three models from the same folder as the Liberty of its
mlfr_core macro. The pins of the block have moved by half the outline's
growth along each edge, as ``flow/mlfr_core/pins.tcl`` states.

``make core-views`` brings ``final.odb`` and the SPEF of each corner up to
date first, so it runs the block's flow wherever that is older than its
inputs. The SPEF of each corner is named by ``VIEWS_SPEF``, in which ``%``
stands for the corner (``build/mlfr_core/final_%.spef`` by default). A name
without ``%`` stops the rule, since one file would give every model the
wires of one corner. For a trial on an earlier
database, the script can be run by hand with ``VIEWS_PARASITICS=placement``,
which estimates the parasitics from the placement, and with
``VIEWS_CLOCKS=ideal`` where no clock tree is built yet.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` times the chip with the block's netlist linked
under it as ``u_core``, in one OpenSTA session for each mode and corner. Each
level's parasitics are read for its own nets, the block's with
``read_spef -path u_core``. The inputs are given by environment variables,
which ``flow/views.mk`` sets. In the make variables of the two SPEF, ``%``
stands for the corner, and a name without it stops the run.

====================== ================================================ ==========================
Variable               Make default                                     Content
====================== ================================================ ==========================
``FLAT_CHIP_NETLIST``  ``build/mlfr_chip/final.v``                      the chip's routed netlist
``FLAT_CORE_NETLIST``  ``build/mlfr_core/final.v``                      the block's routed netlist
``FLAT_CHIP_SPEF``     ``build/mlfr_chip/final_<corner>.spef``          the chip's nets
``FLAT_CORE_SPEF``     ``build/mlfr_core/final_<corner>.spef``          the block's nets
``FLAT_CHIP_SDC``      ``constraints/mlfr_chip.<mode>.sdc``             the chip's constraints
``FLAT_CORE_SDC``      ``constraints/mlfr_core.func.sdc``               the block's, in func only
``FLAT_MODE``          ``func``, ``shift``                              mode
``FLAT_CORNER``        ``slow``, ``fast``                               corner
``FLAT_REPORTS``       ``build/mlfr_chip/flat_timing/<mode>_<corner>``  reports
====================== ================================================ ==========================

A SPEF given as ``none`` is left out, for a trial before the final files
exist (``make flat-timing FLAT_PARASITICS=none``), and the summary names it.

The chip's shift constraints are read as they are. The chip's functional
constraints see the block through its abstract, which has no egress clock
gate, so they place clk_egress on the block's eg_clk pin and move the egress
outputs' setup check to the next eg_clk edge with a multicycle path. In the
flat variant, which the script writes to ``flat.sdc`` in its report folder,
the block's own definitions of clk_egress (on the gate output) and
clk_egress_fwd (on the eg_clk port) replace the chip's two and the multicycle
pair, and time the same edges. The block's exceptions inside it, the cut
test inputs of the ingress and SPI clock muxes and the bounds of the
ingress and SPI crossings, are added from the block's functional
constraints. The script takes each of these commands from the two files by
pattern and stops when a pattern does not match the expected number of
commands.

The session stops when:

- an input file is missing, or the mode or corner is unknown,
- u_core is not linked to the block's netlist, or an instance has no
  Liberty cell (bond pads, pad ring corners and I/O fillers, which are
  physical only, aside),
- a driver with a load has no parasitics, which is also how a SPEF of
  another netlist shows. The nets between a chip port and its bond pad, which
  lie outside the signal layers, and drivers without a load (unused SRAM
  outputs, the clock tree's dummy loads) are counted apart,
- a constraint matches nothing, or check_setup finds an unconstrained
  endpoint, an unclocked register, a loop or a bad generated clock,
- a check has no timed path, the worst path in the report disagrees with the
  worst slack, or any setup or hold slack is negative.

Setup covers recovery, clock gating and the bounded paths, hold covers
removal and clock gating. ``summary.txt`` lists the inputs, the instance and
annotation counts, WNS, TNS and the number of failing endpoints of setup and
hold, and the ten worst endpoints of each; ``setup_paths.txt`` and
``hold_paths.txt`` hold those paths in full. ``make flat-timing`` runs both
modes at both corners, and a run that passes leaves
``build/mlfr_chip/flat_timing/<mode>_<corner>.passed``.

``make flat-timing-selftest`` shows that the check fails on bad inputs, in
func at the slow corner on the same netlists: a missing block SPEF, a chip
netlist in which one input pad is replaced by a cell without Liberty, and a
copy of the chip's functional constraints with the setup uncertainty raised
by 4.287 ns, half a core period. Each must fail for its own reason, and the
tightened run must fail setup on more endpoints and by more than the
unchanged one.

Trial runs
~~~~~~~~~~

The block's routed database and its SPEF did not exist yet, so the scripts
were tried on a copy of ``hold.odb``, the block after clock tree synthesis
and hold repair, with its parasitics estimated from the placement and
written as one SPEF for all corners. The chip's netlist and its one SPEF
were those of the chip flow routed on the abstract of the placed block. The
same flow run in a scratch folder on the abstract that ``core-views`` wrote
from the placed block gave the same netlist, a die of 3232.48 um, block pins
within 0.205 um of their pads and no routing violation. The figures below
come from ``make core-views``, ``make flat-timing`` and
``make flat-timing-selftest`` on those inputs, with ``VIEWS_ODB``,
``VIEWS_SPEF``, ``FLAT_CORE_NETLIST`` and ``FLAT_CORE_SPEF`` pointing at
them. They show the scripts at work and are no timing results of the block.

The abstract measured 2472.48 x 2472.48 um with 42 pins where the database
has them, VDD drawn with 101 TopMetal1 rectangles and VSS with 100. The three
models passed their checks.

=================================== ======== ======== ========
Model figure, ns                    slow     typical  fast
=================================== ======== ======== ========
clk, maximum clock tree path        3.306    2.562    2.122
clk, minimum clock tree path        2.633    1.973    1.588
clk to eg_data[0], at 0.001 pF      8.507    5.778    4.222
in_data[0] setup to in_clk          1.425    0.741    0.348
in_data[0] hold to in_clk           0.894    0.732    0.614
=================================== ======== ======== ========

At the slow corner, a model written with the pads' driving cells left in
had every clk arc 0.247 ns longer, the delay of the clk pad.

============= ============== ============ ============== ============
Flat run      Setup WNS ns   Setup fails  Hold WNS ns    Hold fails
============= ============== ============ ============== ============
func, slow    -0.748         200          -0.059         15
func, fast    3.781          0            -0.228         280
shift, slow   2.087          0            -2.620         41
shift, fast   5.357          0            -1.315         306
============= ============== ============ ============== ============

Each run linked 90,562 instances, 199 of them physical only, and left no
loaded driver without parasitics. The setup misses at the slow corner end in
the buffer manager's walk queue registers, the functional hold misses at the
reorder engine's SRAM inputs, and the shift hold misses at the first stages
of the ingress FIFO's pointer synchronizers, where both sides shift on clk.
In func the egress outputs are launched by clk_egress and captured by
clk_egress_fwd 17.146 ns later for setup and at the same edge for hold, as
the multicycle path at the chip level intends. The chip timed with the slow
model and its own functional constraints gave eg_data[0] a setup slack of
3.079 ns and a hold slack of 2.712 ns, against 3.137 ns and 2.810 ns in the
flat run.

Each check was seen to fail on a bad input.

=================== ============================================== ============================================
Check               Bad input                                      Failure
=================== ============================================== ============================================
abstract            the LEF with clk moved by 0.48 um              one miss, pin clk
abstract            the interim 2070 um abstract                   43 misses, the outline first
model               the functional constraints, egress clocks kept 13 misses, the egress outputs without arcs
                                                                   and eg_clk related to itself
flat timing         a missing block SPEF                           no core_spef
flat timing         a pad replaced by a cell without Liberty       one instance without a Liberty cell
flat timing         setup uncertainty raised by 4.287 ns           setup WNS -5.035 ns over 17,858 endpoints,
                                                                   against -0.748 ns over 200
=================== ============================================== ============================================

Release 1.0 (run r26) wrote its views and ran its flat timing from the
final databases and netlists with one SPEF of each level, the platform's
rules unscaled, at every corner. Not yet run: the views, the flat timing and
its self-test with the SPEF of each corner (section Parasitics by corner).

Project layout checks
---------------------

The sign-off command leaves several of the specification's layout targets to
the project: the clock insertion and skew per sink group, the share of hold
cells, the current density of the power grid, the static drop summed over
the two levels, and the TopMetal2 spacing for wide lines. Five short scripts
measure them, and ``scripts/layout.mk`` runs them. Each script prints a line
that starts with ``MISS`` and exits non-zero on a violation. It does the same
when an input file, a report section or a figure is missing, or when a line
cannot be parsed, so a check that cannot run never passes. Reports and logs
are written to ``build/checks/`` (``CHECKS_OUT``).

=================== ================================ ========================= ================================================
Target              Script                           Inputs                    Fails on
=================== ================================ ========================= ================================================
clock-report        ``scripts/clock_report.tcl``     ``CLOCK_ODB``,            insertion over 3.5 ns or skew over 0.6 ns at the
                                                     ``CLOCK_SPEF``            slow or the fast corner, a database without tree
hold-share          ``scripts/hold_share.tcl``       ``HOLD_ODB``              hold cells at 10% of standard-cell area or more
hold-share-chip     ``scripts/hold_share.tcl``       ``HOLD_CHIP_ODB``,        the same over the chip and the block
                                                     ``HOLD_ODB``
utilization         ``scripts/utilization.tcl``      ``UTIL_ODB``              an unreadable database only (a figure)
ir-em               ``scripts/ir_em.py``             ``IR_DIR``                a drop over 2%, a segment over its DC current
                                                                               density
ir-em-chip          ``scripts/ir_em.py``             ``IR_CHIP_DIR``,          a drop over 1%, or over 3% with mlfr_core's, a
                                                     ``IR_DIR``                segment over its DC current density
tm2-spacing         ``scripts/tm2_spacing.py``       ``TM2_GDS``               TopMetal2 lines closer than TM2.bR allows
=================== ================================ ========================= ================================================

=================== ==================================== ==============================================
Variable            Make default                         Content
=================== ==================================== ==============================================
``CLOCK_ODB``       ``build/mlfr_core/cts.odb``          block database with a built clock tree
``CLOCK_SPEF``      empty                                SPEF of each corner, ``%`` for the corner, else
                                                         placement estimates
``HOLD_ODB``        ``build/mlfr_core/cts.odb``          block database after hold repair
``HOLD_CHIP_ODB``   ``build/mlfr_chip/4_route.odb``      chip database
``UTIL_ODB``        ``build/mlfr_core/cts.odb``          block database
``IR_DIR``          ``build/signoff/mlfr_core/ir``       ``ir`` folder of the block's sign-off run
``IR_CHIP_DIR``     ``build/signoff/mlfr_chip/ir``       ``ir`` folder of the chip's sign-off run
``TM2_GDS``         ``build/mlfr_chip/final.gds``        chip GDS
``CHECKS_OUT``      ``build/checks``                     reports, logs and self-test fixtures
=================== ==================================== ==============================================

``make layout-checks`` runs the mlfr_core checks and the TopMetal2 check, and
``make layout-selftests`` runs every self-test. The clock report runs
OpenROAD on two threads.

Clock tree
~~~~~~~~~~

The clock report opens one corner per OpenROAD session, with the Liberty of
that corner alone, and reads the functional constraints with
``::clock_tree_built`` set and every clock propagated. ``make clock-report``
runs the slow and the fast corner. Each reads the SPEF that ``CLOCK_SPEF``
names with ``%`` replaced by its corner, and ``make signoff`` gives
``build/mlfr_core/final_%.spef``, so the slow corner reads the maximum RC
and the fast corner the minimum. A name without ``%`` stops the target, and
a missing file fails the check. With ``CLOCK_SPEF`` empty the parasitics are
estimated from placement, for databases before routing.

Every register clock pin is a sink. The pins of the 12 SRAMs (``A_CLK``, and
``B_CLK`` of the two-port macro) form one group per macro, the flops that
``clk_egress`` reaches behind ``u_egress_gate`` form the divided domain, and
every other flop on ``clk_core``, behind a clock gate or not, is in the flop
group. The group ``all`` joins them. Flops of ``clk_ingress`` and ``clk_spi``
hang on no branch of the clk tree in this mode and are only counted. The
insertion delay of a sink is its late clock arrival, with the SDC's 5% derate,
counted from the clk edge at the port, so it includes the pad's drive that
the constraints model with ``sg13g2_IOPadIn``. Skew is the latest minus the
earliest arrival of a group. Insertion is limited to 3.5 ns at every sink and
skew to 0.6 ns over ``all``, which bounds each group too.

The check also fails when the number of SRAMs is not 12, when an SRAM clock
pin is no ``clk_core`` sink, when a group is empty, and when one net drives
more than 64 clock sinks. The last is how a database without a tree shows,
since placement leaves one net from the clk port to thousands of sinks.

Hold cells
~~~~~~~~~~

``repair_timing -hold`` names every buffer it inserts ``hold<N>``, and the
flow bars the delay cells (``sg13g2_dlygate*``) from synthesis, so a cell of
either kind counts as a hold cell. Standard cells are the instances of CORE
masters, tie cells and antenna diodes included. Macros, pads, fill and decap
(``CORE SPACER`` in the cell LEF) are left out, and the report lists what was
left out by class. The share must stay under 10%. A level's share counts the
cells of the blocks inside it, so ``hold-share-chip`` reads the chip database
and the block's, and judges each database that holds standard cells and the
sum.

Utilization
~~~~~~~~~~~

Utilization is the area of the standard cells and the macros over the core
area of the mlfr_core outline, with fill and decap left out. The check
prints the figure beside the planned 53% and fails only when the database
cannot be read or holds no cell, macro or core area.

IR drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``ir`` check solves the grid of each supply net and leaves
``ir/NET.current.csv`` (the current of every resistor between two grid nodes,
in amperes) and the drop of each rail in its ``report.json``, as items
``drop/NET``. ``scripts/ir_em.py`` runs in ``openroad -python`` and reads the
layout that sign-off exported beside the ``ir`` folder (``layout/final.odb``).

The drop of each rail must stay within the level's share of the 3% budget,
2% in mlfr_core and 1% in mlfr_chip, and ``ir-em-chip`` adds the worst drop
of mlfr_core to the chip's and holds the sum to 3%.

The current limits are the ``DCCURRENTDENSITY AVERAGE`` values of the
technology LEF, read by the script, in mA per um of width for a metal layer
and in mA per cut for a via layer. A segment between two nodes on one layer
is matched to the supply wire or supply pin that holds both nodes, and its
width is that shape's size across the current. A segment between two layers
is matched to the via of that layer pair that touches it, and its current is
shared by the via's cuts. The solver joins each standard cell's supply pin to
its rail with a slanted resistor, which stands for no drawn metal; these are
counted in the report and not judged. Any other segment that meets no shape,
and a layer without a limit, fail the check.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The technology LEF leaves out the kit's TM2.bR rule, so neither the grid
generator nor the router keeps it. Where one TopMetal2 line is wider than
5 um and two lines run side by side for more than 50 um, they must be at
least 5 um apart. ``scripts/tm2_spacing.py`` checks the drawn GDS with the
KLayout module of ``$PYTHON_EXE``, so the pads' own metal, the ring, the straps
and the feeds count alike. It merges layer 134/0 over the hierarchy, keeps
the parts wider than 5 um by shrinking them by 2.5 um and growing them back,
and measures the separation between all TopMetal2 and those parts, counting a
pair only where their projection exceeds 50 um. ``flow/mlfr_chip/check_tm2_spacing.tcl``
does the same on the database during the chip flow, between rectangles
rather than merged shapes, and stays as the early check there. mlfr_core
draws no TopMetal2, so the check runs on the chip alone.

Self-tests
~~~~~~~~~~

Each target has a ``-selftest`` twin that feeds the check a bad input and
passes only when the check fails with the miss that the input was made for.
The fixtures are written by the make fragment into ``build/checks/``.

======================= ============================================================ =================================
Self-test               Bad input                                                    Expected miss
======================= ============================================================ =================================
clock-report-selftest   ``build/mlfr_core/place.odb``, which has no tree, at slow;   no clock tree built; no file;
                        a missing database at fast; ``place.odb`` with a missing     no file and the SPEF's name
                        fast SPEF
hold-share-selftest     a copy of ``place.odb`` with 11% of the cell area renamed    at or over 10%; no database
                        ``hold<N>``; a missing database
utilization-selftest    a file that is no database; a missing database               cannot read; no database
ir-em-selftest          a Metal1 strap of 0.44 um with a via to Metal2, carrying     over the limits; drops; together;
                        1 mA; a drop of 2.5%; a chip drop of 0.8% over a block       cannot read; no NET.current.csv
                        drop of 2.5%; a line that does not parse; no CSV
tm2-spacing-selftest    a 2 um strip 4 um beside a 10 um line over 61 um; a          closer than; no GDS
                        missing GDS
======================= ============================================================ =================================

The IR and TopMetal2 self-tests also run their check on the good fixture
(the strap at 0.2 mA, and wide lines 6 um apart, narrow lines 2.5 um apart
and a wide pair 4 um apart over only 40 um), which must pass.

Results
~~~~~~~

The figures below come from the block's databases of this flow version, with
placement parasitics. The clock-tree figures are from
``build/mlfr_core/cts_tree.odb``, which ``flow/mlfr_core/cts.tcl`` writes
after the tree is built and before timing repair. Hold share and the second
utilization figure are from the database that ``cts.tcl`` writes after
repair, whose stage report counts the same 1054 hold buffers.

=============== ============================================ ===================================================
Check           Database                                     Result
=============== ============================================ ===================================================
clock-report    ``place.odb``                                miss, no tree (``clk`` drives 7340 sinks)
clock-report    ``cts_tree.odb``, slow corner                miss, flops 3.747 to 4.508 ns, SRAMs 4.121 to
                                                             4.471 ns, ``clk_egress`` 8.396 to 8.557 ns, skew
                                                             4.810 ns over all
clock-report    ``cts_tree.odb``, fast corner                miss, flops 2.040 to 2.562 ns, SRAMs 2.308 to
                                                             2.495 ns, ``clk_egress`` 4.190 to 4.323 ns, skew
                                                             2.284 ns over all
hold-share      after hold repair                            1054 hold cells, 17,524 of 1,896,952 um2, 0.92%
utilization     ``place.odb``                                51.96% (1,625,165 um2 of cells, 1,492,577 um2 of
                                                             macros, core 5,999,756 um2)
utilization     after hold repair                            56.49% (1,896,952 um2 of cells)
ir-em           none                                         not run, no sign-off ``ir`` folder exists yet
tm2-spacing     none                                         not run, no chip GDS exists yet
=============== ============================================ ===================================================

The divided domain is the tree's main miss. The tree builder takes the egress
gate's clock pin as a sink of the clk tree and reaches it through a chain of
44 ``delaybuf`` buffers, about 7 ns at the slow corner, so the 15 flops behind
the gate arrive 4 ns after the other flops. The flops alone span 0.761 ns
and stay above 3.5 ns at the slow corner.

``signoff run signoff/mlfr_core.toml --only ir`` on ``place.odb`` stops at
extraction, which needs routed nets, so the IR check waits for the routed
block. The script was tried on the current file that OpenROAD's
``analyze_power_grid -enable_em`` writes for VDD on ``place.odb``, the
writer that sign-off uses, at the typical corner with default activity.
There the worst Metal1 rail carried 0.25 mA/um of its 1 mA/um and each via
stack under 6% of its limit per cut. The TopMetal2 check read a GDS made from
the supply wires of ``build/mlfr_chip/4_route.def`` and found 53 merged
shapes, all wider than 5 um, and no violation.

Known limits
~~~~~~~~~~~~

* Clock arrivals are the late ones with the 5% derate, which makes insertion
  and skew about 5% larger than nominal. Only rising edges are read, which
  holds for this tree of buffers and non-inverting gates.
* The tree test counts clock sinks per net and takes a net of more than 64
  sinks as a missing tree. It cannot tell a weak tree from a good one.
* Without ``CLOCK_SPEF`` the figures rest on placement parasitics.
* A hold fix that an ECO inserts with ``insert_buffer`` under its own name and
  with an ordinary buffer is not counted as a hold cell. Cells that hold
  repair only resized are not counted either.
* The slanted resistors that join cell supply pins to the rails are not
  judged. A wire segment takes the widest single shape that holds both of its
  nodes, and a via the via of fewest cuts that touches it, with the current
  shared evenly by the cuts. Only the LEF's AVERAGE figure is used, without a
  temperature factor.
* The drop of each level is also judged by sign-off itself against its
  configuration's ``ir_drop_pct``. The project check adds the sum over the
  levels.
* The TopMetal2 check reads the drawing layer 134/0 alone and leaves no area
  out for inductors, since the chip has none.
* The useful-skew buffers of the routed ECO's later rounds (``eco_skew_*``)
  are clock buffers and are not counted as hold cells; the clock report
  counts them in the arrivals of the registers behind them.
