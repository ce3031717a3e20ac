# Macapa-VPS

Macapa-VPS (`vps`) is the VPDU pipeline sequencer and sample buffer of an
8K VVC decoder. It walks each 128x128 CTU's coding tree into records inside
64x64 VPDUs, issues them to the transform and prediction engines once their
intra neighbors are reconstructed, keeps coefficients in a ping-pong of two
banks, adds residuals to predictions in eight lanes, and holds two VPDUs of
reconstructed samples for neighbor reads and the loop filter. It is one flat
block in ASAP7 with ten `fakeram_256x128` macros, to be closed at
933 MHz (1,072 ps). It comes in two revisions from the same RTL: the base,
and the cut, whose north edge lies 7.29 um further south.

![base](runs/layout_full9.png)

The base, routed (run `full-9`, commit `b607575`): the three coefficient
pairs with 10 um channels, then the four sample macros facing one middle
channel and the two ends.

![cut](runs/layout_cut_full9.png)

The cut, routed (run `full-9`, commit `b607575`): the same macros and pins,
with the north edge 7.29 um further south.

## Status

**The design is not signed off, and release 1.0 has not been made.**
The verdicts below and the targets table are from run `full-9`: `make
signoff SIGNOFF_ARGS=--record` from an empty build folder at commit
`b607575`, both revisions side by side (base 8 threads, cut 7), 4 h 25 min
for both with the views and the own checks, peak 29.9 GB (record "The
fifth clean pass, both revisions (full-9)"). It is the last run that took
both revisions through sign-off, and `runs/signoff.csv` is recorded from
it. Run `full-10` (commits `7f8910f` and `02e0e17`) tried the fixes for
`full-9`'s misses; what it showed is under "Run full-10" below. The flow
at commit `9268a08` and after, which changes stage eco's setup repair, has
not been run end to end. Older runs name their commits in the run table
under `runs/`.

The RTL is frozen (commit `953865c`, the last RTL change, which added
`above_prev` for narrow tiles). The bench, coverage and mutants pass on it.

Base: SIGNOFF FAIL, 24 checks passing. What fails:

- setup, -1.1 ps at SS on 3 of 36,793 endpoints (listed in
  `signoff/pending`);
- slew, 1 pin over 320 ps at SS (328.9 ps) and 13 at FF (327.1 ps), the
  loads of one BUFx24 at the west end of a 55 um strip of 62 loads along
  the south edge (listed in `signoff/pending`);
- `clocks`, only because `signoff/pending` still listed the port-register
  window, which now holds (27.5 ps against 53.6 ps); the row has been
  removed after the run;
- the own floorplan check on the final database: mean density outside
  the channels 60.3% against 60%.

Closed on the base's layout: hold (+1.49 ps at FF, +13.4 ps at SS), clock
slew (52.7 ps at TT), the port registers' window, routing, DRC and LVS with
no marker, IR drop (1.29%), power (88.5 mW), the logic checks, gate
simulation, and the own placement, scan-shift and reset checks of the
final netlist.

Cut: SIGNOFF FAIL, 26 checks passing. What fails: setup, -0.3 ps at SS on
1 of 36,759 endpoints, and slew, 4 output port buffers over 320 ps at SS
(worst 339.5 ps), both listed in `signoff/pending` after the run (the
slew row went again once `full-10` closed slew); and the own
floorplan check, one 10 um bin at 87% against 85%. The pin comparison of
the two final databases passes (210 north pins moved -7.29 um with the
edge, 862 in place), and signoff's `frozen` and `equiv` checks pass.

Both revisions came to within 1.1 ps of setup from the extracted routes'
-21.0 and -28.8 ps in two eco rounds; each second round read above zero in
its own view and lost it once its nets were rerouted. The hand-off views
of both revisions were written by `make signoff` in `full-9`.

### Run full-10

`full-10` is `make signoff SIGNOFF_ARGS=--record` in a fresh clone with an
empty build folder, with three fixes (record "The sixth clean pass, both
revisions (full-10)"): stage groute holds signal nets to 40 loads and sizes
every output port buffer to `BUFx4`, and stage eco repairs setup 5 ps and
slew 5% beyond the limits. Its first try (`7f8910f`) stopped in stage
groute with EST-0104; `02e0e17` moved the port-buffer sizing ahead of the
estimates, and the run went on from stage groute in the same build folder.

- Cut: SIGNOFF FAIL, 25 checks passing. Slew is closed: no pin over the
  limit at any corner, so `electrical` failed only on the pending row of
  `full-9`, which is now removed. Setup is -4.4 ps at SS on 20 of 36,759
  endpoints (TNS -36.1 ps): the second eco round read +6.90 ps in its own
  view and lost 11.3 ps once its 42 nets were rerouted, through a long net
  whose driver it had sized up. `frozen` could not run, since the base
  has no final database. Hold +3.0 ps at FF, clock slew 44.1 ps at TT, port
  registers within 17.6 ps, IR drop 1.40%, power 87.1 mW; DRC, LVS and
  routing pass (the five M3 markers of stage route were cleared by eco).
- Base: stage eco's second round stopped in its setup repair with
  RSZ-0074, in the move that removes buffers, so the base has no final
  database and no sign-off. After round 1 the extracted routes read setup
  -1.59 ps, hold +2.98 ps and 2 pins at 320.8 ps (stage eco's own
  extraction at SS). Commit `9268a08` takes buffer removal out of eco's
  setup repair; round 2 run by hand with it (probe `base-r2`) read +5.11 ps
  in its own view and +1.73 ps once its 14 nets were rerouted and extracted,
  hold +3.01 ps, with the same 2 pins at 320.8 and 320.6 ps; it was not
  taken to the final stage or sign-off.

`make ci` passed from a fresh clone with an empty home folder at commits
`02e0e17` (CI rehearsal, 22 min beside `full-10`) and `cb20b9c` (about
16 min), with one own-check finding open and listed in `signoff/pending`:
a 10 um bin at 87% in CI's placement without timing, most of it the first
coefficient pair's channel.

### RTL freeze

The outline that 50% utilization gives for the frozen RTL:

| quantity | value |
|---|---|
| standard-cell area | 13,266 um2 after synthesis; 14,339 um2 with scan flops, which sizes the core |
| base core | 399.60 x 106.92 um (3.74:1), 16.9 um above the macros |
| base die | 401.76 x 109.08 um, 43,824 um2 (goal 43,870 um2) |
| cut core | 399.60 x 99.63 um (4.01:1), 27 rows (7.29 um) lower, 55.6% utilization |
| cut die | 401.76 x 101.79 um, 40,895 um2 |

The north band is 16.75 um so that the cut keeps 9.6 um over its macros:
with the earlier 10 um band, which the runs up to `full-5` used (core
426.55 x 100.17 um, 4.26:1), the cut's global route overflowed over the
middle sample macros (record "The cut outline, and the parser's
coefficient pins").

Any RTL change after the freeze needs a reason from a report, a review or a
failing test.

### Targets

Each figure names its run; the runs' commits are given under Status.

| target | specification | base | cut | state |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 1,072 ps, WNS >= 0 | -1.1 ps on 3 endpoints at sign-off; -35.2 ps on the global routes before repair, +14.3 ps after one pass, -21.03 ps extracted (`full-9`); -114.6 ps in `full-7` | -0.3 ps on 1 endpoint at sign-off; -32.5 / +13.4 ps on the global routes, -28.83 ps extracted (`full-9`); -4.4 ps on 20 endpoints at sign-off (`full-10`) | open |
| hold at FF and SS | >= 0 | +1.49 ps at FF, +13.4 ps at SS (`full-9`) | +3.02 ps at FF, +13.7 ps at SS (`full-9`) | met |
| AXI4-Lite clock | 2,144 ps, from clk by 2 | in the SDC; both clocks timed at every corner at sign-off (`full-9`) | the same (`full-9`) | met |
| scan shift | 10 ns | mode `shift`: setup +4,416 ps at SS; own shift simulation through the 4 chains (5,815, 5,816, 5,816, 136 flops) of the final netlist passes (`full-9`) | +4,434 ps; own shift simulation passes (`full-9`) | met |
| port budgets | 430 / 480 / 535 / 1,180 ps | in the SDC; port paths pass at every corner; least input setup 0.8 ps (loop filter), least input hold 1.5 ps (parser coefficients) (`full-9`) | least input setup 25.9 ps, least input hold 3.5 ps (`full-9`) | met |
| sustained workload | <= 960 cycles a VPDU | 945 at `DESC_DEPTH` 8, 16 and 24 | same RTL | met |
| neighbor read-back | <= 9 cycles | 9 (bench `latency`) | same RTL | met |
| dependency loop | two-cycle lookup | descriptor at most 10 cycles after the last pair (bench `latency`) | same RTL | met |
| coverage | 90% of lines and branches | 100% of lines, 99.75% of branches (`full-9`) | same RTL (`full-9`) | met |
| mutants | 85% of 30, 70% of 20 | 90% and 80%; survivors listed with their tests or reasons in the verification plan (`full-9`) | same RTL (`full-9`) | met |
| utilization at RTL freeze | 50% base, 55.5% cut | 50.0% at the floorplan, 54.4% placed | 55.6% at the floorplan, 59.8% placed (`full-9`) | met |
| density outside channels | base: mean <= 60%, 10 um bins <= 85% | 60.3% mean, worst bin 76% on the final database (`full-9`); CI's placement without timing: one bin at 87%, mostly the first coefficient channel (listed in `signoff/pending`) | 67.3% mean (not held), one bin at 87% at (221.08, 71.08) (`full-9`); 67.9%, 88% at the same bin (`full-10`) | open |
| outline | strip of about 5:1 | 3.74:1, core 399.60 x 106.92 um | 4.01:1, core 399.60 x 99.63 um | deviation |
| die area | goal <= 43,870 um2 (cut: its own 40,896 um2) | 43,824 um2 (`full-9`) | 40,895 um2 (`full-9`) | met |
| signal layers | M1 to M7 | routed on M2 to M7 (`full-9`) | routed on M2 to M7 (`full-9`) | met |
| routing congestion | no overflow | 0 (`full-9`); final DEF peaks at 60.0% horizontal and 52.5% vertical in 5 um bins | 0 (`full-9`) | met |
| SLVT share | <= 28% of cells | 0.5% (512 of 113,347 cells) in the final database (`full-9`) | 0.5% (555 of 112,088) (`full-9`) | met |
| static IR drop | <= 3% a rail | 1.29% (9.04 mV) at sign-off (`full-9`) | 1.33% (9.30 mV) (`full-9`) | met |
| DRC, LVS, routing | clean | no marker at sign-off (`full-9`); one M3 marker after stage route, cleared by stage eco | no marker at sign-off (`full-9`) | met |
| slew | <= 320 ps (Liberty) | 1 pin over at SS (328.9 ps), 13 at FF (327.1 ps) (`full-9`) | 4 pins over at SS, worst 339.5 ps (`full-9`); none over at any corner (`full-10`) | open (base) |
| cells | about 50,000 (estimate) | 106,900 after synthesis | the same netlist | deviation |
| port registers | within 5% (53.6 ps) of the mean | 27.5 ps (`full-9`) | 16.3 ps (`full-9`) | met |
| clock slew | <= 60 ps at TT | 52.7 ps (`full-9`) | 43.9 ps (`full-9`) | met |
| logic checks | size, structure, equivalence, RTL proof, crossings, gate simulation | all pass on the final netlist (`full-9`) | all pass; `equiv` against the base's synthesized netlist (`full-9`) | met |
| make signoff time | about 5 h (base), about 7 h (both) | 4 h 25 min for both revisions side by side, views and own checks included (`full-9`) | (both) | met |
| pins of the cut | west, east and south pins exactly, north pins at their x | - | own comparison of the final databases passes: 862 in place, 210 north pins moved -7.29 um with the edge (`full-9`) | met |
| sign-off | SIGNOFF PASS, both revisions | SIGNOFF FAIL, 24 checks pass; slack and electrical open, clocks failed on a stale pending row (`full-9`) | SIGNOFF FAIL, 26 checks pass; slack and electrical (`full-9`); SIGNOFF FAIL, 25 pass: slack, `electrical` on the stale slew row only, `frozen` without the base's database (`full-10`) | open |

### Known weaknesses

- Stage eco times the nets that a round changes without wire until the
  next round has rerouted and extracted them, so each round's own view
  reads better than the routes that follow: in `full-10` the cut's first
  round read setup +5.07 ps in its own view and -7.10 ps once rerouted
  (553 nets); in `full-9` the base's second round read +0.02 ps and
  signoff -1.1 ps. The rounds aim 5 ps above zero since `full-10`.
- Stage eco's router stops on a pin with no access point (DRT-1231) on
  nets next to the cells that a round moved, and each such try costs
  about ten minutes: in `full-10` the base's first round needed three
  tries (`coef_buf.copies[186]/SE`, `scoreboard.busy_row[2179]/SE`) and
  the cut's two (`transform_queue.entry[7].value[22]/D`). Each try has a
  session of its own and the named pins lose their nets' wires before the
  next one; the cause was not found.
- Stage route leaves a few M3 spacing markers between signal wires and
  `VSS` (1 in the base and 5 in the cut in `full-10`); stage eco's routes
  cleared them in the base of `full-9` and the cut of `full-10`, and the
  grid's stacks there were not changed.
- The repair on the global routes meets its own margin (+14.0 ps in the
  base's first pass of `full-10`) while the same design reads -35.74 ps
  once detailed-routed and extracted; why the two views differ was not
  found.
- The base's mean density outside the channels is over the 60% that the
  floorplan plan holds it to on the final database (60.3% in `full-9`),
  from the cells that repair, the tree and eco add after placement.
- A full detailed route of the base peaks at 32.3 GB (`full-10`), so the
  routers of the two revisions take turns on the 47 GB machine.
- The flow's figures between the tree and detailed routing are estimates.

## Deviations

- The outline is 3.74:1, not the customer's 5:1. The fakeram abstract would
  allow turned macros, but in a FinFET process a macro turned by 90 degrees
  puts its bit cells across the fixed direction of fins and gates, so the
  macros stand upright and the core must be as tall as a macro and its
  bands (106.9 um, with the north band that the cut needs). A 5:1 strip
  at 84 um macros would need the utilization lowered, which is the
  customer's to trade.
- The block maps to about 108,000 cells, not the 50,000 of the first
  estimate. The availability maps, the coefficient flags and the sample
  buffer's forwarding dominate, and the descriptor queues that were to set
  the size hold only about 5% of the cells. `DESC_DEPTH` is set to 8, the
  value nearest the estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the two Murphi protocol models |
| `tests/cases/` | stimulus and expected files written by the reference model, and bad inputs for the project's own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the turned-macro trial |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, models, verification plan, workload |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout,
Verilator, Icarus Verilog, rumur (for `make model`), the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and the `signoff`
command, which is the project's sign-off. Only a run of `signoff` that ends
in SIGNOFF PASS signs the design off.

## Use

```
make ci                  # the test command: signoff's lock, design, bench, mutant and
                         # coverage checks, the flow through scan stitching, the early
                         # sign-off run and the own floorplan, placement and scan checks,
                         # and the cut's floorplan with its early run, outline check and
                         # pin comparison
make model               # the protocol models (outside CI, a few minutes)
make throughput          # the sustained workload at DESC_DEPTH 8, 16 and 24
make signoff             # both revisions side by side: every stage to GDS, the hand-off
                         # views, a whole sign-off run and the own checks on each final
                         # database (hours); the base with 8 threads and the cut with 7,
                         # one detailed router at a time; SIGNOFF_ARGS=--record renews
                         # runs/signoff.csv, SIGNOFF_ARGS=--release applies the release bars
make signoff REVISION=base
                         # the base alone
make signoff REVISION=cut
                         # the cut alone, judged against the base's build in build/vps
                         # (BASE_DIR), and its pins compared with the base's
make handoff REVISION=cut
                         # one revision's hand-off views (base by default)
make pictures            # layout and congestion pictures from the final DEF
```

`build/` is created by the flow. Each stage writes its database under
`build/vps/STAGE/` and is redone when the content of its inputs changes.
The stages are synth, floorplan, pdn, scan_replace, place, scan_stitch,
cts (with the scan chains ordered again by leaf clock net), groute
(global route, then repair on the global routes in passes, and decap),
route (detailed route), eco
(timing on extracted parasitics; on a miss, repair, clock-net splits,
port-register moves and rerouting, in rounds) and final (fill, DEF,
netlist and GDS). The cut builds in `build/vps_cut/` from the same
scripts; the revision (`REVISION`) is the only input that differs, and the
floorplan stage reads it. Stage eco runs two rounds unless `ECO_ROUNDS`
says otherwise. `make signoff REVISION=base BUILD_DIR=build/NAME` signs off
the layout in that folder and reports under `build/signoff/NAME`.
