Protocol models
===============

The scoreboard is a read-after-write check on the sample buffer, and both
buffers hand banks and slots between a writer and its readers. We check
these protocols with two Murphi models before the RTL, at the smallest size
at which requests collide. Both are run by rumur. ``make model`` (or
``make -C model``) builds and runs them and fails unless each verifier ends
with no error within five minutes. ``make -C model broken`` runs the broken
variants listed below and fails unless each one stops with its own
counterexample. A variant is chosen with the ``VARIANT`` constant, which
the make file sets in a copy of the model, so ``make -C model VARIANT=2``
runs both models with variant 2.

Every model checks four kinds of property:

- ownership, as invariants or assertions on the owner of a bank, a slot or
  a map position
- data, as an assertion at the moment a record or sample is read
- order, as an error for any message that the receiving state does not
  expect
- deadlock, as rumur's deadlock check plus a liveness property (from every
  reachable state a completed run, or a further issue, is reachable)

Message model
-------------

``model/vps_messages.m`` holds one agent for each unit that sends or takes a
message:

- a sequential entropy decoder, which sends a CTU word where a CTU opens,
  then for every record its CU word, at most one coded word and exactly one
  end beat, each only after the one before it was taken
- the syntax and coefficient boundary registers, one entry each
- the walker with its record output register and its CTU rule
- the scoreboard input register, in-order issue against the credits of the
  three queues, the outstanding count per CTU parity and the update input
- the coefficient buffer with two banks, the end-beat count, the close on
  ``ps_coef_vpdu``, and the read sequencer with its copies of the taken
  transform descriptors
- a transform engine that holds up to two descriptors and sends a residual
  beat after the record's word, and a prediction engine that reads the
  previous record through the neighbor port before it sends its prediction
  beat
- reconstruction, which joins the two beats, writes the slot and sends the
  update through the crossing register
- two sample-buffer slots and the loop-filter stream

The decoder picks the shape of every VPDU as it goes. The first VPDU is a
chain of intra records that each read the one before, a run of inter
records, a single skip record or a pair. Later VPDUs are a skip record or a
pair. Each VPDU may open a new CTU. A run is four VPDUs, so both banks and
both slots are reused and a CTU parity is reused.

Sizes: ``DESC_DEPTH`` 8, the smallest accepted, and 12 records in a dense
VPDU, the fewest with which full queues stop the syntax stream before the
VPDU's last CU word. A record has one coefficient word and one block.

The model leaves out split words, block order inside a record, the macro
arbitration of the sample buffer (a block is readable from the moment it
enters the assembly register, as forwarding makes it), coefficient
addresses, registers and resets. Dense VPDUs after the first one are left
out to keep the run under five minutes.

Scoreboard model
----------------

``model/vps_scoreboard.m`` runs the scoreboard cycle by cycle. One rule is
one clock cycle, with two free inputs a cycle: the AND of the three queues'
room, and the reconstruction of the oldest issued record. It contains:

- a busy bit per position, for both trees and both CTU parities
- the outstanding count per parity
- the input register and step 1, which reads the row above, the left column
  and, for a CCLM chroma record, the luma bit at the bottom-right corner,
  and registers whether any of them is busy and whether nothing is
  outstanding (the RTL registers the bits and reduces them in step 2, which
  decides the same)
- step 2, which issues if nothing is busy, the queues have room and, for IBC
  and later ISP parts, nothing was outstanding
- bits set at the issue edge, the next record's step 1 in the following
  cycle, and no bypass
- the update path (reconstruction output register, crossing register, the
  scoreboard's update register) and the clear at the edge after it
- the walker's CTU rule on ``ctu_clear``

The walker sends an endless stream of CTUs. Each CTU is single or dual tree,
with a partition of whole, two halves in either direction or four quarters
per tree, and every CU is inter, intra or IBC. An intra CU may use CCLM, and
a CU of two positions may use ISP with two parts, which in one direction
round out to the same positions.

Sizes: a map of 2x2 positions per CTU and tree, at most three records issued
and not reconstructed, and CTU numbers counted modulo 4 by the checks.

A reference check, independent of the maps, tracks every record that is
issued and not reconstructed by CTU number rather than parity. At issue it
fails if such a record covers a sample that the issuing record reads (the
whole collocated luma rectangle for CCLM, every earlier record for IBC and
later ISP parts). An invariant holds each busy bit equal to the presence of
an outstanding record of that tree and parity covering it, so a lost or
stray update is caught when it happens. Setting a bit that is already set
is an error.

The model leaves out the intra angle (every intra record reads the full
extent), CIIP (looked up as intra), maps larger than 2x2, and more than
three records in flight.

Results
-------

Runs use four threads on a shared machine. A broken variant stops within
two seconds. Its state count and trace length vary a little between runs,
because the search is multi-threaded.

.. list-table::
   :header-rows: 1
   :widths: 22 10 44 12 12

   * - model
     - variant
     - result
     - states
     - time
   * - messages
     - 0
     - no error
     - 5,110,877
     - 124 s
   * - scoreboard
     - 0
     - no error
     - 1,073,940
     - 47 s
   * - messages
     - 1
     - deadlock
     - about 1,200
     - under 1 s
   * - messages
     - 2
     - unexpected coefficient beat
     - about 300
     - under 1 s
   * - messages
     - 3
     - CTU opened over an unreconstructed record of its parity
     - about 10,000
     - under 1 s
   * - messages
     - 4
     - deadlock
     - about 5,000
     - under 1 s
   * - scoreboard
     - 1
     - position set by two records
     - about 90,000
     - 2 s
   * - scoreboard
     - 2
     - record issued while a sample it reads is not reconstructed
     - about 200
     - under 1 s
   * - scoreboard
     - 3
     - position set by two records
     - about 65,000
     - 1 s

Variants:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - model
     - variant
     - change from the specification
   * - messages
     - 1
     - the transform reads a bank only after the VPDU is closed
   * - messages
     - 2
     - a VPDU without coded words sends no beat at all
   * - messages
     - 3
     - ``ctu_clear`` on the outstanding count alone
   * - messages
     - 4
     - as 1, with a first VPDU of inter records only
   * - scoreboard
     - 1
     - the walker opens a CTU without the CTU rule
   * - scoreboard
     - 2
     - the next record's step 1 runs in the cycle of the previous
       record's step 2, without a bypass of its bits
   * - scoreboard
     - 3
     - ``ctu_clear`` on the outstanding count alone

Decisions
---------

These were open when the models were written and are part of the
specification.

- ``ctu_clear[p]`` is high only when the outstanding count of parity p is
  zero and the scoreboard's input register holds no record of parity p. The
  outstanding count covers issued records only. A record that waits in the
  input register while the walker reaches the CTU word after next is not
  counted, and the map of its parity would then be reused under it
  (messages and scoreboard variant 3). At full size a CTU has at least four
  records and at most two wait ahead of issue, so the case needs the model's
  small CTUs, but the extra compare removes the dependence on that count.
- With the rule above, the walker may take a CTU word while its record
  output register still holds a record. The message model allows it.
- The read sequencer keeps a copy of every descriptor taken on ``tx_desc``
  until its words are sent. A taken descriptor that is not yet read belongs
  to a record that is not reconstructed, so it is in the reconstruction
  queue or in ``vps_recon``, and the copy buffer needs ``DESC_DEPTH`` entries
  plus the records that ``vps_recon`` holds. It never refuses a copy. The
  model lets the transform engine hold two descriptors.
- The scoreboard registers the update from the crossing register and clears
  the bits at the edge after that (cycle 5 of the dependency loop). Step 1
  reads the map as it stands at the start of its cycle, so an update applied
  in the same cycle is seen by the next step 1.
- A record's bits are set at the issue edge. If an update clears a position
  that the issuing record sets in the same cycle, the set wins. The models
  never reach this, because only ISP parts share positions and they wait
  for a zero outstanding count.
- A VPDU's final update can reach the scoreboard after the loop filter has
  taken the VPDU's last beat, because streaming starts when the last block
  enters the assembly register. ``STATUS.idle`` therefore also waits for the
  scoreboard.

With the specified rules neither model found an error in ownership, data,
order or deadlock. In particular, the R1 stop does not occur at
``DESC_DEPTH`` 8 with dense intra or inter VPDUs, and an all-skip VPDU hands
its bank over with its single end beat.

Bench cases
-----------

Each counterexample becomes a case of the top-level testbench. The syntax
and coefficient streams of cases 1 to 3 come from one source in bitstream
order. The source offers the next item, on either stream, only after the
one before it is taken.

.. list-table::
   :header-rows: 1
   :widths: 6 47 47

   * - case
     - inputs
     - expected outcome
   * - 1
     - ``DESC_DEPTH`` 8. One VPDU of sixteen 16x16 intra CUs, each reading
       the CU before it, every CU with coded words. Engines always ready.
       (Messages variant 1: CU 1 waits for CU 0, CUs 2 and 3 fill the
       syntax path, and CU 0's words are never sent because the bank is
       still open.)
     - Every record is issued, read and reconstructed, the VPDU streams to
       the loop filter, and ``ERR`` stays 0. CU 0's words leave on
       ``tx_coef`` before CU 4's CU word is taken.
   * - 2
     - ``DESC_DEPTH`` 8. One VPDU of sixteen 16x16 inter CUs with coded
       words, the transform engine taking at most two descriptors ahead of
       its words. (Messages variant 4: eight records fill the
       reconstruction queue, three more fill the syntax path, and the end
       beat of the twelfth never comes.)
     - As case 1.
   * - 3
     - A VPDU of one 64x64 skip CU (one end beat with ``ps_coef_we`` low and
       ``ps_coef_vpdu`` set), between two VPDUs with coded words. (Messages
       variant 2: the next VPDU's beats land in the skip VPDU's bank.)
     - ``STATUS`` bit 1 toggles after the skip VPDU's end beat. The skip
       VPDU's words read as zero, the next VPDU's words read as written,
       and ``ERR.coef`` stays 0.
   * - 4
     - CTU n-1 ends with an 8x8 intra CU at (120,120) whose reconstruction
       is delayed by holding ``pr_pred_valid`` low. CTU n is one 128x128
       skip CU. CTU n+1 is four 64x64 inter CUs, and CTU n+2 starts with a
       64x64 intra CU. (Scoreboard variants 1 and 3: CTU n+1 sets bits that
       CTU n-1's late update then clears.)
     - No descriptor with the ``ctu`` bit of CTU n+1 leaves before the last
       beat pair of CTU n-1 is taken. The first CU of CTU n+2 is issued only
       after the last CU of CTU n+1 is reconstructed.
   * - 5
     - An 8x8 node split binary vertical into two 4x8 CUs, the left one
       inter and the right one intra, with every engine ready.
       (Scoreboard variant 2: the intra CU looks up the map in the cycle in
       which the inter CU issues, sees its column clear and issues while
       the inter CU is still in reconstruction.)
     - The intra CU's ``pr_desc_valid`` rises after the inter CU's last beat
       pair is taken, and at most ten cycles after it.
