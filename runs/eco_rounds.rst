Repair in rounds, the port registers, and the clean pass
========================================================

Runs ``late-probe``, ``full-3``, ``eco-3``, ``eco-4``, ``eco-5``, ``eco-check`` and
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

The clean pass (full-3)
-----------------------

``full-3`` began in an empty build folder, in a fresh clone of commit
``3a2495c``, with ``make route NUM_THREADS=10``. Once the scan stitching
had ended, the make was stopped as the clock tree began, the clone was
brought to commit ``788d46a`` (port registers at any depth and the step
for late ones), and ``make route`` went on; the stages before the tree
have the same inputs at both commits, so their stamps held. Times are
wall-clock at 10 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synth to scan_stitch
     - 43 min (synthesis 4.5, placement 36)
     - as in CI's flow, with timing-driven placement
   * - cts
     - 30 min
     - taps 387.9 to 397.5 ps, ``clk_axi`` 377.0 ps; 239 port-register
       buffers, one late port register moved up two levels; 3,216 hold
       buffers; setup +0.20 ps, hold -0.56 ps (placement estimate); own
       clock report: port registers of ``clk`` from 12.1 ps early to
       25.8 ps late of the mean, ``clk_axi`` within 2.4 ps
   * - groute
     - 126 min (global route 99)
     - 0 overflow, 1,308,959 um; before repair setup -734.8 ps (long nets
       without buffers: one gate took 767 ps), after slew repair (260
       buffers on 155 nets) and setup repair +0.21 ps; after legalization
       and the last incremental routes -141.8 ps (TNS -5,207 ps), hold
       -56.0 ps; worst path from a gated scoreboard register to another
       gate's enable
   * - route (first try)
     - stopped after 2 h 23 min
     - 45,178 violations after the first iteration, 102 after the
       eleventh, 104 after the 22nd (``full-2``: 44,740, 20 and 3);
       ended by the close of the working session
   * - route (commit ``d3c9a4e``, at most 20 iterations)
     - 121 min
     - 45,178 after the first iteration, 94 after the twelfth, 113 after
       the twentieth: 108 "Rect Only" on M4 and M5 on the clock trunk's
       nets and ``clk``, 4 spacing and 1 short on M3 against the power
       grid's via stacks (the only VSS and VDD shapes on M3); 1,053,302 um
       of wire, no antenna violation; stage eco and sign-off follow in the
       record "The clean pass to sign-off"

Probes on ``full-3``'s global routes (outside the flow, 1 thread, slow
corner unless named): the port registers of ``clk`` lie from 14.0 ps early
to 66.5 ps late of the mean (latest arrival), and the 12 over the window
are the output registers of ``tx_coef_data`` and ``tx_desc_data`` and
``transform_skid_valid`` on three leaf nets of tap 2 near x = 155 um. At
the typical corner 57 clock pins on 8 nets are over 60 ps, worst 196.6 ps
(``trunk-1``: 82 pins on 13 nets, worst 191.6 ps).

Stage eco in rounds (eco-3, eco-4, eco-5)
-----------------------------------------

``eco-3`` ran one round of the new stage (commit ``75a65bc``, 4 threads)
on the database that ``eco-1`` had made: extracted, it read -277.2 ps of
setup and -13.9 ps of hold; repair reached -50.2 ps and +0.01 ps in the
flow's view with 16 hold cells; the router stopped once on DRT-1231 and
the session ended without a message during the second try.

``eco-4`` (commit ``75a65bc``, 4 threads) and ``eco-5`` (commit
``e07f439``, 10 threads) ran the whole stage on the routed database of
``full-2``. Their first rounds agree:

.. list-table:: first round on full-2's routed block (flow figures; hold
   with ``scan_en`` free)
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - slew misses
   * - extracted, before repair
     - -81.88
     - -106.93
     - 332
   * - after slew repair
     - -81.88
     - -106.93
     - 48
   * - after setup repair
     - +0.31
     - -106.93
     - 46
   * - after hold repair (20 ps setup margin)
     - +0.31
     - +0.01
     - 46

1,375 hold cells were moved beside their loads. At the typical corner 22
clock nets had clock pins over 55 ps (worst 291.8 ps, as ``signoff``
found); 38 clones split them into groups. 3,003 nets lost their wires. In
``eco-4`` the router's first try stopped with DRT-1231 on the scan-enable
pins of ``scoreboard.busy_row[2439]`` and ``filter_skid[27]``, whose nets
repair had not changed, and the second try in the same session ended
without a message at 20%. ``eco-5`` gave each try a session: the first
logged DRT-1231 on the same pin at the start of the first iteration, went
on to 20% (15 GB) and ended at the second pin. A session that freed both
pins' nets from that log followed (the step now in the flow), and the
second try passed the first iteration without DRT-1231 (7,278 violations
after it). It was stopped there, so that the detailed route of
``full-3`` would have the machine to itself; ``eco-5`` has no routed or
extracted figure.

After the last changes to the round (the SDC read after the parasitics,
and the port-register step), a round session that only times
(``eco-check``, commit ``1bac026``, 2 threads, on the routed database of
``full-2``) gave the same first figures, setup -81.88 ps and hold
-106.93 ps, 22 clock nets over 55 ps at the typical corner, and 46 port
registers over 40 ps late with 111 leaf nets of port registers over 30 ps
early (``full-2``'s tree, whose port registers ``signoff`` found 86.2 ps
from the mean).

Probe eco-centre: one round without the long-net step
-----------------------------------------------------

Run ``full-7`` showed two steps of the round undoing it (record "The third
clean pass (full-7)"): the long-net buffers, whose nets were timed without
wire, and the clock-net splits. Commit ``cfa00bc`` takes out the long-net
step and upsizes a clock net's driver, instead of splitting the net, where
the net's worst clock pin is within 10 ps of the driver's own output slew
(the slew comes from the load, not the wire). The probe ran stage eco of
that commit with ``ECO_ROUNDS=1`` at 4 threads on the routed database of
``centre-1-route`` (commit ``061d69d`` with the sample macros facing the
middle; its global routes were repaired without ``scan_en`` free), with the
router sharing the lock of run ``full-8``. Log excerpts::

    eco: setup -36.80 ps, hold -15.75 ps (both modes), 396 slew and 0 capacitance misses
    eco: setup -36.80 ps, hold -15.75 ps (both modes), 53 slew and 0 capacitance misses
    eco: setup 0.27 ps, hold -15.75 ps (both modes), 53 slew and 0 capacitance misses
    eco: setup 0.27 ps, hold 3.01 ps (both modes), 53 slew and 0 capacitance misses
    eco: 256 hold cells moved beside their loads
    eco: clknet_leaf_8_clock_tap_2_clk_regs (69.0 ps at the typical corner, 67.9 ps at
         its driver) driver clkbuf_leaf_8_clock_tap_2_clk_regs upsized from
         BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
    eco: round1, route 1 ended without a status (child process exited abnormally);
         freeing the pins in its log
    eco: net16002 loses its wires after DRT-1231 at sample_buf.combine_data\[487\]$_DFFE_PP_/SE
    eco: round1, route 2: routed
    eco: after has 0 clock nets with pins over 55 ps at the typical corner
    eco: setup -0.68 ps, hold 1.81 ps (both modes), 39 slew and 0 capacitance misses

The first three lines are the round's own view (repair_design on the
extracted wires with ``scan_en`` free, then setup, then hold); the last
is the next extraction of the rerouted block. Against ``full-7``'s first
round (setup -184.01 ps and hold -83.01 ps once extracted), the round now
keeps its own figures within 1 ps of setup and 1.2 ps of hold. The 39 slew
misses left are 10 scan-enable pins and 29 data pins, the worst 355.9 ps,
on the nets of one group of cells (``_127074_`` to ``_127105_``). One round
does not close the block; ``make signoff`` runs two (``ECO_ROUNDS``).
DRT-1231 stopped the router's first try again on a scan-enable pin of an
untouched register; its cause is still not found.
