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

![base](runs/layout_full13.png)

The base, routed (run `full-13`): the three coefficient pairs with 10 um
channels, then the four sample macros facing one middle channel and the
two ends.

![cut](runs/layout_cut_full13.png)

The cut, routed (run `full-13`): the same macros and pins, with the north
edge 7.29 um further south.

## Status

**Both revisions pass the sign-off command: SIGNOFF PASS for `vps`
(27 checks passing) and `vps_cut` (28), the rest not
applicable, in run `full-13`. The design is not signed off: the project's
own floorplan check fails on both final databases (the base's mean density
outside the channels is 60.7% against 60%, and the cut has one 10 um
bin at 88% against 85%), and both misses are listed in
`signoff/pending`. Release 1.0 has not been made: `signoff run --release`
has not been run.**

The figures below are from run `full-13` (record "The ninth clean pass,
with scan_en timed in shift mode (full-13)"): `make signoff
SIGNOFF_ARGS=--record` in a fresh clone from an empty build folder, both
revisions side by side (base 8 threads, cut 7). Every stage up to drc ran
at the inputs of commit `8622a16`. Its first sign-off showed a net that
stage eco had named after an instance, which left the net without
parasitics and stopped the gate simulation; stage final of `bf113a1`
renames such a net, and final, the views and sign-off ran again in the
same build folder. That sign-off failed only `crossings` in shift mode,
where the shift SDC now times the functional paths between its two
clocks; with `clk` and `clk_axi` related in the sign-off configuration
(`a6085a9`), sign-off ran a third time and gave the verdicts above.
`runs/signoff.csv` is recorded from that sign-off.

- Base (`vps`): setup +5.4 ps at SS, hold +3.0 ps at FF, no pin
  over the slew limit, clock slew 56.8 ps, no routing, DRC or LVS
  marker, IR drop 1.26% (8.80 mV) on VDD, 0.99% on VSS.
- Cut (`vps_cut`): setup +6.4 ps at SS, hold +2.9 ps at FF, no pin
  over the slew limit, clock slew 44.1 ps, no routing, DRC or LVS
  marker, IR drop 1.40% (9.77 mV) on VDD, 0.89% on VSS; `frozen` holds its ports and every pin but the
  north ones to the base's final database, and `equiv` proves it equal to
  the base's synthesized netlist.
- `scan_en` is timed in shift mode: 17,830 paths from the port in the base
  and 17,796 in the cut, worst setup +3,910.2 and +3,942.4 ps at SS and
  worst hold +58.5 and +54.9 ps at FF (`make mode_paths` on sign-off's
  parasitics); the shift SDC of `4fdc1bf` timed none. In functional mode
  it is a constant and has no budget. Stage eco put one
  delay cell and a tree driver after its port buffer in each revision,
  since hold repair left misses at scan-enable pins.
- Own checks on both final databases: placement, scan shift, reset and the
  pin comparison pass. The floorplan check fails on both (above).

What changed since run `full-12`: the shift SDC leaves `scan_en` free,
with 5,000 ps against each clock; stages cts and eco repair hold on its
paths; stage eco delays the scan-enable tree where hold repair cannot;
stage final renames a net that has an instance's name; sign-off relates
`clk` and `clk_axi`.

The RTL is frozen (commit `953865c`, the last RTL change, which added
`above_prev` for narrow tiles). The bench, coverage and mutants pass on it.

`make ci` passed from a fresh clone with an empty home folder at commit
`1091f3e` (CI rehearsal beside `full-13`, 18 min, `rc=0`), with one
own-check finding open and listed in `signoff/pending`: a 10 um bin at 87%
in CI's placement without timing, most of it the first coefficient pair's
channel. The commits after `1091f3e` change stages eco and final, the
reports, the sign-off configuration's clock relation and the documents;
CI was not run again on them.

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
| clock at SS, 0.63 V, 100 C, 5% OCV | 1,072 ps, WNS >= 0 | +5.4 ps at sign-off (92,544 endpoints); -31.9 ps on the global routes before repair, +13.9 ps after one pass, -25.50 ps extracted after detailed route, -3.20 ps extracted after eco round 1, +5.54 ps after round 2 (`full-13`) | +6.4 ps at sign-off (92,442 endpoints); -31.1 / +15.4 ps on the global routes, -32.57 ps extracted, +6.35 ps extracted after eco round 1 (`full-13`) | met |
| hold at FF and SS | >= 0 | +3.0 ps at FF, +12.1 ps at SS (`full-13`) | +2.9 ps at FF, +14.7 ps at SS (`full-13`) | met |
| AXI4-Lite clock | 2,144 ps, from clk by 2 | in the SDC; both clocks timed at every corner at sign-off; `clk_axi` may come 33.4 ps early or 6.9 ps late against `clk` at the ports (`full-13`) | the same; 36.2 ps early or 3.0 ps late (`full-13`) | met |
| scan shift | 10 ns | mode `shift`: setup +3,910.2 ps at SS; own shift simulation through the 4 chains (5,815, 5,816, 5,816, 136 flops) of the final netlist passes (`full-13`) | +3,942.4 ps; own shift simulation passes (`full-13`) | met |
| scan enable in shift | 5,000 ps against each clock, one shift cycle | 17,830 paths from `scan_en` timed in mode `shift`: setup +3,910.2 ps at SS, hold +58.5 ps at FF (`full-13`); none were timed up to `4fdc1bf` | 17,796 paths: +3,942.4 ps, +54.9 ps (`full-13`) | met |
| port budgets | 430 / 480 / 535 / 1,180 ps | in the SDC; port paths pass at every corner; least input setup margin 5.4 ps (transform coefficients), least input hold 3.6 ps (AXI4-Lite) (`full-13`); `scan_en` has none in functional mode, where it is a constant | least input setup 33.0 ps (loop filter), least input hold 3.5 ps (transform residuals) (`full-13`) | met |
| sustained workload | <= 960 cycles a VPDU | 945 at `DESC_DEPTH` 8, 16 and 24 | same RTL | met |
| neighbor read-back | <= 9 cycles | 9 (bench `latency`) | same RTL | met |
| dependency loop | two-cycle lookup | descriptor at most 10 cycles after the last pair (bench `latency`) | same RTL | met |
| coverage | 90% of lines and branches | 100% of lines, 99.75% of branches (`full-13`) | same RTL (`full-13`) | met |
| mutants | 85% of 30, 70% of 20 | 93.3% and 80%, with 3 mutants proved equivalent; survivors listed with their tests or reasons in the verification plan (`full-13`) | 90% and 80%, with 2 proved equivalent, on the same RTL (`full-13`) | met |
| utilization at RTL freeze | 50% base, 55.5% cut | 50.0% at the floorplan, 54.7% on the final database (`full-13`) | 55.6% at the floorplan, 60.4% on the final database (`full-13`) | met |
| density outside channels | base: mean <= 60%, 10 um bins <= 85% | 60.7% mean, worst bin 77% on the final database (`full-13`); CI's placement without timing: 58.8% mean, one bin at 87%, mostly the first coefficient channel (CI rehearsal at `1091f3e`); listed in `signoff/pending` | 67.9% mean (not held), one bin at 88% at (221.08, 71.08) on the final database (`full-13`; 88% in `full-10` to `full-12`); listed in `signoff/pending` | open |
| outline | strip of about 5:1 | 3.74:1, core 399.60 x 106.92 um | 4.01:1, core 399.60 x 99.63 um | deviation |
| die area | goal <= 43,870 um2 (cut: its own 40,896 um2) | 43,824 um2 (`full-13`) | 40,895 um2 (`full-13`) | met |
| signal layers | M1 to M7 | routed on M2 to M7 (`full-13`) | routed on M2 to M7 (`full-13`) | met |
| routing congestion | no overflow | 0 after global route (`full-13`) | 0 (`full-13`) | met |
| SLVT share | <= 28% of cells | 0.7% (745 of 114,070 cells) in the final database (`full-13`) | 0.5% (620 of 112,988) (`full-13`) | met |
| static IR drop | <= 3% a rail | 1.26% (8.80 mV) on VDD, 0.99% on VSS at sign-off (`full-13`) | 1.40% (9.77 mV) on VDD, 0.89% on VSS (`full-13`) | met |
| DRC, LVS, routing | clean | no marker (`full-13`) | no marker (`full-13`) | met |
| slew | <= 320 ps (Liberty) | no pin over at any corner (`full-13`) | no pin over at any corner (`full-13`) | met |
| cells | about 50,000 (estimate) | 106,900 after synthesis | the same netlist | deviation |
| port registers | within 5% (53.6 ps) of the mean | 24.7 ps at SS (`full-13`) | 17.6 ps at SS (`full-13`) | met |
| clock slew | <= 60 ps at TT | 56.8 ps (`full-13`) | 44.1 ps (`full-13`) | met |
| logic checks | size, structure, equivalence, RTL proof, crossings, gate simulation | all pass on the final netlist at the third sign-off (`full-13`) | all pass; `equiv` against the base's synthesized netlist (`full-13`) | met |
| make signoff time | about 5 h (base), about 7 h (both) | 4 h 11 min for both revisions side by side to the end of the views (`full-13`; stage times below); the three sign-offs are not counted | (both) | met |
| pins of the cut | west, east and south pins exactly, north pins at their x | - | own comparison of the final databases passes: 862 in place, 210 north pins moved -7.29 um with the edge; sign-off's `frozen`: 0 changes (`full-13`) | met |
| sign-off | SIGNOFF PASS, both revisions | SIGNOFF PASS, 27 checks pass (`full-13`, third sign-off at `a6085a9`) | SIGNOFF PASS, 28 checks pass (`full-13`, third sign-off) | met |
| own checks | pass | floorplan check fails (mean density); placement, scan shift and reset pass (`full-13`) | floorplan check fails (bin); placement, scan shift, reset and pin comparison pass (`full-13`) | open |

### Stage times

Measured in run `full-13` (`make signoff SIGNOFF_ARGS=--record` from an
empty build folder, both revisions side by side, base 8 threads and cut 7,
one detailed router at a time). Each time is from the end of the stage
before to the end of the stage's database, so a stage's wait for the
router lock is counted in it.

| stage | base | cut |
|---|---|---|
| synth, floorplan, pdn, scan_replace | 5 min (22:01 to 22:06) | 5 min |
| place, scan_stitch | 22 min | 21 min |
| cts | 19 min | 22 min |
| groute | 28 min | 27 min |
| route | 51 min (detailed route 44 min, peak 38.2 GB) | 1 h 39 min (42 min of it detailed route, peak 31.6 GB, after waiting for the base's router) |
| eco | 1 h 43 min (two rounds) | 1 h 12 min (one round) |
| drc | 14 min (no marker; waiting for the cut's eco router) | 1 min (no marker) |
| final and hand-off views | 6 min | 5 min |
| total to the views | 4 h 11 min for both | |
| sign-off and own checks | 33 min for the two sign-off runs (02:53 to 03:26); the own checks then ran by hand (record), both side by side (third sign-off) | |

### Known weaknesses

- Stage eco times the nets that a round changes without wire until they
  are rerouted and extracted, so a round's own view can differ from the
  routes that follow. In `full-13` the base's first round read +5.18 ps
  and its routes -3.20 ps extracted, and a second round was needed
  (+5.54 ps); the cut's read +5.08 and +6.35 ps.
- Setup and hold close with little margin (+5.4 and +3.0 ps in
  the base, +6.4 and +2.9 ps in the cut, `full-13`), as stage eco
  aims 5 ps and 3 ps beyond the limits.
- Hold repair (`repair_timing -hold`) leaves misses at scan-enable pins of
  late gated flops (RSZ-0066 at stage cts of `full-13`: 26 endpoints in
  the base, -10.3 ps on the placement estimate); the cause inside the tool
  was not found. Stage eco delays the whole scan-enable tree instead, sized
  on a view where the new nets have no wire, so it overshoots: the worst
  hold from `scan_en` ends near +55 ps at FF against a 10 ps aim.
- The skew that the block tolerates between its clock ports is small when
  `clk_axi` comes late: 6.9 ps in the base and 3.0 ps in the cut
  (integration notes, Clocks); the SoC must deliver both in phase.
- The crossings between `clk` and `clk_axi` in shift mode are taken as
  related clocks in the sign-off configuration, on the tester's word that
  it drives both in phase; the shift SDC declares them as two clocks.
- Stage eco named the net ahead of its scan-enable delay cell after the
  cell, which the SPEF and Verilog readers cannot tell apart; stage final
  renames such a net before writing any view. Commit `22c22f0`, which
  named it apart in stage eco, was taken back in `bf113a1` so that the
  run's eco stamps stayed valid, and stage eco still gives it that name.
- Stage eco's router stops on a pin with no access point (DRT-1231) next
  to the cells that a round moved, and each such try costs about ten
  minutes: in `full-13` each revision's first round needed two tries, as
  in `full-10` to `full-12`. Each try has a session of its own and the
  named pins lose their nets' wires before the next one; the cause was not
  found.
- Stage route leaves a few M3 spacing markers between signal wires and
  `VSS` via stacks (0 in the base and 5 in the cut in `full-13`; 1 and 5 in
  `full-10` to `full-12`). Eco's rerouting cleared them in `full-13`;
  stage drc has a keep-out for a marker that rerouting alone brings back
  (since `9a559a8`). The grid's stacks and the router's pin access there
  were not changed.
- Stage drc waits for the router lock even when it has no marker to
  repair.
- The repair on the global routes meets its own margin (+13.9 ps in the
  base's first pass) while the same design reads -25.50 ps once
  detailed-routed and extracted (`full-13`); why the two views differ was
  not found, and stage eco makes up the difference.
- The base's mean density outside the channels is over the 60% that the
  floorplan plan holds it to on the final database (60.7% in
  `full-13`), from the cells that repair, the tree and eco add after
  placement, and the cut has one 10 um bin at 88%; the own floorplan
  check fails on both, so the design is not signed off.
- A full detailed route of the base peaked at 38.2 GB in `full-13`
  (32.3 GB in `full-12`), so the routers of the two revisions take turns
  on the 47 GB machine, and the two sign-off runs each take their
  revision's thread count since they ran out of memory side by side on
  every core (`full-11`).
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
port-register moves and rerouting, in rounds; a threshold swap keeps its
wires), drc (the nets that the last router's markers name routed again)
and final (fill, DEF,
netlist and GDS). The cut builds in `build/vps_cut/` from the same
scripts; the revision (`REVISION`) is the only input that differs, and the
floorplan stage reads it. Stage eco runs two rounds unless `ECO_ROUNDS`
says otherwise. `make signoff REVISION=base BUILD_DIR=build/NAME` signs off
the layout in that folder and reports under `build/signoff/NAME`.
