First clock tree and global route
=================================

The first run of the clock tree and global routing on the block used the
earlier RTL at ``DESC_DEPTH`` 16 (102,783 instances, 12,719 um2 of cells)
with timing-driven placement, which ended at -43.5 ps before the tree. The
core was 394.2 x 100.2 um.

Clock tree
----------

The tree is a balanced trunk from the clock pin at the middle of the north
edge to eight taps at mid-height, with local trees below the taps. The SRAM
clock pins were hung on the register tree after it was built. The tap
latencies came out as::

    cts: tap 0 mean latency 439.6 ps
    cts: tap 5 mean latency 417.6 ps
    cts: tap 7 mean latency 444.5 ps
    cts: clk_axi mean latency 800.1 ps

The taps spread by 27 ps against the plan's 15 ps. The trunk and tap
buffers are placed at mid-height, which is inside the macro row, and
legalisation pushed them up to about 20 um away, so the arms differ in
length. ``clk_axi`` was padded to 800 ps instead of about 440 ps, because
each pad buffer added more delay than the script assumed; the script now
pads in steps of 22 ps, which no block run has tried yet.

Repair after the tree inserted 6,265 hold buffers and left::

    worst slack max -100.96
    worst slack min -2.80
    tns max -12823.80

The worst setup endpoints are the enables of the scoreboard's row clock
gates.

Global route
------------

Global routing was still removing overflow after 9 of its 50 extra passes,
about 30 minutes in, and was stopped::

    [WARNING GRT-0281] Net scan_en has a large fanout of 18484 terminals.
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 9/50

The scan enable had never been buffered. The functional SDC holds it by
case analysis, which hides the net from ``buffer_ports`` and
``repair_design``, so one net of 18,484 pins crossed the whole strip.
Placement now lifts the case analysis, builds a buffer tree for the scan
enable and sets the case again.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - planned
     - tree-first
   * - tap spread
     - 15 ps
     - 27 ps
   * - clk_axi latency
     - about 440 ps
     - 800 ps
   * - setup WNS after repair
     - 0
     - -101.0 ps
   * - hold WNS after repair
     - 0
     - -2.8 ps
   * - global route
     - no overflow
     - stopped, not converged

Not run: detailed routing, the block's DRC, IR drop and sign-off. The
fixes above (the scan-enable tree, the pad step) and a move of the trunk
buffers out of the macro row are for the next run.
