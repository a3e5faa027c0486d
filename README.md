# Narcissus-MLFR

Narcissus-MLFR is an FRF.16 multilink frame relay bundle receiver, sold as a
standalone chip on IHP SG13G2. A channelized T1/E1 framer delivers
HDLC-checked frames from up to 48 links, each prefixed by its link number.
The chip maps every link to one of 32 bundles, puts each bundle's fragments
back in sequence order in a 512-cell buffer and sends the reassembled frames,
and the link integrity acknowledgements, on an 8-bit egress port. The core
runs at 116.64 MHz, six times the 19.44 MHz SONET reference, and holds 12
SRAM macros. It is hardened as the block `mlfr_core` inside the padded chip
`mlfr_chip` (56-lead QFN, 39 signal pads and 12 supply pads).

![mlfr_core after routing](runs/pictures/mlfr_core_route.png)

## Status

This is release 1.0. Its code is that of commit ff05fd1, and the release
run r26 built it from a clean clone of 9e557be (the same code) with
`make signoff`. Both levels ended **SIGNOFF PASS** at the release bars in
that run, mlfr_core with 29 checks passed and mlfr_chip with 30, and
`make release` wrote the hand-off. The design is nevertheless not signed off
against its specification, because the clock skew at the slow corner misses
its target: 0.695 ns against 0.6 ns. The best of three designed attempts was
0.680 ns (r20). The taps are balanced on estimated wires, and after detailed
routing the trees below single taps spread by up to 0.5 ns. The miss is
listed in tb/pending as `clock-report`, and `make signoff` exits 2 on that
step alone. Release 1.0 is the commit tagged `v1.0`, which changes only
documents, records and the copies of the specification's limits after the
code of ff05fd1.

Main holds release 1.0's RTL with its defects at the pins mended: the second
of two runts ended on one byte is counted in RUNT_FRAMES, EGRESS_RESET
clears the egress outputs on a rising edge of eg_clk, drains drop stored
fragments at one a cycle without a chain walk, and every free is appended to
the buffer manager's pending list at once, also one that ends at the
fragment still arriving, so that no free waits for a walk. The ingress FIFO
therefore no longer overflows at the stated rates (at most 124 of 256 bytes
in any bench run at those rates, 1 byte behind five timeouts during the walk
of a dropped 450-cell frame), and joins of released frames no longer wait behind drops. A
close that comes while the next fragment's event is presented goes to the
fragment that it ends (the event's own close names its head cell), so that a
fragment of several cells cut by in_sof no longer hands its close to the
next fragment. The interface manual's bound for a frame drained behind a
dropped trigger is derived from the RTL, and the latency run checks it at
the phase corners. Each case has its test in the bench, seen to fail on the
RTL before its mend. The errors run also overflows the FIFO with in_clk
above its stated rate and checks the overflow rule of the interface manual.
On the RTL of commit f048a5a and that bench every run passes at both levels
(17 of 17 items), coverage is 99.63% of lines and 98.95% of branches at both
levels, and the block's mutants are caught 29 of 30 and 19 of 20, the chip's 25 of 30
(below the bar of 26) and 19 of 20. The flow
writes each level's SPEF at slow, typical and fast with sign-off's RC, and
the views, flat timing and clock report read their own corner's file.

This RTL has no signed-off layout yet. The last finished and signed-off
layout is release 1.0's (code of ff05fd1), so these mends have no layout:
RUNT_FRAMES counting both runts (d130821), EGRESS_RESET clearing the egress
outputs on a clk_egress edge (7766af1), drains without a walk and frees
appended at once (5e16d9d to 6b19045), and the close of a fragment cut by
in_sof (f048a5a); the latency bound of 582a4ca is a document derived from
the RTL. The current RTL's build (record r33 in runs/runs.rst, RTL of
f048a5a, flow of commit 08d15ff; r32's figures repeated exactly on a new
machine) ran from synthesis through detailed routing with no violations and
through the first routed ECO round's repair sessions, which took slow setup
from -0.972 ns routed to -0.247 ns (TNS -9.0 ns; worst paths from the
reorder's command queue through the command port into the packer and the
buffer manager). The round's detailed routing pass ended its iterations at
367 violations, Metal2 shorts between changed and unchanged nets that a pass
of the changed nets cannot move; the flow now routes both sides again within
the round (commit 07016dd, not yet run), and the pass was stopped before it
wrote eco.odb. The rest of the first round, the later ECO rounds, the final
stage, the parasitics of each corner, the views, the chip and `signoff run`
at every level of this RTL have not run. Every layout figure below is
release 1.0's, of the old RTL, and its views, flat timing and clock report
were on typical wires at every corner.

The scripts of a clock ECO on release 1.0's block (level mlfr_core_eco1,
record r27) stay in the tree outside the build. They run at commit effbe0b.

## Targets

Figures are from the release run r26 (runs/runs.rst, record r26), whose
block database carries the md5 digits that record r25 gives for r25's.
Where r26's record gives only a verdict, the figure is r25's, named so, from
the same database.

| Target | Bar | Measured | Run and tool | State |
|---|---|---|---|---|
| Setup, both modes, all corners | slack >= 0 | block +0.052 ns func slow (r26), +2.61 ns typical and +3.19 ns fast (r25), shift met; chip +2.151 ns (r26), with the block read through its timing models, which were written on typical wires | signoff slack | met |
| Hold and removal, both modes, all corners | slack >= 0 | block +0.031 ns at fast (r26), removal +0.23 ns at fast (r25); chip +0.305 ns (r26), with the block read through its timing models, which were written on typical wires | signoff slack | met |
| Flat timing across the hierarchy | slack >= 0 | on typical wires at every corner: func slow setup +0.189 ns, hold +0.088 ns; fast hold +0.024 ns in func and shift (r26). Not measured with the slow or the fast corner's parasitics | `make flat-timing` | **pending** at each corner's parasitics, listed as `flat-timing` |
| Slew, capacitance, fanout | Liberty and constraint limits | no miss at either level (r26) | signoff electrical | met |
| Core insertion delay, pad to every flop and SRAM clock pin | <= 3.5 ns | on typical wires: 3.026 ns slow, 1.428 ns fast (r26). With the slow corner's parasitics, flops up to 3.136 ns on r27's `eco2.odb`, not the final block; not measured with the fast corner's parasitics | `make clock-report` | **pending** at each corner's parasitics, listed as `clock-insertion` |
| Skew over flops, SRAM clock pins and clk_egress | <= 0.6 ns | on typical wires: 0.695 ns slow (flops 2.331 to 3.026 ns, SRAMs 2.335 to 2.448 ns, clk_egress 2.472 to 2.910 ns), 0.321 ns fast (r26). With the slow corner's parasitics 0.739 ns on r27's `eco2.odb`; not measured with the fast corner's parasitics. Best attempt 0.680 ns slow on typical wires (r20) | `make clock-report` | **missed** at slow, pending at fast, listed as `clock-report` |
| Clock pins and port registers | 150 ps slew at typical; port registers within 500 ps of the mean | pass (r26); clk_egress port skew 0.165 ns against 0.514 ns, clock-pin slew 107 ps (r25) | signoff clocks | met |
| Hold buffers | < 10% of cell area | 0.48%, 528 cells, 8,589 um2 (r26) | `make hold-share` | met |
| Static IR drop | 2% block, 1% chip, 3% together | block 0.151% VDD, 0.068% VSS; chip 0.140% VDD, 0.300% VSS; 0.451% together (r26) | signoff ir, `make ir-em`, `make ir-em-chip` | met |
| Grid within the DC current limits of the LEF | met | block Metal1 at 16.9% of its limit (r26); chip TopVia2 at 57.6% (r25) | `make ir-em`, `make ir-em-chip` | met |
| TopMetal2 spacing (TM2.bR) | no violation | pass (r26) | `make tm2-spacing` | met |
| Core utilization | 53% | 52.29% of the 2509.92 um core (r26) | `make utilization` | met |
| Routing, antennas, DRC, LVS | clean | both levels clean; the chip with the block as a checked macro (r26) | signoff routing, antenna, drc, lvs | met |
| Crossings | every crossing of a listed scheme | pass at both levels (r26) | signoff crossings | met |
| Power | recorded | block 84.82 mW, chip 98.24 mW (r26) | signoff power | a figure |
| Scan shift through every chain | every bit out | pass (r26) | `make scan-shift` | met |
| Scan inputs in the functional mode | held off by scan_en | pass (r26) | `make scan-data-proof` | met |
| No control output unknown after reset | none | pass on the RTL and on the block's final netlist inside the chip (r26) | `make four-state`, `make four-state-gates` | met |
| Reorder terms equal to the comparisons they replace | proved | proved for every state and input (r26) | `make reorder-terms` | met |
| Release burst | <= 4.0 cycles between eg_sof | 4.00 (r26) | bench throughput | met |
| Release latency | 14 core cycles, 22 at the pins | 14.96 cycles at the pins; the RTL assertion holds in every run (r26) | bench latency | met |
| Bench, coverage | every run; 90% lines and branches | 12 of 12 runs at both levels; 97.68% lines, 97.56% branches (r26) | signoff bench, coverage | met |
| Mutants | 26 of 30 and 14 of 20 | block 29 of 30 and 19 of 20, chip 26 of 30 and 18 of 20 (r26) | signoff mutants | met |
| Cells | about 31,000 planned | 58,942 logic cells without buffers and inverters, 131,298 with them, 15,901 flops (r23's synthesis of the frozen RTL) | synthesis report | plan corrected |
| Sign-off | SIGNOFF PASS at both levels | block 29 passed, chip 30 passed, at the release bars (r26) | `signoff run --release` | met |

## Closed and open

Closed in release 1.0:

- Sign-off of both levels at the release bars from a clean checkout (r26),
  with every check above met but the skew at slow.
- The specification, the interface manual, the design review (R1 to R17)
  and the two Murphi models (`make model`).
- The RTL at LINKS = 48, frozen at b15deaf (runs/runs.rst, record r23).
- The testbench with its twelve runs, coverage and mutants at both levels.
- Constraints by mode at both levels, and the crossings of both levels.
- The block flow from RTL to GDS with the routed ECO's three rounds, the
  chip flow with its pad ring, seal ring and fill, and the hand-off views.
- The project's own checks, each with a self-test that sees it fail on a bad
  input, and `make release`.

Open:

- The chip level's mutant check: 25 of 30 caught against a bar of 26 on the
  RTL of commit f048a5a (the draw's figures and survivors are in the
  verification document, section Mutants). Two survivors sit in the reorder
  queue's repair of an open join, which no run reaches since the queue is
  never blocked for more than two cycles; the others are argued unreachable
  (verification document, section Mutants).
- The layout of the mended RTL to GDS, the chip on it, and `signoff run` at
  both levels with the project's checks, with the figures of each corner's
  parasitics. Record r33 ends in the first routed ECO round's routing
  pass, at -0.247 ns slow setup after its repair sessions.
- Flat timing, core insertion and the skew at the fast corner at each
  corner's own parasitics: release 1.0's figures were read on typical wires
  at both corners, and no finished layout has been measured since the flow
  reads each corner's SPEF (tb/pending rows `flat-timing`,
  `clock-insertion` and `clock-report`).
- Clock skew at the slow corner, 0.695 ns on typical wires and 0.739 ns with
  the slow corner's parasitics (r27) against 0.6 ns, missed after three
  attempts (tb/pending row `clock-report`; cause in the limitations
  document, section mlfr_core).
- Two clean builds of the same code can give different block databases,
  because `electrical_buffers` orders an SRAM net's loads by their handles.
  This was seen once in three builds.
- In release 1.0, `make -j` of the views stops, since `final.spef` has no
  rule of its own, the views rule tests for `final.gds` when make reads the
  Makefile, and `make pictures` depends on the whole chain. All three are
  fixed after the tag (commit 33bfd6a), without a change of any stage's
  database.
- Release 1.1: the clock ECO's first round, its measurement, the levels
  mlfr_core_eco1 and mlfr_chip_eco1 and their sign-off, and the release run
  of 1.1 (record r27).
- The bench's row in tb/pending `bench-ready-bound`, which the pins cannot
  show.

The history of the release run's two starts is in runs/runs.rst (records r25
and r26), the RTL freeze in record r23, and the derivation of the outline in
the flow document (mlfr_core implementation flow, section Floorplan).

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | levels, ports, clocks, memories, pipeline, unit interfaces, size |
| doc/interface.rst | pins, frame formats, reassembly, link integrity, SPI, registers, resets |
| doc/reorder.rst | reorder engine, bundle rows, masks, window, drain, scan, models |
| doc/datapath.rst | header parse, packer, buffer manager, egress |
| doc/control.rst | ingress FIFO, SPI, registers, link table, clocks and resets |
| doc/flow.rst | the block flow, floorplan, clock tree, routing, port budgets, views, flat timing and the project's layout checks |
| doc/chip.rst | pad ring, bond table, chip grid, chip flow and chip constraints |
| doc/verification.rst | testbench, runs, coverage, mutants, scan shift and four-state simulations |
| doc/package.rst | pad and bond table of the 56-lead QFN (written by scripts/pad_table.py) |
| doc/integration.rst | clocks, power-up and reset, SPI and interrupt, board loads and corners |
| doc/test.rst | scan chains, test_mode and scan_en, what the scan shift simulation proves |
| doc/signoff_summary.rst | the release run's verdicts, checks, and slack per mode and corner |
| doc/limitations.rst | every listed miss and known limitation with its figure and cause |
| doc/release.rst | the release note and the hand-off contents of `make release` |
| doc/design_review.rst | review findings and the tests that cover them |
| runs/runs.rst | the table of runs and a record of each run that decided something |

## Tools

The flow needs the installed tools of this machine: Yosys (with its built-in
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog 13 (the
four-state simulation needs it; version 12 passes no clock through the kit's
clock-gate model), KLayout with its Python module, the IHP SG13G2 kit in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from `signoff` is signed off. The protocol models need
Debian's `rumur` (`apt-get install rumur`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage` at both levels, the four-state simulation and the reorder-terms proof with their self-tests, the block flow through global placement with its constraint checks, the floorplan and scan check, and `signoff run --early` at both levels |
| `make core-gds` | the block from RTL to `build/mlfr_core/final.gds` (synthesis, scan, floorplan, grid, placement, clock tree, hold per corner and mode, global and detailed routing, the routed ECO's three rounds, final stage) |
| `make core-eco`, `make core-eco2`, `make core-eco3` | the routed ECO's rounds alone, each on the round before's database with its extracted wires |
| `make core-parasitics`, `make chip-parasitics` | each level's SPEF at slow, typical and fast from its final database, with sign-off's RC of the corner |
| `make core-views` | the block's LEF abstract, Liberty per corner from that corner's SPEF, and netlist for the chip |
| `make chip-gds` | the chip's pad ring, block placement, grid, top routing, seal ring and fill, on the block's views and GDS |
| `make signoff` | every level to GDS, views and SPEF of each corner, then `signoff run` at the block and at the chip, and every project check; verdicts in `build/signoff_summary.txt` (`SIGNOFF_ARGS=--release` for the release bars, `--record` to renew runs/signoff.csv) |
| `make release` | the hand-off of both levels into `build/release`, with a manifest; it refuses stale or missing inputs |
| `make model` | the two Murphi models (outside CI) |
| `make pictures` | the layout pictures of the run records |

On this machine kind (15 cores) the build part of `make signoff` takes about
seven hours, its sign-off part about 2.2 hours, and `make release` five
minutes (record r26). Build output goes to `build/`, which is never
committed.

`.ci/run` (`make ci` with an empty HOME) passed on a clean clone of b16814b
in 1,534 s, beside a layout run on the same machine. The later commits change
the routed ECO round's script (eco.tcl, which `make ci` does not reach),
documents, records and a picture.
