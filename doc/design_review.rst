Design review
=============

The plan was reviewed against the requirements before design work, and the
specification was reviewed again after it changed the plan's maps, flags
and coefficient layout. Each row gives a case that failed under the plan,
its severity, the fix that the specification carries, and the test or run
that covers it. Bench runs are named by their plusargs (see the
verification plan).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A VPDU of sixteen 16x16 intra CUs: the second CU waits in the
       lookup, syntax back-pressure stops a sequential entropy decoder
       before the VPDU's coefficient end, the bank never passes to the
       transform and the first CU never reconstructs.
     - high
     - Every record ends with one coefficient end beat, and the transform
       reads a record once its end beat is in. The bank returns after the
       VPDU's last record is read.
     - message model; bench run ``test=cases`` (interleaved bitstream
       order)
   * - R2
     - An all-skip VPDU has no coefficient word to carry the end, so the
       bank stays with the parser and every later VPDU is one bank behind.
     - high
     - ``ps_coef_we`` qualifies the write, and every record ends with
       exactly one end beat, with or without data.
     - bench run ``test=cases`` (all-skip VPDUs)
   * - R3
     - CTU n+1 opens with a 64x64 intra CU whose left neighbors are CTU
       n's last column, still in reconstruction, and issues without a
       lookup.
     - high
     - Only inter records skip the lookup. Reads at x < 0 check column 31
       of the other CTU parity's map.
     - pipeline model; bench run ``test=cases`` (CTU boundary)
   * - R4
     - A CIIP merge CU, or an IBC CU, issued as inter and read samples of
       a CU still in reconstruction.
     - high
     - CIIP is looked up as intra. IBC waits until every earlier record is
       reconstructed.
     - bench run ``test=cases``
   * - R5
     - A CCLM chroma CU after the last luma CU of a dual-tree VPDU issued
       and read collocated luma still in reconstruction.
     - high
     - A CCLM chroma record also waits for the luma block at its
       rectangle's bottom-right corner, which is decoded last among the
       luma CUs that it overlaps. A single-tree CCLM CU gives a luma record
       and then a chroma record.
     - pipeline model; bench run ``test=cases`` (both trees)
   * - R6
     - A 16x16 vertical ISP CU: reconstruction in z-order wants a block of
       part 1 before part 0 is finished, while part 1's prediction needs
       part 0.
     - high
     - Each ISP part is a record of its own, and parts after the first
       wait until every earlier record is reconstructed.
     - bench run ``test=cases`` (horizontal, vertical, 8x8 with 8x2 parts)
   * - R7
     - Two 4x8 inter CUs each write half of a 2x4-sample chroma region of
       one block, and a whole-word write loses the first half.
     - high
     - Records carry a sample mask. A block with a partial mask is read
       and merged before it is written.
     - bench run ``test=cases`` (4x8 inter, ternary split)
   * - R8
     - CTU n+1 opens with the parity of CTU n-1 while an update of CTU n-1
       is late, and the update marks CTU n+1's map.
     - high
     - The walker opens a CTU only when the outstanding count of its
       parity is zero. Each parity has its own maps, so the reused map is
       all clear.
     - pipeline model; bench run ``test=cases`` (one-CU skip CTU)
   * - R9
     - A clock trunk with taps every 50 um puts the end taps 100 to 250 ps
       behind the middle, outside the port-register window of 54 ps.
     - high
     - A balanced tree from the north middle to about eight taps with a
       spread of at most 15 ps, one target latency, and clk_axi padded to
       it.
     - sign-off clocks check; clock-tree report after CTS
   * - R10
     - A VPDU of 8x8 intra CUs with 4x4 chroma puts over 960 accesses on
       the one macro that holds all LSB lanes.
     - medium
     - LSB words rotate over the four macros, and the neighbor port keeps
       its last LSB word. The specification counts 780 accesses a macro
       for that VPDU.
     - bench run ``test=cases`` (dense intra VPDU, cycles reported)
   * - R11
     - A dependency loop of about 17 cycles on the block's side spends the
       intra stall allowance on distance.
     - medium
     - The update leaves at the assembly register and crosses in one
       stage. The loop is ten cycles to the dependent descriptor.
     - bench run ``test=latency``; the workload figure
   * - R12
     - At 50% overall, nearly empty 13.5 um channels leave the logic
       regions at 62 to 72%, and the cut at up to 90%.
     - high
     - Channels of 8 to 10 um hold the logic that belongs at the macro
       pins, and the density outside the channels is held to 60%.
     - floorplan check in CI; placement density map
   * - R13
     - The upright outline is 3 to 3.6:1 against the customer's strip of
       about 5:1.
     - medium
     - A trial of two turned macros through detailed routing and DRC
       decides the floorplan.
     - the turned-macro trial run record
   * - R14
     - With the core in reset alone, the CSR accepts and acknowledges a
       write to a core register that is then lost.
     - medium
     - While the core is in reset, pipeline tail included, an access to a
       core register answers SLVERR and has no effect.
     - bench run ``test=rst_core``
   * - R15
     - A one-cycle event on a clk edge between clk_axi edges is missed, and
       a one-cycle clk_axi strobe acts on two clk edges.
     - medium
     - Events stay set in the core until acknowledged, the core knows the
       phase of clk_axi, and strobes act on one clk edge.
     - bench run ``test=csr``
   * - R16
     - A flop behind a clock gate whose enable is low in reset never sees
       its synchronous reset.
     - medium
     - The unit's reset is ORed into every gate enable.
     - gate simulation from all ones; four-state reset simulation
   * - R17
     - The cut moves the north edge down 5 to 6 um, under east and west
       pins in that band.
     - medium
     - East and west pins stay below the cut line in the base.
     - pin check in CI
   * - R18
     - Two 4x8 inter CUs from a binary vertical split of an 8x8 each own a
       2x4 chroma region, one word of coefficients. With one coded flag a
       4x4 subblock, a coded word of one record marks the other's stale
       word as coded.
     - high
     - Coefficient words are allocated to records in order, and each bank
       keeps one coded flag a word (768 a bank).
     - bench run ``test=cases`` (4x8 inter CUs with one coded chroma word)
   * - R19
     - With one map per tree and a saved column, a record of CTU n can set
       a bit that a late update of CTU n-1 then clears, so a dependent
       record issues early.
     - high
     - Busy bits in two maps per tree, one for each CTU parity, with the
       walker's CTU rule.
     - pipeline model
   * - R20
     - A record whose above-right neighbors are decoded after it would wait
       forever on an availability map that marks what is reconstructed.
     - high
     - The maps mark what is issued and not yet reconstructed, so
       positions decoded later never hold a record.
     - pipeline model; bench run ``test=workload``
