Macapa-VPS interface
====================

This note specifies what is seen at the ports and registers of ``vps``. It is
written to be verified from. Sizes and the reasons behind them are derived in
the specification; this note gives only the rules.

Every port is registered at the boundary. Every stream uses valid/ready: a
transfer happens in a cycle in which both are high at the rising edge of the
port's clock. Once valid is raised it stays high, with its data stable, until
the transfer. All core ports are on ``clk``; the AXI4-Lite ports and ``irq``
are on ``clk_axi``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1,072 ps
   * - ``clk_axi``
     - in
     - 1
     - register clock, ``clk`` divided by two; its rising edges coincide
       with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``rst_axi_n``
     - in
     - 1
     - register reset, active low, synchronous to ``clk_axi``
   * - ``ps_syn_valid``, ``ps_syn_ready``
     - in, out
     - 1, 1
     - syntax stream from the parser
   * - ``ps_syn_data``
     - in
     - 64
     - syntax word (see `Syntax words`_)
   * - ``ps_coef_valid``, ``ps_coef_ready``
     - in, out
     - 1, 1
     - coefficient stream from the parser
   * - ``ps_coef_we``
     - in
     - 1
     - the beat writes ``ps_coef_data`` at ``ps_coef_addr``
   * - ``ps_coef_addr``
     - in
     - 10
     - word address in the parser's bank, 0 to 767
   * - ``ps_coef_data``
     - in
     - 128
     - eight 16-bit coefficients
   * - ``ps_coef_last``
     - in
     - 1
     - the beat ends a record
   * - ``ps_coef_vpdu``
     - in
     - 1
     - with ``ps_coef_last``: the record is the last of its VPDU
   * - ``tx_desc_valid``, ``tx_desc_ready``
     - out, in
     - 1, 1
     - descriptors to the transform engine
   * - ``tx_desc_data``
     - out
     - 64
     - record descriptor (see `Record descriptor`_)
   * - ``tx_coef_valid``, ``tx_coef_ready``
     - out, in
     - 1, 1
     - coefficient words to the transform engine
   * - ``tx_coef_data``
     - out
     - 128
     - eight 16-bit coefficients
   * - ``tx_coef_last``
     - out
     - 1
     - last word of a record
   * - ``tx_res_valid``, ``tx_res_ready``
     - in, out
     - 1, 1
     - residual beats from the transform engine
   * - ``tx_res_data``
     - in
     - 128
     - eight signed 16-bit residuals
   * - ``pr_desc_valid``, ``pr_desc_ready``
     - out, in
     - 1, 1
     - descriptors to the prediction engine
   * - ``pr_desc_data``
     - out
     - 64
     - record descriptor, the same word as on ``tx_desc_data``
   * - ``pr_pred_valid``, ``pr_pred_ready``
     - in, out
     - 1, 1
     - prediction beats from the prediction engine
   * - ``pr_pred_data``
     - in
     - 80
     - eight unsigned 10-bit prediction samples
   * - ``pr_nbr_req_valid``, ``pr_nbr_req_ready``
     - in, out
     - 1, 1
     - neighbor read requests
   * - ``pr_nbr_req_addr``
     - in
     - 10
     - slot in bit 9, block index in bits 8 to 0
   * - ``pr_nbr_rsp_valid``
     - out
     - 1
     - response, valid at the fourth rising edge after the request transfer
   * - ``pr_nbr_rsp_data``
     - out
     - 160
     - the sixteen 10-bit samples of the block, in raster order, sample i
       in bits 10i+9 to 10i
   * - ``lf_valid``, ``lf_ready``
     - out, in
     - 1, 1
     - reconstructed samples to the loop filter
   * - ``lf_data``
     - out
     - 80
     - eight 10-bit samples, two rows of a block, sample i in bits 10i+9
       to 10i
   * - ``lf_pos``
     - out
     - 12
     - VPDU position in bits 11 and 10, block index in bits 9 to 1, beat
       in bit 0
   * - ``lf_last``
     - out
     - 1
     - last beat of a VPDU
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data
   * - ``irq``
     - out
     - 1
     - interrupt, active high level, on ``clk_axi``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains 0 to 2 on ``clk``, chain 3 on ``clk_axi``; the RTL ties
       ``scan_out`` low and scan insertion connects the chains

Parameter ``DESC_DEPTH`` (default 8, accepted 8 to 24) is the depth of each
of the three descriptor queues. It changes no port. An engine that takes
nothing lets DESC_DEPTH + 2 records issue ahead of it: its queue, the
queue's output register and the port register.

Coordinates and block order
---------------------------

Positions are in luma samples inside the 128x128 CTU, x to the right and y
down. A VPDU is one 64x64 quarter of the CTU, with position 0 top left,
1 top right, 2 bottom left and 3 bottom right. Chroma is 4:2:0, so a luma
rectangle (x, y, w, h) has the chroma rectangle (x/2, y/2, w/2, h/2) in each
of Cb and Cr.

A block is a 4x4 sample block of one component of a VPDU. The block index b
is 0 to 255 for luma, in z-order (the Morton order of the 4x4 block
coordinates, x in the even bits) of the 16x16 luma blocks, 256 to 319 for Cb
and 320 to 383 for Cr, each in z-order of its 8x8 blocks.

Syntax words
------------

The parser sends one word for each node of the coding tree, in decoding
order. Bits 63 to 60 hold the word type.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - type
     - name
     - fields
   * - 1
     - CTU
     - bit 0 ``dual_tree``; bit 1 ``above_prev``, set when the CTU above
       or above right of this one in its tile is the previous CTU (a tile
       one or two CTUs wide). Opens the next CTU.
   * - 2
     - SPLIT
     - bits 2 to 0: 0 quad, 1 binary horizontal, 2 binary vertical,
       3 ternary horizontal, 4 ternary vertical
   * - 3
     - CU
     - bits 1 to 0 prediction (0 inter, 1 intra, 2 IBC); bits 8 to 2 luma
       intra mode; bits 15 to 9 chroma intra mode; bit 16 CIIP; bits 18 to
       17 ISP (0 none, 1 horizontal, 2 vertical)

Intra modes are numbered as in H.266 (0 planar, 1 DC, 2 to 66 angular);
chroma modes 81 to 83 are the three CCLM modes (LM, LM-L, LM-T) of H.266. The
remaining bits of each word are ignored.

A CTU word comes first. In a single-tree CTU the next word belongs to the
128x128 node. In a dual-tree CTU the CTU is split into four 64x64 nodes
without a word, and each node is sent as its whole luma tree followed by its
whole chroma tree. A SPLIT word splits the current node and the children
follow in order, each with its own words; a CU word makes the current node a
coding unit.

The walker rejects a word, sets ``ERR.syntax`` and goes on with the next word
at the same node, when:

- the type is not 1, 2 or 3, or a CTU word arrives inside a CTU, or a SPLIT
  or CU word arrives outside a CTU's tree (before the first CTU word, or
  after a CTU's tree is complete and before the next CTU word);
- a SPLIT word has a code above 4, or is a quad split below a binary or
  ternary split;
- the split breaks the VPDU rules of H.266 (a ternary split of a side of
  128, a binary horizontal split of a 128-wide node no taller than 64, a
  binary vertical split of a 128-tall node no wider than 64);
- the split gives a luma side under 4, a single-tree block of under 32 luma
  samples, or a chroma-tree block with a luma side under 8;
- a CU word has prediction code 3 or ISP code 3, or asks for ISP on an inter
  or IBC CU, on a 4x4 CU or on a CU wider or taller than 64.

Records
-------

The walker turns coding units into records, the unit of issue, coefficient
transfer and reconstruction. A record covers a rectangle of one VPDU and
carries luma, chroma or both (``comp`` in the descriptor).

- A CU that is wider or taller than 64 is cut into its 64x64 pieces, in
  VPDU order, one record each, or a luma and a chroma record each for an
  intra CU with a CCLM chroma mode.
- A single-tree CU gives one record with both components, except that a CU
  with ISP gives its luma parts as records of their own followed by one
  chroma record, and an intra CU whose chroma mode is CCLM gives a luma
  record followed by a chroma record.
- A dual-tree CU gives luma records in the luma tree (its ISP parts as
  separate records) and one chroma record in the chroma tree.
- ISP has two parts for 4x8 and 8x4 CUs and four for every other size. A
  horizontal part is w by h/n, a vertical part w/n by h.

Records leave the walker in decoding order. With the VPDU rules of H.266 this
visits the VPDUs in the order 0, 1, 2, 3, except after a binary vertical
split of the 128x128 node, which gives 0, 2, 1, 3.

Record descriptor
-----------------

The same 64-bit descriptor goes to the transform and prediction engines, in
the same order.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - meaning
   * - 1:0
     - ``comp``
     - 1 luma, 2 chroma (Cb and Cr), 3 luma and chroma
   * - 8:2
     - ``x``
     - left edge, luma samples in the CTU
   * - 15:9
     - ``y``
     - top edge
   * - 21:16
     - ``w_m1``
     - width minus one, luma samples
   * - 27:22
     - ``h_m1``
     - height minus one
   * - 29:28
     - ``pred``
     - 0 inter, 1 intra, 2 IBC
   * - 36:30
     - ``mode``
     - the CU word's luma intra mode field for a record with luma, its
       chroma intra mode field for a chroma record, whatever the
       prediction
   * - 37
     - ``ciip``
     - CIIP
   * - 39:38
     - ``isp``
     - ISP direction of the CU (0 for its chroma record)
   * - 41:40
     - ``part``
     - ISP part index
   * - 42
     - ``cclm``
     - chroma record of an intra CU with a CCLM mode
   * - 43
     - ``dual``
     - the CTU is dual tree
   * - 44
     - ``ctu``
     - CTU parity (count of CTU words, modulo 2); 1 for the first CTU
       after reset
   * - 46:45
     - ``vpdu``
     - VPDU position in the CTU
   * - 47
     - ``slot``
     - VPDU parity: the coefficient bank and sample-buffer slot; 0 for
       the first VPDU after reset
   * - 48
     - ``first``
     - first record of its VPDU
   * - 49
     - ``last``
     - last record of its VPDU
   * - 50
     - ``ctu_last``
     - last record of its CTU
   * - 51
     - ``above_prev``
     - ``above_prev`` of the record's CTU word
   * - 63:52
     - ``seq``
     - record count since reset, modulo 4096, 0 for the first record

The last record of a VPDU is the record that carries chroma and contains the
VPDU's bottom-right luma sample.

Issue rules
-----------

A record is issued to the transform, prediction and reconstruction queues in
the same cycle, in order, once all three have room. Before that the
scoreboard holds it while a sample that its prediction reads belongs to an
earlier record that is not yet reconstructed:

- intra and CIIP records read the row above from x-1 to x+2w-1 and the column
  to the left from y-1 to y+2h-1, of their own tree or trees;
- a chroma CCLM record also waits for the luma 4x4 block at the bottom-right
  corner of its rectangle;
- IBC records and ISP parts after the first wait until every earlier record
  is reconstructed;
- inter records without CIIP do not wait.

Samples in the CTU row above belong to a CTU two or more before the
record's own and are available, unless its CTU word sets ``above_prev``. In
such a CTU, an intra or CIIP record at y = 0 waits until every record of the
previous CTU is reconstructed. Samples left of the CTU belong to the
previous CTU and are checked. Samples right of the CTU or below
it are never waited for. The walker opens a CTU only when every record of the
CTU two before it is issued and reconstructed.

Coefficient transfer
--------------------

Each VPDU has a bank of 768 words. A record owns the next ``w*h/8`` words for
luma and ``w*h/32`` words for each of Cb and Cr, in the order luma, Cb, Cr,
starting after the words of the records before it in its VPDU. The parser
writes the coded words of a record by address, in any order, then sends
exactly one beat with ``ps_coef_last`` set; that beat may write a word too
(``ps_coef_we``) or carry none. The end beat of the last record of a VPDU
also sets ``ps_coef_vpdu``, and the parser then moves to the other bank.

A word that the parser did not write in the current use of the bank reads as
zero. ``ps_coef_ready`` is low while the parser's bank is still being read by
the transform side. After a beat with ``ps_coef_vpdu``, ``ps_coef_ready`` is
low for two to five cycles even when the other bank is free, and then until
it is free.

For each descriptor taken on ``tx_desc``, in order, ``tx_coef`` carries all
the words of that record in address order, the last with ``tx_coef_last``.
The first word is sent only after that record's end beat has been taken. A
bank is free again once the last word of the last record of its VPDU has
been read from the bank; up to three of its words can then still wait on
``tx_coef_ready``.

If the transform side needs a record that the parser's ``ps_coef_vpdu`` has
already closed the bank without, or the bank is closed with records left over,
``ERR.coef`` is set; missing records read as zero words.

Reconstruction
--------------

For each record, in descriptor order, the transform engine sends residual
beats and the prediction engine sends prediction beats, in the same order:
for each component of the record (luma, Cb, Cr), for each block that the
record's rectangle touches, in block index order, two beats, rows 0 and 1
then rows 2 and 3. Sample i of a beat (row-major, four samples a row) is in
bits 16i+15 to 16i of ``tx_res_data`` and 10i+9 to 10i of ``pr_pred_data``.
The two streams are joined: a pair is taken when both beats have arrived.
Each stream has its own input buffer and ready, so one engine can run a
beat or two ahead of the other. A ready falls when its buffer is full, and
a ready that is low rises only in a cycle in which the other stream's buffer
also has room. The transform engine sends the last residual beat of a record
only after it has taken that record's last coefficient word.

The reconstructed sample is ``min(max(res + pred, 0), 1023)``. Samples of a
block that lie outside the record's rectangle are ignored, and the block
keeps its earlier contents there.

Neighbor port
-------------

A request names a slot and a block of the VPDU that the slot holds. The
response is valid at the fourth rising edge after the edge that transfers
the request, and carries the block's current samples. A block changes when
the second beat pair of a record that touches it is taken. Without
contention (no other neighbor request between that pair and the request), a
request transferred five or more cycles after the pair returns the new
contents. Under neighbor traffic a write can wait for its macro, since
neighbor reads win; with requests in at most half of the cycles, a request
transferred six or more cycles after the pair returns the new contents.
A request transferred earlier returns the old or the new contents.

Requests may come every cycle while ``pr_nbr_req_ready`` is high.
``pr_nbr_req_ready`` is low in reset, and can be low for one cycle after a
request whose block's MSB and LSB words lie in the same macro. There is no
response ready; the engine must take every response. A response that is due
while ``rst_n`` is asserted is dropped.

So the last sample of a record can be read back by the dependent record's
request at most nine cycles after its last beat pair is taken.

The neighbor port serves only the VPDU that a slot holds. Samples of older
VPDUs, and of earlier CTUs, come from the prediction engine's edge buffers.

Loop-filter stream
------------------

When every record of a VPDU is reconstructed, its slot streams 768 beats to
the loop filter: blocks 0 to 383, two beats each, rows 0 and 1 then 2 and 3,
with ``lf_pos`` naming the VPDU position, block and beat, and ``lf_last`` on
the final beat. VPDUs are streamed in decoding order. The slot can take a new
VPDU once its final beat has left the slot; up to two beats can then still
wait on ``lf_ready``. A record of a new VPDU waits in reconstruction
(its first pair is not taken) while the slot is still being streamed.

Registers
---------

Addresses are byte addresses of 32-bit registers. Byte strobes are ignored:
a write writes the whole register. Bits that a register does not define
read 0 and ignore writes. Writes to ``ID``, ``STATUS`` and the counters are
ignored with OKAY, ``CMD`` reads 0, and the two low address bits are
ignored. A read of an unmapped address returns 0 with OKAY, and a write to
it is ignored with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 9 60

   * - addr
     - name
     - access
     - domain
     - fields
   * - 0x000
     - ``ID``
     - RO
     - axi
     - 0x5650_5301
   * - 0x004
     - ``SCRATCH``
     - RW
     - axi
     - 32 bits, reset 0
   * - 0x008
     - ``CTRL``
     - RW
     - core
     - bit 0 ``enable``: the walker takes syntax words only while set;
       reset 0
   * - 0x00C
     - ``IRQ_EN``
     - RW
     - core
     - bits 1 to 0 enable ``ERR`` bits into ``irq``; reset 0
   * - 0x010
     - ``ERR``
     - RW1C
     - core
     - bit 0 ``syntax``, bit 1 ``coef``; sticky until written with 1
   * - 0x014
     - ``STATUS``
     - RO
     - core
     - bit 0 ``idle`` (no record held, queued or in reconstruction, no slot
       streaming and no neighbor response due); bit 1 parser bank; bit 2
       reconstruction slot (slot of the last beat pair taken, 0 after
       reset)
   * - 0x018
     - ``VPDU_COUNT``
     - RO
     - core
     - VPDUs streamed to the loop filter, modulo 2^32
   * - 0x01C
     - ``RECORD_COUNT``
     - RO
     - core
     - records issued
   * - 0x020
     - ``STALL_COUNT``
     - RO
     - core
     - cycles in which the scoreboard held a record by an issue rule
       (neighbors, the CCLM corner, IBC, later ISP parts, ``above_prev``),
       not for queue room
   * - 0x024
     - ``CMD``
     - WO
     - core
     - bit 0 ``clear``: writing 1 clears the three counters, once

``irq`` is high while ``ERR & IRQ_EN`` is not zero, one to three
``clk_axi`` cycles after the core sets the bit.

The slave handles one write and one read at a time, and a write and a read
may be in progress together. A write address and its data may arrive in
either order. A core-domain access completes only after the core has acted
on it, so a read that follows a write to the same register returns the
written value.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a neighbor request and a write of the same block in one cycle
     - the response carries the block as the neighbor rule above gives it;
       neighbor reads win the macro, so the write waits
   * - a write, a neighbor read and a loop-filter read of one macro
     - neighbor read first, then the write, then the loop-filter read
   * - a parser write and a transform read of one coefficient macro
     - the write goes first and the read waits; ``ps_coef_ready`` then
       drops for one cycle, so the read gets the macro
   * - a parser beat and the bank handoff
     - the beat after ``ps_coef_vpdu`` goes to the other bank, and waits
       with ready low until that bank is free
   * - an end beat with ``ps_coef_we`` low
     - ends the record and writes nothing
   * - an ``ERR`` write of 1 and a new event on the same bit in one cycle
     - the event wins, the bit stays set
   * - ``CMD.clear`` and a counter increment in one cycle
     - the clear wins, the counter reads 0
   * - an AXI write and read of the same register in progress together
     - the order is free; the read returns the old or the new value
   * - an update of the scoreboard and a lookup of the same position
     - the lookup may see either state, so a record is never issued early
       and is issued at most one retry late

Resets
------

Each reset is synchronous and active low, sampled by a register on entry and
passed to the units through a short pipeline. After the second rising edge
that samples a reset low, until at most four cycles of its clock after it is
sampled high, every ready and every valid that the domain drives is low. A
transfer at that edge or before it is part of the work that the reset
discards. A reset sampled low at a single edge is enough and acts in full.
Before that edge the units still hold their earlier state, which after
power-on is unknown.

``rst_n`` alone resets every core unit: walker, scoreboard, queues, bank and
slot ownership, coded-word flags, reconstruction and the core registers
(``CTRL``, ``IRQ_EN``, ``ERR``, counters). Macro contents are kept but are
never read as valid data, since the flags and slot states start empty. The
AXI slave keeps running: ``ID`` and ``SCRATCH`` answer with OKAY, and an
access to a core register answers SLVERR (read data 0) and has no effect
until the core is out of reset. ``irq`` falls.

``rst_axi_n`` alone resets the AXI slave, ``SCRATCH`` and the ``irq``
register. A transfer in progress is dropped without a response; a core
register write in progress may or may not take effect. The core keeps
running, its registers keep their values, and its streams go on. The core
side of the crossing is cleared with the AXI side, so the first access after
the reset completes with its own result and never with one left over from
before.

An access to a core register that is in progress when ``rst_n`` is asserted
completes with SLVERR. A write may or may not have taken effect before the
reset, which clears the register anyway.
