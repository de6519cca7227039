===========================================
Amrum-PPF design review
===========================================

The plan was reviewed before design work began, from the requirements and
the plan alone. Concrete cases were worked through it, its budgets were
recomputed, and only faults shown by a failing case were reported. Findings
R1 to R11 come from that review and S1 to S5 from a second review of the
plan. Every fix was in the plan before the RTL was written. Where the design
as built implements a fix differently, the table says so.

1. Findings
===========

Each finding is listed below with its failing case, severity, fix and
coverage. Bench runs are named by their ``+test`` argument (verification,
section 3), model variants by the ``-D`` switch that must make the model
fail (protocol and reference models, section 3.2), and flow checks by their
make target and run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 31 27

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - R1
     - The next frame's tile hits a way staged from the previous parameter
       buffer and gets its data.
     - high
     - Drain and a 64-cycle directory write after a last-tile flag and
       before a base change, with ``tile_ready`` low.
     - ``+test=frames``, ``FLUSH_KEEP``
   * - R2
     - A lookup two cycles after an allocation in its set reads the old RF
       word, and the block is allocated twice.
     - high
     - Masked RF writes. Five-stage lookup that bypasses all four updates
       in flight, in place of the plan's two bypass entries.
     - ``+test=evict`` (A, B, A in one bank). ``ONE_BYPASS`` checks the
       plan's two entries, not the built pipeline.
   * - R3
     - Dead ways' 10-bit positions alias into the window, live blocks are
       evicted, and four dead blocks stall the tail.
     - high
     - 13-bit positions and live bits. Lookups clear their set's dead ways,
       and scrub sweeps skip visited sets, in place of one cycle in 64.
     - ``NO_SCRUB``, at model scale only. Not covered in the RTL, because
       ``+test=frames`` crosses the wrap but also passes on an RTL that
       never clears a live bit.
   * - R4
     - A demand lookup with a full table and four in-use ways waits for a
       victim that never comes.
     - high
     - A demand miss reads through into a head buffer and never allocates.
       Added: the oldest triangle that finds no way is read through.
     - ``+test=evict``, ``DEMAND_ALLOCATE``. No bench run at three banks
       reaches the oldest-triangle read-through.
   * - R5
     - Three banks evict in use in one cycle while one table entry is free,
       and two victims go unrecorded.
     - high
     - One reserved table entry per bank, in place of the plan's free count
       of at least ``NUM_BANKS``. In-use victims only within 64 slots of
       the head.
     - ``+test=evict`` (hot sets in three banks). ``FREE_ONE``, ``NO_EIU``
       and ``NO_TABLE_CHECK`` check the plan's rule, not the reservations.
   * - R6
     - On an even row width two link writes of a triangle meet in one link
       RF, so the long link is always dropped.
     - medium
     - Link write queue of 8 entries that merges per word and writes each
       link RF once per cycle, dropping only on overflow.
     - Not covered. A dropped link changes no triangle at the pins, and no
       run counts drops. The link queue unit bench checks the merging only.
   * - R7
     - Credits returned while the root gates are closed are lost, and the
       next tile hangs.
     - high
     - ``tri_credit`` register and credit counter on the free-running clock.
     - ``+test=idle``
   * - R8
     - With a one-bit ID epoch, two core resets before a slow L2 drains
       reissue an ID, and an old beat is staged.
     - high
     - No epoch. Outstanding and stale flags per ID, cleared by a block
       reset or the ID's last beat. Resets held at least 4 cycles.
     - ``+test=core_reset``, ``RESET_FORGETS``
   * - R9
     - A credit pulsed in the first cycle after a core reset meets a counter
       still in reset.
     - medium
     - ``tri_credit_ready`` output. Raster setup grants only while it is
       high.
     - ``+test=core_reset`` (credits every cycle from the pin's rise)
   * - R10
     - The bank tiles do not fit the plan's outline, which left about 40%
       utilization.
     - high
     - Outline from 62% of the free area after synthesis. At three banks,
       two tiles and the link RFs in the south strip, one tile and the
       window SRAMs in the west arm.
     - ``make check-floorplan``, passing on run ``place_r3`` and seen to
       fail at 70% utilization
   * - R11
     - The earlier hash reaches 13 of 64 sets per bank at 5 banks, and
       splits strip triangles at 3 banks.
     - medium
     - Bank = (``index[5:0]`` + ``index[19:6]``) mod ``NUM_BANKS``.
     - ``ppf_model.py hash`` for 3 to 6 banks in ``make model``, with
       ``hash --rejected`` failing
   * - S1
     - A tail lookup takes the way of a demand hit before the head reads
       it, and the head sends the wrong block.
     - high
     - The demand-hit way is locked until the head issues its read.
     - ``+test=evict`` (blocks re-referenced after eviction),
       ``NO_DEMAND_LOCK``
   * - S2
     - Pin skew between ``core_clk`` and ``reg_clk`` had no budget. 30 ps
       at the fast corner breaks a zero-slack hold path by 22 ps.
     - high
     - 20 ps pin skew required of the GPU top, added to the inter-clock
       uncertainty (50 ps setup, 28 ps hold) of both modes.
     - Sign-off hold timing at the fast corner, not yet run on a routed
       block. The pin skew itself is checked only by the GPU top.
   * - S3
     - A core reset alone withdrew an AR request that the L2 had not
       accepted, which AXI4 forbids.
     - high
     - The AR register holds an offered read across a core reset alone,
       and its ID turns stale.
     - ``+test=core_reset`` (AR held through the reset), front unit benches
   * - S4
     - The idle term stopped the clocks with work left, such as the
       directory initialization after the last tile.
     - high
     - Idle needs every unit's busy output low and no initialization,
       BIST or reset active.
     - ``+test=frames`` (idle after a frame), ``+test=idle``,
       ``+test=lone`` (idle and BIST around a lone triangle),
       ``+test=bist_offer`` (a tile offered in every cycle around a BIST
       request), the evicted-in-use table unit bench (refills after the
       last entry retired)
   * - S5
     - A block's first use was not written to RF 2, so a new block ranked
       as used at the head and the block needed soonest was evicted.
     - medium
     - First-use queue into RF 2. At three entries it takes the port and
       the head's next-use write of that cycle is dropped.
     - ``+test=evict`` checks data only. The victim order is not visible at
       the pins and is not covered.

The variants ``EVICT_PENDING`` and ``HEAD_SKIP`` cover rules of the plan
that no finding names, namely that a pending way is never evicted and that
triangles leave in list order.

The models follow the plan's directory loop, not the built pipeline, table
reservations, 64-slot rule or scrub sweeps (protocol and reference models,
section 9). These changes are recorded with their reasons in the decisions
of the staging units chapter. No review of the same kind has been recorded
for them.

2. Cases without a fault
========================

The following were also worked through and showed no fault: the window's
even and odd SRAMs with a one-entry write buffer, the AXI bandwidth for list
beats and fetches, the 8-cycle bound from the window head to ``tri_valid``
with demand lookups, and fills that use only cycles in which the head does
not read their bank. As built, the window refuses a head read while a write
to the same SRAM is buffered instead of bypassing it. The head bound is 7
cycles in the worst staged case (specification, section 2.5), and the
``peak`` run measures 5.

3. Six-bank derivative
======================

The six-bank derivative ``amrum_ppf6`` (specification, section 10) was
reviewed in the same way, from the requirements, the plan and the released
block's documents. Its findings are listed below with their coverage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 31 27

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - D1
     - The bench's BIST run used three-bank constants. At six banks BIST
       takes 7,174 cycles, ``tile_ready`` stayed low for about 7,241
       cycles against the 4,166 to 4,174 allowed, the fault was armed
       before the fault-free BISTs ended, and the all-fail word differed.
     - high
     - The bank count reaches the bench as the define
       ``PPF_TB_NUM_BANKS``, and the bench derives the BIST window, the
       all-fail word, the fault's arming time and the macro-clock window
       from it. The three-bank values are unchanged.
     - ``+test=bist`` at both bank counts (``make bench`` at each level),
       run ``so6_d2`` (the run that failed before the fix)
   * - D2
     - At 113,935 synthesized cells the six-bank netlist lies above the
       size that one level is known to fit on this machine.
     - high
     - ``patience = 4`` in ``signoff/amrum_ppf6.toml``. A whole run on
       the first six-bank layout finished every check in 78 minutes at
       four jobs, so the derivative keeps six banks.
     - Run ``so6_d2``
   * - D3
     - The plan's example box could not hold the macro rows with the
       released 61.776 um tile.
     - high
     - The released rows are kept, four tiles in the strip and two with
       the window SRAMs in the arm. The outline is sized by the released
       method at an aspect of 0.86, the tallest tried at which the arm
       holds its row.
     - Run ``place_r6``, floorplan check (``make check-floorplan
       LEVEL=amrum_ppf6``)
   * - D4
     - A corridor of about 20 um under the notch overflowed global routing
       at the notch corner with six banks.
     - medium
     - The four strip tiles hold the lanes under the notch, so 70% of the
       triangle port goes to the horizontal notch edge
       (``NOTCH_VERTICAL_SHARE``). The first placement then overflowed by
       2 tracks within 40 um of the corner, against 1 for release 1.1 at
       the same stage.
     - Run ``place_r6`` (trials b, c and g), ``make place-report``
   * - D5
     - The power runs' warm-up of 1,536 fetches is one staging fill at six
       banks, so activity was counted before replacement ran.
     - medium
     - The warm-up is 512 fetches per bank, from the same bench define,
       and the runs print the warm-up they discard.
     - ``+test=workload`` and ``+test=quarter`` at both bank counts,
       power record of each level

Two items came up in the derivative's runs, not in the review:

- After the fix of D1, the six-bank ``bist`` run held ``tile_ready`` low
  for 7,282 cycles in its faulty pass. A scrub sweep that closes late in
  BIST is still scrubbing when BIST ends, and the directory
  initialization waits until the slices have drained. The RTL is
  unchanged. The interface specification, section 2.3, now states the
  wait, and the bench allows ``tile_ready`` to rise up to 80 cycles after
  the last such register-file read, failing if the reads run past one
  scrub pass (verification document, section 2.1).
- In run ``so6_r1`` the first flop of scan chain 2 lay 211 um from its
  scan input cells after the stitch along the tree, and the last hold cell
  drove 90 um of that net over the slew limit at SS. The flow now adds a
  driving buffer after the scan input cells of a chain that starts more
  than 50 um from them (``SCAN_INPUT_REACH`` in the derivative's layout
  settings), and run ``so6_r2`` met the limit with 0.271 ns at worst.
