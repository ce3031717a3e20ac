Placement of the block
======================

The first placements of the whole block ran on the netlist at
``DESC_DEPTH`` 8 (109,363 cells after synthesis, 13,191 um2 of standard
cells). The floorplan script made the core 403.6 x 100.2 um (4.03:1) at 50%
utilization, with a cut depth of 6.54 um.

Two runs went side by side from the same scan-replaced database, at four
threads each: ``place-td`` with timing-driven global placement, and
``place-plain`` without it. Both then ran ``repair_design`` and detailed
placement.

Timing-driven placement spent most of its time in the first timing
checkpoint (about 25 minutes at overflow 0.63), where the resizer
rebuffers every critical net::

    [INFO GPL-0106] Timing-driven: worst slack -1.18e-09
    [INFO GPL-0110] Timing-driven: new target density: 0.86071414

It then ended within the 5% bar of the specification's clock (54 ps)::

    worst slack max -42.66
    tns max -7375.41

The worst path runs from the sample buffer's write-queue pointer to its
access index, 27 cells deep, with six placement buffers on the way across
the sample pairs. The plain run reached detailed placement in about six
minutes but left the long cross-strip nets unbuffered, and its worst path
(from the top's coefficient skid count into the coefficient buffer's record
end flag, through five wire buffers) missed by 536 ps::

    worst slack max -536.47
    tns max -749178.19

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - place-td
     - place-plain
   * - WNS (ps)
     - -42.7
     - -536.5
   * - TNS (ps)
     - -7,375
     - -749,178
   * - standard-cell area (um2)
     - 14,768
     - 15,566
   * - time
     - about 35 minutes
     - about 6 minutes

We keep timing-driven placement in the flow. CI places without it
(``PLACE_TIMING_DRIVEN`` = 0), since it checks constraints, macros, supplies
and the floorplan rather than slack, and must stay near 20 minutes. The
remaining paths at -42.7 ps are left to repair after the clock tree.

Not checked here: hold, congestion and routing; the clocks are ideal.
