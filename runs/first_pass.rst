First full pass
===============

The first pass from the frozen RTL toward routing ran the flow at
``DESC_DEPTH`` 8 with 8 threads, timing-driven placement and the clock
tree of the specification. It reached global routing twice and was stopped
there both times. No run has reached detailed routing, so there is no
routed database, GDS or SPEF, and ``make signoff`` has not run.

Floorplan and grid
------------------

Synthesis gives 108,261 cells and 13,266 um2 of standard cells. The
floorplan now counts each flop at the area of its scan twin (14,339 um2),
which scan replacement swaps in, so the core came out at 426.55 x 100.17 um
(4.26:1) with the cut at 6.72 um. The die is 428.71 x 102.33 um
(43,870 um2).

The first grid failed its own connectivity check::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_340_8_Right_4665/VSS ...
    [ERROR PSM-0069] Check connectivity failed on VSS.

The rows in a pair's channel are 6 um wide between the macro halos. At the
new core width one channel fell between a VDD and a VSS strap of the 10 um
M9 pitch, and its rails reached only VDD. The M9 pitch is now a quarter of
the coefficient pair's width (10.86 um), with a VDD and a VSS strap 1.4 um
apart, and its phase puts both over the first channel, so over all three.

Runs
----

``flow-freeze`` kept the 10 um channels of the plan. ``flow-wide`` put four
fifths of the sample span's spare width into the two sample channels
(34.9 um each) and tried clock gates on taps of their own. ``tree-wide``
is the flow as it stands: wide channels, gates on the tap trees. All used
the same netlist and core.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - flow-freeze
     - flow-wide
   * - placement WNS / TNS (SS, ideal clocks)
     - -50.9 / -107.7 ps
     - -49.7 / -390.7 ps
   * - tap latencies after trim (flow estimate)
     - 371.4 to 383.8 ps (12.4 ps)
     - 379.1 to 397.2 ps (18.1 ps)
   * - ``clk_axi`` latency
     - 375.3 ps
     - 377.2 ps
   * - hold buffers
     - 2,945
     - 7,785
   * - after repair, setup WNS / TNS
     - +0.01 / 0 ps
     - +0.81 / 0 ps
   * - after repair, hold WNS
     - -41.6 ps (one scan-in pin, SS)
     - -5.9 ps
   * - port registers, farthest from the mean (clock report)
     - 57.2 ps (limit 53.6)
     - 74.4 ps (gates on taps of their own)
   * - standard-cell area after the tree
     - 15,870 um2
     - 16,316 um2
   * - global route, placed design, ten rounds
     - 211 overflow, 1,220,358 um
     - 21 overflow, 1,166,751 um

Clock tree
----------

Pads are now whole steps below the deficit, and each early tap is trimmed
by trying the sizes of its own buffer. In ``flow-freeze`` that left the
taps within 12.4 ps. Its clock report still found the port registers up to
57.2 ps from the mean (limit 53.6 ps)::

    clk       17447 registers, latency  363.5 to  499.8 ps, mean  412.1, spread 136.4 ps
    clk         988 port registers, farthest  57.2 ps from the mean

The clock gates hang on the register tree like registers, so a gated
register sits one gate and its small tree (about 116 ps on the worst path)
behind a free one. ``flow-wide`` tried a second tap in each eighth that
drove the gates directly. Without a tree below that tap the gate pins saw
a long net, and the gated branches spread further, to 74.4 ps, with 7,785
hold buffers against 2,945, so the change was taken out again.

A third try (``tree-lift``, on the wide floorplan) moved each gate's clock
pin two levels up its tap's tree after the tree was built. The upper nets
are long, and the gated branches came out later still::

    clk       17447 registers, latency  380.6 to  675.7 ps, mean  484.8, spread 295.1 ps
    clk        1131 port registers, farthest  96.3 ps from the mean

It also left 45 leaf buffers without a load, and was not kept. Two ways
are left to try: the gates' own taps of ``flow-wide`` with their nets
listed for the tree builder, so that each gets a small tree of its own in
place of one long net, or a tree builder that balances through the gates
(``-balance_levels``, with the gated nets left to it rather than listed).

The hold miss left in ``flow-freeze`` is one shift path from a free
register into a gated one::

    scoreboard.busy_row[3732]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  420.9  379.3  -41.6 (VIOLATED)

The flow as it stands (``tree-wide``) keeps the gates on the tap trees and
the wide sample channels. Its own clock report on the tree before repair::

    clk       17447 registers, latency  374.1 to  533.1 ps, mean  421.7, spread 159.0 ps
    clk        1131 port registers, farthest  46.1 ps from the mean

so the port registers lie inside the 53.6 ps window before routing, with
7.5 ps to spare. The taps came out between 378.0 and 390.2 ps (12.2 ps),
``clk_axi`` at 377.2 ps, and repair inserted 3,163 hold buffers and left::

    worst slack max -0.57
    worst slack min -0.19
    tns max -1.12

Global route
------------

With the adjustments of the plan (0.5 on M2, 0.35 on M3, 0.2 above) the
router was still removing overflow after an hour. Two rounds on the same
database gave::

    M4              802492        384365           47.90%             5 /  0 / 6247
    M6              911138        464742           51.01%             6 /  0 / 9008
    M7              874907         17947            2.05%             0 /  0 /  0

Of the overflow, 92% lay between x = 280 and 360 um, over the four sample
macros, and the nets named there are the macros' read data and the sample
buffer's logic. A macro blocks M1 to M4, so only M6 runs east to west over
it, while the vertical layers are half empty (M7 at 2%). The sample
buffer's logic sat beside the pairs and wired across them to the pins.

Two changes followed. The adjustments dropped to 0.4, 0.25 and 0.1, which
took the same database to 577 overflow in ten rounds. The sample channels
widened to 34.9 um, so that the logic sits next to the pins. On the placed
designs, with the clock nets left out and ten rounds each, the narrow
channels gave 211 overflow and the wide ones 21, with 4% less wire.

Ten rounds on the ``tree-wide`` database after the tree, with the clock
nets and hold buffers, end at 47::

    M2              570043        292546           51.32%             1 /  0 /  7
    M4              895588        360533           40.26%             1 /  0 / 14
    M6             1044247        422100           40.42%             1 /  0 / 26
    Total          5472474       1801004           32.91%             3 /  0 / 47

The route stage itself, with its fifty rounds, repair and detailed
routing, has not run on it.

Not run
-------

Detailed routing, fill, the GDS, the hand-off views, the power and drop
analysis and a whole ``signoff`` run. The own clock report ran on the
databases after the tree, not on a routed database with extracted
parasitics.
