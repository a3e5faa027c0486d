Narcissus-MLFR release 1.0
==========================

Narcissus-MLFR is an FRF.16 multilink frame relay bundle receiver on IHP
SG13G2, in the previous part's 56-lead QFN. It takes HDLC-checked frames of
up to 48 links from a channelized T1/E1 framer, maps every link to one of 32
bundles, puts each bundle's fragments back in sequence order in a 512-cell
buffer, and sends the reassembled frames and the link integrity
acknowledgements on an 8-bit egress port. The core runs at 116.64 MHz and
holds 12 SRAM macros. It is hardened as the block mlfr_core inside the padded
chip mlfr_chip.

Status
------

Release 1.0 is the commit tagged ``v1.0``. Its code is that of ff05fd1 (RTL
b15deaf), and the later commits up to the tag change only documents,
records and the copies of the specification's limits. The release run r26
built both levels from a clean clone of 9e557be, whose code is the same,
with ``make signoff SIGNOFF_ARGS=--release`` (runs/runs.rst, record r26).

========= ======================================== ==========================
Level     Verdict at the release bars (r26)        Listed miss
========= ======================================== ==========================
mlfr_core SIGNOFF PASS, 29 passed                  none
mlfr_chip SIGNOFF PASS, 30 passed, DRC and LVS     none
          with the block as a checked macro
project   21 of 22 steps of ``make signoff`` pass  ``clock-report``, skew at
                                                   slow
========= ======================================== ==========================

The design misses one target of the specification: the clock skew at the
slow corner is 0.695 ns against 0.6 ns, after three designed attempts whose
best was 0.680 ns (r20). It is listed in tb/pending, with its cause in the
limitations document (Narcissus-MLFR limitations, section mlfr_core). The
design is therefore signed off by the ``signoff`` command at both levels but
not against its specification as a whole. The flat timing, the clock
insertion and the skew below were read with one SPEF of typical RC at both
corners, so they are pending at each corner's own parasitics (tb/pending
rows ``flat-timing``, ``clock-insertion`` and ``clock-report``).

================================= ==============================
Figure                            Release run r26
================================= ==============================
block setup, func slow            +0.052 ns
block hold, fast                  +0.031 ns
chip setup, worst case            +2.151 ns
chip hold, worst case             +0.305 ns
flat setup, func slow; hold, fast +0.189 ns, +0.024 ns (typical wires)
clock insertion, slow and fast    3.026 ns, 1.428 ns (typical wires)
clock skew, slow and fast         0.695 ns (missed), 0.321 ns (typical wires)
hold buffers                      0.48% of cell area
static IR drop, block and chip    0.151%, 0.300%
power, block and chip             84.82 mW, 98.24 mW
core utilization                  52.29%
================================= ==============================

The checks of each level and the timing per mode and corner are given in the
sign-off summary (Narcissus-MLFR sign-off summary).

Contents
--------

``make release`` writes the hand-off to ``build/release``. It builds
nothing in the flow and commits nothing: it copies the committed constraints
and package document, takes the views that the flow has built and the
parasitics that sign-off extracts, and lists every file with its size and
sha256 in ``MANIFEST.txt``, with the commit (``git rev-parse HEAD``), the
number of files that differ from it, and the sha256 of both levels'
databases.

================================= ======================================= ===============================================
File                              Source                                  Content
================================= ======================================= ===============================================
mlfr_chip/mlfr_chip.gds           build/mlfr_chip/final.gds               the chip with seal ring and fill, the block's
                                                                          GDS merged
mlfr_chip/mlfr_chip.v             build/mlfr_chip/final.v                 final netlist of the top, mlfr_core as a cell
mlfr_chip/mlfr_chip.def           build/mlfr_chip/final.def               final DEF of the top
mlfr_chip/mlfr_chip_CORNER.spef   sign-off extraction of                  parasitics of the top's nets, slow, typical
                                  build/mlfr_chip/final.odb               and fast
mlfr_chip/mlfr_chip.MODE.sdc      constraints/                            func and shift
mlfr_chip/package.rst             doc/package.rst                         pad and bond table
mlfr_core/mlfr_core.gds           build/mlfr_core/final.gds               the block, as the chip merges it
mlfr_core/mlfr_core.lef           build/mlfr_core/views/mlfr_core.lef     abstract
mlfr_core/mlfr_core_CORNER.lib    build/mlfr_core/views/                  timing model per corner, functional mode
mlfr_core/mlfr_core.v             build/mlfr_core/views/mlfr_core.v       final netlist of the block
mlfr_core/mlfr_core_CORNER.spef   sign-off extraction of                  parasitics of the block, slow, typical and
                                  build/mlfr_core/final.odb               fast
mlfr_core/mlfr_core.MODE.sdc      constraints/                            func and shift
mlfr_core/clock_CORNER.rpt        build/checks/                           clock report per sink group, slow and fast
MANIFEST.txt                      written by the target                   files, sizes, sha256, commit
================================= ======================================= ===============================================

The flow's final stages write one SPEF of each level, with the platform's
extraction rules. The corners' SPEF come from ``signoff run --only
parasitics`` on the same database, into ``build/release_work``, which is the
extraction that sign-off times. Its three files share one extraction and
differ in their capacitance unit (1.12 pF at slow, 0.88 pF at fast). The
check behind it loads the SPEF in a timing session of every corner and mode,
which takes most of the target's time.

The block's Liberty models describe the functional mode alone (mlfr_core
implementation flow, section Timing models). The block's SDC source the
sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which places the
port budgets at the mean clock arrival of the layout. A user without that
command must give the budgets against a fixed clock latency instead.

Building the release
--------------------

``make release`` fails, naming the file, when an input is missing, when a
view is older than the database that it is written from, when the clock
report is of another database, when the chip's GDS was streamed with an
empty block, when the package document differs from what
``scripts/pad_table.py`` writes from the flow files or its bond pads from the
chip's final.def, and when sign-off's extraction is not of the database
handed off. A folder that already holds files but no MANIFEST.txt is never
removed.

=================== =============================== =======================================================
Variable            Default                         Content
=================== =============================== =======================================================
``RELEASE_DIR``     ``build/release``               the hand-off
``RELEASE_WORK``    ``RELEASE_DIR`` with ``_work``  sign-off's extraction of each level
``RELEASE_CORE``    ``build/mlfr_core``             the block's build folder
``RELEASE_CHIP``    ``build/mlfr_chip``             the chip's build folder
``RELEASE_CHECKS``  ``build/checks``                the clock reports
``RELEASE_JOBS``    4                               cores for sign-off's extraction
=================== =============================== =======================================================

The sign-off configurations name ``build/mlfr_core/final.odb`` and
``build/mlfr_chip/final.odb``, so ``RELEASE_CORE`` and ``RELEASE_CHIP``
must hold the same databases as those.

Rebuilding the release
----------------------

From a clean checkout of the tag, ``make signoff SIGNOFF_ARGS=--release``
builds both levels and signs them off, and ``make release`` then writes the
hand-off. In the release run on a 15-core machine the build took about seven
hours, the sign-off part 7,905 s and ``make release`` 318 s. A run that is
stopped goes on with the same command in the same clone, from the first
missing target, and a stage that was stopped is made again from its start.
``make signoff`` exits 2 while the skew at slow stays missed.

Known limitations
-----------------

The listed miss and the known limitations of the flow (block databases of
two clean builds, make rules of the views and pictures) are given in the
limitations document (Narcissus-MLFR limitations). The integration notes
(Narcissus-MLFR integration notes) give the board timing and loads at which
the chip was timed, and the test document (Narcissus-MLFR test) the scan
chains and what test does not cover. No ATPG patterns are part of this
release.
