Verification plan
=================

The top-level testbench ``tb/vps_tb.sv`` plays every unit around ``vps``: the
parser, the transform engine, the prediction engine, the loop filter and an
AXI4-Lite master. It is written from the interface note and the
specification, and it checks the design only at its ports and registers.
The expected records, dependencies and samples come from the reference model
``model/vps_ref.py``, which is written from the same documents and uses the
Python standard library alone.

Reference model
---------------

The model walks the syntax words of a case as the interface note describes:
the split stack, the VPDU rules at 128, the order 0, 2, 1, 3 after a binary
vertical split of the CTU, dual trees, 64x64 pieces, ISP parts, CCLM luma and
chroma records, the ``first``, ``last``, ``ctu_last``, ``above_prev``,
``slot``, ``ctu`` and ``seq`` fields, and every rejection rule. For each record it allocates the
coefficient words, lists the blocks and masks in reconstruction order, and
finds the latest earlier record that its prediction reads under the issue
rules. An intra or CIIP record at y = 0 of a CTU whose word sets
``above_prev`` also waits for the last record of the previous CTU. It also
lists the neighbor blocks that a prediction engine would read
through the port.

From these it writes one case file per stream into ``tests/cases/``. The
files are generated and say so in their first line.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - line
     - content
   * - ``S``
     - syntax word, and 1 if the walker must reject it
   * - ``C``
     - coefficient beat: ``we``, address, ``last``, ``vpdu``, and the
       record that the end beat closes (-1 for none)
   * - ``P``, ``B``
     - parser pause; barrier with the expected ``ERR`` bits, the records and
       VPDUs finished before it, and flags for register checks
   * - ``R``
     - expected descriptor, the record it waits for, an extra prediction
       delay, a missing-record flag, its VPDU and its neighbor requests
   * - ``A``
     - a record whose words must all be on ``tx_coef`` before a given
       syntax item is taken
   * - ``T``
     - extra transform latency of a record, in cycles
   * - ``H``
     - a record whose descriptor the transform takes only after the end
       beat of a later record has been taken
   * - ``E``
     - a record that must be issued while a given earlier record is still
       in reconstruction
   * - ``F``
     - a record from whose first pair the prediction engine reads one given
       block every cycle, for a given number of cycles
   * - ``V``
     - VPDU position, slot, last record and the checksum of its 768
       loop-filter beats

Coefficient data, residuals and predictions are hashes of the beat's
position, the record's coefficient words and its descriptor. The bench and
the model compute the same functions, so the samples never have to be
stored. ``python3 model/vps_ref.py`` writes the files,
``python3 model/vps_ref.py --check`` regenerates them and fails on any
difference, and ``--stats`` prints the statistics that the workload note
quotes.

Testbench
---------

Both clocks come from one process, so every ``clk_axi`` rising edge is a
``clk`` rising edge. Resets are driven at clock falling edges and sampled
synchronously. ``scan_en`` and ``scan_in`` are 0, and the instance keeps its
default ``DESC_DEPTH``. A cycle count in the bench is a count of ``clk``
rising edges, and a transfer is dated by the edge at which valid and ready
are both sampled high. "n cycles after" means n edges later.

The engines:

- The parser sends the items of the case in bitstream order. It either keeps
  an output register of eight entries for each stream, or offers the next
  item only after the one before it is taken (the strict source of the
  protocol models).
- The transform engine checks each descriptor, then every word of the record
  in address order against what the parser wrote in that use of the bank,
  zero for words not written, and ``tx_coef_last`` on the last. The first
  word must follow the record's end beat. Residual beat j of a record is a
  hash of the words up to j.
- The prediction engine checks each descriptor and reads the record's
  neighbor blocks one a cycle. Every answer must come exactly four cycles
  after its request. It must hold every sample as of six cycles before the
  request, or as of five cycles when no other request was taken since the
  pair that wrote it. A sample changed later may have its old or new value.
  Prediction beats follow the last answer.
- Residual and prediction beats are taken as pairs. A low ``tx_res_ready``
  or ``pr_pred_ready`` may rise only while the other is high. The bench
  keeps a copy of both slots, changed at the second pair of a block, and
  merged through each record's masks.
- The loop filter checks the position, order, ``lf_last`` and samples of
  every beat against that copy, and the checksum of each VPDU against the
  model.
- The AXI4-Lite master keeps one write and one read in flight, sends a write
  address and its data in either order, and checks every answer.

The bench also checks, on every run:

- the descriptor sequence on both ports, field by field
- that a record's descriptor appears only six or more cycles after the last
  pair of the record that it waits for, so its neighbors are readable
- that it appears no earlier than nine cycles after that pair, the shortest
  dependency loop of the specification, in which the map is cleared five
  cycles after the pair
- that the first record of a CTU appears only after the CTU two before it
  is reconstructed
- that a record with an ``E`` line appears before the record that it must
  not wait for is reconstructed
- that a record of a new VPDU takes no pair before its slot has streamed,
  and a VPDU streams only after its last record
- that valid stays high with its data stable until the transfer, on every
  output stream
- that ``pr_nbr_req_ready`` is low only in reset or in the cycle after a
  request whose two words lie in one macro
- that neighbor requests take at most half of the cycles of every stream,
  which the six-cycle rule assumes
- that every port of a domain is quiet from four cycles after its reset is
  sampled low until it is sampled high, and no neighbor answer comes in the
  core reset
- the counters, ``STATUS`` and ``ERR`` at the end of each stream
- a watchdog on the run length and on 20,000 cycles without a transfer

Runs
----

Each run is one ``plusargs`` entry in ``design.json``. The ``cases`` run
plays several streams with a core reset between them, so that each starts
from sequence number 0.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - run
     - streams and engines
     - review findings
     - protocol model cases
   * - ``workload``
     - the sustained workload of the workload note; prints
       ``FIGURE vpdu_cycles``
     - R11, R20, R27
     -
   * - ``dense``
     - an intra picture, a CTU of 4x8 ISP CUs and one of 4x8 inter CUs;
       prints their figures
     - R28
     -
   * - ``cases``
     - the review streams with random engine stalls; then 4x8 and 8x4
       CUs in bitstream order from the strict source with slow engines;
       the protocol model cases; the densest intra VPDU, which prints
       ``FIGURE worst_vpdu_cycles``
     - R1 to R8, R10, R18, R21 to R23, R29
     - 1 to 4
   * - ``latency``
     - chains of intra CUs that each read the one before, with engines that
       are always ready; a probe of each record's last block five cycles
       after its last pair with no other request in between, whose answer
       nine cycles after the pair must hold the new samples; every third
       record holds its last beat and probes the half-written block; prints
       ``FIGURE loop_cycles``
     - R11, R26
     - 5
   * - ``rst_core``
     - ``rst_n`` alone in mid-traffic, with an ``IRQ_EN`` write in progress
       and a neighbor answer due; register accesses during the reset; a
       register read in the first ``clk_axi`` cycle after it and a
       coefficient beat offered from the first ``clk`` cycle; reset values;
       a second stream to its end
     - R14, R16, R24, R25
     -
   * - ``rst_axi``
     - ``rst_axi_n`` alone in mid-traffic, with a core register write in
       progress; a core register read in the first cycle after it; the
       stream runs on unchecked by the reset
     - R24
     -
   * - ``csr``
     - the walker held by ``CTRL.enable``; every rejection rule, each
       followed by ``ERR.syntax`` and ``irq``; a VPDU closed one record
       early and one closed with a record left over (``ERR.coef``); counters
       and ``CMD.clear``; an event swept across the ``ERR`` clear and a
       counter increment swept across ``CMD.clear``, both at each
       ``clk_axi`` phase; strobes, write orders and unmapped addresses;
       responses held by a master that is not ready; a core register read
       in progress when ``rst_n`` is asserted, which must end with SLVERR
     - R15, R16
     -
   * - ``positions``
     - intra CUs that read exactly one 4x4 position of a slow CU still
       outstanding: a 4x4 luma CU at (56,80) of an odd CTU and one at
       (80,88) of an even CTU, each read by its right neighbor; in a
       ternary column, a 4x16 CU at (80,0) read only through the last
       position of the above row of the 4x16 CU at (76,16);
       ``STALL_COUNT`` must count
     -
     -
   * - ``hazards``
     - records that share map positions, coefficient words or an LSB word,
       records that read the previous CTU's bottom row behind records held
       in a slow transform, a merge held by a flood of neighbor reads, and
       CUs read only through one luma map row (see below)
     -
     -

Where each finding is met:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - id
     - case
   * - R1
     - 4x8 and 8x4 inter CUs and chained 16x16 intra CUs from the strict
       source, with both engines taking few descriptors (``cases``); at
       ``DESC_DEPTH`` 8 through ``scripts/throughput.sh``
   * - R2
     - all-skip VPDUs between coded ones, and a whole skip CTU
   * - R3
     - a CTU that ends with a delayed 8x8 intra CU, followed by a 64x64
       intra CU at (0,0)
   * - R4
     - CIIP CUs behind an intra CU, IBC CUs behind delayed inter CUs
   * - R5
     - CCLM in single-tree CUs and after the last luma CU of dual-tree VPDUs
   * - R6
     - horizontal and vertical ISP at 64, 32, 16, 8x16, 16x8, 16x4 and
       8x8 (8x2 parts), in both trees
   * - R7, R18
     - 4x8 and 8x4 inter CUs, one of each pair coding its chroma word;
       ternary splits down to 4-wide parts
   * - R8
     - an intra CTU with a late last CU, a one-CU skip CTU, then an intra CTU
   * - R10, R21
     - a CTU of 64 8x8 intra CUs with 4x4 chroma a VPDU; cycles reported
   * - R11
     - the loop assertion of ``latency`` and the workload figure
   * - R14
     - ``rst_core``
   * - R15
     - the two sweeps of ``csr``
   * - R16
     - register values after power-on and after ``rst_n`` with every
       register changed; the bench cannot see flops behind a gate directly
   * - R20
     - every intra CU whose above-right or below-left samples are decoded
       later, in all streams
   * - R22, R23
     - a dual-tree VPDU of 4x4 luma intra CUs; neighbor requests every cycle
   * - R24, R25
     - ``rst_axi`` and ``rst_core``
   * - R26
     - the held last beats of ``latency``
   * - R27
     - the workload with the parser one record ahead of the transform
   * - R28, R29
     - ``dense``; 128x128 and 128x64 CCLM CUs in ``cases``

The ``hazards`` run plays one stream with engines that take up to 16
descriptors and a loop filter that is always ready:

- ISP parts inside one row of 4x4 map positions: a 16x4 CU with horizontal
  ISP (four 16x1 parts, CCLM chroma) and a 4x16 CU with vertical ISP (four
  1x16 parts), each followed by an intra CU that reads the last part, and a
  16x4 CU with vertical ISP. Every part is 60 cycles slow in the transform,
  so a part issued before the one before it is reconstructed, or a
  following CU issued early, fails the dependency check.
- Coefficient words of small blocks: four pairs of 4x8 inter CUs (2x4
  chroma, one word each for Cb and Cr) and two 16x4 CUs with horizontal
  ISP, every word coded. The transform takes each of these descriptors only
  after the next record's end beat (``H`` lines), so each record's words
  are read after the parser has written the next record's, and every word
  is compared.
- The row above in narrow tiles: each CTU ends with a 64x64 record that is
  300 cycles slow in the transform, and the next CTU sets ``above_prev``.
  Its first record is a 64x64 planar CU at (0,0), a 32x32 intra CU at
  (0,0), the first ISP part of a 32x32 CU, a 32x32 CIIP CU, or a 32x32
  luma CU of a dual tree. Except for the 64x64 CU, whose left column
  already reaches the slow record, each of these reads nothing else of the
  previous CTU beyond its fast top-right VPDU, so it shows whether
  ``above_prev`` holds it. A CTU without ``above_prev`` with the same
  32x32 CU must issue it while the slow record is still in
  reconstruction (``E`` line).
- The kept LSB word of the neighbor port: the CCLM chroma record of a 4x8
  intra CU at (8,72) reads its own luma blocks last, at block coordinates
  (2,2) and (2,3) of the VPDU, so the port keeps their group while blocks
  (3,2) and (3,3) are old. The
  inter 4x8 CU beside it then completes the group, which is written out,
  and after inter CUs only (no neighbor reads), the 8x8 intra CU at (16,80)
  reads block (3,3) first. A kept word that survived the write gives LSBs
  that are off by up to 3. The same CTU has four 8x8 CCLM CUs whose Cb
  blocks form one LSB group, each read by the next as a left or
  above-right neighbor. A chroma group cannot be pushed out of the
  four-entry combining buffer between two such CUs, because an aligned
  8x8 luma record fills and releases its own group, so the luma group
  carries this case.
- A merge held in its macro: in a dual-tree CTU, a 16x4 luma CU at (0,32)
  with horizontal ISP writes one row of blocks (0,8) to (3,8) in each
  part, so every block of every part is partial and goes through a merge
  register. From the first pair of part 0 the prediction engine reads block
  (1,3) every cycle for 100 cycles (``F`` line). Its MSB word lies in
  macro 0 with that of block (0,8), so the merge of part 0's first block
  waits for the macro while part 1 brings the same block. The later parts
  and the CUs after them read no neighbors, so the flood is the only
  traffic on the port, and block (1,3) was written long before it. Part 1
  must wait for the merge of part 0, or the row of part 0 is lost in the
  loop-filter stream.
- One luma map row: in the next CTU (odd, so its map parity is 1), seven
  luma CUs four rows high lie at y = 104 (map row 26), at x = 0, 16, 24,
  32, 36, 40 and 48 and with widths 16, 8 and 4, and each is read by the
  CU of the same shape below it and by nothing else still outstanding.
  The reader's descriptor then shows the loop through that one map row,
  and it must not come earlier than nine cycles after the last pair.

Each of these was checked against a copy of the RTL with the rule in
question taken out, built outside the repository. Without the
``above_prev`` wait the run fails at the four first records above, and
with the wait applied to every CTU it fails at the ``E`` line. Without the
kept-word drop it fails at the read of block (3,3), with LSBs off by up to
3. Without the ISP wait the scoreboard's own assertion fires, and with that
assertion removed the dependency check fails at the second part. The last
two cases answer mutants 110 and 8 of the mutant check (see Mutants). With
merge register 0 left out of the index compare, the run fails at the
loop-filter beats of block 128 of VPDU 36. With map row 26 of parity 1
clocked on the falling edge, four of the seven readers are issued eight
cycles after the last pair.

Protocol model cases 1 and 3 come from the strict source with engines
that are always ready. Case 2 uses the same source with a transform engine
that takes at most two descriptors ahead. Case 4 is in the ``cases`` review
stream and case 5 in ``latency``. The models ran at ``DESC_DEPTH`` 8, which
the bench reaches only through the throughput script.

Throughput script
-----------------

``scripts/throughput.sh`` copies the bench to ``build/throughput``, sets
``DESC_DEPTH`` to 8, 16 and 24 in the copy, builds each with Verilator and
plain models of the two kit cells that the RTL names, and runs ``workload``
and ``cases``. It prints each figure and fails when a run fails or an
average is over 960 cycles a VPDU.

Own checks in CI
----------------

The project's own checks of the placed design (``check_placed``,
``check_floorplan``, ``check_scan_shift``) run in CI through
``scripts/ci_checks.sh``. A finding that ``signoff/pending`` lists as
TARGET.WORD keeps CI open; any other finding, a check that fails without a
finding, or a listed row that its check no longer finds fails CI. The
wrapper was run on a stand-in make file with one listed finding, one
unlisted finding and one stale row, and exited 0, 1 and 1. Each check
itself rejects its bad inputs in ``tests/cases`` (``check_bad_inputs``).
``make signoff`` runs the same checks on each final database directly, and
any finding fails it; rows keyed ``check_floorplan_final.WORD`` in
``signoff/pending`` list those findings for the reader, and no script
reads them.

CI takes the cut revision only as far as its floorplan, which already holds
its outline, taps and pins. There, the early sign-off run of
``signoff/vps_cut.toml`` judges its constraints and taps, the floorplan
check runs with ``STAGE=floorplan`` (the utilization that the outline was
sized for, pin sides, bus order and macro orientation), and
``scripts/compare_pins.py`` compares its pins with those of the base's
floorplan. The comparison fails on any west, east or south pin that is not
exactly where the base has it, on any north pin whose x, layer, shape or
order differs or that does not move with the north edge, and on a port
that is missing in either database. Its bad inputs move one east pin and
one north pin. ``make signoff REVISION=cut`` compares the two final
databases in the same way, and signoff's frozen check holds the cut's
ports, pin order and the shapes of every pin but the north ones to the
base's final database.

Results
-------

Every run passes on the RTL as it stands. The figures are from the bench
check of ``signoff run signoff/vps.toml --only bench,coverage,mutants`` in run
``mutants-2`` (folder ``build/signoff-mutants``):

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - run
     - result
     - figures
   * - ``workload``
     - pass
     - ``vpdu_cycles`` 945
   * - ``dense``
     - pass
     - ``dense_vpdu_cycles`` 1,827, ``isp_4x8_vpdu_cycles`` 6,536,
       ``inter_4x8_vpdu_cycles`` 1,010
   * - ``cases``
     - pass
     - ``worst_vpdu_cycles`` 2,695
   * - ``latency``
     - pass
     - ``loop_cycles`` 10 (mean 9 over 624 dependent records); 787 records
       read back five cycles after their last pair
   * - ``rst_core``
     - pass
     -
   * - ``rst_axi``
     - pass
     -
   * - ``csr``
     - pass
     - writes answered 6 cycles after the slave sees them; ``ERR`` events
       kept from 1 cycle after that, ``VPDU_COUNT`` increments from 3
   * - ``positions``
     - pass
     -
   * - ``hazards``
     - pass
     - 241 records in 44 VPDUs, about 39,550 cycles

Neighbor requests take at most 22% of the cycles of a stream (``latency``),
and 6% in the workload. The nine runs take about 19 s of processor time
together in that run.

Coverage
--------

``signoff run signoff/vps.toml --only coverage`` counts the nine runs
together. CI runs it with the bench and the mutants (``make ci_bench``,
folder ``build/signoff-ci``). The figures below are from the run named
under Results, in run ``mutants-2``. They are the same as
on the commit that added the ``hazards`` run:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - measure
     - covered
     - of
     - percent (limit 90)
   * - lines
     - 1,810
     - 1,810
     - 100
   * - branches
     - 797
     - 799
     - 99.75

The late ``bready`` and ``rready`` and the read cut by a core reset in
``csr`` cover the last four branches of ``vps_csr``. Two branches of
``vps_sample_buf`` stay open. A block taken by a free slot is the first
block of its VPDU and never its last, since every VPDU has 384 blocks, so
the free slot never goes straight to draining. The merge register never
had both of its entries ready in the same cycle. No exclusion is used.

Mutants
-------

``signoff run signoff/vps.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, with the default seed. We ran it in
the folder ``build/signoff-mutants`` on commit ``82cd521`` and then, with
the same RTL, in run ``mutants-2``, on the commit that adds the last
two cases of ``hazards`` and the nine-cycle check:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - draw
     - commit ``82cd521``
     - run ``mutants-2``
   * - all modules (limit 85%)
     - 26 of 30 caught (87%), 2 proved equivalent
     - 27 of 30 caught (90%), 1 proved equivalent, 1 set aside
   * - control logic (limit 70%)
     - 15 of 20 caught (75%), 1 set aside
     - 16 of 20 caught (80%), 1 set aside

The draw is the same in both runs. Mutant 13 (``record_intra`` left out of
``record_cclm`` in the scoreboard) was proved equivalent in the first run
and set aside without a proof in the second. It is equivalent, because the
walker sets ``cclm`` only on the chroma record of an intra CU, which is
never an IBC record or a later ISP part.

Every survivor of the first run is listed below. A survivor gets a test
drawn from the interface note or the specification, or an argument from
the RTL that it changes nothing at the ports. Where the change shows only
in timing that the interface note leaves free, it is listed as not killed,
since no check drawn from the note can see it.

.. list-table::
   :header-rows: 1
   :widths: 6 14 22 38 20

   * - mutant
     - place
     - mutation
     - effect
     - outcome
   * - 8
     - ``vps_clock_gate.sv`` line 9, the gate of
       ``scoreboard.tree[0].parity[1].row[26]``
     - the gate of luma map row 26, parity 1, takes the inverted clock
     - The row is written at the falling edge, so a lookup sees a clear
       one cycle early and a record can issue one retry early, eight
       cycles after the last pair of the record that it waits for.
     - killed by ``hazards`` (one luma map row), four readers issued
       after eight cycles
   * - 18
     - ``vps.sv`` line 378
     - the core reset no longer clears ``transform_skid_valid``
     - The unit reset lasts at least two cycles, since its register takes
       ``rst_n`` ORed with the entry register. Its first edge clears
       ``tx_desc_valid``, so at the second the free port clears the skid
       flag. Only ``tx_desc_data`` differs, in the first cycle after the
       reset, while ``tx_desc_valid`` is low.
     - equivalent at the interface, which defines data only with valid
   * - 19
     - ``vps_csr.sv`` line 310
     - ``phase_sample`` stuck at 0, so a register strobe is taken at both
       ``clk`` edges of its ``clk_axi`` cycle
     - A second write of ``CTRL`` or ``IRQ_EN`` writes the same value. For
       ``ERR`` and ``CMD`` the two clears act as one clear at the later
       edge, and a read still returns the value of the first edge. The
       ports see a design that takes the strobe one edge later, and the
       sweeps of ``csr`` keep events from 2 cycles and count VPDUs from 4,
       against 1 and 3.
     - not killed, since the interface fixes no edge for a register write
   * - 23
     - ``vps_scoreboard.sv`` line 414
     - ``ctu_clear`` no longer looks at the input register
     - The walker reads ``ctu_clear`` only for a CTU word, and only once its
       own record stages are empty. The input register then holds at most
       the last record of the CTU that has just ended, which has the other
       parity, so the term is always 1 where it is used. The protocol
       models need it for their CTUs of fewer records (protocol models
       note, Decisions).
     - equivalent
   * - 98
     - ``vps_sample_buf.sv`` line 1085
     - ``combine_change[1]`` inverted in the drop of the kept LSB word
     - The word is dropped in cycles where combining entry 1 holds its
       group without changing it, and kept one cycle longer where entry 1
       changes it. Every lane that enters a group drops the word by itself
       (``lsb_done``), and words on their way to a macro are forwarded, so
       the kept word is never older than the macro. Only the LSB reads of
       the port change, and with them ``pr_nbr_req_ready`` after a
       same-macro request and the macro schedule (``dense`` 1,828 against
       1,827 cycles a VPDU).
     - not killed, timing only
   * - 100
     - ``vps_sample_buf.sv`` line 1085
     - the drop of the kept LSB word on a change of one combining entry is
       lost
     - As for mutant 98, the drop on a new lane covers every change of the
       group's samples. The port keeps the word longer and reads fewer LSB
       words, and no figure moves.
     - not killed, timing only
   * - 107
     - ``vps_sample_buf.sv`` line 640
     - the ages of the combining entries grow in every cycle, not at each
       allocation
     - The ages saturate at 3 and tie, so when a group finds no entry,
       every entry of full age is written out instead of the oldest one. A
       written entry is read back when its group returns, so the samples
       stay right and only macro traffic moves (``workload`` 942 and 4x8
       ISP 6,546 against 945 and 6,536 cycles a VPDU).
     - not killed, timing only
   * - 108
     - ``vps_scoreboard.sv`` line 410
     - bit 5 of the decremented outstanding count stuck at 0
     - The bit is 1 only for a count of 33 or more. At ``DESC_DEPTH`` 8 a
       parity has at most 19 records issued and not yet cleared: 9 in the
       reconstruction queue with its output register, 8 in the record,
       component, tile, block FIFO and add stages of ``vps_recon``, and 2
       in the update path. At ``DESC_DEPTH`` 24 the same sum is 35, so the
       mutant could show there, but the bench reaches that depth only in
       the throughput script.
     - equivalent at ``DESC_DEPTH`` 8, untested at 24
   * - 110
     - ``vps_sample_buf.sv`` line 443
     - merge register 0 left out of the compare that holds a block behind
       a merge of the same block
     - The later part's block reads its MSB word before the merge of the
       earlier part is written, and the earlier part's row is lost.
     - killed by ``hazards`` (a merge held in its macro), at the
       loop-filter beats of block 128 of VPDU 36

The figures of mutants 19, 98 and 107 come from the mutant runs of
``mutants-2``, repeated for the named runs with the
mutant on. The second run leaves the other seven as survivors.

Readings of the interface note
------------------------------

Some rules leave a choice. The bench takes these readings:

- A residual or prediction beat is transferred by its own valid and ready,
  and beat k of each stream form pair k, taken when the later of the two is.
  Independent engines cannot see each other's valid, so "a pair is taken
  when both are valid" is read as the join inside ``vps``. "Rise together"
  is checked as: a ready never rises while the other is low.
- The boundary and skid registers may hold two beats of a VPDU that waits for
  its slot, and the loop-filter prefetch and output registers may hold the
  last eight beats of the VPDU that leaves it. The slot rule is checked
  outside those allowances.
- An event "n cycles after" a transfer is sampled at the n-th rising edge
  after the edge of the transfer. This dates the loop, the reset windows and
  the age of a block at a neighbor request.
- The port table of the interface note gives the neighbor response three
  cycles after the request, and its neighbor port section the fourth rising
  edge after the transfer edge. The bench follows the section.
- A request taken at the edge of a record's pair counts as one between that
  pair and a later request, so the later request is held only to the
  six-cycle rule.
- "Requests in at most half of the cycles" is read over a stream, from its
  start to its end or to a core reset. Within a stream the engine still
  sends a record's requests one a cycle, as the workload note describes.
- Under neighbor traffic a record is readable six cycles after its last
  pair, so its dependent record's descriptor may not appear earlier than
  that.
- The ``ctu`` bit counts CTU words including the one that opens the CTU, so
  the first CTU after reset has ``ctu`` 1, while ``slot`` and ``seq`` start
  at 0.
- Between VPDUs ``STATUS`` bit 2 may name the last slot or the next one, and
  is not checked.
- A ternary split of any node with a side of 128 is rejected, as in H.266.
  The interface note names only a split of the side of 128; no case uses
  the other direction.
- A split or CU word between CTUs, after the last node of a CTU, is
  rejected; no case uses it.
