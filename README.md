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

Both levels pass their sign-off: **SIGNOFF PASS** for mlfr_core (run r25,
whole run with `--record`, 29 passed) and for mlfr_chip on r25's block
(whole run with `--record`, 30 passed, DRC and LVS with the block as a
checked macro). Run r25 made the routed ECO's later rounds again with a hold
target of 0.03 ns at the fast corner, so that the chip's flat timing has no
negative slack any more (fast hold +0.024 ns, record r25). The release run,
`make signoff` from a clean checkout, has run to its end: its first build (a
clean clone of ff05fd1, 17,416 s, exit 0) was lost with the machine that held
it, and a second clean clone, of 9e557be (ff05fd1's code), built both levels
again on a new machine (exit 0, 17:53 UTC on 2026-12-27) with r25's block
(the same `final.odb` md5 digits as r25's). In its sign-off part
(`make signoff SIGNOFF_ARGS=--release`) both levels' runs ended **SIGNOFF
PASS** at the release bars, the block with 29 passed and the chip with 30,
their figures within 2% of r25's record; `make signoff` (7,905 s) passed
21 of its 22 steps, `clock-report` failing on the listed skew miss, and
`make release` wrote the hand-off (22 files, exit 0) (record r26,
section make signoff from a clean checkout).
The project's clock report still misses the skew target at slow (missed
after three attempts).

## Targets

Block figures are from run r25 in runs/runs.rst: the RTL of b15deaf and the
block flow up to the routed ECO's first round of bffc311 (r23's stages),
then the ECO's second and third rounds with the flow of ff05fd1, final stage
from the third round's database (the default), judged by the whole
`signoff run signoff/mlfr_core.toml -j 8 --record` (SIGNOFF PASS). Chip
figures are from the chip flow of ff05fd1 on r25's block, judged by the whole
`signoff run signoff/mlfr_chip.toml -j 3 --record` (SIGNOFF PASS). Later
commits change only documents and records (runs/signoff.csv, the pictures).

| Target | Bar | Measured | Source | State |
|---|---|---|---|---|
| Setup, both modes, all corners | slack >= 0 | block: +0.052 ns func slow (u_packer.position[0] into u_reorder.queue_count[3]), +2.61 ns typical, +3.19 ns fast, shift met (r25; r24: +0.034 ns); chip: +2.151 ns (r25 chip) | signoff slack | met |
| Hold, removal, both modes, all corners | slack >= 0 | block: met at every corner and mode, hold +0.031 ns at fast (row_write_cell[8] into the descriptor SRAM's address; r24: +0.0008 ns), removal +0.23 ns at fast (r25); chip: +0.305 ns (r25 chip) | signoff slack | met |
| Slew, capacitance, fanout | Liberty and SDC limits | block: no miss at any corner or mode, a buffer or pad at every port (r25); chip: passes at every corner and mode (r25 chip) | signoff electrical | met |
| Core insertion delay, pad to every flop and SRAM clock pin | <= 3.5 ns | 3.03 ns at slow (flops 2.33 to 3.03 ns, SRAMs 2.34 to 2.45 ns, clk_egress 2.47 to 2.91 ns), 1.43 ns at fast (r25) | `make clock-report` on r25's final.odb with final.spef | met |
| Skew over flops, SRAM clock pins and clk_egress | <= 0.6 ns | r25: 0.695 ns slow (the flops' spread), 0.321 ns fast; the three designed attempts 0.680 ns (r20, best), 0.816 ns (r21), 0.711 ns (r22) slow | `make clock-report` | missed after three attempts (cause: limitations) |
| Clock pins and port registers (sign-off clocks) | 150 ps slew at typical; port registers within 500 ps of the mean | r25: every item passes, clk_egress port skew 0.165 ns against 0.514 ns at slow, clock-pin slew 107 ps at typical | signoff clocks | met |
| Hold buffers | < 10% of cell area | 0.48% in the block (528 cells, 8,589 um2, r25) | `make hold-share`, `make hold-share-chip` | met |
| Static IR drop | 2% block, 1% chip, 3% together | block: 0.151% VDD, 0.068% VSS (r25, `make ir-em`; signoff ir passes); chip: 0.140% VDD, 0.300% VSS, 0.451% together (r25 chip) | signoff ir, `make ir-em`, `make ir-em-chip` | met |
| Grid within the DC current limits of the LEF | met | block: worst Metal1 at 16.9% of the limit (r25); chip: worst cut at 57.6% (TopVia2, VSS) (r25 chip) | `make ir-em`, `make ir-em-chip`, signoff ir | met |
| TopMetal2 spacing (TM2.bR) | 5 um where one line is over 5 um wide and over 50 um side by side | no violation (r25 chip) | `make tm2-spacing` | met |
| Core utilization | 53% | 52.29% of the frozen 2509.92 um core (cells 1,801,465 um2, macros 1,492,577 um2, r25) | `make utilization` | met |
| Routing | no violation, no open | block: clean, every routed ECO round with 0 violations and 0 unrouted nets (r25); chip: clean (r25 chip) | signoff routing | met |
| DRC | none | block: clean with the project's fill (r25); chip: clean with r25's block as a checked macro (r25 chip) | signoff drc | met |
| LVS | clean | block: clean (r25); chip: clean with r25's block as a checked macro (r25 chip) | signoff lvs | met |
| Antennas | none | block: none (r25, diode rounds after every routed ECO round); chip: clean (r25 chip) | signoff antenna | met |
| Crossings | every crossing listed and of its scheme | block and chip: pass (r25) | signoff crossings | met |
| Gate-level simulation | every run from three random starts and all ones | 24 of 24 at the block and at the chip (r25) | signoff gatesim | met |
| Scan shift through every chain | every bit out, every reset-control flop toggled | pass on r25's final.v, selftest rejects every bad netlist | `make scan-shift` | met |
| Scan inputs in the functional mode | every load a scan data pin held off by scan_en | pass on r25's final netlists, selftest 6 of 6 edits rejected | `make scan-data-proof` | met |
| No control output unknown after reset (Icarus) | none | pass on the RTL (c0f551a) and with r25's final.v inside the chip RTL, both self-tests rejecting their bad inputs | `make four-state`, `four-state-gates` | met |
| Reorder terms equal to the comparisons they replace | proved for every state and input | proved (b15deaf); the self-test rejects two broken copies with counterexamples | `make reorder-terms` | met |
| Flat timing across the hierarchy | slack >= 0 | r25 with its chip and the flow's SPEFs: func slow setup +0.189 ns and hold +0.088 ns, func and shift fast hold +0.024 ns, shift slow met (r24: -0.019 ns fast hold on 3 scan paths) | `make flat-timing` | met |
| Throughput, release burst | <= 4.0 cycles between eg_sof | 4.00, a failing check of the throughput run above it | bench throughput | met |
| Release latency | 14 core cycles; 22 at the pins | 14.96 at the pins; RTL assertion holds in every run | bench latency | met |
| Cells | about 31,000 planned | 58,942 logic cells without buffers and inverters, 131,298 after synthesis with buffers, 15,901 flops (r23's synthesis, which r24 and r25 kept) | signoff size | plan corrected |
| Bench | every run passes | 12 of 12 at both levels | make ci, signoff bench | met |
| Coverage | 90% lines and branches | 97.68% lines, 97.56% branches at both levels, no exclusion | make ci | met |
| Mutants | 26 of 30 and 14 of 20 | block 29 of 30 and 19 of 20, chip 26 of 30 and 18 of 20 (r25, the documented survivors only) | signoff mutants | met |
| Sign-off | SIGNOFF PASS at both levels | block: SIGNOFF PASS (r25, whole run with --record, 29 passed); chip: SIGNOFF PASS (r25 chip, whole run with --record, 30 passed); `make signoff` from a clean checkout (record r26): build done, block and chip SIGNOFF PASS at the release bars (29 and 30 passed, within 2% of r25's record), the project's checks all passing but the clock report's skew miss, so `make signoff` exits 2; `make release` exit 0 | signoff run | met at both levels; release run done, exit 2 on the skew miss |

## make signoff from a clean checkout

Run r13 cloned 424724c and ran `make signoff` with an empty HOME: the build
stages took 8,552 s and wrote the same block as r10, byte for byte, and the
sign-off part took 2,946 s. The present flow (frozen outline, designed clock
tree, the routed ECO's three rounds with the trunk held, the project's fill
rules) has not finished a run from a clean checkout. Its block runs r24 and
r25 were made stage by stage: r23's stages from synthesis of b15deaf's RTL to
the routed ECO's first round, then the later rounds on r23's database, r25's
with the flow of ff05fd1.

The release run of ff05fd1 started at 02:52 UTC on 2026-12-27: a clean clone
with an empty `build/` and an empty HOME ran the prerequisites of
`make signoff` (`make core-gds core-views chip-gds`), which ended at 07:42 UTC
after 17,416 s with exit 0, beside run r25's work (record r25). Its first
round's `eco.odb` is byte for byte r23's. Its sign-off part, `make signoff
SIGNOFF_ARGS=--record` in the same clone (which finds the build up to date)
and then `signoff run --release` at both levels, was never started: the
machine that held the clone was replaced, and the build folder, which lies
outside the checkout, went with it.

The run began again at 08:22 UTC on 2026-12-27 on the new machine (15 cores,
47 GB): a clean clone of 9e557be, whose code is ff05fd1's (the later commits
change documents and records only), with an empty `build/` and an empty
HOME, `make core-gds core-views chip-gds`. Its stages take 1.7 to 2.9 times
as long as r23's did on the former machine, so the run spans more than one
working session; make continues it in the same clone from the first missing
target, and a stage that was stopped is made again from its start. Its
build part ended at 17:53 UTC with exit 0 (the second start's 11,488 s;
record r26). Its block's `final.odb` has the md5 digits that record r25
gives for r25's, and its later rounds repeat r25's figures (third round 98
nets, 0 violations).

Its sign-off part was planned as `make signoff SIGNOFF_ARGS="--record
--release"`; `signoff` refuses that pair (a release run holds its figures
to runs/signoff.csv and cannot renew them), so it runs as `make signoff
SIGNOFF_ARGS=--release SIGNOFF_CHIP_JOBS=3`, begun at 18:08 UTC:

- mlfr_core, `signoff run signoff/mlfr_core.toml -j 14 --release`:
  **SIGNOFF PASS**, 29 passed, 2,550 s; the record check passes 22 of 22
  items against r25's rows (setup +0.052 ns func slow, hold +0.031 ns fast,
  84.82 mW). The lock check is not applicable there: the clone's folder has
  no locked limits beside it. The DRC ran without the kit's extra rules (a
  release of over 10,000 cells) and without density.
- mlfr_chip, `signoff run signoff/mlfr_chip.toml -j 3 --release`:
  **SIGNOFF PASS**, 30 passed, 4,090 s; the record check passes 23 of 23
  items against r25's chip rows (setup +2.151 ns, hold +0.305 ns, 98.24 mW,
  IR drop 0.300%, mutants 26 of 30 and 18 of 20). The DRC ran the kit's
  extra rules and density, with the block as a black box that passed in its
  own run.
- the project's checks after the two levels: all pass but `clock-report`,
  which fails on the listed miss (skew 0.695 ns at slow), with r25's figures
  (flat timing, hold share 0.48%, utilization 52.29%, IR drop 0.451% over
  both levels). `make signoff` ended at 20:19 UTC after 7,905 s with exit 2
  for that step.
- `make release`: exit 0 after 318 s, 22 files in `build/release`.

## What is closed and what is open

Closed:

- Sign-off of both levels: SIGNOFF PASS for mlfr_core (r25) and for
  mlfr_chip on r25's block, each by a whole run with `--record`, which
  renewed runs/signoff.csv; tb/pending holds only the bench's two rows.
- The specification, interface manual, review table (R1 to R17) and the two
  Murphi models (`make model`).
- The full RTL at LINKS = 48, frozen at b15deaf, whose reorder terms are
  proved equal to the comparisons they replace (`make reorder-terms`); the
  chip's top (rtl/mlfr_chip.v) drives spi_miso with the push-pull 16 mA pad,
  stated in the interface manual (section SPI) as a point-to-point output
  driven at all times.
- The testbench: twelve runs, all passing at both levels, 97.68% line and
  97.56% branch coverage with no exclusion, in CI; mutants pass at both
  levels (r25: 29 of 30 at the block, 26 of 30 and 18 of 20 at the chip).
- Constraints by mode at both levels (spi_miso's budget and load follow its
  push-pull pad), both levels' crossings listed and passing, and scan_in's
  functional bound with its structural proof.
- The frozen outline: core 2509.92 um, block 2532.96 um, die 3292.96 um
  (the limits' die_area_um2 goals).
- The designed clock tree (flow document, Clock tree), held through every
  routed ECO round's detailed route; insertion within 3.5 ns at both corners
  and skew within 0.6 ns at fast (r25).
- Block setup, hold and removal at every corner and mode, with 0.031 ns of
  hold at fast, slew, capacitance and fanout, the clocks check with the
  egress port skew, antennas, routing, LVS and DRC (r25); the chip's every
  check, DRC and LVS with r25's block as a checked macro.
- Flat timing of the chip with the block's netlist under it, both modes,
  slow and fast: no negative slack (r25).
- The block flow from RTL to GDS with the routed ECO's three rounds as the
  stages that the final stage takes, the trunk held through every detailed
  route on a routed block, and the project's fill rules, which leave
  TopMetal2 to the chip.
- The chip flow on the new die, its fill of TopMetal2 over the block, the
  supply points for the drop analysis; the block's spi_miso pin on its pad's
  c2p, and the chip's pin check at one routing track.
- Hand-off notes (package and bond table, integration, test, sign-off
  summary, limitations, release note) and `make release`.
- The project's own checks, each with a selftest that sees it fail on a bad
  input.

Open:

- Clock skew at slow: 0.695 ns in r25 against 0.6 ns; the three designed
  attempts read 0.680 ns (r20, best), 0.816 ns (r21) and 0.711 ns (r22), so
  the target stands missed (cause in the limitations).
- `make signoff` from a clean checkout of the present flow (the release
  run): the second start, from a clean clone of 9e557be, built both levels,
  signed both off at the release bars and passed every project check but
  the clock report (the skew miss above), and `make release` wrote the
  hand-off; `make signoff` exits 2 on that one step, so the run is not a
  clean pass (section
  above, record r26); release 1.0.
- `electrical_buffers` orders an SRAM net's loads by their ITerm handles,
  whose text is an address, so such buffers' names can change from run to
  run (record r25).
- A parallel make (`make -j`) of the views stops at once, since
  `final.spef` has no rule of its own; `make signoff` runs serially and is
  not affected.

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
| `make core-eco` | the routed ECO's first round on `route.odb` and its reports |
| `make core-eco2`, `make core-eco3` | its second and third rounds, each on the round before's database with that database's extracted wires, and their reports; the final stage takes `eco3.odb` (`CORE_ROUTED=eco2.odb` or `eco.odb` for an earlier round's database, `CORE_ROUTED=route.odb` for the router's, `CORE_ROUTED=eco_pins.odb` for the SRAM-pin stage after the first round, not yet seen to work on an ECO database) |
| `make core-views` | the block's LEF abstract, Liberty per corner and netlist for the chip |
| `make chip-gds` | the chip's pad ring, block placement, grid, top routing, seal ring and fill, on the block's views and GDS |
| `make signoff` | every level to GDS and views, then `signoff run` at the block and then at the chip, whose run reads the block's report (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) and every project check (scan shift, four-state, clock report, hold share, utilization, IR and current density, TopMetal2 spacing, flat timing, scan data proof, and their selftests); verdicts in `build/signoff_summary.txt` |
| `make model` | the two Murphi models (outside CI) |
| `make pictures` | the layout pictures of the run records |
| `make release` | the hand-off views of both levels into `build/release`, with a manifest; it refuses stale or missing inputs |

On a clean clone of 9e557be on the new machine, `.ci/run` (`make ci`, empty HOME, with the reorder-terms proof and its self-test) passed in 1,466 s, beside the release run's placement (864 s for ad5f0bf on the former machine). Build output goes to `build/`, which is never committed.
