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

Records: the turned-macro trial (``r13_turned_macros.rst``) and placement
(``placement.rst``).
