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
   * - flow-freeze
     - frozen RTL, 10 um channels, timing-driven placement, clock tree and
       repair (flow of commit ``c7bd82f``)
     - clock tree; global route stopped after an hour
     - +0.01
     - 0
     - -41.6
     - 16,447 after two rounds
     - \-
     - 15,870
   * - flow-wide
     - frozen RTL, wide sample channels, clock gates on taps of their own
       (commit ``c6a5492``)
     - clock tree; global route stopped
     - +0.81
     - 0
     - -5.9
     - \-
     - \-
     - 16,316
   * - tree-wide
     - wide floorplan, clock tree and repair as the flow stands (commit
       ``f01a440``)
     - clock tree
     - -0.57
     - -1.1
     - -0.19
     - 47 after ten rounds
     - \-
     - 15,859
   * - tree-lift
     - wide floorplan, clock gates moved two levels up their tap's tree
       after it was built (not kept)
     - clock tree, stopped in repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - gr-placed
     - global route of both placed designs, clock nets left out, ten
       rounds, adjustments 0.4, 0.25 and 0.1
     - global route
     - \-
     - \-
     - \-
     - 211 (10 um channels), 21 (wide)
     - \-
     - \-
   * - logic-early
     - ``signoff`` logic checks and gate simulation on CI's stitched
       netlist in place of the final one (commit ``30efe32``)
     - logic checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - full-1
     - whole flow from an empty build folder, 10 threads (commit
       ``97763c8``)
     - global route; stopped in decap placement
     - -142.2 (estimate)
     - -7,717
     - -49.2
     - 0
     - \-
     - \-
   * - full-2
     - ``full-1`` again from the tree, hold left to stage eco, fill with
       decap (commit ``2b09b54``)
     - detailed route, 0 violations; fill and GDS without eco
     - -103.8 after repair (estimate)
     - -4,067
     - -130.0
     - 0
     - \-
     - \-
   * - tree-cluster
     - the tree of ``full-2`` with leaf clusters of at most 25 um and 10
       registers (not kept)
     - clock tree, before repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - tree-clone
     - the tree of ``full-2`` with a clone of each gate for each group of
       its registers (kept)
     - clock tree, before repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - clone-1
     - the tree stage with gate clones on the database of ``full-2``
       (commit ``7500713``)
     - clock tree and repair; global route stopped at 6 overflow
     - +0.21
     - 0
     - -0.56
     - 6
     - \-
     - \-
   * - tree-port
     - the tree stage with delay buffers ahead of early port registers
       (commit ``e6672ff``), on the placement of ``full-2``
     - clock tree and repair
     - +0.21
     - 0
     - -0.84
     - \-
     - \-
     - \-
   * - clone-2
     - stage groute on the tree of ``clone-1`` (commit ``b848473``)
     - global route, 6 overflow left; repair stopped (GRT-0229)
     - -323.1 before repair (estimate)
     - -241,790
     - \-
     - 6
     - \-
     - \-
   * - trunk-1
     - the tree stage with a repeater on each long trunk arm and the trunk
       at double width and spacing (commit ``5ba0437``), on the placement
       of ``full-2``
     - global route
     - -271.8 before repair (estimate)
     - \-
     - -65.2
     - 0
     - \-
     - \-
   * - eco-1
     - stage eco (commit ``170474b``) on the routed database of ``full-2``
     - eco, detailed route 0 violations
     - -277.2 after the eco (extracted)
     - \-
     - -13.9
     - \-
     - 0 router
     - \-
   * - eco-2
     - stage eco (commit ``6b5bfba``), estimate from the global routes
       behind the SPEF, on the routed database of ``full-2``
     - stopped after the first timing (EST-0104)
     - -81.9 (extracted, before repair)
     - -3,322
     - -106.9
     - \-
     - \-
     - \-
   * - leaf-1
     - the tree of ``trunk-1`` with wide leaf nets split by buffers (not
       kept)
     - global route, 2 overflow
     - +0.20 after the tree
     - 0
     - -0.56
     - 2
     - \-
     - \-
   * - late-probe
     - stage cts's step for late port registers, by hand on the tree of
       ``trunk-1`` (1 thread)
     - probe after the tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - eco-3
     - stage eco of commit ``75a65bc``, one round on the routed database
       that ``eco-1`` made (4 threads)
     - ended in the router's second try, without a message
     - -277.2 extracted; -50.2 after repair (flow)
     - \-
     - -13.9 extracted; +0.01 after repair (flow)
     - \-
     - \-
     - \-
   * - eco-4
     - stage eco of commit ``75a65bc`` on the routed database of
       ``full-2`` (4 threads)
     - ended in the router's second try, without a message
     - -81.9 extracted; +0.31 after repair (flow)
     - \-
     - -106.9 extracted; +0.01 after repair (flow)
     - \-
     - \-
     - \-
   * - eco-5
     - stage eco of commit ``e07f439`` (free step of ``681df5b`` by hand)
       on the routed database of ``full-2`` (10 threads)
     - first round's second router try, stopped for ``full-3``
     - -81.9 extracted; +0.31 after repair (flow)
     - \-
     - -106.9 extracted; +0.01 after repair (flow)
     - \-
     - \-
     - \-
   * - eco-check
     - a round of stage eco (commit ``1bac026``) that only times, on the
       routed database of ``full-2`` (2 threads)
     - timing on extracted parasitics
     - -81.9
     - \-
     - -106.9
     - \-
     - \-
     - \-
   * - full-3
     - ``make signoff`` from an empty build folder (commit ``3a2495c``,
       from the tree on ``788d46a``, from the detailed route on
       ``b80cfc8``), 10 threads
     - sign-off (SIGNOFF FAIL, 23 pass)
     - +0.20 after the tree; -141.8 on the global routes; -82.7 at
       sign-off after one eco round
     - -5,207 on the global routes; -5,216 at sign-off
     - -0.56 after the tree; -56.0 on the global routes; -22.0 at
       sign-off (FF)
     - 0
     - 113 router after stage route (108 "Rect Only" on the trunk), 3
       after stage eco; ``drc`` passes, ``routing`` 3 (M3 spacing)
     - 30,026 after global route; 15,838 at sign-off, as
       ``signoff`` counts it
   * - full-4
     - ``full-3``'s synthesis, the flow of commit ``0a5d248`` from the
       floorplan on, 10 threads; stopped by a machine shutdown during
       repair on the global routes, databases lost
     - repair on the global routes (stopped)
     - +11.6 after placement; -0.24 after the tree; -145.8 on the
       global routes before repair
     - 0 after placement
     - +0.01 after the tree; -22.5 on the global routes before repair
     - 0 after 33 rounds
     - \-
     - 28,606 after placement
   * - full-5
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at
       commit ``0de20a5`` (10 um north band), 8 threads, 3 h 53 min to the
       end of sign-off and the own placement and floorplan checks
     - sign-off (SIGNOFF FAIL, 23 pass)
     - +7.0 after placement; +0.08 after the tree; -74.9 on the global
       routes before repair, +0.4 after; -46.6 extracted; +0.3 at sign-off
     - 0 at sign-off
     - +0.09 after the tree; -19.3 on the global routes; -21.9 extracted;
       -1.6 at sign-off (FF, 2 endpoints)
     - 0 after 32 rounds
     - 0 router after stage route and after stage eco; ``drc`` and
       ``routing`` pass
     - 29,617 after global route; 15,382 at sign-off, as ``signoff``
       counts it
   * - full-6
     - the flow of commit ``1cd7d75`` (16.75 um north band) to the global
       route, 8 threads, beside other runs
     - global route and repair
     - +37.6 after placement; -8.3 after the tree; -387.1 on the global
       routes before repair, -29.9 after three passes
     - \-
     - -0.03 after the tree; -14.1 on the global routes
     - 0
     - \-
     - 28,785 after placement; 29,763 after the tree
   * - eco-long
     - stage eco of this flow on ``full-5``'s routed database, with BUFx12f
       buffers on long nets and a hold margin of 10 ps, 8 threads
     - stage eco (one round, own view)
     - +0.59 in the round; -15.32 after the reroute
     - \-
     - +10.01 in the round; +1.92 after the reroute
     - \-
     - 0 router after the second try
     - \-
   * - eco-3ps
     - the same with the committed hold margin of 3 ps
     - stage eco (one round, own view)
     - +0.59 in the round; -15.70 after the reroute
     - \-
     - +3.04 in the round; +1.16 after the reroute
     - \-
     - 0 router after the second try
     - \-
   * - full-7
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at
       commit ``7588b57`` (16.75 um band, groute margin 15 ps in up to
       five passes, two eco rounds), 8 threads, 4 h 21 min
     - sign-off (SIGNOFF FAIL, 24 pass)
     - +37.6 after placement; -8.27 after the tree; -387.1 on the global
       routes before repair, -29.7 after five passes; -61.6 extracted;
       -184.0 after the first eco round; -114.6 at sign-off
     - -552.8 on the global routes; -334 at sign-off
     - -0.03 after the tree; -14.1 on the global routes; -15.8 extracted;
       +2.87 at sign-off
     - 0
     - 4 router after stage route, 0 after stage eco; ``drc`` and
       ``routing`` pass
     - 29,818 after global route; 15,625 at sign-off
   * - cut-1
     - the cut (``REVISION=cut``) of commit ``7588b57`` from an empty
       build folder to the global route, 4 threads, beside ``full-7``
     - global route and repair
     - -6.6 after placement; +0.08 after the tree; -129.1 on the global
       routes before repair, +16.9 after two passes
     - 0 after the passes
     - -0.04 after the tree; -16.3 on the global routes
     - 0
     - \-
     - 28,539 after placement; 29,474 after global route
   * - gr-crit30
     - stage groute on ``full-7``'s tree with 30% critical nets, 3 threads
     - global route and repair
     - -354.7 before repair; +0.6 after two passes
     - 0
     - -10.1
     - 0
     - \-
     - 29,807
   * - gr-res
     - stage groute on ``full-7``'s tree, resistance-aware, 3 threads
     - global route and repair
     - -43.5 before repair; +15.1 after one pass
     - 0
     - -9.0
     - 0
     - \-
     - 29,791
   * - centre-1
     - the flow of commit ``061d69d`` with ``SAMPLE_MACROS=centre`` (sample
       macros facing the middle) from an empty build folder to the global
       route, 6 threads
     - global route and repair
     - -92.9 after placement; +0.51 after the tree; -35.2 on the global
       routes before repair, +15.1 after one pass
     - 0
     - -0.45 after the tree; -9.0 on the global routes
     - 14 after 5 rounds, 0 before 15 (8.3 min)
     - \-
     - 29,764 after global route
   * - centre-1-route
     - stage route of commit ``061d69d`` on ``centre-1``'s database, by
       hand, 10 threads, then one timing session of stage eco without repair
     - detailed route, extracted
     - -36.80 extracted
     - \-
     - -15.75 extracted
     - \-
     - 0 router after 19 iterations (39.7 min)
     - \-
   * - eco-centre
     - stage eco of commit ``cfa00bc`` (no long-net buffers, clock drivers
       upsized where their load sets the slew), one round, on
       ``centre-1-route``'s database, 4 threads
     - one eco round, routed, extracted
     - -0.68 extracted after the round (-36.80 before)
     - \-
     - +1.81 extracted after the round (-15.75 before)
     - \-
     - 0 router on the second try (DRT-1231 on the first)
     - \-
   * - full-8
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at
       commit ``cfa00bc``, both revisions side by side (base 8 threads, cut
       7); the machine was replaced during the base's sign-off
     - base: second eco round; cut: first eco round (the second stopped)
     - base: +0.51 after the tree; -35.2 on the global routes before
       repair, +14.3 after one pass; -21.03 extracted; -1.70 after the
       first round. Cut: +0.22; -32.5, +13.4; -28.83; -68.66 after the
       first round
     - \-
     - base: -0.45, -9.49, -14.46 extracted, +1.57 after the first round.
       Cut: -0.65, -8.04, -38.04, +2.13
     - 0 (both)
     - base: 1 router marker (M3 spacing to VSS, north edge); cut: 0
     - base 29,792, cut 29,612 after global route
   * - full-9
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at
       commit ``b607575``, both revisions (base 8 threads, cut 7), 4 h 25 min
     - sign-off, both (SIGNOFF FAIL: base 24 pass, cut 26 pass)
     - base -21.03 extracted, -1.1 at sign-off; cut -28.83, -0.3
     - base -1.4 at sign-off
     - base +1.49, cut +3.02 at sign-off
     - 0 (both)
     - 0 at sign-off (both)
     - base 15,590, cut 15,416 at sign-off
   * - full-10
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at
       commit ``7f8910f`` (fanout limit and port buffers in groute, eco
       margins), stopped in groute with EST-0104 and resumed in the same
       build folder at ``02e0e17``; both revisions
     - base: eco round 2 stopped (RSZ-0074); cut: sign-off
     - base -35.74 extracted, -1.59 after round 1; cut -32.57, -4.42 after
       round 2
     - \-
     - base +2.98, cut +3.00 after the rounds
     - 0 (both)
     - route: base 1, cut 5 M3 markers
     - \-
   * - base-r2
     - round 2 of stage eco by hand with ``-skip_buffer_removal`` (commit
       ``9268a08``) on ``full-10``'s base after round 1
     - eco round 2, rerouted and extracted
     - +5.11 own view, +1.73 rerouted
     - \-
     - +3.01
     - \-
     - \-
     - \-
   * - eco-vt
     - stage eco of commit ``d43452b`` (threshold swaps keep their wires and
       go first; slew misses upsize their buffer drivers) by hand on
       ``full-10``'s routes, 4 threads: the base's round 2 and the cut's
       round 1
     - base: round 2 rerouted and extracted; cut: round 1 to its router
       (stopped)
     - base +5.89 own view, +5.95 rerouted; cut +5.08 own view
     - \-
     - base +3.01 rerouted, 0 slew misses
     - \-
     - base: 1 router marker (M3 spacing to VSS)
     - \-
   * - full-11
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone from an
       empty build folder, stage cts on at commit ``d43452b`` (eco's
       threshold swaps keep their wires); both revisions
     - base: sign-off (SIGNOFF FAIL, 24 pass); cut: final database, sign-off
       killed out of memory; second sign-off cut off by the machine's
       replacement
     - base -35.74 extracted, +4.53 after round 1, +4.5 at sign-off; cut
       -32.57, +6.89
     - \-
     - base +2.3 at FF at sign-off; cut +2.89 after round 1
     - 0 (both)
     - base: 1 router marker at sign-off; cut: 0 after eco
     - \-
   * - full-12
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone from an
       empty build folder at commit ``0f23a8e`` (stage drc passes markers
       on), both revisions, 5 h 3 min
     - sign-off, both: base SIGNOFF FAIL (26 pass, routing), cut SIGNOFF
       PASS (28 pass); again from stage drc at ``9a559a8``: SIGNOFF PASS
       for both (base 27, cut 28)
     - base -35.74 extracted, +4.53 after round 1, +4.5 at sign-off; cut
       -32.57, +6.89, +6.9
     - \-
     - base +2.3, cut +2.9 at FF at sign-off
     - 0 (both)
     - base: 1 router marker at the first sign-off, 0 at the second;
       cut: 0
     - base 15,693, cut 15,556 at sign-off
   * - full-13
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone from an
       empty build folder, at the inputs of ``8622a16`` (``scan_en`` free
       in the shift SDC; stage eco's scan-enable delay), both revisions;
       sign-off again from stage final at ``bf113a1`` and from sign-off at
       ``a6085a9``
     - sign-off, both: SIGNOFF PASS for both at the third sign-off
       (base 27 checks, cut 28); own floorplan check fails on both
     - base -25.50 extracted, +5.18 after round 1, -3.20 extracted, +5.54
       after round 2, +5.4 at sign-off; cut -32.57, +5.08, +6.35,
       +6.4
     - \-
     - base +3.0, cut +2.9 at FF at sign-off; from ``scan_en``
       in shift mode +58.5 and +54.9 at FF
     - 0 (both)
     - 0 markers after stage route in the base, 5 in the cut; 0 at
       sign-off
     - \-
   * - drc-keepout
     - stage drc of commit ``9a559a8`` (a keep-out over a marker against a
       supply) by hand on ``full-12``'s base eco database, 8 threads
     - stage drc
     - \-
     - \-
     - \-
     - \-
     - 0 router markers (10.8 min)
     - \-
   * - cut-probe
     - stage eco of commit ``b607575`` (setup repair without clones or
       buffers), one round on ``full-8``'s cut after its first round, by
       hand, 7 threads
     - hold repair (3 cells), routing; no result (machine replaced)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - views-1
     - hand-off views and the own checks on the final database of
       ``full-2`` (2 threads)
     - views and own checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - mutants-2
     - ``signoff run --only bench,coverage,mutants`` after the nine-cycle
       check and the two last ``hazards`` CTUs (commit of this row)
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - views-trial
     - hand-off layout and shift views on ``full-3``'s final database,
       4 threads (7 min); both SDCs read back at TT
     - views
     - +134.0 (TT, func SDC)
     - \-
     - -19.0 (TT)
     - \-
     - \-
     - \-
   * - grt-probe
     - ``full-3``'s tree, global route stopped after three extra rounds, no SDC, 4 threads (3 min)
     - global route
     - \-
     - \-
     - \-
     - 457 (377 on M6, 408 at x 300 to 360 um)
     - \-
     - \-
   * - grt-m6
     - ``full-3``'s tree, M6 without its reserve over the macros, 4 threads
     - global route (stopped in round 21 after 62 min)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - map-west
     - ``full-3``'s scan netlist placed again with the map update registers held in the west span, 6 threads
     - placement
     - -14.3
     - -103.9
     - \-
     - \-
     - \-
     - 28,571
   * - repair-probe
     - ``full-3``'s global routes, repair as in stage groute with positions compared across legalization, 4 threads
     - repair (stopped after legalization)
     - -163.6 after repair_design
     - \-
     - \-
     - \-
     - \-
     - \-
   * - reorder-base, reorder-1
     - ``full-3``'s tree before repair, chains as stitched and ordered again by leaf clock net, 4 threads
     - repair after the tree
     - +0.3, +0.4 after repair
     - \-
     - -68.9, -52.8 before repair (FF); 3,208 and 1,600 hold cells
     - \-
     - \-
     - \-
   * - recentre-probe
     - ``full-3``'s tree, tree buffers moved to the middle of their sinks and legalized, 2 threads
     - tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - pins-plain, cut-plain
     - base and cut outline with pins spread in bit order, placed as CI does (no timing), 4 threads
     - scan stitching
     - \-
     - \-
     - \-
     - 176,511 and 238,103 after 10 rounds
     - \-
     - \-
   * - pins-td, cut-td
     - the same with timing-driven placement, ideal clocks
     - global route, 10 rounds
     - -723.3, -144.2
     - -21,176, -64,098
     - \-
     - 59 and 4,076
     - \-
     - \-
   * - pins-band13, cut-band13
     - the same with a 13 um north band in the base
     - global route, 10 rounds
     - -199.1, -531.1
     - -6,413, -7,793
     - \-
     - 15 and 596
     - \-
     - \-
   * - cut-13
     - cut outline with a 13 um north band in the base, committed flow, timing-driven placement, ideal clocks, 3 threads
     - global route, 50 rounds
     - -632.7
     - -40,945
     - -8.4
     - 1,722
     - \-
     - \-
   * - cut-16
     - the same with a 16.75 um north band, which the flow then took
     - global route, 50 rounds
     - -161.4
     - -58,649
     - -8.6
     - 0 after 33 rounds
     - \-
     - \-
   * - base-16
     - base outline with the 16.75 um north band, the same trial, 4 threads
     - global route, 50 rounds
     - -148.6
     - -24,369
     - -9.4
     - 0 after 37 rounds
     - \-
     - \-

Records: "R13 trial: turned SRAM macros", "Placement of the block",
"First full pass",
"First clock tree and global route", "Full pass to GDS", "Repair on
the routed block, and the clock trunk" and "Repair in rounds, the port
registers, and the clean pass", "The clean pass to sign-off",
"Scan chains reordered by leaf clock", "Setup: the scoreboard map and repair
on the global routes", "Global route: time and the crossing over the
sample macros", "The cut outline, and the parser's coefficient pins",
"The second clean pass (full-5)", "Setup on the global routes of the
16.75 um outline: detours and layers" and "The third clean pass
(full-7)" "The fourth clean pass, both revisions (full-8)" "The fifth clean pass, both revisions (full-9)" and "The sixth clean
pass, both revisions (full-10)" and "Threshold swaps that keep their wires
(eco-vt)" and "The seventh clean pass, both revisions (full-11)" and "The eighth clean pass,
both revisions (full-12)" and "The ninth clean pass, with scan_en timed
in shift mode (full-13)".
