# Macapa-VPS

Macapa-VPS (`vps`) is the VPDU pipeline sequencer and sample buffer of an
8K VVC decoder. It walks each 128x128 CTU's coding tree into records inside
64x64 VPDUs, issues them to the transform and prediction engines once their
intra neighbors are reconstructed, keeps coefficients in a ping-pong of two
banks, adds residuals to predictions in eight lanes, and holds two VPDUs of
reconstructed samples for neighbor reads and the loop filter. It is one flat
block in ASAP7 with ten `fakeram_256x128` macros, closed at 933 MHz
(1,072 ps).

![layout](runs/layout.png)

## Status

The RTL, testbench, protocol models, constraints and the flow through the
clock tree exist, and the placed design meets the 5% bar before the tree.
The block is not routed and not signed off: no run of `signoff` has reached
the layout, timing or deck checks yet, and the first global route did not
converge. Figures name their run in the run table under `runs/`. The
placement and bench figures are from commit `f4057be`, the mutant figures
from commit `404c0bc`, and the clock-tree figures from the earlier RTL of
commit `fd57a0a`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 1,072 ps, WNS >= 0 | -42.7 ps before the tree (ideal clocks); -101 ps after the tree | place-td; tree-first | open |
| hold at FF | >= 0 | -2.8 ps after the tree (flow report, not sign-off) | tree-first | open |
| AXI4-Lite clock | 2,144 ps, from clk by 2 | in the SDC; not timed after routing | - | open |
| scan shift | 10 ns | in the SDC; shift simulation passes through all 4 chains (5,814, 5,815, 5,814 and 136 flops) | ci-plain | open |
| port budgets | 430 / 480 / 535 / 1,180 ps | in the SDC; early sign-off run only | CI | open |
| sustained workload | <= 960 cycles a VPDU | 945 at `DESC_DEPTH` 8, 16 and 24 | bench `workload`, throughput script | met |
| neighbor read-back | <= 9 cycles | 9 (request 5 cycles after the pair, answer 4 later) | bench `latency` | met |
| dependency loop | two-cycle lookup | descriptor at most 10 cycles after the last pair | bench `latency` | met |
| utilization at RTL freeze | 50% | 50% at the floorplan, 56% after placement | place-td | open (RTL not frozen) |
| density outside channels | <= 60% | 60.2% average; a 10 um bin at 99% in CI's plain placement | tree-first (placement); ci-plain | open |
| outline | strip of about 5:1 | 4.03:1 (403.6 x 100.2 um core) | place-td | deviation |
| signal layers | M1 to M7 | set in the flow; not routed | - | open |
| SLVT share | <= 28% of cells | 0.1% (60 of 111,126 cells) after placement | ci-plain | open until routed |
| static IR drop | <= 3% a rail, 3 mW a macro | not run | - | open |
| cells | about 50,000 (estimate) | 109,363 after synthesis | synth | deviation |
| clock tree | taps within 15 ps, port registers within 54 ps | taps spread 27 ps; clk_axi 800 ps against 440 | tree-first | open |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | mutants run of commit `404c0bc` | met |
| sign-off | SIGNOFF PASS | lock, design and bench pass | CI | open |

## Deviations

- The outline is 4.03:1, not the customer's 5:1. Turned macros failed pin
  access in the turned-macro trial (run record "R13 trial: turned SRAM
  macros"), and a 5:1 core of the same area would be 90 um tall, less than
  the 100 um that an upright macro and its bands need.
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
make ci                  # the test command: signoff's lock, design and bench checks,
                         # the flow through global placement, the early sign-off run
                         # and the floorplan and scan check
make model               # the protocol models (outside CI, a few minutes)
make throughput          # the sustained workload at DESC_DEPTH 8, 16 and 24
make signoff             # every stage to GDS, the hand-off views and a whole sign-off run (hours)
```

`build/` is created by the flow. Each stage writes its database under
`build/vps/STAGE/` and is redone when the content of its inputs changes.
