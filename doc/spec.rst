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
outstanding count of the CTU parity that it would open is not zero, or while
the scoreboard's input register holds a record of that parity. Issued
records alone are not enough: a record still waiting for its lookup is not
yet counted, and the protocol models show the map reopened under it.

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

The map holds only the current CTU and the one before it, so a read above
the CTU is not looked up. Where the CTU word sets ``above_prev`` (a tile one
or two CTUs wide), the CTU above or above right is the previous one, and an
intra or CIIP record at y = 0 waits instead until the outstanding count of
the other parity is zero. Records issue in order, so by then every record
of the previous CTU has issued and been reconstructed.

So a record issues at most one every two cycles. A VPDU of 16x16 CUs has
32 records and one of 8x8 CUs 64, far below 384 records in 768 cycles. The
densest legal VPDUs (4x8 CUs with ISP, three records each, 384 records)
reach the issue limit, and they run slower for other reasons as well (the
workload section). No bypass is needed: the next record's step 1 starts
only after the previous record's bits are set.

A record marks and looks up the maps of its own components: a luma record
the luma map, a chroma record the chroma map, a record with both the two.
So an ISP CU's chroma record never shares a position with its last luma
part.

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

The queues were planned as the unit that sets the size, at 16 entries with
8 to 24 accepted. Synthesis (run place-td) gives about 109,000 cells at 8 entries, of
which the three queues hold about 5,300: the maps (31,600), the sample
buffer (36,700) and the coefficient buffer (17,300) dominate. The block is
therefore built at 8 entries, the depth nearest the estimate of 50,000
cells, and the sustained workload runs at 945 cycles a VPDU at 8, 16 and
24 alike.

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
A parser write to the same macro in the same cycle wins, and the read
waits. After such a cycle ``ps_coef_ready`` drops for one cycle so that the
read gets the macro, since a parser writing every cycle would otherwise hold
it for a whole macro's worth of words. This happens only when the transform
reads the parser's own bank, a record or two behind it.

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
32 bits). The four lanes of an aligned 2x2 group of blocks (g = b / 4, which
is the group at block coordinates gx = bx / 2, gy = by / 2) share one LSB
word.

Blocks are spread over the macros by their coordinates (bx, by) in the
component's block grid (16x16 for luma, 8x8 for each chroma component), not
by the low bits of the index. With the index, a column of blocks at one bx
falls on two macros only, and a column of neighbor reads would load them
twice as much as the others. With ``(bx + by) mod 4`` every row and every
column of four blocks touches all four macros.

.. list-table::
   :header-rows: 1
   :widths: 18 22 34 26

   * - word
     - macro
     - row in slot s
     - layout
   * - MSB, luma block
     - (bx + by) mod 4
     - 96 s + 4 by + bx / 4 (0 to 63)
     - sample i in bits 8i+7 to 8i
   * - MSB, Cb block
     - (bx + by) mod 4
     - 96 s + 64 + 2 by + bx / 4
     - as luma
   * - MSB, Cr block
     - (bx + by) mod 4
     - 96 s + 80 + 2 by + bx / 4
     - as luma
   * - LSB, luma group
     - (gx + gy) mod 4
     - 192 + 24 s + 2 gy + gx / 4 (0 to 15 above 192 + 24 s)
     - block k = b mod 4 in lane bits 32k+31 to 32k, sample i in bits
       2i+1 to 2i of the lane
   * - LSB, Cb group
     - (gx + gy) mod 4
     - 192 + 24 s + 16 + gy
     - as luma
   * - LSB, Cr group
     - (gx + gy) mod 4
     - 192 + 24 s + 20 + gy
     - as luma

Each macro so holds 192 MSB rows and 48 LSB rows, 240 of its 256.

Writes: a block with a full mask writes its MSB word directly. A block with
a partial mask first reads its MSB word and merges. LSB lanes go through a
four-entry write-combining buffer keyed by slot and group; an entry that is
allocated reads the group's LSB word first, so lanes that other records
wrote survive, and is written out when all four lanes are in, when a fifth
group needs an entry, or at the end of the VPDU. Four entries, not two, are
needed because small CUs write luma, Cb and Cr groups in turn, and with two
entries they evict each other and back up the write queue. An entry, and every word
that waits for its macro write, stays in the forwarding set until the write
is done, so a neighbor read never finds a block in neither the registers nor
the macro.

Neighbor reads: a request reads the block's MSB word and its group's LSB
word, two macros in one cycle. When both lie in the same macro the request
takes two cycles and ``pr_nbr_req_ready`` drops for one. The port keeps the
last LSB word that it read (slot, group and word), and a later request of
the same group takes the lanes from it instead of the macro. Every write of
that group's LSB word and every change of a combining entry of that group
drops the kept word, so it is never older than the macro. Words are
forwarded from the assembly register, the combining entries and the words
waiting for a write, youngest first. The request register is loaded at the
transfer edge and the response register three edges later, so the engine
samples the response at the fourth edge.

Per macro, neighbor reads win over writes and writes over loop-filter reads.
The loop-filter reader prefetches into a small buffer, so the stream keeps
its rate when it loses the macro for a few cycles. A slot holds exactly one
VPDU: the port serves the blocks of the VPDU that is assigned to the slot,
and samples of older VPDUs come from the prediction engine's edge buffers.

Access count per macro
~~~~~~~~~~~~~~~~~~~~~~

Every macro is single ported, so its accesses per VPDU must stay under the
960-cycle budget. The MSB words of every row and column of four blocks, and
the LSB words of every row and column of four groups, lie in four different
macros, so each macro carries about a quarter of every kind.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - access (per VPDU, per macro)
     - 16x16 and 32x32 CUs
     - 8x8 intra, 4x4 chroma
   * - MSB writes
     - 96
     - 96
   * - LSB reads at allocation and LSB writes
     - 48
     - 72
   * - MSB reads for partial blocks
     - 0
     - 0
   * - loop-filter reads (MSB and LSB)
     - 120
     - 120
   * - neighbor reads, MSB
     - about 40
     - about 304
   * - neighbor reads, LSB after the port's kept word
     - about 20
     - about 180
   * - total
     - about 324
     - about 772

The dense case counts 64 records of 8x8 luma with 4x4 chroma: each reads
five blocks above and four to the left in luma and three and two in each
chroma component, 1,216 reads a VPDU, of which the kept LSB word catches
about two fifths. Layouts of 4x8 CUs and thin ISP parts add a partial-block
merge read for every chroma block and run over the budget. They are not
sustainable at eight samples a cycle for a second reason too: each record
sends both beats of every block that it touches, so a VPDU of 4x8
single-tree CUs takes 1,024 beat pairs. The workload section states how
much slower such content runs.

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
     - add and clip
   * - 2
     - assembly register; update message leaves
   * - 3
     - crossing register (``vps_pipe``)
   * - 4
     - update register of the scoreboard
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
engine then reads its neighbors (four cycles each, pipelined) and starts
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
lockup latches. The chains are stitched by location after placement. Once
the clock tree is built, each chain is ordered again so that it visits its
flops by gate branch and then by leaf clock net, which keeps most scan
links between flops of one leaf buffer and so keeps them out of hold
repair (run record "Scan chains reordered by leaf clock"). A chain keeps
its flops, its length and its end cells.

Modes are ``func`` (``scan_en`` held at 0) and ``shift`` (both clocks at
10 ns, ``scan_en`` left free so that its paths to every SE and test-enable
pin are timed).

Floorplan
---------

The block is a strip in one row of upright macros. Macros are placed only
as R0, R180, MX or MY. In a FinFET process the fins and gates run in one
direction across the die, and a macro turned by 90 degrees would put its bit
cells across it. The fakeram is an abstract without device layers, so no
check here would see that, and the floorplan check rejects any turned macro
instead. Turned macros would have allowed the customer's strip of about 5:1
(the turned-macro trial, kept as a run record, also failed at pin access).
With upright macros 84 um tall, a north band deep enough for the cut and
the cells at 50% utilization, the base core comes out at 3.74:1
(399.60 x 106.92 um), and the cut's at 4.01:1. The README states this as
a deviation from the strip of about 5:1, for the customer to accept or to
trade against utilization.

The north band is 16.75 um because of the cut. With a 10 um band the cut
kept 3.4 um over its macros, and its global route overflowed over the
middle sample macros, where only M6 runs east to west. With 16.75 um the
cut keeps 9.6 um, and its global route cleared after 33 rounds (run
cut-16), while with a 13 um band it ended its fifty rounds with 1,722
overflow, all over the same macros (run cut-13).

The RTL is frozen at the commit that added ``above_prev``. The outline
below is what the floorplan stage prints for its netlist with the 16.75 um
band, and the cut's figures are those of the same stage with
``REVISION=cut``. Any later RTL change needs a reason from a report, a
review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - derivation
   * - core height
     - 6 um south band + 84 um macro + 16.75 um north band, rounded up to
       whole rows: 396 rows, 106.92 um
   * - core area
     - standard-cell area / 0.50 + 10 macros of 16.72 x 84 um
       (14,045 um2)
   * - core width
     - core area / core height, rounded up to whole sites: 399.60 um for
       14,339 um2 of cells. Synthesis gives 13,266 um2 at ``DESC_DEPTH``
       8, and the floorplan counts each flop at the area of its scan twin,
       which scan replacement swaps in
   * - base core
     - 399.60 x 106.92 um, 3.74:1, utilization 50.0% of 28,680 um2 free.
       The macros are set on M4 tracks at y 7.104 um, which leaves
       16.90 um above them
   * - cut depth
     - a tenth of the free area over the core width, 7.18 um, rounded up
       to 27 rows (7.29 um), so the cut gives up 10.2% of the free area
   * - cut core
     - 399.60 x 99.63 um (369 rows), 4.01:1, with 9.61 um above the
       macros. Its utilization is 55.6% of 25,767 um2 free (the
       requirements' 55.5% is 50% / 0.9 cut short)
   * - channel
     - 10 um between the two macros of a coefficient pair; the sample
       pairs take four fifths of their span's spare width as well
       (30.92 um)
   * - die
     - core plus four rows (1.08 um) on every side: 401.76 x 109.08 um,
       43,824 um2 for the base, and 401.76 x 101.79 um, 40,895 um2 for
       the cut

West to east the strip holds the CSR, walker and scoreboard, the three
coefficient pairs, the transform and prediction queues, the two sample
pairs and the reconstruction lanes. Each span is given the area of its
units' share of the cells at the target utilization, plus its macros, and
the spans are then scaled to the core width. The floorplan script prints
the spans from the netlist it reads.

The scoreboard's map is set by the lookup beside the walker and cleared by
the update registers (``scoreboard.clear_*``), which take 25 bits from the
update pipe near the sample pairs. Placed freely, those registers went east
to the pipe and drew 38% of the map with them, so the set and erase decodes
spanned 240 um and the lookup's path to a map row's clock gate carried
380 ps of buffers (run ``full-3``). Placement therefore holds the update
registers in the west span, in front of the first macro, during global
placement, and only the update crosses the strip.

The sample buffer's logic is wired to all four of its macros at once, and
over a macro only M6 runs east to west (the macro blocks M1 to M4). With
the logic beside the sample pairs, global routing overflowed M6 over every
sample macro. The spare width of the sample span therefore goes into
channels, where the logic sits next to the pins (run record "First full
pass"). Up to run ``full-7`` the four sample macros stood as two pairs,
each facing a channel of its own, and about 1,900 nets crossed the two
middle macros, which stood back to back. Since run ``centre-1`` the flow
sets ``SAMPLE_MACROS = centre``: macro 0 faces west, macros 1 and 2 face one
middle channel, and macro 3 faces east; the middle channel takes half of
the spare width and each end a quarter. At most 1,650 nets then cross a
pair of macros, and the global route of run ``centre-1`` had 14
overflowing regions after five rounds, against 504 (record "Global route:
time and the crossing over the sample macros").

A pair is two macros that face one 10 um channel: the west macro is
mirrored (MY) so that its pins face east, the east one stands as drawn
(R0). A fakeram has its read pins on the lower half of its edge and its
write pins on the upper half, so write data comes down into the channel
from the north pins and read data leaves it to the south. Coefficient pair
k holds macro k of bank A and bank B, so one set of channel registers
serves both banks. The channel is placement area for the registers and
logic that belong at the pins (flags, zero fill and address logic of the
coefficient pairs, combining, forwarding and loop-filter logic of the
sample pairs).

Pins:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - ports
     - edge, layer
     - place
   * - ``ps_syn_*``
     - north, M5
     - above the west span
   * - ``ps_coef_*``
     - north, M5
     - above the coefficient pairs
   * - ``clk``
     - north, M5
     - middle of the edge
   * - ``tx_coef_*``
     - south, M5
     - under the coefficient pairs
   * - ``tx_desc_*``, ``pr_desc_*``
     - south, M5
     - under the queues
   * - ``pr_nbr_*``
     - south, M5
     - under the sample pairs
   * - ``tx_res_*``, ``pr_pred_*``
     - south, M5
     - under the reconstruction lanes
   * - ``lf_*``
     - east, M4
     - below the cut line
   * - ``axi_*``, ``irq``, resets, ``clk_axi``, ``scan_*``
     - west, M4
     - below the cut line

Each group of pins is spread evenly over its stretch of edge in name
order, so that a bus lies in bit order. The positions are computed from the
base outline alone. Left to the pin placer, which sees no placed cell at
the floorplan, every group came out in one bunch of about 12 um, and the
parser's coefficient registers under theirs filled one bin of the north
band to 98% in CI's placement.

The cut moves the north edge south by the cut depth. North pins keep their
x positions and order, and no east or west pin lies in the band that the
cut removes. ``make REVISION=cut`` builds the cut in ``build/vps_cut``
from the same RTL and scripts. ``make signoff`` builds and signs off both
revisions side by side, the base with 8 threads and the cut with 7; the
detailed routes of the two (stage route and stage eco's router sessions)
take one lock, since a route peaks near 31 GB on the 48 GB machine.

Utilization is a global figure, so the floorplan check also measures the
density outside the channels. Its mean must stay at or below 60% in the
base, which leaves the cut near 64%, and no 10 um bin there may pass 85%.
A bin counts when at least half of it is open to cells.

Power grid
----------

Rails run on M1 and M2. Each macro gets an M5 grid over its M4 supply
stripes. The main grid runs on M8 and M9, with via stacks down through M3
to M7 to the rails and the macro grids. Signals use M1 to M7 only.

The M9 straps are 1.6 um wide, a VDD and a VSS strap 1.4 um apart, at a
pitch of a quarter of the pair width (10.86 um). The rows in a pair's
channel are only 6 um wide between the macro halos, so the grid takes its
phase from the first channel and the floorplan starts the sample pairs a
whole number of pitches from the coefficient pairs. Every channel then
lies under one strap of each net. M8 runs over the macros only, since an
M8 strap over the rows would cut the stacks to the rails beneath it.

The
static drop must stay within 3% a rail, with 3 mW for each macro. The block
is fed over its M9 straps, so the SoC's own drop comes on top of this
figure, and its share of the SoC budget is the SoC's to set.

Clock tree
----------

``clk`` enters at the middle of the north edge. A balanced tree (equal wire
length and buffer depth) drives about eight taps along the strip at
mid-height, and local trees from the taps reach their registers at one
target latency. A plain trunk with taps every 50 um would put the end taps
100 ps or more behind the middle one, and port registers at both ends would
miss the window of 5% of the period (54 ps) from the mean arrival that
sign-off holds on ASAP7. The trunk buffers stand beside the macros, and
each tap is padded in whole buffer steps and then trimmed by the size of
its own buffer, so the taps end within 15 ps of each other. No trunk arm is
longer than 60 um: the two first arms (about 100 um each) get a repeater at
their middle, and the trunk's nets are drawn at twice the spacing on M4 to
M7, at the layers' default width. (They were drawn at twice the width as
well until run ``full-3``, where the router left "Rect Only" markers where
such wires met vias: 0.048 and 0.064 um are not in these layers' width
tables; stage eco of that run reset the width and routed those nets again
without a marker. A pass that draws them so from the tree on has not yet
run.)
Without the repeaters and the rule, the router bent one first arm over other layers,
its wire delay rose to 100 ps against 19 ps for the other, and whole taps
came 150 ps late or 110 ps early on the global routes (run record "Repair
on the routed block, and the clock trunk").

The clock gates hang on the tap trees like registers, so a gated register
trails a free one by about one gate and its small tree (some 100 ps, run
record "First full pass"). A gate whose registers lie in groups more than
20 um apart along the strip is cloned, one gate beside each group, because
the tree builder would otherwise put the leaf buffers in the empty middle
and the clock slew at those registers would exceed 100 ps (run record
"Full pass to GDS"). The SRAM clock pins are taken off the net
before the tree is built and hung on the register tree after it, so they
are not put on a tree of their own. ``clk_axi`` has a small tree at the
west end, padded to the same latency. Every port register (a register on
a path from or to a data port, at any depth of logic: 1,201 of ``clk`` and
101 of ``clk_axi``) must lie within 54 ps of the mean arrival. About half
the registers sit behind a gate and come later than the free ones, which
pulls the mean late of the free registers, and the port registers are
nearly all free; so each leaf net's port registers that come early of the
mean get a delay buffer ahead of them for each 22 ps. The few port
registers behind a gate can come late instead: one that is more than 25 ps
late has its clock pin moved up its own gated branch, one buffer level at
a time, to at most three levels. The project's clock report prints the
spread and fails outside that window.
