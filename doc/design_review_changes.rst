============================================
Amrum-PPF review of the architecture changes
============================================

The design as built departs from the plan in twelve places, which the
specification, the staging units chapter (section 9), the front units
chapter and the interface specification describe. These changes were
reviewed in the same way as the plan, from the requirements, the plan, those
documents and the RTL. Concrete cases were worked through them cycle by
cycle, their figures were recomputed, and only faults shown by a failing case
are reported.

1. Findings
===========

The finding is listed below with its failing case, severity, fix and the
runs that show it and cover the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 27 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Shown and covered by
   * - C1
     - A hit compares its position with the way's last-seen position by the
       sign of their 13-bit difference, so a live way that is 4,096 or more
       slots older counts as "not newer". Block X is last referenced at 97
       and dies. Before its set is scrubbed, X is referenced again at 4,194.
       The lookup hits way 0, writes no last-seen position and clears the
       live bit, because the way is dead. Way 0 is then not in use, and the
       next miss in the set (Y at 4,195) takes it with no table entry. The
       head later reads Y for X's reference at 4,194.
     - high
     - Suggested: count a way that is dead or not live as older than every
       reference, or compare distances from the head. Before the fix the
       limit was 4,096 slots between a reference and the last-seen position,
       about 3,584 head moves, and two sweeps of 2,048 cycles did not fit
       inside it. Fixed: a hit on a way not in use is always newer
       (``c_newer`` in L1b), so the margin is 7,168 head moves past the
       last-seen position, as the specification, section 2.2, states.
     - Directed simulation of ``ppf_dir_slice`` alone (below). No bench run
       reaches the case. Covered by the unit bench
       ``ppf_unit_tb_slice_alias`` (``tests/units/run.sh slice_alias``),
       which passes on the fixed RTL and fails from 4,096 slots on with the
       RTL before the fix.

The directed simulation drove one slice (Verilator, two states). It
allocated X, A, B and C in ways 0 to 3 of set 63 at positions 97 to 100,
filled them, moved the head past all four, and then looked up X and a new
block Y at adjacent positions. Its output for both gaps, before the fix, is
listed below. The unit bench repeats these steps for eight gaps up to the
margin and checks the result, allocation, link and first use of each
lookup.

========================= ======================== ==========================
Gap after last-seen       X lookup                 Y lookup
========================= ======================== ==========================
4,095 slots (X at 4,192)  Hit, way 0               Allocates way 1
4,097 slots (X at 4,194)  Hit, way 0               Allocates way 0, no table
                                                   entry
========================= ======================== ==========================

The case is reached at the pins as follows. At one triangle per cycle with a
full window, the tail is 512 slots ahead when the head passes X's last
reference, so the tail reaches 4,096 slots past it 3,584 cycles later. The
set's first scrub in the next sweep comes no earlier than cycle 1,792 of that
sweep when the slice has a lookup in every cycle, later still when lower
sets are also uncovered. The set must have been visited last in the first
256 cycles of its sweep, before X died. X's set must see no lookup until X
returns, and Y must follow before X's triangle reaches the head. The bank's
slice then clears nothing for X in time. At the sustained rate, free lookup
cycles scrub the set long before and the case does not arise.

2. Changes without a fault
==========================

The following cases were worked through each change and showed no fault.

1. Three banks. The figures were recomputed: 3 × 64 × 4 = 768 blocks,
   3 + 9 + 2 + 2 = 16 macros, 29 bank fetch IDs over a round trip of 110
   cycles bound the rate near 0.26 / 0.78 = 0.34 triangles per cycle, and the
   data SRAM draws 5.0 × 0.41 = 2.1 mW each in the IR estimate.
2. Table reservations. An in-use eviction in loop cycle t writes its entry at
   edge t+2. The eviction register bars a second one in cycle t+1, the
   reservation is gone in cycle t+2, and a refill restores it at edge t+3.
   Three banks that evict in one cycle each write their own entry, and an
   entry inserted behind the head retires without harm.
3. The 64-slot rule. An oldest corner farther ahead waits while the head
   drains the window, comes within 64 slots, and reaches the read-through
   when the head has sent every earlier triangle, so no deadlock arises.
4. Lookups that clear dead ways and the covered flags. A failed lookup also
   clears its set's dead ways. Forced scrubs every other cycle cover 64 sets
   in 128 of the last 256 cycles. Apart from C1, the clearing bound holds.
5. The first-use queue. With 3 entries it pops every cycle and takes at most
   one push, so it never holds 4 and never stops the lookahead. A dropped
   head write changes only the ranking.
6. The five-cycle fill. An allocation in loop cycle t is queued at t+1, takes
   an ID at t+2, its ID ages at t+3, the beat is buffered at t+4 and written
   at edge t+5. The last group read of a triangle that goes in cycle S
   samples its SRAM at edge S+4. Head protection also covers every
   allocation from loop cycle S on.
7. The read-through of the oldest triangle. A corner committed as a
   read-through is neither protected nor checked, and a corner that repeats
   it takes the same head buffer.
8. Demand lock, AR register, idle and clock skew. A demand hit in loop cycle
   t locks the way from edge t+1, and the touch feedback covers cycle t+1.
   The lock ends at the edge after the read issues, and the read samples its
   SRAM at least five edges before a fill of a new allocation. An AR offer
   held across a core reset alone turns stale, a read in the skid register
   is cancelled, and a beat accepted during the reset is discarded. Idle
   waits for every slice stage, including scrubs in flight. The clock
   uncertainties between the two clocks are 30 + 20 = 50 ps for setup and
   8 + 20 = 28 ps for hold.
9. The five-stage lookup. For a lookup whose loop cycle is n+4, the RF read at
   edge n+2 holds the updates of loop cycles up to n-1, and the updates of
   cycles n to n+3 are merged in L1a, L1b and the loop. The cases A, B, A in
   one set and an allocation followed one cycle later by a lookup of the
   evicted block both give one way per block.
10. Blocks held at the port register (commit ``cb4a654``). A triangle
    with two groups captures its first group at edge n+3 and its second at
    n+4. A corner taken from the port register is captured with the first
    group, so it reads the lanes of the previous triangle before either
    group overwrites them. A corner that repeats such a corner takes the
    same lane. A demand hit taken from the port register still unlocks its
    way in the cycle the triangle goes. After a base change the directory
    is initialized, and the initialization clears the held indices, so a
    block of the old base is never sent for the new one. A core reset
    clears them too. The staging check and next-use write of a held corner
    are unchanged, so replacement sees the same references.
11. Replacement by age (commit ``c8e0114``). Among valid ways that are not
    in use the key is the complement of the last-seen distance, so the way
    seen longest ago ranks first. A way written by the update of the
    previous loop cycle is in use, because its last-seen position lies
    ahead of the head, so its key needs no bypass. The last-seen position
    wraps after 8,192 slots, and a way older than that can rank as recent,
    which changes only the choice of victim. In-use ways, pending, locked
    and protected ways are ranked and excluded exactly as before.
12. Flag gates (commit ``c8e0114``). Each gate's enable is the OR of every
    condition under which its block writes a flag, including reset and
    initialization, so a cycle with the gate closed is one in which every
    flag keeps its value. The gates take ``scan_mode`` as test enable, like
    the root gates. The bench runs and equivalence cover them.

3. Root-gate enables
====================

The root-gate enables of the specification, section 5.1, change the RTL
after its freeze, for the failing quarter-load power check. The change was
described first and reviewed from that description, the specification and
the RTL at commit ``8c27bf3``. Every ``always_ff`` block of the gated units
was read against the listed terms. All twelve bench runs were then run on
the frozen RTL and on a copy with the change, and a trace of the ports and
of every unit's valid bits, queues, pointers, flags, sweep counters, credit
count and head position was compared cycle by cycle. A unit bench of one
slice against the frozen slice and a four-state run of the X check were
added where the traces differed.

3.1 Findings
------------

The findings are listed below with their failing case, severity, fix and
the runs that show them and cover the fix. A finding of medium or high
severity has a bench check or a timing run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 25 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Shown and covered by
   * - G1
     - The sweep restart is a bank enable term but ignores idle. A slice
       has covered all 64 sets, and its counter reaches 2047 at the edge
       after the last triangle's ``tri_valid``. The block is idle from the
       next cycle, the gate opens and the covered flags clear, while the
       counter, which counts only when not idle, stays at 2047. After
       wake-up every set is uncovered at the closing count, so scrubs are
       forced over lookups (33 lookups refused in the first 200 cycles of
       the unit bench, none in the frozen slice).
     - medium
     - ``sweep_restart`` is qualified by ``sweep_run`` (not idle), and the
       enable term is the registered ``sweep_run`` and a count of 2047.
     - Unit bench of the slice against the frozen slice. Covered by the
       top module's assertion that every root gate is closed while the
       block is idle, in every bench run.
   * - G2
     - Scrubs after a directory initialization start while the block is
       idle. An initialization ends with the tile queue empty (after reset,
       after BIST, or after a frame's closing flush). In the next cycle
       ``scrub_wanted`` is 1 while ``idle`` is 1, and each slice starts its
       64 scrubs in idle cycles, in which the frozen RTL stopped its clock.
     - low
     - ``scrub_ready`` is qualified by ``sweep_run``.
     - ``+test=frames`` trace. The idle assertion fails in the frames run
       on a copy of the RTL without the fix.
   * - G3
     - ``scrub_set`` loaded only on a lookup, scrub, restart or
       initialization is stale after a core reset, so the scrub taken in
       the second cycle after the reset reads a set of the previous traffic
       (set 0x2A where the frozen RTL scrubs set 0), and in a four-state
       run its address is unknown.
     - low
     - ``scrub_set`` loads with ``covered_write``, which includes reset.
     - ``+test=core_reset`` trace and the X check.
   * - G4
     - The head's staging terms compare ``p_staged`` and ``i_staged``,
       which have no reset, so the head gate's enable is unknown for 103
       cycles after power-up in a four-state run.
     - low
     - The staging terms are the check requests, which include the stage
       valid bits (G5).
     - X check.
   * - G5
     - The head's staging terms ran from ``i_mode`` through the check
       arbitration, the slice's pending multiplexer and back. That path has
       -8.1 ps to a leaf register in the six-bank trial synthesis, and the
       root gate takes its enable about 230 ps earlier.
     - medium
     - A wider term from registers: a check request of either stage, or an
       allocation while a triangle is held.
     - Setup slack of each root gate's enable at the slow corner in the run
       record.

3.2 Observations
----------------

The remarks below showed no failing case. Each was acted on as stated.

- At quarter load the head's work for one triangle spans four cycles, so
  its gate stays open in nearly every cycle, and one lookup holds a slice's
  valid bits for about seven cycles. The power of each gate's domain is
  therefore measured by ``make power-split`` before the change is judged.
- Deep terms were replaced by wider ones from registers: the waiting corners
  of each bank (``lookup_need``) for the lookahead's issue, a free fetch ID
  and an empty select register (``request_free``) for the fetch's ID
  search, any held lock for the head's unlock, and the registered head read
  request and lanes' first delay stage, both moved to the free-running
  clock, for the head's issue. The window and the table open on the
  initialization becoming ready, ahead of the drain that starts it.
- The head gate opens for an initialization only while held blocks remain.
- Not reviewed: the timing of the enables, a gate-level run of the change,
  and the open share of the lanes' gate. These come from the flow and from
  the power runs.

4. Power recovery
=================

Four changes for full-load power (``runs/power_r5.rst``) were described
first and reviewed from that description, the requirements, the
specification and the RTL before they were made. The read master gives each
of the list reader and the fetch unit the data of its own beats only (A,
later for the list reader alone, P5),
the data SRAM's wrapper holds the macro's write data at zero without a write
(D2), each slice clocks its pending and error flags by groups of eight sets
(E), and each slice's covered flags are clocked only for a lookup or scrub
of a set not yet covered (C). A first form of the fill change gave each
bank its own fill data at the fetch unit (D). The six-bank derivative is
built without any of them (P5). Every ``always_ff`` block
that reads the changed signals was read against the claim that no
register's next state changes. Copies of the changed RTL were then run
beside the unchanged RTL in the bench runs (twelve at three banks and ten
at six for A, D and E; five and four, with a four-state X check, for C),
and the ports, the ring, the fill buffers, the head buffers, every bank's
flags and the data SRAMs' read data were compared in every cycle, with no
difference. A copy that zeroed the fetch data was seen to fail that
comparison.

4.1 Findings
------------

The findings are listed below with their failing case, severity, fix and
the runs that show them and cover the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 25 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Shown and covered by
   * - P1
     - Change D at six banks: six 256-bit fill buses from the fetch unit
       replace one shared bus. The trial layout's global routes took 45.8%
       of the resources against 40.5%, with 1,280 overflow, and detailed
       routing began with 160,152 violations against 18,341.
     - high
     - D was dropped for D2, which keeps the shared bus and gates the data
       at each data SRAM. The bank count is the same RTL for both levels.
     - Trial layout of D at six banks (``runs/power_r6.rst``).
   * - P2
     - The pending and error flags written from eight generate blocks with
       a variable index into one array make the whole array the written
       prefix of each block, which the simulator reports as a second
       writer.
     - low
     - One block forms the next state of all flags, and each group's block
       loads its own part of it, a constant slice, so the registers also
       keep their names.
     - Elaboration in the simulator without the warning, the bench, and
       the equivalence run against release 1.2 (``make equiv-release``).
   * - P3
     - Change A is removed by synthesis: the ring and the fill buffers load
       the data only with their own valid, which implies the beat's type,
       so the gating is redundant for every register and synthesis drops
       it. The first trial layout's ring inputs toggled 4,740 times in the
       full-load run, as in release 1.2.
     - medium
     - The two gated buses are kept nets (``list_data``, ``fetch_data`` in
       the read master).
     - Synthesized netlist (ring inputs driven by the kept net) and the
       ring's input toggles in the second trial (``runs/power_r6.rst``).
   * - P5
     - The changes at six banks. In placement the ring moved up to 70 um
       north and the lanes 35 to 80 um north, into the notch corner. With
       both of A's buses kept, detailed routing ended with 1,001
       violations, with the list reader's bus alone 567, with that and a
       lower density at the corner 97 to 8, and D2, E and C without A
       overflowed global routing (16% of the die over capacity). One trial
       of A without keep, D2 and E routed clean.
     - high
     - Only the list reader's bus is gated and kept. The six-bank
       derivative is built without any of the changes (``POWER_GATES`` in
       the top module), because each form laid out at six banks, including
       the gates without A, moved the placement into the notch corner. Its
       synthesized netlist then equals release 1.2's but for the names of
       the six flag gates.
     - Trial layouts at six banks (``runs/power_r6.rst``) and the whole
       runs of both levels.
   * - P4
     - Mutants of the gating terms can never be seen by the bench, because
       no register or macro takes the gated data without the matching
       valid or write enable. A mutant that holds ``~covered[l0_set]`` at 1
       gives back the enable of release 1.2.
     - low
     - None. A surviving mutant there is listed with this reason.
     - Mutants of the sign-off run.

4.2 Observations
----------------

The remarks below showed no failing case.

- The data SRAM's write-data path at FF is the block's worst hold path at
  three banks (``held_data`` to ``wd_in``), and D2 rebuilds it. Hold at
  ``wd_in`` is compared before and after in the run record.
- Change D2 saves only the part of the bus at each bank, its last buffers
  and the macro's input pins, because the shared trunk still toggles for
  every fill.
- The design's outline, ports, cycle timing, root gates, idle gate and macro
  enable rules are unchanged, so the idle, quarter-load and enable checks
  and the bench runs cover them.
