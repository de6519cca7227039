===========================================
Amrum-PPF protocol and reference models
===========================================

The staging protocol and the directory pipeline of Amrum-PPF are checked by
two Murphi models, run with Rumur. A Python reference model gives the
triangle stream expected at the port, the sustained rate of a workload and
the check of the bank hash. The workload generator writes the cases that the
testbench reads. This document states what each model holds and leaves out,
what it found, the decisions it forced on the specification, and the
counterexamples written as directed bench scenarios.

1. Staging protocol model
=========================

1.1 Contents
------------

``model/staging_protocol.m`` models the messages of the staging protocol in
one set of one bank. Each rule is one message or one step of an agent, and
the rules interleave freely. The model holds the following agents.

================== ===========================================================
Agent              Messages and state
================== ===========================================================
Lookahead          Lookup of each corner, hit, miss with allocation, victim
                   choice, eviction in use into the evicted-in-use table
Directory          Per way: valid, tag, pending, live, last-seen position
Fetch and L2       Miss entries per ID, outstanding and stale flags, L2
                   answering IDs in any order
Head               Direct read, demand lookup, demand-hit lock, read-through
                   into a head buffer, send in list order
Flush              Flush token, drain, directory init, new parameter buffer
Core reset         Window, directory, table and head dropped, outstanding IDs
                   made stale, new parameter buffer
================== ===========================================================

Positions are held relative to the head, so a way or table entry dies in the
step in which the head passes its last-seen position. The scrub and the
aliasing of 13-bit positions are left to the pipeline model. The victim is
an invalid way if there is one, then a way not in use, and among the rest
the choice is free. That stands for every content of the next-use RF, so the
result does not rest on the link queue or on the ranking. Every block
carries the parameter buffer it was fetched for, so a block staged for one
buffer and delivered for another is caught. A message that its receiver does
not expect stops the check with an error: a beat for an ID with nothing
outstanding, a fill for a way that is not pending, a read-through beat with
no corner waiting, or a beat with no miss entry.

1.2 Checks
----------

The model checks the properties listed below.

========================================= =====================================
Check                                     Form
========================================= =====================================
The head reads the block of its triangle  Error in the send step, per corner,
                                          on block and parameter buffer
No pending way is evicted                 Invariant: every fill's way is
                                          pending and holds the fetched tag
Triangles leave in order                  Error in the send step on the
                                          sequence number
Nothing deadlocks                         Rumur deadlock check, and the
                                          liveness property that from every
                                          state the window can drain
A block is staged in one way at most      Invariant
A lock belongs to a waiting demand hit    Invariant
A live way is last seen in the window     Invariant
An empty window leaves no fill            Invariant
outstanding
Unexpected messages                       Errors in the L2 beat step
========================================= =====================================

The start state is chosen between a run without a core reset and a run with
one, so that the reset rule does not hide a deadlock from the deadlock
check. The liveness property still covers the run with the reset.

1.3 Sizes
---------

Two sizes are run. The default size is the smallest at which the corners of
one triangle, the head guard and a demand lookup per corner meet. The deep
size has one-corner triangles and a deeper window, the smallest at which a
block can be evicted, staged again and evicted again while its old
reference waits.

=========== ======== ======= ====== ======= ===== =========
Size        Window   Corners Blocks Table   Ways  Fetch IDs
=========== ======== ======= ====== ======= ===== =========
default     3        2       3      2       2     2
deep        5        1       4      3       2     2
=========== ======== ======= ====== ======= ===== =========

The demand-hit lock only matters once the table can take a second in-use
eviction while the head holds a demand hit, which needs a table of two
entries at two corners and three entries at one corner.

2. Directory pipeline model
===========================

2.1 Contents
------------

``model/dir_pipeline.m`` models the directory slices cycle by cycle. One rule
is one ``core_clk`` cycle, and its parameters are the inputs of that cycle:
the triangle offered to the tail (or none), the victim taken in each bank,
and the read beat that the L2 returns (a fill, a read-through, or none). The
model holds the items below, with the timing of the plan.

=================== ==========================================================
Item                Timing in the model
=================== ==========================================================
RF 0 and RF 1       Read at the edge that starts the lookup cycle. An update
                    of cycle n is registered at edge n+1 and written at edge
                    n+2, masked to its way. A read and a write of one word
                    at one edge return the old word.
Bypass              The two updates not yet readable, newest first, merged
                    per way over the RF word
Pending flags       Flip-flops, set at the edge after the allocation and
                    cleared by the fill write
Fills               At the earliest at edge n+2 for an allocation in cycle n.
                    A fill waits while the head reads its bank.
Evicted-in-use      Entry written at the edge after the eviction. In-use
table               ways are eligible while the free count at the start of
                    the cycle is at least the bank count.
Head                Checks the table and the pending flags in the cycle in
                    which it issues the data read. A demand lookup takes the
                    slice for that cycle and locks a hit way from the next
                    cycle until the head sends.
First-use queue     One entry per bank. The tail waits when a first use meets
                    a full queue, and the queue writes RF 2 in a cycle
                    without a head write to that bank.
Scrub               With ``SCRUB``, in free lookup cycles and at least once
                    in ``SCRUB_GAP_CYCLES`` (2) cycles, one set per scrub
=================== ==========================================================

The data SRAM is not held. A way that is not pending holds the data of its
tag, because a fill writes the block of its miss entry and the invariants
keep that block in the way's tag until the fill. The head reads only ways
that are not pending, so the tag in the merged view stands for the data. The
contents of RF 2 are not held either, since the victim choice among in-use
ways is free as in the protocol model. The first-use queue is held for its
stalls only. Without ``SCRUB`` a way dies as the head passes its last-seen
position, which is what the scrub gives while no position aliases. With
``SCRUB`` positions stay behind the head until a scrub clears the live bit,
and ``BEHIND_LIMIT`` (5) positions behind the head are told apart.

The checks are those of the protocol model that apply to the pipeline: the
head reads the block of its triangle, no pending way is evicted, a block is
staged in one way at most, the table never overflows, triangles leave in
order, and the window can always drain. With ``SCRUB`` a live last-seen
position must never reach the alias limit.

2.2 Sizes
---------

Three sizes are run. Set 0 of a bank holds three blocks and set 1 one
block. Corner k of a triangle lies in bank k. With one set per bank the
blocks and ways are scalarsets and symmetry reduction applies.

================ ===== ==== ===== ====== ====== ==================================
Size             Banks Sets Table Window Ways   Collision it reaches
================ ===== ==== ===== ====== ====== ==================================
sets             1     2    1     3      2      Same-set lookups two cycles apart
                                                with another set between
banks            2     1    1     3      2      Evictions in use in two banks in
                                                one cycle (review R5)
banks, table 2   2     1    2     3      2      The same, with room to evict, so
                                                that demand lookups run in both
                                                banks
scrub            1     2    1     3      2      Positions behind the head across
                                                a scrub sweep
================ ===== ==== ===== ====== ====== ==================================

3. Results
==========

3.1 Runs
--------

``make model`` (``model/model.mk``) runs every size and every variant one
after another on two threads, with a limit of 300 s per run, and writes
``build/model/summary.txt``. A run that times out, crashes or ends with an
unexpected outcome fails. The figures below are from the ``make model`` run
on this revision, with Rumur 2025.02.02 and gcc 12.4 at ``-O2 -mcx16``.

=================================== ========== ========= =========
Run                                 Outcome    States    Time (s)
=================================== ========== ========= =========
``protocol``                        no error   819,820   28
``protocol_deep``                   no error   1,064,780 44
``pipeline_sets``                   no error   51,865    4
``pipeline_banks``                  no error   147,121   54
``pipeline_banks_table2``           no error   303,757   101
``pipeline_scrub``                  no error   289,870   23
=================================== ========== ========= =========

No run came near the 300 s limit, so nothing was cut down beyond the sizes
of section 1.3 and 2.2. Times include the liveness pass, which takes most of
the time in the larger runs.

3.2 Broken variants
-------------------

Every check was seen to fail once on a deliberately broken variant, chosen
by a ``-D`` switch of the model. Each variant below stopped with the message
shown. The failing runs stop within 1 s, after 22 to about 25,000 states,
a count that varies between runs because two threads search in parallel.

=================== ======================================= ================ =========================================
Variant             Change                                  Model and size   Stops with
=================== ======================================= ================ =========================================
``EVICT_PENDING``   Victim choice ignores the pending flag  protocol         invariant "no pending way is evicted"
``NO_DEMAND_LOCK``  A demand hit does not lock its way      protocol         head read a block that its triangle does
                                                                             not reference
``NO_EIU``          An eviction in use is not recorded      protocol         head read a block that its triangle does
                                                                             not reference
``DEMAND_ALLOCATE`` A demand miss allocates a way           protocol         deadlock (review R4)
``RESET_FORGETS``   A core reset forgets outstanding IDs    protocol         beat for an ID with no read outstanding
                                                                             (review R8)
``FLUSH_KEEP``      The init after a flush keeps the ways   protocol         head read a block that its triangle does
                                                                             not reference (review R1)
``HEAD_SKIP``       The head may send the second triangle   protocol         triangles left out of order
                    while the first waits
``ONE_BYPASS``      The lookup bypasses the newest update   pipeline, sets   invariant "a block is staged in one way
                    only                                                     at most" (review R2)
``FREE_ONE``        In-use ways are eligible while one      pipeline, banks  evicted-in-use table overflow (review R5)
                    table entry is free
``NO_TABLE_CHECK``  The head does not compare its corners   pipeline, sets   head read a block that its triangle does
                    with the table                                           not reference
``NO_SCRUB``        The slices never scrub                  pipeline, scrub  invariant "no live last-seen position
                                                                             aliases" (review R3)
=================== ======================================= ================ =========================================

Two further variants remove a rule of the plan and still pass, which shows
a margin rather than a fault.

=================== ===================== ============================================
Variant             Model and size        Result
=================== ===================== ============================================
``NO_HEAD_GUARD``   pipeline, banks,      No error (328,885 states, 112 s). A way that the
                    table 2               head triangle references may be taken
                                          without a wrong read, because the head
                                          checks the table and pending flag in the
                                          cycle of its read and no fill lands before
                                          the second edge after the allocation.
``LATE_EIU``        pipeline, banks,      No error (311,293 states, 99 s). A table entry
                    table 2               that arrives one cycle late is covered by
                                          the pending flag of the new allocation.
=================== ===================== ============================================

4. Decisions for the specification
==================================

The models forced the following decisions. Each is stated here once and
belongs in the specification's staging section.

1. The head compares each corner with the evicted-in-use table and checks
   the pending flag in the same cycle in which it issues the data read. The
   data SRAM read happens at the end of that cycle, before any fill of a way
   allocated in that cycle.
2. The table entry of an eviction must reach the head no later than the
   first edge at which the new block's fill can be written, because until
   then the way's pending flag holds the head. The model writes fills at
   the second edge after the allocation at the earliest, and passes with
   the entry at the first or the second edge. The staging units write the
   entry at the second edge and the fill no earlier than five cycles after
   the allocation ("Amrum-PPF staging units", sections 3 and 4), which
   keeps this order.
3. Correctness does not depend on the next-use RF, the links or the ranking
   of in-use ways. The victim order that the models assume is: an invalid
   way, then a way not in use, then any eligible in-use way.
4. The lookup bypasses the two newest updates of its bank, newest first and
   per way. With one entry the same block is allocated twice (section 6.1).
5. In-use ways are eligible only while the free count at the start of the
   cycle is at least ``NUM_BANKS``. With a check against 1 the table
   overflows when two banks evict in use in one cycle.
6. A demand miss never allocates. With allocation the head waits for a
   victim that cannot appear.
7. A demand hit locks its way from the next cycle until the head issues its
   read. The lock is needed as soon as the table can hold a second eviction
   while the head waits, which it can with 16 entries.
8. The guard that keeps the tail off ways of the head triangle is not needed
   for correctness. It saves the head a demand read and may stay as a rule
   of replacement quality.
9. After a core reset every outstanding ID stays stale until its last beat.
   A design that forgets the IDs receives beats that it does not expect.
10. A drained window implies that no fill is outstanding, because a
    triangle leaves only after its blocks are filled. The flush's wait for
    fetches is therefore implied by the window drain. It may stay as a
    guard and as an assertion.
11. The scrub must clear a dead way's live bit before the tail has moved
    8,192 positions past its last-seen position. The model checks the
    mechanism at its own scale (a sweep every 4 cycles against 5 positions),
    not the RTL's margin of 64 sets times 64 cycles against 8,192 less 512
    positions, which an RTL assertion should hold.
12. The head sends in list order and never passes a waiting triangle, so a
    demand read-through stalls the head for a full L2 round trip. Section 7
    gives its cost at quarter load.

5. Scenario notation
====================

The scenarios of section 6 are written for ``NUM_BANKS`` = 6. Block
``B(b, s, k)`` is the k-th block of set s in bank b:

   ``B(b, s, k) = s + 64 * (((b - s) mod NUM_BANKS) + NUM_BANKS * k)``

so that its set is ``s`` and its bank is ``b``. The blocks used are listed
below.

========== ==================================================
Set, bank  B(b, s, k) for k = 0 to 5
========== ==================================================
9, 4       73, 457, 841, 1225, 1609, 1993
9, 5       137, 521, 905, 1289, 1673, 2057
9, 0       201, 585, 969, 1353, 1737, 2121
10, 4      10, 394, 778, 1162, 1546, 1930
10, 5      74, 458, 842, 1226, 1610, 1994
10, 0      138, 522, 906, 1290, 1674, 2058
11, 4      331, 715, 1099, 1483, 1867, 2251
11, 5      11, 395, 779, 1163, 1547, 1931
11, 0      75, 459, 843, 1227, 1611, 1995
========== ==================================================

Blocks 1, 2 and 3 lie in banks 1, 2 and 3 and serve as the other corners. A
triangle is written as its three block indices, corner 0 first. Unless a
scenario says otherwise, ``LOOKAHEAD`` is 512, the L2 answers every read
within 40 cycles, and the expected counts are those of ``FETCH_COUNT`` and
``DEMAND_COUNT`` after a core reset. Every triangle must carry the data of
its own blocks, which the bench's scoreboard checks in every scenario. Where
a count depends on the next-use ranking, the figure given follows the plan's
order (farthest next use, a way not in use counted as farthest), and a
different count is a replacement-quality result, not a data error.

6. Bench scenarios from the counterexamples
===========================================

6.1 Update two cycles old (review R2)
-------------------------------------

The ``ONE_BYPASS`` trace allocates a block in cycle n, spends cycle n+1 on
no lookup in that bank, and looks the block up again in cycle n+2, which
allocates it a second time. The scenario sends two tiles, each of four
entries in one list beat, so that the lookahead takes them in consecutive
cycles. The second tile looks up another set of the same bank in between.

====== ============================ ============================================
Tile   Entries                      Lookups in bank 4
====== ============================ ============================================
A      (73, 1, 2), (3, 1, 2),       73 misses in cycle n, none in n+1, 73 must
       (73, 1, 2), (10, 2, 3)       hit in n+2, 10 (set 10) misses in n+3
B      (457, 1, 2), (10, 2, 3),     457 misses in cycle m, 10 hits in m+1, 457
       (457, 1, 3), (3, 2, 1)       must hit in m+2
====== ============================ ============================================

Tile B is offered after tile A has been sent. Expected: ``FETCH_COUNT`` is 5
after tile A and 6 after tile B, ``DEMAND_COUNT`` is 0.

6.2 Table pressure and demand misses (reviews R4 and R5)
--------------------------------------------------------

The ``FREE_ONE`` trace evicts in use in two banks in one cycle while the
table has fewer free entries than banks, and the ``DEMAND_ALLOCATE`` trace
sends the head to a block whose set is full of blocks in use. The scenario
withholds credits, so the head stays at the first triangle and the tail
fills sets with blocks in use in three banks at once. One tile holds 36
triangles, in this order:

   for s = 9, 10, 11 and k = 0 to 5: ``(B(4, s, k), B(5, s, k), B(0, s, k))``

In each set, k = 0 to 3 fill the four ways, and k = 4 and 5 each evict in
use in banks 4, 5 and 0 in one cycle. Sets 9 and 10 leave 12 entries in the
table. In set 11, k = 4 then finds 4 free entries, fewer than 6, so no
in-use way is eligible and the tail waits.

Expected while no credit is granted: no triangle is sent, and under the
plan's free-count rule ``FETCH_COUNT`` stops at 48. Then 36 credits are
granted. Expected: all 36 triangles are sent with their own data and
nothing hangs. Under the plan's ranking the victims are the blocks of k = 3
and then k = 4 in each set and bank, each referenced once, so
``DEMAND_COUNT`` ends at 18 and ``FETCH_COUNT`` at 54. The staging units
reserve table entries per bank instead ("Amrum-PPF staging units",
section 3), under which the tail may evict in use until the table is full, so the count at
which the tail waits can differ. Data and the absence of a hang are the
requirement in either case.

6.3 Demand-hit lock
-------------------

The ``NO_DEMAND_LOCK`` trace evicts a block in use, stages it again in
another way, lets the head's demand lookup hit that way, and then has the
tail take the same way for a new block before the head sends. In the RTL
the head waits after its demand hit for a credit, so the scenario meters
credits, offers tiles late and holds some fills to leave the tail no other
choice. All blocks are in set 9 of bank 4, written X0 to X7 (73, 457, 841,
1225, 1609, 1993, 2377, 2761), ways w0 to w3, and each triangle is
``(Xk, 1, 2)``.

===== ==================================== =====================================
Step  Bench action                         Directory under the plan's ranking
===== ==================================== =====================================
1     No credit. Tile A: X0, X1, X2, X3,   X0 to X3 fill w0 to w3. At X4 the
      X4 (triangles 0 to 4). All fills     head guards X0, X3 has the farthest
      return.                              next use and is evicted in use, and
                                           X4 takes w3.
2     Grant 2 credits                      Triangles 0 and 1 are sent, so X0
                                           and X1 are no longer in use.
3     Tile B: X3, X5 (triangles 5 and 6).  X3 misses and takes w0 or w1, a way
      X3's fill returns, X5's beat is      not in use. X5 takes the other one
      held.                                and stays pending.
4     Grant 1 credit                       Triangle 2 is sent. At triangle 3
                                           the head finds X3 in the table,
                                           hits X3's new way W, locks it and
                                           waits for a credit.
5     Tile C: X6, X7 (triangles 7 and 8).  X6 takes w2 (X2, no longer in use)
      X6's beat is held.                   and stays pending. For X7, W is
                                           locked, the ways of X5 and X6 are
                                           pending, and w3 (X4) is guarded
                                           because triangle 3 at the head
                                           still records w3. No way qualifies
                                           and the tail waits. Without the
                                           lock it would take W.
6     Return the beats of X5 and X6, then  Triangle 3 is sent, the lock is
      grant 6 credits                      released, X7 is allocated and
                                           triangles 4 to 8 are sent.
===== ==================================== =====================================

Expected: triangle 3 carries the data of X3 (block 1225), not that of X7.
``FETCH_COUNT`` stays at 10 from step 5 until the credits of step 6 and ends
at 11 (X0 to X7, X3 a second time, blocks 1 and 2). ``DEMAND_COUNT`` ends at
0 or 1, depending on how far the head has moved when the tail retries X7.

6.4 Reads outstanding across a core reset (review R8)
-----------------------------------------------------

The ``RESET_FORGETS`` trace issues a fetch, resets the core, and then
receives the beat with no read outstanding. The scenario sends the tile
``(73, 1, 2)`` and the L2 holds the beat of block 73. The core reset is
asserted for 4 cycles, ``PB_BASE`` is then changed so that the held data
differs from the new data, and the same tile is sent again. The held beat is
returned 200 cycles after the reset ends, and a second core reset is
applied before it in a second pass. Expected: the held beat is accepted and
dropped, its ID is not seen on ``axi_arid`` until it has returned, and the
triangle carries the data of block 73 at the new base.

6.5 Parameter buffer change (review R1)
---------------------------------------

The ``FLUSH_KEEP`` trace stages a block, flushes, and hits the same way for
the next buffer. The scenario sends tile A ``(73, 1, 2)`` with the last-tile
flag. Once its triangle is sent, the bench changes the L2 contents of blocks
73, 1 and 2 and sends tile B ``(73, 1, 2)`` with the same ``PB_BASE``.
Expected: ``FETCH_COUNT`` rises from 3 to 6, and tile B's triangle carries
the new contents.

6.6 Pending way under pressure
------------------------------

The ``EVICT_PENDING`` trace evicts a way whose fill is outstanding. The
scenario withholds credits and holds the L2 beat of X0 (block 73), then sends
the tile X0, X1, X2, X3, X4, X5 as ``(Xk, 1, 2)``. X0's way is pending and
also the head's, so X4 and X5 must evict other ways. The beat of X0 is then
returned and 6 credits are granted. Expected: all six triangles carry their
own data, ``FETCH_COUNT`` is 8 and ``DEMAND_COUNT`` is 2.

6.7 Order under out-of-order fills
----------------------------------

The ``HEAD_SKIP`` trace sends a later triangle while the first waits for its
fill. The scenario sends ``(73, 1, 2)`` and then ``(3, 10, 137)`` and holds
the beat of block 73 for 300 cycles while the others return. Expected: no
triangle is sent until block 73 returns, then both in list order.

6.8 Position wrap and scrub (review R3)
---------------------------------------

The ``NO_SCRUB`` trace keeps a dead way's live bit until its position
aliases. The scenario starts after a core reset with triangle 0 =
``(73, 1, 2)``, then 8,189 triangles ``(1, 2, 3)``, then triangles 8,190 to
8,193 = ``(457, 1, 2)``, ``(841, 1, 2)``, ``(1225, 1, 2)``, ``(1609, 1, 2)``,
with a credit every cycle. At the lookup of block 1609 the tail's position
has wrapped to 1, the head lies up to 512 positions behind, and block 73's
last-seen position 0 falls between them. Expected: the way of block 73 is
taken as a way not in use, so ``DEMAND_COUNT`` stays 0 and ``FETCH_COUNT``
ends at 8. Without the scrub an in-use block would be evicted and
``DEMAND_COUNT`` would rise.

7. Reference model
==================

7.1 Triangle stream
-------------------

``model/ppf_model.py stream TILES LIST`` reads a case and prints one line per
triangle in send order: the 64-bit header of the interface specification and
the three block addresses, as in the ``_expect.mem`` files of the cases.
``--pb-base`` sets the base (40'h00_8000_0000 by default) and
``--error-address`` marks blocks whose fetch returns an error, which sets
the header's error bits. The model follows the interface specification only.
It does not model resets, list errors or the timing of the port.

7.2 Bank hash
-------------

``ppf_model.py hash`` enumerates all 2^20 block indices for 3 to 6 banks and
exits non-zero if three consecutive indices meet in one bank or a
(bank, set) pair is unreachable. The hash of the plan passes at every bank
count. ``hash --rejected`` runs the same check on the hash of review R11 and
fails at 3 banks (indices 62 to 64 meet in one bank) and at 5 banks (256 of
320 pairs unreachable). ``make model`` runs both and fails unless the first
passes and the second fails.

The hash spreads consecutive indices but not rows of a grid. A grid whose
row width is 64 puts two corners of almost every triangle in one bank at
every bank count, because the vertex one row below has the same set and the
next tag, which gives it the bank of the vertex to its right. The share of
triangles with three banks, for both triangles of each quad of 64 rows of a
grid of row width W, is listed below (``ppf_model.py grid``).

======= ======= ======= ======= =======
W       3 banks 4 banks 5 banks 6 banks
======= ======= ======= ======= =======
16      0%      2%      23%     77%
17      100%    25%     100%    100%
33      0%      50%     48%     48%
58      0%      100%    9%      11%
62      100%    100%    100%    100%
64      0%      2%      2%      2%
======= ======= ======= ======= =======

The sustained case uses terrain chunks of 17 by 17 vertices, a common chunk
size, and reaches three banks for 100% of its triangles at 6 banks.

7.3 Rate model
--------------

``ppf_model.py rate TILES LIST`` steps the block cycle by cycle and prints
the sustained rate for 3 to 6 banks. It holds the list reader (4 bursts of
up to 8 beats, never across 4 KB), one AR request and one R beat per cycle,
32 fetch IDs, a fixed L2 latency, the lookahead with bank conflicts split
over cycles, the directory with the plan's victim order and exact next-use
distances, the table of 16 entries with the free-count rule, the head with
demand read-through, per-bank first-use queues of 8 entries that drain in
cycles without a head write, the window of 512 and credits. It leaves out
the link queue and its drops, the window SRAM conflicts and the pipeline
latency of the head and lanes, so its figures are upper bounds. The
sustained rate counts from the end of warm-up (window full and as many
allocations as staging holds) to the last triangle.

The sustained workload at full load gives the rates below, in triangles per
1,000 cycles (``rate`` with ``--latency 20 40 60 100 150``).

========= ========= ========= ========= ========= ==================
Latency   3 banks   4 banks   5 banks   6 banks   Warm-up at 6 banks
========= ========= ========= ========= ========= ==================
20        665       635       910       923       triangle 2,065
40        611       587       822       831       triangle 2,067
60        589       520       670       677       triangle 2,065
100       403       395       432       437       triangle 2,075
150       272       281       291       294       triangle 2,075
========= ========= ========= ========= ========= ==================

The case fetches about 0.71 blocks per triangle at 6 banks, so above about
45 cycles of latency the 32 fetch IDs bound the rate to 32 / (0.71 x
latency). At 4 banks the terrain's row width of 17 splits 54% of the
triangles. At 3 banks the first-use queues cost most. With the head writing
RF 2 of all three banks in every cycle it sends, a queue drains only when
the head pauses, and 5,100 tail stalls remain at 20 cycles of latency. With
queues of 2 entries the same run loses 7,638 cycles at 3 banks and 758 at
6 banks (593 and 883 per 1,000 cycles).

At quarter load (a credit every fourth cycle) the rates fall short of 250,
because the window runs 512 triangles ahead, sets overflow and the head
waits for demand read-throughs.

=========== ========= ========= ========= ========= =========================
Latency     3 banks   4 banks   5 banks   6 banks   Demand reads at 6 banks
=========== ========= ========= ========= ========= =========================
40          151       155       186       228       123
100         83        89        120       193       131
=========== ========= ========= ========= ========= =========================

With ``LOOKAHEAD`` at 256 (``--lookahead 256``) the quarter-load rate at
40 cycles is 249 at 6 banks and 229 at 3 banks, and at 128 it is 250 and
246.

The peak case gives 1,000 triangles in its best 1,000 cycles at 6 banks for
20 to 200 cycles of latency. With fewer banks the first-use queues limit it,
as listed below. Blocks of the pool fall out of use while the lookahead
distance is short, each new use needs a first-use write, and the head
writes RF 2 of most banks in every cycle at this rate.

========= ========= ========= ========= =========
Latency   3 banks   4 banks   5 banks   6 banks
========= ========= ========= ========= =========
20        538       662       908       1,000
40        538       662       908       1,000
100       563       827       1,000     1,000
200       634       1,000     1,000     1,000
========= ========= ========= ========= =========

The testbench's peak run at 6 banks measured 795 ("Amrum-PPF
verification", section 6), so its shortfall lies in what the rate model
leaves out, not in the case.

8. Workload generator
=====================

``tests/gen_workload.py`` writes the cases in ``tests/cases/``. Each file
starts with a comment line that names the generator and its arguments, and
each case has a short summary in ``NAME.txt``. The files are listed below.

====================== ========================================================
File                   Contents
====================== ========================================================
``NAME_tiles.mem``     One tile descriptor per line in 16 hex digits, ended by
                       a line of sixteen F's
``NAME_list.mem``      One 64-bit list entry per line. Entry k lies at
                       40'h01_0000_0000 + 8k. Each tile starts 32-byte aligned,
                       and padding entries are all ones.
``NAME_expect.mem``    One triangle per line in 46 hex digits: header [183:120],
                       corners 0 to 2 as block addresses, with ``PB_BASE``
                       40'h00_8000_0000
``NAME.txt``           Triangles, tiles, distinct blocks, reuse, warm-up points
                       and the share of triangles with three banks
====================== ========================================================

The cases are described below.

=============== ===============================================================
Case            Contents
=============== ===============================================================
``sustained``   A jittered terrain grid in chunks of 16 by 16 quads, each
                chunk with its own vertex buffer and drawn row by row, and 900
                camera-facing sprites, binned by bounding box into 16 by 12
                tiles of 32 pixels and sent in tile order. 11,744 triangles,
                6,890 distinct blocks, 5.1 references per block. 1,536
                distinct blocks have been seen by triangle 2,103, 18% of
                the case. The quarter-load run uses the same case.
``peak``        Tile (0,0) references blocks 0 to 255 once. Four tiles of 512
                triangles then use only blocks (i, i+1, i+2) of that pool, so
                the corners lie in three banks at every bank count.
=============== ===============================================================

9. Not covered
==============

The following is not covered by the models, for the reasons given.

- The window SRAMs, the link RFs and queue, the lanes, the list reader and
  the register port are not in the Murphi models. They do not hold staging
  state, and the bench covers them.
- Fetch errors are not modelled. The error flag of a way follows the fill
  and does not change which block is read.
- BIST and the directory init after BIST are not modelled. The init after a
  flush or core reset is one step, not 64 cycles, and the tail does not run
  during it in the RTL either.
- The pipeline model has no core reset and no flush. Both act on the whole
  directory at once and are covered by the protocol model.
- Corners of one triangle in one bank are not modelled in the pipeline,
  where corner k always lies in bank k. The split lookups follow one another
  as separate cycles of one bank, which the sets size covers.
- Link writes and the ranking of in-use ways are left free, so the models
  say nothing about replacement quality.
- The scrub is checked at the model's scale only (decision 11).
- The pipeline model follows the plan's loop, with one lookup stage and two
  bypass entries. The staging units pipeline the lookup over five stages
  with four bypassed updates and reserve table entries per bank
  ("Amrum-PPF staging units", sections 2.2 to 3). Neither is modelled, so
  the models check the plan's rules and not that implementation of them.
- The scenarios of section 6 were derived from the traces by hand and scaled
  to four ways. They were not run on the RTL here, and the counts that rest
  on the ranking (sections 6.2, 6.3 and 6.6) were not checked by any model.
- The rate model's figures are upper bounds and were not compared against
  the RTL beyond the bench figures of "Amrum-PPF verification", section 6.
