R13 trial: turned SRAM macros
=============================

The customer asks for a strip of about 5:1. With the macros standing
upright (R0 and MY in facing pairs, one row) the core is the macro height
plus its bands, about 100 um, and the strip comes out between 3:1 and 4:1.
A 5:1 strip of the same area is about 440 x 85 um, which only turned
macros can fill: two rows along the long edges, pins facing a central
logic band. We tried that on a small design before fixing the floorplan.

The trial design (``flow/trial/r13_trial.sv``) has two ``fakeram_256x128``
macros with every pin class in use: 128 write-data flops, address, write
enable and chip enable flops into each macro, ``rd_out`` into 128 flops, and
``clk``. ``sh flow/trial/run.sh turned`` builds it from its own RTL and SDC
with the block's stage scripts (``pdn.tcl`` is replaced by
``flow/trial/pdn_turned.tcl``, which has a turned macro grid in place of the
upright one), and
``sh flow/trial/run.sh upright`` builds the fallback, one facing pair with a
9 um channel. Both ran at 4 threads. The picture is the turned trial after
clock tree synthesis (``runs/r13_trial.png``).

Turned arrangement
------------------

The macros are R90 along the north edge and R270 along the south edge of a
106 x 76 um die, with a 40 um band between them. Turned, the macro's M4 pins
lie across M4's direction (horizontal in the technology LEF, pitch 48 nm),
and its M4 supply stripes run north to south beside M5. The floorplan
script moves each macro by less than one pitch so that every pin centre
sits on an M4 track and an M5 track.

Supply joined without trouble. M6 straps cross the turned M4 stripes and
via stacks take them to the M9 straps::

    [INFO PDN-0001] Inserting grid: turned - macro_a
    [INFO PDN-0001] Inserting grid: turned - macro_b
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Placement, the clock tree (272 hold cells on the macro inputs) and global
routing passed, with no overflow on any layer and 32,398 um of global
wire. Detailed routing then stopped in pin access::

    [INFO DRT-0165] Start pin access.
    [ERROR DRT-0073] No access point for macro_a/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for macro_b/rd_out[0] (fakeram_256x128).

We repeated pin access alone on the routed database in three ways: with the
pins on M4 and M5 tracks as above, with ``-via_in_pin_bottom_layer M4
-via_in_pin_top_layer M5`` and with ``-via_access_layer M5``, and with the
macros moved onto M4's cross tracks (x pitch 36 nm). Every run ended with the
same error, and with ``rd_out[0]`` left unconnected the router stopped at
``rd_out[1]``.

Diagnosis
---------

The abstract's pins are 24 x 24 nm squares on M4 at the macro's edge, and
the whole macro is an M4 obstruction. Upright, a pin is reached by a wire
on its own track from outside the macro, in M4's direction. Turned, that
wire would run along the edge inside the obstruction, so the only way in is
a VIA45 from M5. VIA45's M4 enclosure is 46 x 24 nm, wider than the pin in
the pin row's direction, so it reaches into the obstruction on both sides
and the router rejects it. A turned ``fakeram_256x128`` therefore cannot be
routed with the kit's abstract, and a copy with a changed abstract would no
longer be the macro that sign-off holds the layout to.

Upright arrangement
-------------------

The fallback pair routed clean. Detailed routing converged after six
optimisation passes::

    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 10410 um.
    Total number of vias = 9872.

Its GDS was checked with the kit's KLayout deck (``flow/trial/drc.py``), in
10 um windows over the whole die, with the macros' LEF pins drawn in and
the taps within the latch-up distance of each window added. The first runs
found two classes of marker beyond a stock block's in the power grid, and
``flow/pdn.tcl`` was changed for both before this run:

- ``V6.S.1-2-3`` (V6 spacing, 45 nm), 43,472 markers in the via stacks from
  M9 to the rails, which pdngen builds at its default cut pitch. The stacks
  now use a cut pitch of 114 nm.
- ``M6.W.2`` and ``M7.W.2`` (640 nm maximum width), 306 and 1,859 markers on
  the stack pads, which were as wide as the 1.6 um M9 strap. The stacks are
  now four cuts wide.

After the change every marker lies in a class that stock blocks break too.
The deck's M4.W.3 markers (7,884) all lie on the macros' own 96 nm supply
stripes and are the abstract's, and the 28 latch-up markers
(``ACTIVE.LUP.1``) of the first run went once each window held the taps
near it.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - rule (upright trial, 99 windows)
     - markers
   * - ``GATE.S.1``, ``LIG.S.4-5``, ``V1.S.4``
     - 22, 547, 547
   * - ``M4.S.5``, ``M5.S.5``
     - 8, 4
   * - ``M8.W.2``
     - 4,035
   * - ``V2.M3.AUX.2`` to ``V7.M8.AUX.2``
     - 36,845
   * - beyond a stock block
     - 0

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - turned (R90, R270)
     - upright (MY, R0)
   * - die
     - 106.2 x 75.6 um
     - 84.6 x 102.3 um
   * - supply connection
     - both nets connected
     - both nets connected
   * - global route overflow
     - 0
     - 0
   * - hold cells after the tree
     - 272
     - 263
   * - detailed route
     - stops in pin access (DRT-0073)
     - 0 violations
   * - DRC beyond a stock block
     - not reached
     - 0 classes

Decision
--------

The block keeps the upright strip: five facing pairs in one row, each
sharing a 10 um channel, with a 6 um band to the south and a 10 um band to
the north for the cut. At 50% utilization of the synthesized cells
(12,719 um2 of standard cells and 14,045 um2 of macros) the core is
394.2 x 100.2 um, an aspect ratio of 3.9:1 against the customer's 5:1. A
5:1 core of that area would be 88.9 um tall, less than the 100 um that an
upright macro and its bands need. The README states this as a deviation.

Not checked: the turned trial has no detailed route, so no DRC, timing or
antenna figures exist for it. The upright trial's DRC ran on the trial's own
GDS, not on the block.
