Full pass to GDS
================

Runs ``full-1`` and ``full-2`` are the first runs of the whole flow toward
GDS and a whole ``signoff`` run, by ``make signoff NUM_THREADS=10`` from an
empty build folder on a fresh machine, with the frozen RTL and
timing-driven placement. ``full-1`` ran the flow of commit ``97763c8`` and
stopped in the groute stage. ``full-2`` restarted from its database after
the tree with the flow of commit ``2b09b54``.

Logic checks ahead of layout
----------------------------

While the flow ran, the logic checks were run on CI's stitched netlist in
place of the final one (``signoff run --only
size,structure,equiv,rtl,crossings,gatesim``). The size, equivalence, RTL
proof (819 s) and crossing checks passed. Two checks failed.

- ``structure`` found two constant outputs (``axi_bresp[0]`` and
  ``axi_rresp[0]``) and 49 unread inputs (the two byte-address bits of
  each AXI address, ``axi_wstrb`` and bits 59 to 19 of ``ps_syn_data``).
  The interface defines all of them so: the CSR answers only OKAY or
  SLVERR, registers are whole 32-bit words with strobes ignored, and no
  syntax word has a field above bit 18. They are now listed under
  ``[[allow]]`` with these reasons.
- ``gatesim`` failed every run on the stitched netlist from two of the
  three random starts, at cycle 2::

      ERROR at cycle 2: neighbor response while rst_n is asserted

  A probe of the gate simulation showed the cause. The core reset
  register woke at 0 and ``third_valid`` at 1, so the first edge loaded
  the response register from the pipeline while the entry register
  captured the reset, and the unit reset cleared it only at the second
  edge. The bench judged the response from the second cycle of reset,
  which the RTL met only because its random start happened to differ.
  The bench now judges it from cycle 3 after power-on, when the unit reset
  has acted, and starts its reset counters at zero. The interface's reset
  rule now states from which edge the ports are quiet. All 18 gate
  simulations then passed, with the bench and structure checks.

Placement and clock tree
------------------------

Placement and the tree repeat the ``tree-wide`` run exactly at the new
thread count: timing-driven placement ends at -49.67 ps (TNS -390.7 ps),
and after the tree and repair the flow estimate is -0.57 ps of setup
(TNS -1.12 ps) and -0.19 ps of hold, with 3,163 hold buffers and
29,904 um2 of cell area including the macros' share that the tool counts
(70%). The eight taps end at 378.0 to 390.2 ps, and
clk_axi was padded with 11 buffers from 84.4 ps to 377.2 ps.

Global route
------------

The fifty-round global route converged. It needed 29 extra rounds and
41.6 minutes on one thread::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              570043        314131           55.11%             0 /  0 /  0
    M3              990698        472610           47.70%             0 /  0 /  0
    M4              895588        344044           38.42%             0 /  0 /  0
    M5              970027        227937           23.50%             0 /  0 /  0
    M6             1044247        418833           40.11%             0 /  0 /  0
    M7             1001871         39898            3.98%             0 /  0 /  0
    Total          5472474       1817453           33.21%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1299024 um

The groute stage of ``full-1`` then stopped, in two ways worth keeping.

- Hold repair on the global routes, with ``scan_en`` free, found 1,730
  endpoints and a worst of -153.5 ps, on the scan-enable pins. Those paths
  start at ``scan_en``, which both modes hold constant, so sign-off never
  times them. Each buffer made the router update its routes at once, and
  488 buffers took 80 minutes. Setup repair then went from -523.2 ps to
  +0.44 ps, and after the incremental route the estimate read -142.2 ps of
  setup (TNS -7,717 ps) and -49.2 ps of hold in functional mode.
- Decap placement stopped on a gap of 257 sites::

      [ERROR DPL-0002] Could not fill gap of 257 sites (13.88x0.27 um) at (1.19, 1.08) um

  Every ASAP7 decap cell is 4 to 22 sites wide, an even number, so odd
  gaps can't be closed with decap alone.

Since the stage wrote no database, its 140 minutes were lost. The stage now
saves the global routes before repair, repairs only setup there, and
closes odd gaps with fill cells (tried on the database after the tree:
123,519 cells placed). Hold waits for stage eco, which reads extracted
parasitics and repairs each mode with ``scan_en`` held by case analysis,
as sign-off times it. The figures at global route are estimates on
routes that put long nets on the resistive lower layers. How far they
stand from extracted timing is not known yet.

Clock slew
----------

The worst hold path on the global routes of ``full-2`` ends at a gated
scoreboard register::

    2.9   21.3   81.4  362.3 ^ scoreboard.tree[1].parity[1].row[23].gate.gate/GCLK (ICGx1_ASAP7_75t_R)
   20.7   16.4   16.0  378.2 ^ clkbuf_0_gated_clock_168/Y (BUFx12f_ASAP7_75t_L)
   41.9    9.2   20.6  398.9 ^ clkbuf_2_0_0_gated_clock_168/Y (BUFx12f_ASAP7_75t_L)
        363.6  120.9  519.8 ^ scoreboard.busy_row[272]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     -130.0   slack (VIOLATED)

Sign-off allows 60 ps of clock slew at the typical corner, and the flow
has not checked it so far. Counted over all 17,777 clock pins, each at
the worse of the slow and fast corners:

.. list-table::
   :header-rows: 1

   * - database
     - parasitics
     - worst clock slew (ps)
     - pins over 60 ps
     - pins over 100 ps
   * - after the tree and repair
     - placement estimate
     - 121.7
     - 74
     - 16
   * - after global route, before repair
     - global routes
     - 368.4
     - 232
     - 96

The worst pins lie on the gated branches. The tree builder gives each gated
net an H-tree of its own, and a gate's registers spread over up to 116 um
of the strip (the reconstruction queue's entries and the scoreboard's
rows). Gate ``row[23]`` above has 32 registers over 86 x 14 um, and its
tree stops at 15 registers a leaf.

The worst pin after the tree, ``scoreboard.busy_row[1290]``, hangs on a
leaf buffer that stands 50 to 70 um from all eight of its registers, next
to a dummy load that the tree builder added::

    Driver pins
     clkbuf_2_0_0_gated_clock_136/Y output (BUFx12f_ASAP7_75t_L) (159, 63)
    Load pins
     clkload605/A input (INVx2_ASAP7_75t_L) 0.8-1.1 (158, 63)
     scoreboard.busy_row[1288]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_L) 0.3-0.5 (116, 26)
     scoreboard.busy_row[1290]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_L) 0.3-0.5 (90, 35)

A tree built with leaf clusters of at most 25 um and 10 registers (run
``tree-cluster``, tree only, not kept) left the worst pin and its 121.7 ps
unchanged and put 129 pins over 60 ps instead of 74: the gated nets are
clustered by the buffers' load, not by those settings. The cause of the
far leaf buffer is not found yet.

Gate clones (run ``tree-clone``, tree only, then kept in the flow) split
each gate whose registers leave a gap of more than 20 um along the strip,
one gate for each group, placed at the group's centre. On the same
database this made 47 clones. In the estimate after the tree, before
repair:

.. list-table::
   :header-rows: 1

   * - tree
     - worst clock slew (ps)
     - pins over 60 ps
     - pins over 100 ps
     - latest register (ps)
     - registers over 450 ps
   * - as in ``full-2``
     - 121.7
     - 74
     - 16
     - 526.6
     - 1,621
   * - ``tree-clone``
     - 66.0
     - 56
     - 0
     - 491.2
     - 1,050

The worst slew is now at a gate's clock pin on a tap tree, not at a gated
register. Gated registers still trail the taps (383.7 ps at the latest).

Run ``clone-1`` then ran the committed tree stage whole on the same
database. Against ``full-2`` after the tree and repair:

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - hold buffers
     - taps (ps)
   * - ``full-2``
     - -0.57
     - -1.12
     - -0.19
     - 3,163
     - 378.0 to 390.2
   * - ``clone-1``
     - +0.21
     - 0
     - -0.56
     - 2,942
     - 371.9 to 383.7

Its global route did not converge: after all fifty extra rounds 6
overflow were left (M2 1, M4 2, M6 3, total usage 33.63% against
33.21%), and the stage stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

So the clones are not yet judged on the global routes. The overflow is
small, and where it lies has not been read yet.

Repair on the global routes
---------------------------

In ``full-2`` the global route repeated exactly (0 overflow, 1,299,024 um,
38.5 minutes). Repair then took 45 minutes::

    [INFO RSZ-0038] Inserted 223 buffers in 127 nets.
    [INFO RSZ-0094] Found 1885 endpoints with setup violations.
        final |       8 |     545 |       61 |      4 |    34 |    +0.0% |    0.101 |   -49627.3 |        0.0 |      0 |
    worst slack max -103.79
    worst slack min -129.98
    tns max -4066.79

Setup repair reached +0.10 ps on its own estimate, and the incremental route
after legalization left -103.8 ps (TNS -4,067 ps). Decap and fill then
filled every gap (123,212 cells). The worst setup paths start at gated
scoreboard registers and end at the enables of other scoreboard gates::

    150.06  248.41 ^ clock_trunk_1_0/Y (BUFx16f_ASAP7_75t_L)
     57.12  501.06 ^ scoreboard.lookup_gate.gate/GCLK (ICGx1_ASAP7_75t_R)
     14.14  613.01 ^ scoreboard.left_bits[0][59]$_SDFF_PN0_/CLK (SDFHx4_ASAP7_75t_SL)
      2.71 1384.45 v scoreboard.tree[0].parity[0].row[4].gate.gate/ENA (ICGx1_ASAP7_75t_R)
      2.41 1363.69 ^ scoreboard.tree[0].parity[0].row[4].gate.gate/CLK (ICGx1_ASAP7_75t_R)
    -103.79   slack (VIOLATED)

The launching register is clocked 322 ps after the gate that captures its
enable. Two things stand out for the tree: the gated branch adds about
170 ps under its gate, and the first trunk stage takes 150 ps at the slow
corner on the global routes. At the fast corner it takes 106.0 ps on the
global routes and 34.6 ps in the estimate after the tree.

Detailed route
--------------

Detailed routing of ``full-2`` finished clean in 1 h 44 min at 10 threads
(peak 36.8 GB), with the global route's 0 overflow behind it::

    [INFO DRT-0199]   Number of violations = 44740.
    [INFO DRT-0199]   Number of violations = 9293.
    [INFO DRT-0199]   Number of violations = 620.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1047897 um.
    Total number of vias = 1355168.
    [INFO ANT-0002] Found 0 net violations.

.. image:: layout_routed.png

The congestion picture of the routed DEF (``make pictures``, 5 um bins)
peaks at 65.8% on the horizontal layers, in the rows above and below the
macros, and 50.1% on the vertical ones; no bin is above 80%.

.. image:: congestion.png

Stage eco has not run on it. To reach a whole ``signoff`` run in the time
left, fill, DEF and GDS were made from the routed database directly
(build folder ``full2x``, the route database standing in for eco's), and
``signoff run`` ran on them with ``--record``.

Sign-off
--------

``signoff run`` on the routed database of ``full-2`` (fill and GDS made
directly, no eco) passed lock, design, bench, coverage, mutants, gatesim
(18 of 18 on the final netlist), size, structure, equiv, crossings,
placement, macros, grid, routing, power, ir, drc (95 of 473 windows), lvs
(metal traced to the cells' pins), corners, sdc, constrained, exceptions and
goals, 25 in all, and ended in SIGNOFF FAIL. Three checks failed::

    fail setup/func/SS: -0.081876 ns (at least 0), scoreboard.left_bits[0][59]$_SDFF_PN0_/QN to scoreboard.tree[0].parity[1].row[6].gate.gate/ENA; 191 of 36740 endpoints miss, by 4.974 ns in all
    fail hold/func/FF: -0.10693 ns (at least 0), coef_buf.output_entries[88]$_DFFE_PP_/QN to scoreboard.busy_row[272]$_DFF_P_/SI; 1242 of 36740 endpoints miss, by 19.03 ns in all
    fail output_hold/func/FF: -0.004379 ns (at least 0), sample_buf.nbr_rsp_data[15]$_DFF_P_/QN to pr_nbr_rsp_data[15]; 61 of 564 endpoints miss, by 0.1038 ns in all
    fail slew/func/SS: 319 pins over; worst _131012_/A 0.5212 ns (at most 0.32), hold19115/Y 0.5178 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.086213 ns (at most 0.0536), tx_coef_data[58]$_DFFE_PP_/CLK at 0.5102, mean 0.424; 382 of 1201 port registers over
    fail slew/func/TT: 291.81 ps (at most 60), scoreboard.busy_row[272]$_DFF_P_/CLK; 114 of 17583 pins over

.. list-table::
   :header-rows: 1

   * - item
     - worst
     - endpoints or pins
   * - setup, func, SS
     - -81.9 ps
     - 191 (TNS -4.97 ns)
   * - hold, func and shift, SS
     - -63.8 ps
     - 202
   * - hold, func and shift, TT
     - -88.5 ps
     - 482
   * - hold, func and shift, FF
     - -106.9 ps
     - 1,242
   * - output hold, FF
     - -4.4 ps
     - 61 of 564 outputs
   * - slew over 320 ps, SS / TT / FF
     - 521.2 / 458.3 / 464.5 ps
     - 319 / 148 / 161 pins
   * - port-register spread, SS / TT / FF (53.6 ps)
     - 86.2 / 82.6 / 79.3 ps
     - 382 / 207 / 18 of 1,201
   * - clock slew at TT (60 ps)
     - 291.8 ps
     - 114 of 17,583 pins

The worst setup and hold paths are the ones that the global routes showed:
gated scoreboard registers against the enables of other gates, and free
registers into late gated ones. Extraction puts setup 22 ps better than the
global-route estimate (-103.8 ps). Hold is what stage eco is for, and it
did not run.

The figures of this run are recorded in ``runs/signoff.csv``
(``--record``): power 87.6 mW, cell area 15,718 um2, die 43,869 um2,
1,047,900 um of wire. Each failed item stands in ``signoff/pending`` with
its figure.

Not run
-------

Stage eco, the hand-off views and the own checks on the final database.
The logic checks above the layout ran first on CI's stitched netlist.

Next
----

- The clock tree. Some gates' registers lie in two groups far apart. The
  tree builder's log for ``gated_clock_136`` gives a sink region 115 um
  wide, an average sink wire of 95.06 um (16.87 um for its neighbour
  ``gated_clock_137``) and three dummy loads, so its H-tree puts leaf
  buffers in the empty middle. The gate clones above answer that in the
  estimate and must now be judged on the global routes. The flow must
  also bound clock slew (60 ps at the typical corner), and the trunk's
  first stage, three times slower on the global routes than in the
  estimate, needs a look at its layers.
- The repair at global route costs about ten seconds a buffer, because
  each change updates the routes. Stage eco repairs on extracted
  parasitics instead, and has not run yet.
