===========================================
Amrum-PPF design review
===========================================

The plan was reviewed before design work began, from the requirements and
the plan alone. Concrete cases were worked through it step by step, its
budgets were recomputed, and only faults shown by a failing case were
reported. Findings R1 to R11 come from that review, and S1 to S5 from a
second review of the plan. Each fix below is part of the plan and of the
specification, and was in place before the RTL was written.

1. Findings
===========

The table gives each finding with its failing case, its severity, the fix and
the test or run that covers it. Bench runs are named by their ``+test``
argument, and model checks by the model and the variant that must fail.
Coverage that does not exist yet is marked "(test not yet written)".

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One frame stages block 5. The first tile of the next frame, with a new
       base or with the same buffer rewritten, hits the old way, and raster
       setup receives the previous frame's data.
     - high
     - After a last-tile descriptor, and before a tile whose base differs from
       the previous tile's, the window and fetches drain and each slice
       rewrites its 64 sets with ``tile_ready`` low.
     - Staging protocol model (``staging_protocol.m``), failing with
       ``FLUSH_KEEP``. Its ``FLUSH_NO_DRAIN`` variant does not fail yet, so
       the drain is not covered. Bench run with a frame end and a base
       change over staged blocks (test not yet written).
   * - R2
     - A bank allocates X in set s in cycle n, looks up another set in n+1 and
       X again in n+2. The RF read at edge n+2 meets the write of update n
       and returns the old word, so X misses twice and is allocated twice,
       and a whole-word write can overwrite a live way.
     - high
     - Two bypass entries, newest first, and RF writes masked to the changed
       way. The pipeline model returns old data when a read and a write meet
       on one edge.
     - Directory pipeline model (test not yet written).
   * - R3
     - With 10-bit positions, a block last used at slot 100 looks in use
       again once the tail passes 1124. Dead ways rank as used at the head,
       live blocks are evicted instead, and a set of four dead blocks stalls
       the tail for about 400 cycles.
     - high
     - 13-bit positions, a live bit, and a scrub of at least one lookup cycle
       in 64 that clears the live bit of ways last seen behind the head.
     - Bench run of more than 8,192 triangles that leaves blocks dead across
       a position wrap (test not yet written).
   * - R4
     - The head triangle's corner X is in the evicted-in-use table, X's set
       holds four in-use blocks and the table is full. The demand lookup
       waits for a victim, the head cannot move, and no entry can retire.
     - high
     - A demand miss never allocates. It reads the block into one of three
       head buffers beside the lanes.
     - Staging protocol model (``staging_protocol.m``), failing with
       ``DEMAND_ALLOCATE``.
   * - R5
     - With 15 of 16 table entries used, one triangle evicts in-use ways in
       three banks in one cycle. Two victims go unrecorded, and the head
       later reads the new blocks for their old references.
     - high
     - In-use ways are eligible only while the free count registered at the
       start of the cycle is at least ``NUM_BANKS``.
     - Staging protocol model (``staging_protocol.m``) for one bank, failing
       with ``NO_EIU``. Evictions in several banks in one cycle
       (test not yet written).
   * - R6
     - A grid triangle whose corners were last used in three slots needs three
       link writes. For even row widths two land in one link RF every time,
       so the long link across the row is always dropped.
     - medium
     - A link write queue of 8 entries that merges writes to one word and
       issues one write per link RF per cycle, dropping only on overflow.
     - Bench run on a grid of even row width that counts dropped links
       (test not yet written).
   * - R7
     - The last triangle of a tile stream leaves with no credit left, the
       block goes idle, and raster setup returns 8 credits while the head's
       clock is stopped. The credits are lost and the next tile hangs.
     - high
     - The ``tri_credit`` register and the credit counter run on the
       free-running clock.
     - Bench run that returns credits while the block is idle
       (test not yet written).
   * - R8
     - With a one-bit ID epoch, two core resets before a slow L2 drains bring
       the epoch back to 0, ID 7 is issued again, and the old beat is staged
       as the new block. A reset shorter than a ``reg_clk`` period, or one
       overlapping ``reg_rst_n``, also leaves the epoch unchanged.
     - high
     - No epoch. The read master keeps an outstanding flag per ID that only a
       block reset clears. A core reset turns outstanding IDs stale, their
       beats are discarded up to the last beat, and a stale ID is not issued
       until then. Each reset is held at least 4 cycles of its clock.
     - Not covered yet. The staging protocol model's ``STALE_REUSE``
       variant does not fail, so the model does not reach the case. Bench
       run with two core resets while reads are outstanding at a slow L2
       (test not yet written).
   * - R9
     - Raster setup, reset by the same pin, pulses ``tri_credit`` in the first
       cycle after reset while the block's synchronizer still holds the
       credit counter in reset, and the credit is lost.
     - medium
     - A ``tri_credit_ready`` output. Raster setup grants only while it is
       high.
     - Bench run that pulses ``tri_credit`` on both sides of the rising edge
       of ``tri_credit_ready`` (test not yet written).
   * - R10
     - Three 52 um bank tiles need 125 um under an 89 um notch, and a 255 by
       240 um outline holds about 10,000 um² of cells on 27,000 um² of free
       area, about 40% utilization.
     - high
     - Outline derived from 62% utilization after trial synthesis (about 240
       by 224 um at 10,500 um² of cells). Four tiles and the link RFs in the
       south strip, two tiles and the window SRAMs in the west arm. A
       floorplan check holds the row lengths against the outline.
     - Floorplan check of the placed design in CI, ``make check-floorplan``
       (test not yet written).
   * - R11
     - (index + (index >> 6)) mod 5 equals the set mod 5, so each bank reaches
       only 13 of 64 sets. At 3 banks one strip triangle in 32 has two
       corners in one bank.
     - medium
     - Bank = (``index[5:0]`` + ``index[19:6]``) mod ``NUM_BANKS``.
     - Reference model hash check (``ppf_model.py hash``) over all 2^20
       indices at 3 to 6 banks, which fails on the earlier hash with
       ``--rejected``.
   * - S1
     - Block A, evicted in use, is later staged again in way 1. The head's
       demand lookup hits way 1 in cycle 0. In cycle 1 a tail lookup misses
       in the same set with the other three ways pending and takes way 1 for
       block X, and the head then sends X's data as A.
     - high
     - The way found by a demand hit is locked from the next cycle until the
       head issues its data read, and a locked way is never a victim.
     - Not covered yet. The staging protocol model's ``NO_DEMAND_LOCK``
       variant does not fail, so the model does not reach the case. Bench
       run of the same sequence (test not yet written).
   * - S2
     - The skew between the ``core_clk`` and ``reg_clk`` pins had no budget.
       ``reg_clk`` arriving 30 ps late at the fast corner breaks a zero-slack
       core-to-reg hold path by 22 ps.
     - high
     - A maximum pin-to-pin skew of 20 ps, added to the uncertainty between
       the two clocks (50 ps setup, 28 ps hold) and required of integration.
     - Sign-off timing, hold at the fast corner, with the inter-clock
       uncertainty of the functional and shift constraints. The GPU top's
       skew check (integration notes, section 2.2).
   * - S3
     - A core reset alone withdrew an AXI read address that the L2 had not yet
       accepted, which AXI4 forbids.
     - high
     - The AR register holds an offered read across a core reset alone until
       the L2 accepts it. Its ID is then stale and its data discarded.
     - Bench run with a core reset while ``axi_arready`` holds a read
       waiting (test not yet written).
   * - S4
     - The idle condition stopped the clocks while work remained, for example
       the directory initialization after the last tile, or a list entry
       still in the list reader.
     - high
     - Idle also requires all stages empty and no directory initialization,
       BIST or reset active.
     - Bench run that ends a frame and checks that the directory
       initialization completes with the tile queue empty
       (test not yet written).
   * - S5
     - A block's first use was not recorded in RF 2, so replacement took a
       newly prefetched block as used at the head and evicted the block
       needed soonest.
     - medium
     - The lookahead queues the first-use position into RF 2 in cycles
       without a head write.
     - Bench run that checks the victim order in one set
       (test not yet written).

2. Cases without a fault
========================

The following were also worked through and showed no fault: the window's
even and odd SRAMs with a one-entry write buffer, the AXI bandwidth for list
beats and fetches, the 8-cycle head bound with demand lookups, and fills
that use only cycles in which the head does not read their bank.
