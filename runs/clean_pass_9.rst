The ninth clean pass, with scan_en timed in shift mode (full-13)
================================================================

Run ``full-13`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
with an empty build folder on a new machine, both revisions side by side
(base 8 threads, cut 7), one detailed router at a time. The clone was
made at commit ``1091f3e`` at 22:01, which leaves ``scan_en`` free in the
shift SDC. Commit ``8622a16`` (stage eco's scan-enable delay, below) was
pulled into it at 23:05, while stage groute ran. make writes a stage's
input stamp when it reaches the stage, and stage eco's stamp was written
at 23:15, after the pull, from the content of ``8622a16``; no stage before
it reads the changed script. Every stage thus ran at the inputs of
``8622a16``.

scan_en in shift mode
---------------------

Up to commit ``4fdc1bf`` the shift SDC held ``scan_en`` at 1 by case
analysis, so shift mode timed no path from the port; the functional SDC
holds it at 0. Commit ``1091f3e`` leaves it free in the shift SDC, with
5,000 ps against ``clk`` and against ``clk_axi``, and stages cts and eco
repair hold on its paths with the rest (against both clocks).

``scripts/mode_paths.tcl`` timed the paths from the port on each final
database, one corner a session. With the shift SDC of ``4fdc1bf`` and the
base's hand-off SPEF it found no path from ``scan_en`` at either corner
(0 endpoints). With the shift SDC of this run, ``make mode_paths`` on
sign-off's parasitics of the third sign-off (the hand-off SPEF gave
figures within 0.2 ps of these):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - paths from ``scan_en``
     - base, SS
     - base, FF
     - cut, SS
     - cut, FF
   * - setup, ps
     - +3,910.2
     - +4,347.8
     - +3,942.4
     - +4,359.1
   * - hold, ps
     - +136.9
     - +58.5
     - +130.9
     - +54.9
   * - endpoints
     - 17,830
     - 17,830
     - 17,796
     - 17,796

The endpoints are the ``SE`` pins of the 17,583 scan flops and the test
enables of the clock gates and their clones.

Hold on the scan-enable tree
----------------------------

Stage cts repairs hold with ``scan_en`` free. On the placement estimate it
found 2,529 endpoints in the base, inserted 1,567 hold cells and stopped
with 26 endpoints left, all ``SE`` pins, worst -10.3 ps at FF at
``scoreboard.busy_row[140]`` (RSZ-0066); in the cut it inserted 1,803
and left -16.3 ps at an ``SE`` pin. The worst path starts at the
budget's minimum of 0 from the mean arrival of ``clk_axi`` (197.5 ps at
FF), passes the port buffer and one tree buffer (65 ps), and ends at a
flop of a late gated branch of ``clk`` (264.9 ps). Setup on these paths is
over 4 ns in shift mode, and functional mode holds the port constant.

Stage eco of ``8622a16`` puts one ``HB4xp67`` and a ``BUFx8`` between the
port buffer and the tree while the worst hold from the port is under
10 ps. On the cts database of this run (placement estimate, a scratch
session) that took the worst from -10.27 to +30.13 ps. In the run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage eco
     - base
     - cut
   * - round 1, extracted: setup, hold (both modes), slew misses
     - -25.50 ps, -29.03 ps, 5
     - -32.57 ps, -31.15 ps, 0
   * - worst hold from ``scan_en`` before and after the delay cells
     - -5.47 / +38.43 ps (the new nets without wire)
     - -7.46 / +47.51 ps
   * - after setup repair (threshold swaps and sizes)
     - +5.18 ps
     - +5.08 ps
   * - hold cells
     - 254, hold +3.02 ps
     - 226, hold +3.02 ps
   * - clock work
     - 1 leaf driver upsized (``BUFx8`` to ``BUFx12f``, 75.2 ps at TT)
     - 2 pads ahead of early port registers
   * - nets to route again; router tries
     - 531; 1 stopped, 2 routed
     - 461; 1 stopped, 2 routed
   * - round 2, extracted
     - setup -3.20 ps, hold +2.80 ps; worst from ``scan_en`` +58.39 ps;
       setup repaired to +5.54 ps, 3 hold cells, 6 nets routed again
     - setup +6.35 ps, hold +2.89 ps: met
   * - after the rounds
     - setup +5.54 ps, hold +3.00 ps: met
     - (met in round 2)

The SPEF of the base's round 2 and of its last timing session warned
(STA-1652) that it could not find ``scan_en_delay_round1_0:8``: the new
net between the port buffer and the delay cell had the delay cell's name,
and the reader took the net's inner node for a pin of that instance.
The first sign-off found that net without parasitics (below).

Stages up to the detailed route
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - cut
   * - hold repair at stage cts (placement estimate)
     - 1,567 cells; setup +0.51 ps, hold -0.45 ps in functional mode
     - 1,803 cells, 16.3 ps left at an ``SE`` pin (RSZ-0066); setup +0.22 ps,
       hold -0.65 ps in functional mode
   * - setup on the global routes, before and after the first repair pass
     - -31.9 / +13.9 ps
     - -31.1 / +15.4 ps
   * - router markers after stage route
     - 0
     - 5
   * - detailed route, elapsed and peak
     - 44 min (DRT), 38.2 GB
     - 42 min (DRT), 31.6 GB

Stage times
-----------

End of each stage's database (UTC). A stage's time runs from the end of
the stage before, so a wait for the router lock is counted in the stage
that waits.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stage
     - base
     - cut
   * - synth, floorplan, pdn, scan_replace
     - 22:06 (5 min)
     - 22:06 (5 min)
   * - place, scan_stitch
     - 22:28 (22 min)
     - 22:27 (21 min)
   * - cts
     - 22:47 (19 min)
     - 22:49 (22 min)
   * - groute
     - 23:15 (28 min)
     - 23:16 (27 min)
   * - route
     - 00:06 (51 min; DRT 44 min, peak 38.2 GB)
     - 00:55 (1 h 39 min; DRT 42 min, peak 31.6 GB, after the base's)
   * - eco
     - 01:49 (1 h 43 min)
     - 02:07 (1 h 12 min)
   * - drc
     - 02:03 (14 min, waiting for the cut's router; no marker)
     - 02:08 (no marker)
   * - final, hand-off views
     - 02:09 (6 min)
     - 02:12 (5 min)

The first sign-off began at about 02:13; the run's make signoff took
4 h 11 min to the end of the views.

First sign-off (commit 8622a16)
-------------------------------

Both sign-offs failed ``parasitics`` at every corner on one net,
``scan_en_delay_round1_0`` ("1 of 113,163 loaded nets have no or partial
parasitics" in the base, 1 of 114,175 in the cut), and the gate
simulation of the final netlist stopped in Yosys ("Cannot add cell
``\scan_en_delay_round1_0`` because a signal with the same name was
already created"). Stage eco had given the net between the port buffer
and the delay cell the cell's name. The two runs were stopped at about
02:26, with every other check that had ended passing (``slack``,
``electrical``, ``corners``, ``lvs``, ``macros``, ``design``, ``bench``).

Commit ``22c22f0`` first named the net apart in stage eco; that would have
changed stage eco's inputs and sent the run back to eco. It was taken back
in ``bf113a1``, which instead has stage final rename any net that has an
instance's name before it writes a view. In this run stage final renamed
``scan_en_delay_round1_0`` to ``scan_en_delay_round1_0_net`` in both
revisions; stage drc and every stage before it kept their stamps.

Second sign-off (commit bf113a1)
--------------------------------

``make signoff SIGNOFF_ARGS=--record`` was started again at 02:26 in the
same clone and build folder. Stage final and the views ran again (final
at 02:27). ``parasitics`` and ``gatesim`` passed in both revisions, and so
did every check that ended before the runs were stopped at 02:53, except
``crossings``, which failed in shift mode in both::

  fail unlisted/shift: 1640 crossings with no [[crossing]] entry:
  core_in_reset (clk) to csr.write_state[1] (clk_axi), csr.axi_toggle
  (clk_axi) to csr.phase_sample (clk), ...

With ``scan_en`` free the shift mode selects the D inputs too, and its SDC
declares ``clk`` and ``clk_axi`` as two clocks, so sign-off took them as
unrelated there; in functional mode ``clk_axi`` is generated from
``clk``. Commit ``a6085a9`` relates the two clocks in the sign-off
configuration, since the tester drives them in phase. ``signoff run
signoff/vps.toml --only crossings`` on the base's final database then
passed (4 of 4 items).

A stray rebuild during the third sign-off
-----------------------------------------

At 02:58 ``make port_slacks`` was started by hand in the clone with
``NUM_THREADS=2``. The thread count is part of each stage's input stamp,
so make rewrote every stamp from floorplan to final, built floorplan, pdn
and scan_replace of both revisions again (02:59 to 03:00) and had started
place when it was stopped at 03:04. No database from place on was
written, the final databases and views that sign-off reads were not
touched, and the logs of those four stages now hold the stray runs'. The
stamps were written again from the run's own thread counts (8 and 7) and
dated before the databases, and a make of each final stamp then left them
unchanged. ``make port_slacks`` was run again at 03:05 with the run's
thread counts.

Third sign-off (commit a6085a9)
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` was started a third time at 02:53
in the same clone and build folder; final and the views were up to date.
At 03:04 the stray make of the section above was stopped by process
name, which also ended the two ``signoff_revision`` recipes (their command
lines hold ``make port_slacks``); make reported them terminated, and the
two sign-off runs, already under way, ran on to the end (03:26)::

  SIGNOFF PASS vps: 27 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS vps_cut: 28 passed; not applicable: lock, antenna,
  rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's home, where
the locked limits' source is absent; CI compares the lock. The own checks
that the recipes would have run next were run by hand at 03:27 with the
same make targets, revisions, build folders and thread counts (below).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - base
     - cut
   * - setup at SS, mode func
     - +5.395 ps (92,544 endpoints timed in both modes)
     - +6.352 ps (92,442)
   * - hold at FF and SS (both modes)
     - +3.003 ps and +12.1 ps
     - +2.887 ps and +14.7 ps
   * - shift setup at SS and FF
     - +3,910.2 ps, +4,347.8 ps
     - +3,942.4 ps, +4,359.1 ps
   * - slew and load
     - no pin over at any corner
     - no pin over at any corner
   * - clock slew at TT
     - 56.8 ps
     - 44.1 ps
   * - port registers of ``clk`` at SS, functional mode
     - 1,201 within 24.7 ps of the mean (359.0 ps)
     - 1,201 within 17.6 ps of the mean (362.1 ps)
   * - port registers of ``clk`` at SS, shift mode (every scan flop,
       since ``scan_en`` reaches it)
     - 17,447 within 81.4 ps (limit 500 ps)
     - 17,447 within 171.3 ps
   * - IR drop (VDD, VSS), power at TT
     - 1.26% (8.80 mV), 0.99%; 88.6 mW
     - 1.40% (9.77 mV), 0.89%; 87.1 mW
   * - DRC, LVS, routing, parasitics, crossings, gate simulation
     - pass
     - pass
   * - equivalence, frozen pins
     - pass (``frozen`` not applicable)
     - pass; ``frozen``: 0 changes of ports, pin order and pins
   * - mutants
     - 28 of 30 (93.3%, 3 proved equivalent), 16 of 20 (80%)
     - 27 of 30 (90%, 2 proved equivalent), 16 of 20 (80%)
   * - placed cells
     - 114,070
     - 112,988

The mutant figures differ between the two runs on the same RTL: the cut's
run also keeps ``rtl/vps_scoreboard.sv:414`` (``ctu_clear``) as a
survivor, which the base's proved equivalent. ``runs/signoff.csv`` is
recorded from this sign-off. ``signoff run --release`` was not run.

Own checks on the final databases
---------------------------------

Run by hand from 03:27 to 03:33 with the recipes' make targets (logs in
the run's log folder). Placement, scan shift (chains of 5,815, 5,816,
5,816 and 136 flops), reset (no control output unknown from cycle 24 of
96), the clock-spread and port-slack reports and, for the cut, the pin
comparison (1,072 ports, 210 north pins moved -7.29 um with the edge, 862
in place) pass. The floorplan check fails on both, as in ``full-12``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - own floorplan check
     - base
     - cut
   * - utilization of the free area
     - 54.7% (50.0% at the floorplan)
     - 60.4% (55.6% at the floorplan)
   * - mean density outside the channels
     - 60.7% against 60%: fails
     - 67.9% (not held in the cut)
   * - worst 10 um bin outside the channels
     - 77% at (251.08, 1.08)
     - 88% at (221.08, 71.08) against 85%: fails
   * - SLVT cells
     - 745 of 114,070 (0.7%)
     - 620 of 112,988 (0.5%)

Both misses are listed in ``signoff/pending``. The design is therefore
not signed off, although both revisions pass the sign-off command.

Sign-off's ``timed_endpoints`` rose from 74,714 in ``full-12`` to 92,544
in the base (92,442 in the cut), and its exception count from 2 to 1,
since the shift mode now times the scan-enable tree and the functional
paths at 10 ns and holds nothing by case analysis.
