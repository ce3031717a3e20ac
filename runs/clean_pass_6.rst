The sixth clean pass, both revisions (full-10)
==============================================

Run ``full-10`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
with an empty build folder, both revisions side by side (base 8 threads,
cut 7), one detailed router at a time. It tries the fixes that the misses
of ``full-9`` called for (record "The fifth clean pass, both revisions
(full-9)"):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - miss in ``full-9``
     - cause read
     - fix (stage)
   * - base slew: 13 pins at FF (327.1 ps) and 1 at SS
     - one BUFx24 of stage place drove 62 loads in a 55 um strip along the
       south edge; stage eco can only size, and the buffer was the largest
     - signal nets held to 40 loads by repair on the global routes
       (groute, ``GROUTE_MAX_FANOUT``)
   * - cut slew: 4 output port buffers, worst 339.5 ps at SS
     - ``BUFx2`` of ``buffer_ports`` driving the wire to the edge and the
       4 fF port load; both eco rounds left the same pins
     - every output port buffer sized to ``BUFx4`` before the global
       routes (groute)
   * - setup: base -1.1 ps, cut -0.3 ps
     - each second eco round met setup at zero in its own view and lost
       1 to 2 ps once its nets were rerouted and extracted
     - eco's setup repair aims 5 ps above zero (``ECO_SETUP_MARGIN``) and
       its slew repair 5% under the limit (``ECO_SLEW_MARGIN``)

First try
---------

The first try, at commit ``7f8910f``, sized the port buffers inside the
first repair pass of stage groute, after ``global_route
-start_incremental``. ``replace_cell`` there left the parasitic estimator
with invalid nets, and the next ``repair_design`` stopped both revisions::

  groute: 547 output port buffers sized to BUFx4
  [ERROR EST-0104] inconsistent parasitics state

Commit ``02e0e17`` sizes them right after the tree's database is read,
before any estimate, and legalizes them with ``detailed_placement``. The
run went on from stage groute in the same clone and build folder: the
stages before it had the same inputs and were not run again.

Global routes
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - cut
   * - output port buffers sized to ``BUFx4``
     - 547
     - 560
   * - setup on the global routes before repair
     - -35.19 ps (as ``full-9``)
     - -32.49 ps
   * - first repair pass: fanout / slew misses found
     - 463 / 130
     - 534 / 99
   * - buffers inserted by ``repair_design`` (nets)
     - 913 (572)
     - 1,039 (621)
   * - setup after the first pass
     - -31.9 -> +14.0 ps, no overflow
     - -31.1 -> +15.4 ps, no overflow

Detailed routes
---------------

Stage route took 40 min for the base (peak 32.3 GB) and 48 min for the
cut, one after the other. The base's routes ended with one M3 spacing
marker between a signal wire and ``VSS`` at (72.50, 21.03) um, the cut's
with five of the same kind, at (40.03, 73.46), (72.68, 17.25), two at
(376.52, 1.64 and 2.13) and (347.11, 97.99) um.

Stage eco
---------

Setup / hold in ps and slew misses, on the extracted routes (the stage's
own extraction at SS; hold with ``scan_en`` free):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - base
     - cut
   * - extracted before eco
     - -35.74 / -30.57 / 4 (worst ``place12922/A``, 354.6 ps)
     - -32.57 / -31.15 / 0
   * - round 1, own view after repair
     - +5.16 / +3.01 / 5; 244 hold cells, 608 nets to reroute
     - +5.07 / +3.02 / 0; 226 hold cells, 553 nets to reroute
   * - round 1's router
     - three tries: the first two stopped with DRT-1231 at
       ``coef_buf.copies[186]/SE`` and ``scoreboard.busy_row[2179]/SE``
     - two tries: the first stopped with DRT-1231 at
       ``transform_queue.entry[7].value[22]/D``
   * - after round 1, rerouted and extracted
     - -1.59 / +2.98 / 2 (``place13337/A``, 320.8 ps)
     - -7.10 / +2.90 / 0
   * - round 2, own view after repair
     - stopped in setup repair (below); by hand with the fix (probe
       ``base-r2``): +5.11 / +2.98 / 2, 14 nets to reroute
     - +6.90 / +3.00 / 0; 15 cells sized, 2 hold cells, 42 nets to
       reroute
   * - after round 2, rerouted and extracted
     - ``base-r2``: +1.73 / +3.01 / 2 (``place13337/A`` 320.8 ps,
       ``place13339/A`` 320.6 ps)
     - -4.42 / +3.00 / 0

The cut's rounds lost 12.2 and 11.3 ps of setup to rerouting, against 1
to 2 ps in ``full-9``, so the margin of 5 ps did not cover it. The worst
path after round 2 (``sample_buf.queue[380]`` to
``sample_buf.access_data[279]``) ends through ``place7050``, a buffer on a
long net of the sample span. Round 2 sized it from ``BUFx6f`` to
``BUFx12f`` (SLVT), where its stage read 123.26 ps; rerouted with the
larger cell's pins, the same stage took 137.56 ps. Sizing the driver of a
long routed net moves its pins and reroutes the net, and the new route
can cost more than the larger drive gains.

The base's second round stopped in its setup repair, in the move that
removes buffers::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  'fanout18811/Y' and net 'net18810' at grid (312075, 14535): found
  route to 1 pins, expected 40

``fanout18811`` is one of the buffers of stage groute's fanout repair,
and its net drives 40 logic inputs. It is not among the nets that the
router's retries of round 1 freed (those of the scan-enable pins named by
DRT-1231), and why the incremental global routes reached only one of its
pins was not found. Stage eco means to size only, so
commit ``9268a08`` adds ``-skip_buffer_removal`` to its setup repair. No
round of ``full-10`` removed a buffer (0 in each repair table), so the
rounds that ran are those of the fixed script.

Probe ``base-r2`` ran round 2 by hand with that fix, on a copy of the
base's database after round 1, in a folder of its own: +5.11 ps in its
own view, and +1.73 ps, hold +3.01 ps and the same two slew pins once its
14 nets were rerouted and extracted (the stage's own extraction, both
corners on it). Its loss to rerouting was 3.4 ps. It was not taken to the
final stage or to sign-off, so the base has no sign-off from this flow.
The two pins are the inputs of two buffers from stage place; repair
reported both nets as repaired in round 2 while the pins stayed over, and
they were not read further.

Stage times
-----------

From the build folder's files (start of the next stage), in minutes:
synth and floorplan to scan_replace 3; place 17 (both); cts 14 (cut 16);
groute 20 (cut 21), with the fanout repair; route 40 for the base and 48
for the cut, one after the other; eco 93 for the cut with waits for the
base's router, and 139 for the base until its second round stopped, three
router tries of round 1 included; the cut's final stage and views 6;
the cut's sign-off 25.

Sign-off of the cut
-------------------

``signoff run signoff/vps_cut.toml`` on the cut's final database ended in
SIGNOFF FAIL, 25 checks passing:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row vps_cut:electrical:slew/*: remove the row
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.004417 ns (at least 0), sample_buf.queue[380]$_DFF_P_/QN to
           sample_buf.access_data[279]$_DFFE_PP_/D; 20 of 36759 endpoints miss, by 0.03609 ns in all
   ERROR frozen       0 of 1 items passed
           error run: frozen.start: there is no file build/vps/final/vps.odb

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``full-9``
     - ``full-10``
   * - setup at SS
     - -0.3 ps, 1 endpoint
     - -4.4 ps, 20 endpoints, TNS -36.1 ps
   * - pins over 320 ps
     - 4 at SS (output port buffers)
     - none
   * - hold at FF / SS
     - +3.02 / +13.7 ps
     - +3.0 / +14.7 ps
   * - clock slew at TT, port registers' window
     - 43.9 ps, 16.3 ps
     - 44.1 ps, 17.6 ps
   * - IR drop, power
     - 1.33%, 87.0 mW
     - 1.40%, 87.1 mW
   * - shift-mode setup at SS
     - +4,434 ps
     - +4,452.8 ps
   * - cells placed, SLVT
     - 112,088, 0.5%
     - 112,988, 0.5% (604)
   * - own floorplan check
     - one bin at 87%, mean 67.3%
     - one bin at 88% at (221.08, 71.08), mean 67.9%

DRC, LVS, routing (the five M3 markers of stage route were cleared by
eco's routes), the logic checks, gate simulation, crossings, clocks and
the SDC checks pass. ``frozen`` could not run, since the base had no final
database; the pin comparison of ``make signoff`` could not run for the
same reason.

Verdict
-------

The slew fixes worked where they could be judged: the cut has no pin over
the limit, and the base's extracted routes had 4 pins over before eco
(worst 354.6 ps), where ``full-9`` had 16. The setup margin of stage eco
did not: the reroute after each round took 11 to 12 ps in the cut, more
than the margin, and the cut ended 4.1 ps worse than in ``full-9``. The
loss comes from sizing drivers of long routed nets, whose reroute with
the larger cell's pins costs more than the drive gains; a next step is to
keep eco's setup repair off the drivers of long nets, or to judge each
size change on the rerouted net before keeping it. Neither was tried.

The picture ``runs/layout_cut_full10.png`` is the cut's final DEF of this
run, drawn by ``scripts/layout_picture.py``.
