The fourth clean pass, both revisions (full-8)
=============================================

Run ``full-8`` is ``make signoff SIGNOFF_ARGS=--record`` at commit
``cfa00bc`` in a fresh clone with an empty build folder, both revisions
side by side: the base with 8 threads, the cut with 7. It is the first
pass with the sample macros facing the middle (``SAMPLE_MACROS=centre``),
with stage groute's slew repair run with scan-enable free of its case
value and 20% under the limit, and with stage eco's clock drivers upsized
where their load sets the slew.

The machine that ran it was replaced while the base's sign-off ran, and
its build folder went with it. What follows is what the stage logs showed
while the run went on; the base's sign-off report, its own checks and the
cut's probe below have no result, and ``runs/signoff.csv`` is not from
this run.

Stage times
-----------

Minutes from the stage's start to the next stage's start, from make's
lines in the run's log.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - stage
     - base
     - cut
     - notes
   * - synth
     - 1.9
     - 1.9
     - both revisions synthesize the same RTL
   * - floorplan, pdn, scan_replace
     - 1.3
     - 1.3
     -
   * - place
     - 18.5
     - 17.5
     -
   * - scan_stitch
     - 0.1
     - 0.1
     -
   * - cts
     - 14.8
     - 16.5
     -
   * - groute
     - 16.5
     - 14.1
     - 0 overflow in both, after about 12 and 14 extra iterations
   * - route
     - 116.7
     - 68.5
     - the routes take one lock; the base's router ran 44.1 min after
       waiting for the cut's, the cut's 48.8 min after waiting 11 min for a
       probe's router outside the run
   * - eco, final, handoff
     - about 90
     - \-
     - two rounds in the base; the cut's second round stopped (below)

Figures by stage
----------------

Setup at SS and hold at FF in ps; slew misses are pins over 320 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - stage
     - base
     - cut
   * - cts
     - setup +0.51, hold -0.45, 1,565 hold buffers
     - setup +0.22, hold -0.65, 1,803 hold buffers
   * - groute
     - -35.2 before repair, +14.3 after one pass; hold -9.49; 145 slew
       misses found, 198 buffers; 29,792 um2 (70%)
     - -32.5 before repair, +13.4 after one pass; hold -8.04; 109 slew
       misses found, 137 buffers; 29,612 um2 (74%)
   * - route
     - 20 iterations, 1,006,064 um, peak 27.6 GB; one marker left: M3
       spacing between a signal net and VSS at (343.94, 103.65) um, at
       the north edge
     - 15 iterations, 864,012 um, peak 29.2 GB, 0 markers
   * - eco round 1, extracted before
     - -21.03 / -14.46 / 16 slew misses
     - -28.83 / -38.04 / 72 slew misses
   * - eco round 1, own view
     - +0.07 / +3.02 / 14; 250 hold cells, 567 nets rerouted; one clock
       net of 69.0 ps: its driver upsized from BUFx8 to BUFx12f
     - +1.06 / +3.03 / 4; 216 hold cells, 2 early-port pads, 515 nets
       rerouted
   * - eco round 1, router
     - DRT-1231 at two scan-enable pins of the scoreboard's busy rows;
       routed on the third try
     - routed on the first try
   * - eco round 2, extracted before
     - -1.70 / +1.57 / 19 slew misses
     - -68.66 / +2.13 / 4 slew misses
   * - eco round 2, own view
     - +0.02 / +3.08 / 14; 2 to 3 hold cells, 11 nets; eco's summary
       "after 2 rounds: missed"
     - stopped: signal 11 in the Resizer's rebuffering (``stitchTrees``)
       during setup repair; make stopped the cut's views

Against ``full-7`` (extracted before eco round 1: -61.6 ps, 103 slew misses
at sign-off), the groute slew repair with scan-enable free left the cut 72
slew misses on its extracted routes, where run ``centre-1-route`` had 396,
and the base 16.

The cut's second round
----------------------

The cut's first round read +1.06 ps in its own view, and -68.66 ps once
rerouted and extracted. Setup repair had cloned one driver; the clone,
``clone15682``, a BUFx4, took 177.6 ps at SS on its routed net, which the
round had timed without wire. Setup repair in the second round then
stopped with signal 11 in the rebuffering. Two commits followed: eco's
setup repair clones no gates (``082487c``) and inserts no buffers
(``b607575``), so that it sizes and swaps cells only and adds no net that
it times without wire. Both are in run ``full-9``; neither ran in
``full-8``.

A probe ran the changed round by hand on the cut's first-round database
(one round, 7 threads); it had repaired hold with 3 cells and was routing
when the machine was replaced, and gave no extracted figure.

The base's slew misses
----------------------

The base's 14 to 19 slew misses after the rounds are one group: a BUFx24
that groute's repair placed at x = 312 um, y = 4.3 um drives 62 loads at
x = 359 to 366 um, about 50 um away; about 13 pins read 320 to 329 ps at SS.
Repair design cannot size past BUFx24, and eco adds no long-net buffers
since ``full-7`` (record "Repair in rounds, the port registers, and the clean pass", section "Probe eco-centre"). The cause
is where groute's repair places the buffer for a fanout that sits in one
cluster far from its driver; it is open.

What the run decided
--------------------

- Stage groute's slew repair with scan-enable free cut the extracted slew
  misses of the cut from 396 (``centre-1-route``) to 72, and the base
  entered eco with 16.
- A setup repair that clones or buffers in eco is not safe on routed
  nets: it led to ``-68.66`` ps and to a crash in the cut.
- The routes of both revisions fit in one lock with peaks under 30 GB.
