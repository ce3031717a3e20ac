The fifth clean pass, both revisions (full-9)
============================================

Run ``full-9`` is ``make signoff SIGNOFF_ARGS=--record`` at commit
``b607575`` in a fresh clone with an empty build folder, both revisions
side by side (base 8 threads, cut 7), one detailed router at a time. It
took 4 h 25 min for both, views and own checks included; peak 29.9 GB.
Sign-off ran from the clone, so its ``lock`` check had nothing to compare.

Stage times (start of the next stage, from the build folder's files):
synth 2.5 min; floorplan to scan_replace 2 min; place 16.6 (cut 15.9);
cts 12.8 (14.1); groute 13.8 (11.5); route 86.6 with a wait for the cut's
router (cut 45.0); eco 88.6 and 95.7 with waits for each other's router.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - base
     - cut
   * - extracted before eco (setup / hold / slew misses)
     - -21.03 / -14.46 / 16
     - -28.83 / -38.04 / 72
   * - after round 1, rerouted and extracted
     - -1.70 / +1.57 / 19
     - -17.12 / -5.40 / 4
   * - round 2, own view
     - +0.02 / +3.08 / 14 (11 nets)
     - +1.04 / +3.02 / 4 (42 nets)
   * - sign-off
     - setup -1.1 ps on 3 endpoints, hold +1.49 ps at FF, 1 slew pin at
       SS and 13 at FF; routing and DRC pass (the M3 marker after stage
       route was cleared by eco's routes)
     - setup -0.3 ps on 1 endpoint, hold +3.02 ps at FF, 4 slew pins at
       SS (output port buffers)
   * - verdict
     - SIGNOFF FAIL, 24 pass; clocks failed only on the stale pending row
       of the port registers (27.5 ps against 53.6 ps now)
     - SIGNOFF FAIL, 26 pass
   * - own checks
     - floorplan fails (mean 60.3% against 60%); placed, scan shift,
       reset pass
     - floorplan fails (one bin 87%); placed, scan shift, reset and the
       pin comparison pass

The cut's first round no longer cloned a driver (commit ``082487c``), and
its rerouted routes read -17.12 ps where ``full-8``'s read -68.66 ps; its
second round ran without the crash of ``full-8``. In both revisions the
second round met setup in its own view and lost it once rerouted.
