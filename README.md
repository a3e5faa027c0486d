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
frozen, both levels have been built to GDS, and `make signoff` has run the
sign-off command in full at both levels with the project's own checks. Both
levels end SIGNOFF OPEN with every failing check listed in tb/pending.
Timing, the clock tree, routing cleanliness at one SRAM edge and the chip's
gate-level simulation are open, as the table below says.

## Targets

Figures are from run r10 in runs/runs.rst: the frozen RTL of f967128, the
flow of commit 9cc6168, `make signoff` in the working build from the clock
tree on, with the whole `signoff run` of each level. The verdicts come from
the last runs of each level with `--record`, made once tb/pending had been
brought up to date (commit abb62d8), which wrote runs/signoff.csv. The bench
and coverage figures are also those of `make ci`.

| Target | Bar | Measured | Source | State |
|---|---|---|---|---|
| Setup, both modes, all corners | slack >= 0 | block: -2.02 ns func slow (566 endpoints, TNS -192 ns), met at typical (+2.39 ns) and fast and in shift; chip: -0.33 ns on scan_in only | signoff slack | open |
| Hold, both modes, all corners | slack >= 0 | block: -0.56 ns at slow and typical on scan paths in the buffer manager, -0.53 ns at fast into the descriptor SRAM; shift hold at the FIFO pointer synchronizers met (-3.23 ns in r08); chip: -0.11 ns on scan_in only | signoff slack | open |
| Slew, capacitance, fanout | Liberty and SDC limits | block: 106 slew and 110 capacitance misses at slow (714 and 195 in r08); chip: spi_miso pad at 10.25 pF | signoff electrical | open |
| Core insertion delay, pad to every flop and SRAM clock pin | <= 3.5 ns | 4.24 ns at slow (2.44 to 3.92 ns flops, 3.70 to 4.24 ns clk_egress), 2.67 ns at fast | `make clock-report` on final.odb with final.spef | open |
| Skew over flops, SRAM clock pins and clk_egress | <= 0.6 ns | 1.81 ns slow, 1.45 ns fast | `make clock-report` | open |
| Hold buffers | < 10% of cell area | 0.80% in the block (909 cells, 14,835 um2), 0.80% with the chip's cells | `make hold-share`, `hold-share-chip` | met |
| Static IR drop | 2% block, 1% chip, 3% together | block 0.20% (2.4 mV); chip 1.12% (13.4 mV) on VDD at the block, with the block's 97 mW from three VDD pads; 1.32% together | signoff ir, `make ir-em` | open at the chip |
| Grid within the DC current limits of the LEF | met | block: worst Metal1 at 59.6% of the limit, every via under 5%; chip: worst TopMetal2 at 10.1% | `make ir-em`, `ir-em-chip` | met |
| TopMetal2 spacing (TM2.bR) | 5 um where one line is over 5 um wide and over 50 um side by side | no violation on the chip's final GDS (106 TopMetal2 polygons, 102 wider than 5 um) | `make tm2-spacing` | met |
| Core utilization | 53% | 55.93% (cells 1,863,347 um2, macros 1,492,577 um2, core 2449.44 um) | `make utilization` | over |
| Routing | no violation, no open | block: 60 spacing and short markers and 7 supply shorts, all at one data SRAM's edge; 0 unrouted nets. Chip: clean | signoff routing | open |
| DRC | none | block: 3 Metal5 spacing markers at that SRAM; chip: Activ and GatPoly density over the SRAMs' empty bit-cell placeholders, 7,471 TopMetal1 and 3 Metal3 fill spacing markers | signoff drc | open |
| LVS | clean | block: one VDD, VSS and signal short at that SRAM; chip: the block counts as unchecked | signoff lvs | open |
| Antennas | none | block 1 net (362 in r08); chip clean | signoff antenna | open |
| Crossings | every crossing listed and of its scheme | both levels pass | signoff crossings | met |
| Gate-level simulation | every run from three random starts and all ones | block: 24 of 24 on the synthesised and final netlists; chip: 0 of 24 with the block as RTL | signoff gatesim | open at the chip |
| Scan shift through every chain | every bit out, every reset-control flop toggled | pass on final.v: chains 7,951 (2 lockups) and 7,950 | `make scan-shift` | met |
| No control output unknown after reset (Icarus) | none | pass on the RTL and on final.v inside the chip RTL | `make four-state`, `four-state-gates` | met |
| Flat timing across the hierarchy | slack >= 0 | func slow: setup -1.17 ns (145 endpoints), hold -0.49 ns (150 endpoints) | `make flat-timing` | open |
| Throughput, release burst | <= 4.0 cycles between eg_sof | 4.00 | bench throughput | met |
| Release latency | 14 core cycles; 22 at the pins | 14.96 at the pins; RTL assertion holds in every run | bench latency | met |
| Cells | about 31,000 planned | 61,947 logic cells, 131,292 after synthesis with buffers, 15,901 flops | signoff size | plan corrected |
| Bench | every run passes | 12 of 12 at both levels | make ci, signoff bench | met |
| Coverage | 90% lines and branches | 97.4% lines, 97.2% branches at both levels, no exclusion | make ci | met |
| Mutants | 26 of 30 and 14 of 20 | block passes; chip 24 of 30 | signoff mutants | open at the chip |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF OPEN at both levels | signoff run | open |

## What is closed and what is open

Closed:

- The specification, interface manual, review table (R1 to R17) and the two
  Murphi models (`make model`).
- The full RTL at LINKS = 48, frozen at f967128.
- The testbench: twelve runs, all passing at both levels, 97% line and
  branch coverage with no exclusion, in CI. The interface manual's figure for
  the first byte after INGRESS_RESET was corrected from the fourth to the
  fifth in_clk edge (review row R17).
- Constraints by mode at both levels; both levels' crossings listed and
  passing.
- The block flow from RTL to GDS in make stages with checkpoints: scan,
  floorplan with pins at the chip's pad positions, grid, placement, clock
  tree, hold per corner and mode, global routing with repair and antenna
  diodes, detailed routing with an antenna round, final database, SPEF and
  GDS, and the block's views. A routed ECO stage is written and was run on
  the routed blocks of r08 and r10 (runs r11, r12); it is not in the default
  flow yet.
- The chip flow on the real block (die 3232.48 um, antenna diodes, seal
  ring, fill, GDS); the chip's placement, grid, routing, antenna and power
  checks pass.
- At the block: IR drop and current density, power, parasitics, equivalence, RTL match,
  structure, gate-level simulation and mutants pass.
- The project's own checks, each with a selftest that sees it fail on a bad
  input: scan shift, four-state, clock report, hold share, utilization,
  IR and current density, TopMetal2 spacing, flat timing.

Open (each failing sign-off check has a row in tb/pending):

- Block timing: setup at the slow corner and hold at every corner after
  routing, and the slew and capacitance misses on nets detoured round the
  SRAMs. The routed ECO on r10's block (run r12) left six hold endpoints
  (-0.25 ns) and 103 router markers but took slow setup to -2.53 ns, so the
  final stage keeps the routed database; the detours are a floorplan
  matter.
- The clock tree: insertion 4.24 ns against 3.5 ns and skew 1.8 ns against
  0.6 ns; the plan's designed trunk was not built (three trees compared in
  r06).
- Routing, DRC and LVS at the block, all at the edge of the data SRAM
  u_data_3 where a clock net and signal nets cross its supply pins.
- At the chip: the scan inputs' timing into the block, the spi_miso pad load,
  density over the SRAMs' empty placeholders, the chip's fill spacing to
  TopMetal1, gate-level simulation with the block as RTL (the first SPI read
  after reset from a random start, and reorder assertions), mutants (24 of
  30), and the level check, which needs the block signed off.
- The chip's static drop on VDD (1.12% against 1%), and flat timing, which
  fails on the slack above.
- `make signoff` from a clean checkout: the one attempt (r09, b2af278)
  stopped after 4,477 s in the antenna round, which has been fixed since; the
  r10 run was made in the working build.

## RTL freeze

The RTL is frozen at commit f967128 (registered link lookup and reorder
look-ahead). Nothing in `rtl/` has changed since; the runs of this pass
(r06 to r11 in runs/runs.rst) were all made on that RTL. The worst setup path
of the routed block runs from the buffer manager's word index into the egress
queue (-2.02 ns at slow, r10), on nets detoured round the SRAMs. The chip's
gate-level simulation, which runs the block as RTL, shows that the first SPI
read after reset depends on the registers' random start; the cause has not
been found. Any change after freeze is an ECO with its patch in `eco/`.

## Outline for the limits

Measured on the routed block of r10: standard cells 1,863,347 um2 (fill,
decap and tap cells left out) and macros 1,492,577 um2. At 53% utilization the
square core is sqrt(3,355,924 / 0.53) = 2516.3 um; on the rows' and sites'
common grid of 30.24 um the nearest side is 2509.92 um (53.3%), so the block
outline with the flow's 11.52 um and 11.34 um margins is 2532.96 um and the
die, with 380 um of pad ring on each side, 3292.96 um square (10.84 mm2),
as r08 gave. The present block is 2472.48 um (core 2449.44 um, 55.93%).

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
| `make core-gds` | the block from RTL to `build/mlfr_core/final.gds` (synthesis, scan, floorplan, grid, placement, clock tree, hold per corner and mode, global and detailed routing, final stage) |
| `make core-eco` | the routed ECO on `route.odb`; `CORE_ROUTED=eco.odb` makes the final stage take it |
| `make core-views` | the block's LEF abstract, Liberty per corner and netlist for the chip |
| `make chip-gds` | the chip's pad ring, block placement, grid, top routing, seal ring and fill, on the block's views and GDS |
| `make signoff` | every level to GDS and views, then `signoff run` at the block and then at the chip, whose run reads the block's report (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) and every project check (scan shift, four-state, clock report, hold share, utilization, IR and current density, TopMetal2 spacing, flat timing, and their selftests); verdicts in `build/signoff_summary.txt` |
| `make model` | the two Murphi models (outside CI) |
| `make pictures` | the layout pictures of the run records |

On a clean clone of c8b63ee, `.ci/run` (`make ci`) passed in 552 s. Build output goes to `build/`, which is never committed.
