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

The design is **not signed off**. This pass made the third attempt at the
designed clock tree (the taps balanced again on global-route parasitics),
gave the global-route repair the margins that r21's routed loss calls for,
split the long egress leaf nets, took spi_miso onto the push-pull 16 mA pad
(driven at all times, stated in the interface manual), and ran the block of
run r22 through the routed ECO for the first time on the frozen outline. The
ECO's database came out with six trunk clock nets open, so r22's final stage
took the detailed router's database, as r21's did. That block has been judged
by the whole `signoff run --record`: antenna, crossings and the clocks check
now find nothing failing, and setup, hold and electrical stay open, as the
table below says. The chip on it is described under Targets.

## Targets

Block figures are from run r22 in runs/runs.rst: the frozen RTL of f967128
and the block flow of 668981a (the taps balanced again at global route, the
span split, repair margins from r21), with `CORE_ROUTED=route.odb` because the
routed ECO left six trunk clock nets open, judged by the whole
`signoff run signoff/mlfr_core.toml --record` (SIGNOFF FAIL: antenna,
crossings and clocks failed only on pending rows that had nothing left under
them, removed after the run; lvs failed on one shorted net; slack and
electrical open). Chip figures are from the chip flow of bf17815 on r22's
block, judged by `signoff run signoff/mlfr_chip.toml --only` of every check
but mutants, power, ir, drc, lvs, levels and record (see runs/runs.rst, record
r22); its mutants were run on their own on c0f551a. The chip's last whole
`--record` run is r21's, whose figures runs/signoff.csv still holds for the
chip. Later commits change only documents.

| Target | Bar | Measured | Source | State |
|---|---|---|---|---|
| Setup, both modes, all corners | slack >= 0 | block: -1.41 ns func slow, u_reorder.s4_stored into s5_dirty and stored_any (3198 endpoints, TNS -1545 ns), met at typical and fast and in shift (r21: -1.56 ns at the link table's config gates, now off the worst list); chip: +2.51 ns (r22 chip) | signoff slack | open at the block |
| Hold, removal, both modes, all corners | slack >= 0 | block: hold -0.003 ns slow, -0.10 ns typical, -0.15 ns fast (stored_mask scan paths into end_mask); removal -0.22 ns at fast from spi_cs_n; chip: +0.21 ns (r22 chip) | signoff slack | open at the block |
| Slew, capacitance, fanout | Liberty and SDC limits | block: 14 slew and 9 capacitance misses at slow, 2 capacitance misses at typical, no fanout miss (r21: 59 and 67); chip: passes at every corner and mode, spi_miso now on the push-pull pad (r22 chip; r21: 10.25 pF on the tri-state pad) | signoff electrical | open at the block |
| Core insertion delay, pad to every flop and SRAM clock pin | <= 3.5 ns | 3.08 ns at slow (flops 2.38 to 3.08 ns, SRAMs 2.37 to 2.57 ns, clk_egress 2.56 to 2.99 ns), 1.67 ns at fast | `make clock-report` on r22's final.odb with final.spef | met |
| Skew over flops, SRAM clock pins and clk_egress | <= 0.6 ns | 0.711 ns slow, 0.518 ns fast (r22); best of the three designed attempts 0.680 ns slow (r20), r21 0.816 ns; r16's stock tree 1.72 ns | `make clock-report` | missed after three attempts (cause: limitations) |
| Clock pins and port registers (sign-off clocks) | 150 ps slew at typical; port registers within 500 ps of the mean | all items pass (r22); the egress leaf nets split by span | signoff clocks | met |
| Hold buffers | < 10% of cell area | 0.48% in the block (533 cells, 8,597 um2, r22) | `make hold-share` | met |
| Static IR drop | 2% block, 1% chip, 3% together | block 0.248% VDD, 0.104% VSS (r22, `make ir-em`); chip: 0.139% VDD, 0.299% VSS, 0.546% together (r21's chip) | signoff ir, `make ir-em`, `make ir-em-chip` | met |
| Grid within the DC current limits of the LEF | met | block: worst Metal1 at 16.1% of the limit (r22); chip: worst cut at 57.3% (TopVia2, r21's chip) | `make ir-em`, `make ir-em-chip`, signoff ir | met |
| TopMetal2 spacing (TM2.bR) | 5 um where one line is over 5 um wide and over 50 um side by side | no violation (r17; not measured on the new die) | `make tm2-spacing` | met (earlier run) |
| Core utilization | 53% | 52.23% of the frozen 2509.92 um core (cells 1,797,902 um2, macros 1,492,577 um2, r22) | `make utilization` | met |
| Routing | no violation, no open | block: three Metal4 shorts of net58117 with the SRAM supply pins of u_data_2, no open (r22; r21 clean); chip: clean (r22 chip) | signoff routing | open at the block |
| DRC | none | block: clean with the project's fill (r22); chip: clean with r21's block as a checked macro (r21), not run on r22's block | signoff drc | met at the block |
| LVS | clean | block: one short, net58117 (u_data_2's A_DIN[48]) to VDD through the SRAM's Metal4 supply pins (r22; r21 clean); chip: clean on r21's block, not run on r22's | signoff lvs | open at the block |
| Antennas | none | block: none (r22, two diode rounds); chip: clean (r22 chip) | signoff antenna | met |
| Crossings | every crossing listed and of its scheme | block: passes, no chain ends on a synchronizer's first stage (r22); chip: passes (r22 chip) | signoff crossings | met |
| Gate-level simulation | every run from three random starts and all ones | 24 of 24 at the block (r22); chip: 24 of 24 (r22 chip) | signoff gatesim | met |
| Scan shift through every chain | every bit out, every reset-control flop toggled | pass on r22's final.v (chains of 7,951 and 7,950 flops) | `make scan-shift` | met |
| Scan inputs in the functional mode | every load a scan data pin held off by scan_en | pass on r10's final netlists, selftest 6 of 6 edits rejected (not run on r22) | `make scan-data-proof` | met (earlier run) |
| No control output unknown after reset (Icarus) | none | pass on the RTL with spi_miso driven to 0 while spi_cs_n is high (c0f551a); final.v inside the chip RTL (r13) | `make four-state`, `four-state-gates` | met |
| Flat timing across the hierarchy | slack >= 0 | r22 with the chip of bf17815 and the flow's SPEFs: func slow setup -0.82 ns (1659 endpoints), hold met; func and shift fast hold -0.18 ns (25, the stored_mask scan paths); shift slow met (r21: -0.81 ns and -0.25 ns) | `make flat-timing` | open |
| Throughput, release burst | <= 4.0 cycles between eg_sof | 4.00, a failing check of the throughput run above it | bench throughput | met |
| Release latency | 14 core cycles; 22 at the pins | 14.96 at the pins; RTL assertion holds in every run | bench latency | met |
| Cells | about 31,000 planned | 61,947 logic cells, 131,292 after synthesis with buffers, 15,901 flops | signoff size | plan corrected |
| Bench | every run passes | 12 of 12 at both levels | make ci, signoff bench | met |
| Coverage | 90% lines and branches | 97.68% lines, 97.56% branches at both levels, no exclusion | make ci | met |
| Mutants | 26 of 30 and 14 of 20 | block passes (r22); chip 26 of 30 and 18 of 20 with the push-pull spi_miso (c0f551a, `--only mutants`) | signoff mutants | met |
| Sign-off | SIGNOFF PASS at both levels | block: SIGNOFF FAIL (r22, --record: lvs failed on net58117; antenna, crossings and clocks failed on stale pending rows only, since removed; slack and electrical open); chip: SIGNOFF PARTIAL (r22 chip, --only of 24 checks, all passed; mutants passed on their own; drc, lvs, power, ir, levels and record not run on r22's block); last whole run r21: SIGNOFF FAIL on stale rows only, electrical and levels open | signoff run | open |

## make signoff from a clean checkout

Run r13 cloned 424724c and ran `make signoff` with an empty HOME: the build
stages took 8,552 s and wrote the same block as r10, byte for byte, and the
sign-off part took 2,946 s. The flow of this commit (frozen outline,
designed clock tree, routed ECO as a default stage, the project's fill rules)
has not been run from a clean checkout. Its block runs r20 to r22 were made
stage by stage with make in build folders of their own, from the scan
database of the same RTL, and r21's and r22's sign-off used
`CORE_ROUTED=route.odb` (r21: the ECO stopped on DRT-1231; r22: the ECO's
database has six trunk clock nets open).

## What is closed and what is open

Closed:

- The specification, interface manual, review table (R1 to R17) and the two
  Murphi models (`make model`).
- The full RTL at LINKS = 48, frozen at f967128 (the block); the chip's top
  (rtl/mlfr_chip.v) changed in c0f551a to drive spi_miso with the push-pull
  16 mA pad, stated in the interface manual (section SPI) as a point-to-point
  output driven at all times.
- The testbench: twelve runs, all passing at both levels, 97.68% line and
  97.56% branch coverage with no exclusion, in CI. The chip's mutant check
  passes (26 of 30, 18 of 20 in control logic) with the push-pull spi_miso.
- Constraints by mode at both levels, both levels' crossings listed and
  passing (the block's again from r22), and scan_in's functional bound with
  its structural proof.
- The frozen outline: core 2509.92 um, block 2532.96 um, die 3292.96 um
  (the limits' die_area_um2 goals).
- The designed clock tree (flow document, Clock tree), with the taps balanced
  at the tree stage and again at global route (r22). After routing it meets
  the 3.5 ns insertion limit at both corners and the 0.6 ns skew limit at
  fast, and sign-off's clocks check passes (r22).
- Block antennas (none in r22) and the block's DRC.
- The chip's electrical check, the spi_miso load included, and every chip
  check that was run on r22's block (24 of them).
- The block flow from RTL to GDS with the routed ECO as the stage that the
  final stage takes, and the project's fill rules, which leave TopMetal2 to
  the chip.
- The chip flow on the new die, its fill of TopMetal2 over the block, the
  supply points for the drop analysis.
- Hand-off notes (package and bond table, integration, test, sign-off
  summary, limitations, release note) and `make release`.
- The project's own checks, each with a selftest that sees it fail on a bad
  input.

Open (each failing sign-off check has a row in tb/pending):

- Block setup at slow: -1.41 ns in r22, now on the reorder engine's dirty
  and stored_any terms from s4_stored (logic depth with single-drive gates on
  routed nets, and clock skew); the restructured dirty term, proved equal by
  Yosys, is the next RTL step. Hold and removal at fast (-0.15 and -0.22 ns),
  14 slew and 9 capacitance misses at slow.
- Block routing and LVS: one net (net58117, u_data_2's A_DIN[48]) shorted to
  the SRAM's Metal4 supply pins in r22.
- The routed ECO: r22's ran through and estimated -0.49 ns of slow setup,
  but its detailed route rerouted the clock trunk (the sessions left it as
  routed) and left six trunk nets open; the trunk's wires must be held
  through that route.
- Clock skew at slow: 0.680 ns (r20), 0.816 ns (r21) and 0.711 ns (r22)
  against 0.6 ns, the target missed after three designed attempts (cause in
  the limitations).
- At the chip: DRC and LVS on r22's block, the level check (which needs the
  block signed off), a whole `--record` run, and flat timing.
- `make signoff` from a clean checkout of the present flow, and release 1.0.

## RTL freeze

The block's RTL was frozen at commit f967128 (registered link lookup and
reorder look-ahead) for runs r06 to r22; the chip's top changed in c0f551a
(the spi_miso pad). Run r22 showed the reorder engine's dirty and stored_any
terms from s4_stored, through about 25 gates, as the worst slow setup paths
(-1.41 ns routed, -0.49 ns in the ECO's estimate). The freeze therefore moved
to b15deaf, which takes both terms from the operation's outcome
(rtl/mlfr_reorder.v, row_changed and next_stored_any; Narcissus-MLFR reorder
engine, section Bypass). `make reorder-terms` proves each term equal to the
comparison it replaces, for every register state and input, and its
self-test sees the proof fail on two broken copies. The bench, coverage and
mutants were run again at both levels on that RTL, beside run r23's
synthesis from it (runs/runs.rst, record r23). Any later change is an ECO
with its patch in `eco/`.

## Outline for the limits

Measured on the routed block of r10: standard cells 1,863,347 um2 (fill,
decap and tap cells left out) and macros 1,492,577 um2. At 53% utilization the
square core is sqrt(3,355,924 / 0.53) = 2516.3 um; on the rows' and sites'
common grid of 30.24 um the nearest side is 2509.92 um (53.3%), so the block
outline with the flow's 11.52 um and 11.34 um margins is 2532.96 um and the
die, with 380 um of pad ring on each side, 3292.96 um square (10.84 mm2).
Runs r20 and r21 are the first on this outline.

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
| doc/package.rst | pad and bond table of the 56-lead QFN, die and bond pad positions (written by scripts/pad_table.py) |
| doc/integration.rst | clocks, power-up and reset, SPI and interrupt, board loads and corners |
| doc/test.rst | scan chains, test_mode and scan_en, what the scan shift simulation proves |
| doc/signoff_summary.rst | each level's verdict and checks, slack per mode and corner, known risks |
| doc/limitations.rst | every open row with its figure and cause |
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
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage` at both levels, the four-state simulation and its selftest, the block flow through global placement with its constraint checks, the floorplan and scan check, and `signoff run --early` at both levels |
| `make core-gds` | the block from RTL to `build/mlfr_core/final.gds` (synthesis, scan, floorplan, grid, placement, clock tree, hold per corner and mode, global and detailed routing, final stage) |
| `make core-eco` | the routed ECO on `route.odb` and its reports; the final stage takes `eco.odb` (`CORE_ROUTED=route.odb` for the router's database, `CORE_ROUTED=eco_pins.odb` for the SRAM-pin stage after the ECO, not yet seen to work on an ECO database) |
| `make core-views` | the block's LEF abstract, Liberty per corner and netlist for the chip |
| `make chip-gds` | the chip's pad ring, block placement, grid, top routing, seal ring and fill, on the block's views and GDS |
| `make signoff` | every level to GDS and views, then `signoff run` at the block and then at the chip, whose run reads the block's report (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) and every project check (scan shift, four-state, clock report, hold share, utilization, IR and current density, TopMetal2 spacing, flat timing, scan data proof, and their selftests); verdicts in `build/signoff_summary.txt` |
| `make model` | the two Murphi models (outside CI) |
| `make pictures` | the layout pictures of the run records |
| `make release` | the hand-off views of both levels into `build/release`, with a manifest; it refuses stale or missing inputs |

On a clean clone of 5ddd488, `.ci/run` (`make ci`, empty HOME) passed in 611 s. Build output goes to `build/`, which is never committed.
