Runs
====

One row for each run that decided something. Timing is at SS, 1,072 ps,
with scan flops, 5% derates and 32 ps of setup uncertainty; before the
clock tree the clocks are ideal. Area is the standard-cell area that the
stage reports (macros excluded). A dash means the stage did not produce the
figure.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 10 12 8 8 8 12

   * - run
     - what
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r13-turned
     - two turned macros, trial design
     - detailed route (stopped)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - r13-upright
     - one facing pair, trial design
     - final, DRC
     - \-
     - \-
     - \-
     - 0
     - 0 router
     - \-
   * - place-td
     - block, ``DESC_DEPTH`` 8, timing-driven placement
     - detailed placement
     - -42.7
     - -7,375
     - \-
     - \-
     - \-
     - 14,768
   * - place-plain
     - block, ``DESC_DEPTH`` 8, placement without timing
     - detailed placement
     - -536.5
     - -749,178
     - \-
     - \-
     - \-
     - 15,566
   * - ci-plain
     - CI's flow at ``DESC_DEPTH`` 8, placement without timing
     - scan stitching
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15,422 (58.9% of the free core)
   * - tree-first
     - block, ``DESC_DEPTH`` 16 (earlier RTL), timing-driven placement,
       clock tree and repair
     - clock tree; global route stopped
     - -101.0
     - -12,824
     - -2.8
     - not converged
     - \-
     - \-

Records: "R13 trial: turned SRAM macros", "Placement of the block" and
"First clock tree and global route".
