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

Release 1.0 is not yet handed off. Both levels pass their sign-off in run
r25: the block by a whole run with ``--record`` (SIGNOFF PASS, 29 passed),
and the chip, built on r25's block, by a whole run with ``--record``
(SIGNOFF PASS, 30 passed, DRC and LVS with the block as a checked
macro).
The RTL is b15deaf. r25 was made stage by stage: r23's stages up to the
routed ECO's first round, then the later rounds of ff05fd1. The release run,
which builds both levels from one clean checkout with ``make signoff`` and
signs them off, has run to its end. Its first build, of ff05fd1, was done but
lost with the machine that held it before its sign-off part began (record
r25). Its second start, from a clean clone of 9e557be (ff05fd1's code),
built both levels on a slower machine, and the block's ``final.odb`` carries
the md5 digits that record r25 gives for r25's. In its sign-off part,
``make signoff SIGNOFF_ARGS=--release``, both levels' runs ended SIGNOFF PASS
at the release bars, the block with 29 passed and the chip with 30, their
figures within 2% of r25's record; the project's checks after them all
pass but the clock report's skew miss, and ``make release`` wrote the
hand-off (22 files, exit 0) (runs/runs.rst, record r26). Its figures stand
in the Release run column below.

========= ============ ================================ ============================================
Level     Latest run   Verdict                          Open
========= ============ ================================ ============================================
mlfr_core r25          SIGNOFF PASS, 29 passed          none
mlfr_chip r25          SIGNOFF PASS, 30 passed          none
========= ============ ================================ ============================================

================================= ============================= ==============================
Figure                            Latest run                    Release run
================================= ============================= ==============================
block setup, func slow            +0.052 ns (r25)               +0.052 ns (r26, block)
block hold, worst corner          +0.031 ns fast (r25)          +0.031 ns fast (r26, block)
chip setup, worst case            +2.151 ns (r25)               +2.151 ns (r26, chip)
chip hold, worst case             +0.305 ns (r25)               +0.305 ns (r26, chip)
flat setup, func slow; hold, fast +0.189 ns, +0.024 ns (r25)    +0.189 ns, +0.024 ns (r26)
clock insertion and skew, slow    3.026 ns, 0.695 ns (r25)      3.026 ns, 0.695 ns (r26)
static IR drop, block and chip    0.151%, 0.300% (r25)          0.151%, 0.300% (r26)
power, block and chip             84.82 mW, 98.24 mW (r25)      84.82 mW, 98.24 mW (r26)
release latency at the pins       14.96 cycles (r25)            14.96 cycles (r26, block)
================================= ============================= ==============================

The checks of each level, the timing per mode and corner and the known risks
are given in the sign-off summary (Narcissus-MLFR sign-off summary), and
every open row with its cause in the limitations document (Narcissus-MLFR
limitations).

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

Known limitations
-----------------

Every open sign-off row is listed with its figure and cause in the
limitations document (Narcissus-MLFR limitations). The integration notes
(Narcissus-MLFR integration notes) give the board timing and loads at which
the chip was timed, and the test document (Narcissus-MLFR test) the scan
chains and what test does not cover. No ATPG patterns are part of this
release.
