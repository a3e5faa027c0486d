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

The design is **not signed off**. This is the first full pass: the RTL is
frozen, and the block has been taken through the clock tree, global and
detailed routing to a GDS; the chip flow runs on the real block outline.
Timing, the clock tree targets and the full sign-off runs are open, as the
table below says.

## Targets

Figures are from this pass, runs r06 to r08 in runs/runs.rst, on the frozen RTL
of f967128 and the flow of commit 5d53223, from which the routed block and the chip were built: the
block's own reports, the project's checks on the final databases, and
`signoff run --only` by group (timing, layout, logic, crossings) on the
routed block and the chip. The whole `signoff run` of either level, and
`make signoff` from a clean checkout, were not run in this pass; the bench
and coverage figures are from `make ci` on a clean clone.

| Target | Bar | Measured | Source | State |
|---|---|---|---|---|
| Setup, both modes, both corners (sign-off timing) | slack >= 0 | block: -4.86 ns func slow (2,375 endpoints); chip: -0.27 ns on scan_in only | signoff --only timing | open |
| Hold, both modes, both corners | slack >= 0 | block: -0.53 ns func, -3.23 ns shift at the ingress pointer synchronizers; chip: -0.21 ns on scan_in only | signoff --only timing | open |
| Slew, capacitance, fanout | Liberty and SDC limits | block: 714 slew and 195 capacitance misses at slow; chip: spi_miso pad at 10.25 pF | signoff --only timing | open |
| Core insertion delay, pad to every flop and SRAM clock pin | <= 3.5 ns | 4.27 ns at slow (2.45 to 3.88 ns flops, 3.70 to 4.27 ns clk_egress), 2.69 ns at fast | clock report, final.odb with final.spef | open |
| Skew over flops, SRAM clock pins and clk_egress | <= 0.6 ns | 1.82 ns slow, 1.46 ns fast (0.98 and 0.80 ns after the tree, placement parasitics) | clock report | open |
| Clock report per sink group at both corners | present | written, fails on the two rows above | `make clock-report` | met |
| Hold buffers | < 10% of cell area | 0.69% in the block (784 delay cells, 12,802 um2), 0.69% with the chip's cells | `make hold-share`, `hold-share-chip` | met |
| Static IR drop | 2% block, 1% chip | chip 1% met by signoff ir; block not measured, its power run stops on two buffer names | signoff --only layout | open |
| Grid within the DC current limits of the LEF | met | not run on the routed block (no ir folder) | `make ir-em` | open |
| TopMetal2 spacing (TM2.bR) | 5 um where one line is over 5 um wide and over 50 um side by side | no violation on the chip's final GDS (106 TopMetal2 polygons, 102 wider than 5 um) and on its database (22,980 facing pairs) | `make tm2-spacing`, chip flow | met |
| Core utilization | 53% | 55.66% (cells 1,846,685 um2, macros 1,492,577 um2, core 2449.44 um) | `make utilization` on final.odb | over |
| Routing | no violation, no open | 135 violations (99 shorts, 36 spacing), 0 unrouted nets after 5 iterations | block flow r08 | open |
| Antennas | none | block 362 nets; chip clean | signoff --only layout | open |
| Crossings | every crossing listed and of its scheme | both levels pass | signoff --only crossings | met |
| Scan shift through every chain | every bit out, every reset-control flop toggled | pass on final.v: chains 7,951 (2 lockups) and 7,950, 7 reset-control flops, 5,795 reset nets held | `make scan-shift` | met |
| No control output unknown after reset (Icarus) | none | pass on the RTL (3,561 samples) and on final.v inside the chip RTL | `make four-state`, `four-state-gates` | met |
| Flat timing across the hierarchy | slack >= 0 | func slow: setup -3.98 ns (1,129 endpoints), hold -0.45 ns | `make flat-timing` | open |
| Throughput, release burst | <= 4.0 cycles between eg_sof | 4.00 | bench throughput | met |
| Release latency | 14 core cycles; 22 at the pins | 14.96 at the pins; RTL assertion holds in every run | bench latency | met |
| Cells | about 31,000 planned | 58,851 without buffers and inverters, 15,901 flops; 89,692 nets after routing | r05, r08 | plan corrected |
| Bench | every run passes | 12 of 12 at both levels | make ci | met |
| Coverage | 90% lines and branches | 97.4% lines, 97.2% branches at both levels, no exclusion | make ci | met |
| Mutants | 26 of 30 and 14 of 20 | block 29/30 and 19/20; chip 24/30 and 15/20 | signoff --only mutants | open at the chip |
| DRC, LVS | none | not finished in this pass | signoff --only decks | open |
| Sign-off | SIGNOFF PASS at both levels | not signed off | | open |

## What is closed and what is open

Closed:

- The specification, interface manual, review table (R1 to R17) and the two
  Murphi models (`make model`).
- The full RTL at LINKS = 48, frozen at f967128.
- The testbench: twelve runs, all passing at both levels, 97% line and
  branch coverage with no exclusion, in CI. The interface manual's figure for
  the first byte after INGRESS_RESET was corrected from the fourth to the
  fifth in_clk edge, which the synchronized crossings guarantee; the run
  reset_steps failed against the old figure at f2f7125 (verification
  document, review row R17).
- Constraints by mode at both levels; both levels' crossings listed and
  passing.
- The block flow from RTL to GDS in make stages with checkpoints: scan,
  floorplan with pins at the chip's pad positions, grid, placement, clock
  tree with the egress delay chain trimmed, fast-corner hold, global and
  detailed routing, final database, SPEF and GDS, and the block's views (LEF,
  Liberty one corner per session, netlist).
- The chip flow on the real block (die 3232.48 um, pins within 0.205 um of
  their pads, antenna diodes, seal ring, fill, GDS); the chip's layout group
  of sign-off (placement, macros, grid, routing, antenna, power, IR) passes.
- The project's own checks, each with a selftest that sees it fail on a bad
  input: scan shift, four-state, clock report, hold share, utilization,
  IR and current density, TopMetal2 spacing, flat timing.

Open (each failing sign-off check has a row in tb/pending):

- Timing and electrical at the block: no repair ran after global routing,
  and detoured nets round the SRAMs and the channel mouths carry up to 915 fF
  on small drivers. The routed ECO stage (`eco.tcl`) is written and was not
  run. Setup, hold (including shift-mode hold at the FIFO pointer
  synchronizers), slew and capacitance stay open.
- Routing: 135 violations and 362 antenna nets after five detailed-routing
  iterations with no antenna round.
- The clock tree: insertion 4.27 ns against 3.5 ns, skew 1.8 ns against
  0.6 ns after routing; the plan's designed trunk was not built, the tree
  builder's own H-tree from the clk pin stands in (three trees compared in
  r06).
- Global-route congestion of the floorplan: the global router counts no
  vertical track over the SRAMs, and the read data of the data column leaves
  its channel mouths through too few tracks.
- The block's power and IR runs stop on two scan-out buffer names with
  brackets; the spi_miso pad sees 10.25 pF; the chip's scan inputs are timed
  into the block in func.
- DRC and LVS at both levels, gatesim, mutants at the chip (24 of 30), the
  whole `signoff run` of each level and `make signoff` from a clean checkout
  were not run to the end in this pass.

## RTL freeze

The RTL is frozen at commit f967128 (registered link lookup and reorder
look-ahead). Nothing in `rtl/` has changed since; the runs of this pass
(r06 to r08 in runs/runs.rst) were all made on that RTL. The cross-unit path
from the reorder engine's command queue to the buffer manager's free list is
still the worst setup path after the clock tree (-0.12 ns, 48 cells); it is
left to the routed ECO and sign-off timing rather than to an RTL change after
freeze. Any later change is an ECO with its patch in `eco/`.

## Outline for the limits

Measured on the routed block (final.odb of r08): standard cells
1,846,685 um2 (fill, decap and tap cells left out) and macros 1,492,577 um2.
At 53% utilization the square core is sqrt(3,339,262 / 0.53) = 2510.1 um,
2509.92 um on the rows' and sites' common grid of 30.24 um, so the block
outline with the flow's 11.52 um and 11.34 um margins is 2532.96 um and the
die, with 380 um of pad ring on each side, 3292.96 um square (10.84 mm2).
The present block is 2472.48 um (core 2449.44 um, 55.66%).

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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage` at both levels, the four-state simulation and its selftest, the block flow through global placement with its constraint checks, the floorplan and scan check, and `signoff run --early` at both levels |
| `make core-gds` | the block from RTL to `build/mlfr_core/final.gds` (synthesis, scan, floorplan, grid, placement, clock tree, fast-corner hold, global and detailed routing, final stage) |
| `make core-views` | the block's LEF abstract, Liberty per corner and netlist for the chip |
| `make chip-gds` | the chip's pad ring, block placement, grid, top routing, seal ring and fill, on the block's views and GDS |
| `make signoff` | every level to GDS and views, then `signoff run` at both levels and every project check (scan shift, four-state, clock report, hold share, utilization, IR and current density, TopMetal2 spacing, flat timing, and their selftests); verdicts in `build/signoff_summary.txt` |
| `make model` | the two Murphi models (outside CI) |
| `make pictures` | the layout pictures of the run records |

On a clean clone of 1aec3cc, `.ci/run` (`make ci`) passed in 706 s. Build output goes to `build/`, which is never committed.
