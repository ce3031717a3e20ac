The clean pass to sign-off (full-3)
===================================

Run ``full-3`` is ``make signoff NUM_THREADS=10 SIGNOFF_ARGS=--record`` in
a fresh clone with an empty build folder, on the machine with 15 cores and
47 GB. It began at commit ``3a2495c``; from the clock tree on it ran the
flow of commit ``788d46a`` (the stages before have the same inputs in
both), and from the detailed route on that of commit ``b80cfc8``: the
router stops after its twentieth iteration (commit ``d3c9a4e``), stage
eco runs one round (commit ``beefd46``), and the round gives the trunk's
rule the default width (commit ``b80cfc8``). The first try of the
detailed route, without the iteration limit, was ended by the close of a
working session; its figures and those of the stages before it are in the
record "Repair in rounds, the port registers, and the clean pass".

``make signoff`` ran to the end: every stage, the hand-off views, the
whole ``signoff`` run and the own checks. ``signoff`` ends in SIGNOFF FAIL
with 23 checks passing; routing, slack and clocks fail and electrical is
open. Each miss stands in ``signoff/pending`` with its figure.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - route (at most 20 iterations)
     - 121 min
     - 45,178 violations after the first iteration, 94 after the twelfth,
       113 after the twentieth: 108 "Rect Only" on M4 and M5 on the
       trunk's nets and ``clk``, where wires of the trunk's rule (0.048 um,
       a width that the width tables of M4 and M5 do not hold) meet vias;
       4 spacing markers and 1 short on M3 against the power grid's via
       stacks. 1,053,302 um of wire; no antenna violation
   * - eco, round 1
     - 19 min
     - extracted: setup -125.60 ps, hold -56.63 ps, 435 slew misses; 9
       clock nets over 55 ps at TT (worst 194.4 ps), 12 port registers
       over 40 ps late. Repair: 48 then 46 slew misses, setup +0.06 ps,
       hold +0.02 ps (flow's view), 440 hold cells moved beside their
       loads, 10 clock clones, 12 late port registers moved up a level,
       the trunk's rule set to the default width on 15 nets; 1,436 nets
       to route again
   * - eco, router try 1
     - 34 min
     - 7,296 violations after the first iteration, 333 after the second;
       DRT-1231 at the scan-enable pin of ``sample_buf.queue[523]`` at
       the start of the third, and the session ended without a status;
       the next session freed that pin's net (``net17899``)
   * - eco, router try 2
     - 45 min
     - 7,310 after the first iteration, 3 after the seventh and after
       the twentieth: the 3 spacing markers on M3 below; no "Rect Only"
   * - eco, timing after the round
     - 8 min
     - setup -82.70 ps, hold -22.02 ps, 125 slew misses; one clock net
       over 55 ps at TT (232.0 ps, the net that the 12 moved port
       registers joined)
   * - final
     - 2 min
     - fill, DEF, netlist and GDS
   * - hand-off views
     - 7 min
     - abstract, netlist, parasitics, SDC, one timing view a corner
   * - signoff
     - 47 min
     - SIGNOFF FAIL: 23 passed; routing, slack, clocks failed;
       electrical open

Sign-off (``signoff`` 1.6d, the flow of commit ``b80cfc8``)
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - full-2 (no eco)
     - full-3 (one eco round)
   * - setup, func SS
     - -81.9 ps, 191 endpoints
     - -82.7 ps, 230 endpoints, TNS -5.22 ns
   * - hold, worst corner
     - -106.9 ps at FF, 1,242 endpoints
     - -22.0 ps at FF, 125 endpoints (TT -19.0 ps, 71; SS -16.3 ps, 48)
   * - output hold
     - -4.4 ps at FF on 61 outputs
     - passes
   * - port registers against the mean
     - 86.2 ps, 382 of 1,201 over
     - passes
   * - clock slew at TT
     - 291.8 ps, 114 pins over
     - 227.2 ps, 12 pins over (the moved port registers)
   * - slew at SS
     - 319 pins over, worst 521.2 ps
     - 121 pins over, worst 508.3 ps
   * - routing
     - passes
     - 3 spacing markers on M3 (``net17753``, ``net17811`` against VSS
       via stacks)
   * - DRC, LVS, IR drop, power, gate simulation, equivalence, mutants
     - pass
     - pass (DRC on 95 of 473 windows, as ``signoff`` draws them)
   * - power
     - 87.6 mW
     - 88.3 mW
   * - standard-cell area
     - 15,718 um2
     - 15,838 um2

The worst setup path runs from ``scoreboard.left_bits[0][59]``, clocked
behind a clone of the scoreboard's lookup gate at 458 ps, through 19 cells,
6 of them buffers, into the enable of another scoreboard clock gate that
tap 1 clocks at 274 ps; the data path takes 885 ps. The worst hold path at
each corner ends at a scan input, on a chain link between two registers
whose clocks differ (at FF: launched at 229 ps, captured at 311 ps). The full
paths are in ``runs/full3_paths.txt``.

Own checks after ``signoff``
----------------------------

All five pass on the final database and netlist (about 10 minutes):
placement (constraints, macros, supplies, grid connection); floorplan and
scan (55.2% of the free core area, worst 10 um bin outside the channels
81%, cut band 6.7 um, 1,074 pins on their sides, 10 macros upright, 4
chains of 5,815, 5,816, 5,816 and 136 flops, signals up to M7 and the grid
on M8 and M9, SLVT 630 of 115,517 cells, 0.5%); the scan shift through
all four chains of the final netlist; the reset simulation (no control
output unknown from cycle 24 of 96); and the clock report with the
hand-off parasitics at SS: 17,447 registers of ``clk`` from 312.4 to
446.2 ps, the 1,201 port registers 13.9 ps early to 28.9 ps late of the
mean (window 53.6 ps), ``clk_axi``'s 136 registers within 2.7 ps.
``make signoff`` returns an error because ``signoff`` failed.

What this pass showed
---------------------

- The trunk's rule at twice the width is not drawable on M4 to M7 of this
  kit: the widths are outside the layers' width tables, and the router
  cannot clear the "Rect Only" markers where such wires meet vias. Stage
  cts now gives the rule the default width and keeps the double spacing
  (commit after this pass; the pass itself had the rule's width reset in
  stage eco).
- One eco round closes the port registers and output hold, and takes hold
  from -106.9 to -22.0 ps, but setup stays at -82.7 ps, and the slew and
  clock-slew misses move to nets that the round itself made: its repair
  times them without wire, and the 12 moved port registers overload the
  net that they join: its driver, a BUFx12f at (119.3, 14.6) um, now
  drives 20 pins, the 12 registers about 40 um away at x 152 to 160 um
  (probe on the final database, outside the flow). A second round is the stage's answer to that and
  has not run.
- DRT-1231 stopped a router try again, on a scan-enable pin of an
  untouched register, and the freed net then routed.
- The three M3 markers sit where two nets pass the power grid's via
  stacks near the east end; both routers left them after twenty
  iterations.
