# Macapa-VPS

Macapa-VPS (`vps`) is the VPDU pipeline sequencer and sample buffer of an
8K VVC decoder. It walks each 128x128 CTU's coding tree into records inside
64x64 VPDUs, issues them to the transform and prediction engines once their
intra neighbors are reconstructed, keeps coefficients in a ping-pong of two
banks, adds residuals to predictions in eight lanes, and holds two VPDUs of
reconstructed samples for neighbor reads and the loop filter. It is one flat
block in ASAP7 with ten `fakeram_256x128` macros, to be closed at
933 MHz (1,072 ps).

![layout](runs/layout_routed.png)

The routed block (run `full-2`): the three coefficient pairs with 10 um
channels, and the two sample pairs with their wide channels.

## Status

The RTL is frozen (commit `953865c`, the last RTL change, which added
`above_prev` for narrow tiles). The bench, coverage and mutants pass on it.

`make signoff` has not yet run to the end from a clean checkout. Run
`full-3` is that pass: it began in an empty build folder at commit
`3a2495c` and, from the clock tree on, runs the flow of commit `788d46a`
(the stages before it have the same inputs in both); at this commit it
has routed globally without overflow and its detailed route is running.
Its stage eco, the hand-off views and the whole `signoff` run
are still to come, so the sign-off figures below are still those of run
`full-2` (flow of commit `2b09b54`): a routed block with no violation,
fill and GDS made from the routed database directly, and a whole `signoff`
run that ends in SIGNOFF FAIL with 25 checks passing (logic, gate
simulation, DRC, LVS, routing, power and IR drop among them) and slack,
clocks and electrical failing (`runs/signoff.csv`, record "Full pass to
GDS").

Port registers. `signoff` holds every register on a path from or to a data
port, at any depth of logic; the flow and the own clock report counted only
those within four cells of a port (1,005 of them on `trunk-1`'s tree). Both
now search at any depth and find 1,201 registers of `clk`, as `signoff`
does, and on `full-2`'s final database the own report gives the same 86.2 ps
as `signoff`. Stage cts pads the early ones, as before, and moves a port
register that is more than 25 ps late up its own gated branch. After the
tree of `full-3` (placement estimate), the port registers of `clk` lie from
12.1 ps early to 25.8 ps late of the mean, inside the 53.6 ps window
(record "Repair in rounds, the port registers, and the clean pass").

Stage eco. Its first timing on extracted parasitics equals `signoff`'s
(run `eco-1`), but one pass did not close the block: the cells that repair
adds are timed without wire until they are routed and extracted again, and
hold repair puts its delay cells halfway along a long net (one took 380 ps
after rerouting in `eco-1`). The stage now repairs in rounds, each in
sessions of its own on the extraction of the last round's routes, moves
each hold cell beside its loads, and keeps 20 ps of setup margin when it
adds hold cells. Its first round also clones the driver of each clock net
whose clock pins exceed 55 ps at the typical corner, timed in a session
with the typical libraries, one clone for each group of pins; on
`full-2`'s routed layout that check finds the worst clock pin at
291.8 ps, as `signoff` did (run `eco-4`). The first round has run twice
on `full-2`'s layout (runs `eco-4` and `eco-5`): repair reached +0.31 ps of
setup and +0.01 ps of hold in the flow's view, 38 clones split the 22 slow
clock nets, and 3,003 nets lost their wires; the router's tries then
stopped on DRT-1231 (see the known weaknesses), so no round has yet been
routed to the end and extracted again. The first round also moves port
registers that are more than 40 ps late on the extracted clock up a level
and pads early ones (commit `1bac026`; a probe on `full-3`'s global routes
moved the 12 that were 66 ps late), which has not run on a routed layout.

Clock slew on the global routes of the newer trees is still over the 60 ps
limit (run `trunk-1`: 171 pins at SS, worst 203.4 ps, on leaf nets that
gather clock gates or gated registers over 44 to 109 um); stage eco's
clock-net clones are the repair that the flow now carries for it, and it
has not yet run on a routed layout of these trees.

The hand-off views (abstract, netlist, parasitics, SDC and one timing view
a corner, each corner in a session of its own) and the own checks that
`make signoff` runs after `signoff` were run for the first time, on
`full-2`'s final database (run `views-1`): placement, floorplan and scan,
the scan shift on the final netlist and the reset simulation pass; the
clock report fails at 86.2 ps, as `signoff` does.

Figures name their run in the run table under `runs/`. Bench, coverage and
mutant figures are from commit `30efe32` (CI); `full-1` and `full-2` are
from the flows of commits `97763c8` and `2b09b54`, `logic-early` from
commit `30efe32`, `clone-2` from commit `b848473`, `tree-port` from
commit `e6672ff`, `trunk-1` from commit `5ba0437`, `eco-1` from the stage
eco of commit `170474b` and `eco-2` from that of commit `6b5bfba` (both on
the routed database of `full-2`), `late-probe` from commit `788d46a`'s
step run by hand, `eco-3` and `eco-4` from the stage eco of commit
`75a65bc`, `eco-5` from that of commit `e07f439` (its free step as in
commit `681df5b`), `eco-check` from commit `1bac026`, `views-1` from commit
`75a65bc`, `full-3` as its record
says, and the older runs from the commits that the run table gives.

### RTL freeze

The outline that 50% utilization gives for the frozen RTL:

| quantity | value |
|---|---|
| standard-cell area | 13,266 um2 after synthesis; 14,339 um2 with scan flops, which sizes the core |
| core | 426.55 x 100.17 um (4.26:1) |
| die | 428.71 x 102.33 um, 43,870 um2 |
| north band taken by the cut | 6.72 um of 10 um |

Any RTL change after the freeze needs a reason from a report, a review or a
failing test.

### Targets

| target | specification | measured | run | state |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 1,072 ps, WNS >= 0 | -49.7 ps after placement; -0.57 ps (TNS -1.1 ps) after the tree and repair; -103.8 ps after repair on the global routes (estimate); -81.9 ps, 191 endpoints, TNS -4.97 ns at sign-off on the routed block without eco; stage eco on the same layout: +0.31 ps in the flow's view, -277.2 ps extracted after rerouting; `full-3`: +0.20 ps after the tree, -141.8 ps (TNS -5,207 ps) on the global routes after repair (estimate) | full-2, eco-1, full-3 | open |
| hold at FF and SS | >= 0 | -106.9 ps at FF (1,242 endpoints), -63.8 ps at SS, in both modes, at sign-off without eco; output hold -4.4 ps at FF; stage eco on the same layout: +0.01 ps in the flow's view, -13.9 ps extracted after rerouting; `full-3` on the global routes -56.0 ps (estimate, repaired in stage eco) | full-2, eco-1, full-3 | open |
| AXI4-Lite clock | 2,144 ps, from clk by 2 | in the SDC; `clk_axi` latency 377 ps against 378 to 390 ps at the taps | tree-wide | open |
| scan shift | 10 ns | shift simulation passes through all 4 chains (5,816, 5,815, 5,816 and 136 flops) of CI's stitched netlist | CI | open until routed |
| port budgets | 430 / 480 / 535 / 1,180 ps | in the SDC; early sign-off run only | CI | open |
| sustained workload | <= 960 cycles a VPDU | 945 at `DESC_DEPTH` 8, 16 and 24 | bench `workload`, throughput script | met |
| neighbor read-back | <= 9 cycles | 9 | bench `latency` | met |
| dependency loop | two-cycle lookup | descriptor at most 10 cycles after the last pair | bench `latency` | met |
| coverage | 90% of lines and branches | 100% of lines, 99.75% of branches | bench, all nine runs | met |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | mutants | met |
| utilization at RTL freeze | 50% | 50% at the floorplan; 54.3% after CI's placement without timing | CI | met at floorplan |
| density outside channels | <= 60%, 10 um bins <= 85% | one bin at 98% over the coefficient pairs, where the parser's coefficient pins bunch; the check measures bins, not the 60% average | CI | open |
| outline | strip of about 5:1 | 4.26:1 | flow-wide | deviation |
| signal layers | M1 to M7 | routed on M2 to M7, none on M8 or M9 (detailed route, 0 violations) | full-2 | met |
| routing congestion | no overflow | 0 overflow at global route; routed DEF peaks at 65.8% (horizontal) and 50.1% (vertical) in 5 um bins | full-2 | met |
| SLVT share | <= 28% of cells | 0.0% (43 of 112,209 cells) in CI's placement | CI | open until routed |
| static IR drop | <= 3% a rail, 3 mW a macro | sign-off `ir` passes (feeds on the M9 pins) | full-2 | met |
| DRC, LVS, routing | clean | sign-off `drc` (95 of 473 windows), `lvs` and `routing` pass | full-2 | met |
| slew | <= 320 ps (Liberty) | 319 pins over at SS, worst 521.2 ps; after stage eco 77 pins, worst 678.5 ps on a delay cell's routed net | full-2, eco-1 | open |
| cells | about 50,000 (estimate) | 108,261 after synthesis | synth | deviation |
| clock taps | within 15 ps | 12.2 ps (378.0 to 390.2 ps, flow estimate); `full-3` 9.6 ps (387.9 to 397.5 ps) | full-2, full-3 | met before routing |
| port registers | within 5% (53.6 ps) of the mean | 86.2 ps at SS at sign-off, 382 of 1,201 port registers over (the own report gives the same); `full-3`: 12.1 ps early to 25.8 ps late after the tree, 14.0 ps early to 66.5 ps late on the global routes (probe; 12 registers over, which stage eco's first round moves) | full-2, views-1, full-3 | open |
| clock slew | <= 60 ps at TT | 291.8 ps at sign-off, 114 of 17,583 clock pins over; on the global routes of the newer trees 171 pins over at SS, worst 203.4 ps, on wide leaf nets (probe); `full-3` on the global routes at TT 57 pins on 8 nets, worst 196.6 ps (probe), which stage eco's clones are to take | full-2, trunk-1, full-3 | open |
| global route | no overflow | 0 overflow after 29 extra rounds (38 to 42 minutes), 1,299,024 um of wire; the tree with gate clones left 6 in two regions, the tree with the trunk repeaters none; `full-3` 0 overflow after 99 minutes, 1,308,959 um | full-1, full-2, clone-2, trunk-1, full-3 | met on the routed layout |
| logic checks | size, structure, equivalence, RTL proof, crossings, gate simulation | all pass on the final netlist | full-2 | met |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on the routed block without eco: 25 checks pass, slack, clocks and electrical fail (listed in `signoff/pending`) | full-2 | open |

### Known weaknesses

- Stage eco reroutes a changed net after destroying its wires, and the
  detailed router can then stop on a flop's scan-enable pin with no access
  point (DRT-1231), on a net that repair did not change; the same pin of
  `scoreboard.busy_row[2439]` failed in `eco-1`, `eco-3`, `eco-4` and
  `eco-5`. After the error the router's session can end without a Tcl
  error or a message, so each try has a session of its own, and the pins
  that a try's log names lose their nets' wires before the next one, at
  most eight tries a round; each try redoes pin access (10 to 25 minutes
  at 10 threads). The cause of the missing access point was not found.
- A full detailed route of this block peaked at 36.8 GB (`full-2`), so the
  flow's runs do not route side by side on the 47 GB machine.
- The flow's figures between the tree and detailed routing are estimates.
  On this block the global-route estimate of the clock differs from the
  placement estimate by up to 150 ps at a tap, so the tree is judged on
  the global routes.

## Deviations

- The outline is 4.26:1, not the customer's 5:1. The fakeram abstract would
  allow turned macros, but in a FinFET process a macro turned by 90 degrees
  puts its bit cells across the fixed direction of fins and gates, so the
  macros stand upright and the core must be as tall as a macro and its
  bands (100 um). A 5:1 strip at 84 um macros would need the utilization
  lowered, which is the customer's to trade.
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
                         # sign-off run and the own floorplan, placement and scan checks
make model               # the protocol models (outside CI, a few minutes)
make throughput          # the sustained workload at DESC_DEPTH 8, 16 and 24
make signoff             # every stage to GDS, the hand-off views, a whole sign-off run
                         # and the own checks on the final database (hours);
                         # SIGNOFF_ARGS=--record renews runs/signoff.csv
make pictures            # layout and congestion pictures from the final DEF
```

`build/` is created by the flow. Each stage writes its database under
`build/vps/STAGE/` and is redone when the content of its inputs changes.
The stages are synth, floorplan, pdn, scan_replace, place, scan_stitch,
cts, groute (global route, repair and decap), route (detailed route), eco
(timing on extracted parasitics; on a miss, repair, clock-net splits,
port-register moves and rerouting, in rounds) and final (fill, DEF,
netlist and GDS). `make signoff BUILD_DIR=build/NAME`
signs off the layout in that folder and reports under `build/signoff/NAME`.
