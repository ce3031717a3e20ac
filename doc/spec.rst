Macapa-VPS specification
========================

Macapa-VPS (``vps``) is the VPDU pipeline sequencer and sample buffer of the
8K VVC decoder. It sits between the entropy decoder and the transform,
prediction and loop-filter engines. It walks the coding tree of each
128x128 CTU, cuts it into records inside 64x64 VPDUs, issues each record to
the engines once the neighbors that its prediction reads are reconstructed,
buffers coefficients in a ping-pong of two banks, adds residuals to
predictions, and keeps two VPDUs of reconstructed samples for the prediction
engine's neighbor reads and for the loop filter. It is one flat block in
ASAP7 with ten ``fakeram_256x128`` macros, closed at 933 MHz.

The port and register behaviour is in the interface note; this document
gives the sizes, the units and their timing, the workload, the floorplan and
the clocking.

Rates and sizes
---------------

We size everything from the 8K120 4:2:0 sample rate.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - derivation
   * - sample rate
     - 7680 x 4320 x 1.5 x 120 = 5.972 Gsample/s
   * - clock at eight samples a cycle
     - 746.5 MHz, plus a quarter for intra stalls = 933 MHz, 1,072 ps
   * - samples in a VPDU
     - 64 x 64 luma + 2 x 32 x 32 chroma = 6,144
   * - unstalled VPDU
     - 6,144 / 8 = 768 cycles
   * - sustained budget
     - 768 x 1.25 = 960 cycles a VPDU
   * - coefficient bank
     - 6,144 x 16 bits = 98,304 bits = 768 words of 128 bits = 3 macros
   * - coefficient ping-pong
     - 2 banks = 6 macros
   * - sample buffer
     - 2 VPDUs x 6,144 x 10 bits = 122,880 bits in 4 macros of 131,072
       (93.75% full)
   * - availability maps
     - 32 x 32 positions of 4x4 luma samples, for 2 trees and 2 CTU
       parities = 4,096 flops
   * - coded-word flags
     - 768 a bank, 1,536 flops

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - module
     - clock
     - function
   * - ``vps``
     - both
     - top level, reset pipelines, boundary registers
   * - ``vps_csr``
     - clk_axi, clk
     - AXI4-Lite slave and AXI-domain registers; core-domain registers and
       the timed crossing between the two clocks
   * - ``vps_walker``
     - clk
     - syntax decode, split stack, VPDU order, records
   * - ``vps_scoreboard``
     - clk
     - availability maps, two-cycle lookup, in-order issue against credits
   * - ``vps_desc_queue``
     - clk
     - one descriptor queue of ``DESC_DEPTH`` entries; three instances
       (transform, prediction, reconstruction)
   * - ``vps_coef_buf``
     - clk
     - two banks of three macros, coded-word flags, zero fill, bank
       handoff, transform read sequencer
   * - ``vps_recon``
     - clk
     - residual and prediction join, eight add-and-clip lanes, block
       masks, update messages
   * - ``vps_sample_buf``
     - clk
     - four macros, two slots, write combining, neighbor port,
       loop-filter stream
   * - ``vps_sram``
     - clk
     - wrapper of one ``fakeram_256x128``
   * - ``vps_clock_gate``
     - clk
     - wrapper of the integrated clock gate, test enable ``scan_en``
   * - ``vps_pipe``
     - clk
     - a plain pipeline register stage, used for the long crossings of
       the strip

Walker
~~~~~~

The walker decodes one syntax word a cycle when it can. It keeps a stack of
open nodes (position, size, split kind and next child) with room for the
deepest legal tree: one 128 level, one quad level to 64, and multi-type
splits down to 4, ten entries. At the 128 level it applies the VPDU rules,
so that a CU of 128 is emitted as 64x64 pieces and a binary vertical split
of the CTU visits VPDUs 0, 2, 1, 3. A CU word becomes one to five records
(an ISP CU with four parts and a chroma record), emitted one a cycle into
the scoreboard's input register. The walker holds a CTU word while the
outstanding count of the CTU parity that it would open is not zero.

Scoreboard
~~~~~~~~~~

The scoreboard keeps a busy bit for each 4x4 luma position of each tree and
CTU parity. A record's bits are set when it is issued and cleared by its
update message. A position is waited for only while its bit is set, so
positions that are decoded later than the record never hold it, and
positions decoded and reconstructed earlier read as clear.

Two maps per tree, one for each CTU parity, let a CTU start while the one
before it drains. The left column of a CTU is read from the other parity's
map at x = 31. The walker's CTU rule (the interface note, issue rules) makes
a map all clear before it is reused. This costs 4,096 flops against the
2,048 of a single map per tree with a saved column, and removes a drain
condition at every CTU boundary.

The lookup takes two cycles and one record at a time:

1. Read the row above and the column to the left of the record's rectangle,
   over the extent of the interface note's issue rules, from the maps of
   the record's trees, and the luma bit at the bottom-right corner for a
   CCLM chroma record. Register the bits and the outstanding counts.
2. Reduce them, and issue if nothing is busy and all three queues have a
   credit. Otherwise retry from step 1.

So a record issues at most one every two cycles, which is far above the
record rate of any VPDU (the densest, 128 luma records of 4x8, needs one
every six cycles). No bypass is needed: the next record's step 1 starts only
after the previous record's bits are set.

The update message (trees, CTU parity, rectangle in 4x4 units, rounded out)
leaves the sample buffer when the record's last block enters the assembly
register, crosses the strip through one ``vps_pipe`` stage, and clears the
bits in the next cycle. Availability therefore reaches the map late and
never early. Records never share a position in a map, except ISP parts,
which wait for every earlier record.

Descriptor queues
~~~~~~~~~~~~~~~~~

Each queue is a flop array of ``DESC_DEPTH`` 64-bit entries with a
registered output. The scoreboard counts credits for the three queues and
issues to all three in one cycle. The transform queue drives ``tx_desc``,
and a copy of each descriptor taken there goes to the coefficient read
sequencer. The prediction queue drives ``pr_desc``. The reconstruction queue
is internal and drives block order, masks and update messages.

Coefficient buffer
~~~~~~~~~~~~~~~~~~

Word w of a bank is row w mod 256 of macro w / 256 of that bank. Bank A and
bank B macro k form coefficient pair k and share one channel and one set of
registers. Each bank has 768 coded-word flags, set by parser writes and
cleared when the bank returns to the parser; a word whose flag is clear is
read as zero without a macro access. Flags are kept a word each rather than
a 4x4 subblock each, because the 2x4 chroma of a 4x8 inter CU owns a single
word.

The read sequencer takes one record at a time from its copy of the
transform descriptors, computes the record's word range from the running
word count of the VPDU, waits for the record's end beat, and reads one word
a cycle. The read data passes a two-stage output register to ``tx_coef``.
A parser write to the same macro in the same cycle wins, and the read waits.

Reconstruction
~~~~~~~~~~~~~~

Two input registers (the boundary register and a skid register) hold the
residual and prediction beats. A pair is taken when both are valid and the
assembly path has room. The eight lanes add a signed 16-bit residual to a
10-bit prediction and clip to 0..1023 in one stage. The block assembly
register collects the two beats of a block with the block's sample mask,
computed from the record's rectangle, and hands the block (160 bits, mask,
slot, block index) to the sample buffer.

Sample buffer
~~~~~~~~~~~~~

A 4x4 block of 160 bits does not divide a 128-bit word, and the macros have
no write mask. Each block is therefore split into an MSB word (the upper
eight bits of its 16 samples, 128 bits) and an LSB lane (the lower two bits,
32 bits). The four lanes of an aligned group of four blocks (g = b / 4)
share one LSB word.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - word
     - macro
     - row
     - layout
   * - MSB of block b, slot s
     - b mod 4
     - 96 s + b / 4 (0 to 191)
     - sample i in bits 8i+7 to 8i
   * - LSB of group g, slot s
     - g mod 4
     - 192 + 24 s + g / 4 (192 to 239)
     - block b mod 4 in lane bits 32k+31 to 32k, sample i in bits 2i+1 to 2i
       of the lane

Writes: a block with a full mask writes its MSB word directly. A block with
a partial mask first reads its MSB word and merges. LSB lanes go through a
two-entry write-combining buffer keyed by group; an entry that is allocated
reads the group's LSB word first, so lanes that other records wrote survive,
and is written out when all four lanes are in, when a third group needs an
entry, or at the end of the VPDU.

Neighbor reads: a request reads the MSB word and, unless the neighbor port's
last LSB word is of the same group and slot, the LSB word. Both are
forwarded from the assembly register and the combining entries when those
hold the block. The response register is three cycles after the request
register.

Per macro, neighbor reads win over writes and writes over loop-filter reads.
The loop-filter reader prefetches into a small buffer, so the stream keeps
its rate when it loses the macro for a few cycles.

Access count per macro
~~~~~~~~~~~~~~~~~~~~~~

Every macro is single ported, so its accesses per VPDU must stay under the
960-cycle budget. The MSB words of a group lie in four macros and the LSB
words rotate, so each macro carries a quarter of every kind.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - access (per VPDU, per macro)
     - typical VPDU
     - worst (8x8 intra, 4x4 chroma)
   * - MSB writes
     - 96
     - 96
   * - LSB reads at allocation and LSB writes
     - 48
     - 64
   * - MSB reads for partial blocks
     - 0
     - 0
   * - loop-filter reads (MSB and LSB)
     - 120
     - 120
   * - neighbor reads, MSB
     - about 40
     - 310
   * - neighbor reads, LSB after the port's cache
     - about 20
     - 190
   * - total
     - about 324
     - 780

The worst case counts 64 records of 8x8 luma with 4x4 chroma: each reads
five blocks above and four to the left in luma and three and two in each
chroma component, 1,240 reads a VPDU, of which the LSB cache catches about
two fifths. 780 accesses leave 180 cycles of the 960 for conflicts.

Dependency loop
~~~~~~~~~~~~~~~

When record n+1 reads samples of record n, it waits for the loop:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - event
   * - 0
     - last beat pair of record n taken at the ports
   * - 1
     - skid register
   * - 2
     - add and clip
   * - 3
     - assembly register; update message leaves
   * - 4
     - crossing register (``vps_pipe``)
   * - 5
     - busy bits cleared
   * - 6
     - lookup step 1 (7 if a retry was under way)
   * - 7
     - lookup step 2, issue
   * - 8
     - queue output register
   * - 9
     - ``pr_desc_valid``

The dependent record's descriptor is therefore valid at most ten cycles
after the last beat pair of the record that it depends on. The prediction
engine then reads its neighbors (three cycles each, pipelined) and starts
its prediction. With the engine latencies of the workload the whole loop is
about 22 cycles.

Sustained workload
~~~~~~~~~~~~~~~~~~

The bench's sustained workload and its figures are given in the section
written with the bench (below), with the reason for each choice.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - clock
     - port
     - period
     - notes
   * - clk
     - ``clk``
     - 1.072 ns
     - core clock
   * - clk_axi
     - ``clk_axi``
     - 2.144 ns
     - generated from clk by two in the SoC, rising edges aligned with
       every other clk edge at the boundary
   * - shift
     - both
     - 10 ns
     - scan shift, ``scan_en`` = 1

The crossings between clk and clk_axi are synchronous and timed. STA cannot
see a pulse lost or doubled across the 2:1 ratio, so the core knows the
phase of clk_axi from a toggle flop clocked by clk_axi, sampled in the core.
An event from the core into the CSR is made sticky in the core until the
CSR acknowledges it, and a strobe from the CSR into the core is accepted on
exactly one clk edge. Core-domain registers are written through this
crossing.

Every flop is a scan flop without reset, so resets are synchronous. Clock
gates are ICGs behind ``vps_clock_gate`` whose test enable is ``scan_en``.
The unit's reset is ORed into each gate's enable, so gated flops see their
reset. There are four scan chains: three on clk and one on clk_axi, with no
lockup latches.

Modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1, both
clocks at 10 ns).
