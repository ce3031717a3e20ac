Repair in rounds, the port registers, and the clean pass
========================================================

Runs ``late-probe``, ``full-3``, ``eco-3``, ``eco-4``, ``eco-5`` and
``views-1``. ``full-3`` is the pass from an empty build folder; the stage
eco runs are trials of the stage on the routed database of ``full-2`` (or,
for ``eco-3``, on what ``eco-1`` made of it); ``views-1`` writes the
hand-off views and runs the own checks on the final database of ``full-2``.
All ran on one machine with 15 cores and 47 GB; thread counts are given
with each run.

Port registers at any depth (late-probe)
----------------------------------------

``signoff`` holds every register on a path from or to a data port within
5% of the period (53.6 ps) of the mean clock arrival. Stage cts and the own
clock report found these registers by walking at most four cells in from
each port. On the tree of ``trunk-1`` (estimate after the tree, slow
corner) that walk found 1,005 registers; a walk through the combinational
cells at any depth, ending at clock gates and macros and counting D and SI
pins, finds 1,302: 1,201 of ``clk``, as many as ``signoff`` counted on
``full-2``, and 101 of ``clk_axi``. On ``full-2``'s final database with the
hand-off parasitics, the own report with the new search gives the
farthest port register 86.2 ps from the mean, the figure of the whole
``signoff`` run on that layout.

With the full set, the port registers of ``trunk-1``'s tree lay from
42.6 ps early to 68.8 ps late of the mean (midway between early and late
arrival). The early ones are the deeper registers that the cts step had
not padded. The late end was one gated register (``sample_buf.queue[764]``
on a branch of ``gated_clock_54``, four buffer levels below its gate), and
four more gated registers were 17 to 26 ps late. Buffers cannot make a
register earlier, so stage cts now moves the clock pin of a port register
that is more than 25 ps late up its own gated branch, to the net ahead of
its leaf buffer, one level at a time and at most three times. A probe of
that step on ``trunk-1``'s tree (``late-probe``, outside the flow, 1
thread) moved the register twice and took the late end from 60.5 ps to
22.5 ps; the early end stayed at 41.3 ps, which the padding step then
handles.

Hand-off views and own checks on full-2 (views-1)
-------------------------------------------------

The hand-off views had never been written. On ``full-2``'s final database
(commit ``75a65bc``'s ``flow/handoff.tcl``, 2 threads) the layout session
wrote the abstract, netlist, parasitics and SDC in 4 minutes, and each
timing view took a session of its own, 3 minutes each. The clock-to-output
arc of ``axi_arready`` starts at 533.6 ps in the slow view, 382.9 ps in the
typical one and 295.7 ps in the fast one, so no view took another
corner's delays.

The own checks that ``make signoff`` runs after ``signoff`` ran on the
same final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placed design
     - pass: no constraint finding, 10 macros, no supply pin unconnected
   * - floorplan and scan
     - pass: utilization 54.8% of the free area, worst 10 um bin outside
       the channels 81%, cut band 6.7 um, 1,074 pins on their sides, four
       chains (5,815, 5,816, 5,816 and 136 flops), signals up to M7, SLVT
       722 of 114,686 cells (0.6%)
   * - scan shift on the final netlist
     - pass, all four chains
   * - reset simulation on the final netlist
     - pass: no control output unknown from cycle 24 of 96
   * - clock report with the hand-off parasitics
     - fail: port registers of ``clk`` from 73.8 ps early to 86.2 ps late
       of the mean (window 53.6 ps), as ``signoff`` found; ``clk_axi``
       within 1.8 ps
