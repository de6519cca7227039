===========================================
Amrum-PPF staging units
===========================================

The staging core turns the stream of list entries into triangles at the
raster port. The lookahead places every corner's block in a directory slice,
the fetch unit stages missing blocks from the L2, the window holds the
triangles in list order, the head reads the staged blocks once a credit is
held, and the lanes register the triangle port. The units are listed below.

=================== ============================================================
Unit                Function
=================== ============================================================
``ppf_lookahead``   Bank hash, reorder buffer, slice lookups, window and link
                    writes, pacing, flush and directory initialization
``ppf_dir_slice``   One bank: three directory RFs, pending, error and lock
                    state, the lookup loop, the data SRAM and its ports
``ppf_evict_table`` Evicted-in-use table with one reserved entry per bank
``ppf_fetch``       Fetch IDs, AR requests, fill buffers and head buffer writes
``ppf_window``      Window SRAMs, write buffer, link RFs and has-next flags
``ppf_link_queue``  Merging write queue of the link RFs (inside the window)
``ppf_head``        Read-ahead, staging checks, demand path, data reads,
                    next-use writes and credits
``ppf_lanes``       Bank crossbar, head buffers and the port register
=================== ============================================================

Cycle numbers below count ``core_clk`` cycles. "Edge n" is the rising edge
that ends cycle n-1 and starts cycle n.

1. Lookahead
============

1.1 Pipeline
------------

The lookahead takes at most one list entry per cycle. Its stages are listed
below.

========= ====================================================================
Stage     Work
========= ====================================================================
A         Accepts the entry under pacing, gives it the next 13-bit position
          and captures the tile's base and ``LOOKAHEAD``
B         Adds ``index[5:0]`` and ``index[19:6]`` of each corner and marks
          corners that repeat an earlier corner's block
Insert    Takes the sum modulo ``NUM_BANKS`` and writes the triangle into the
          reorder buffer (8 entries)
Issue     Sends corners from the oldest entry that has a corner waiting
Commit    Writes the oldest entry into the window once every corner is placed
========= ====================================================================

Each cycle the issue stage picks the oldest entry with a waiting corner and
sends the lowest waiting corner of every bank whose slice is ready. Two
corners in one bank therefore go in two cycles and three in three. A corner
that repeats an earlier corner is never looked up and takes that corner's way
at commit, so both carry the same block.

A lookup returns five cycles after issue. A hit or an allocation marks the
corner placed. A lookup that finds no eligible way returns the corner to the
waiting state, and it is issued again. This replay is idempotent: a repeated
lookup of a block whose last-seen position is already this reference, or a
later one, hits without updating the way, linking or queuing a first use.
Younger entries keep issuing while an older corner waits, and the window is
still written in order.

1.2 Window word
---------------

Each window slot holds one triangle in a 128-bit word, laid out as below.

========== ================================================================
Bits       Field
========== ================================================================
63:0       List entry
79:64      Triangle number in the tile
85:80      Tile x
91:86      Tile y
94:92      Last tile of the frame, last triangle, first triangle
100:95     Way of corner 0, 1 and 2 (2 bits each)
109:101    Bank of corner 0, 1 and 2 (3 bits each)
112:110    Repeats: corner 1 of 0, corner 2 of 0, corner 2 of 1
115:113    Read-through flag of corner 0, 1 and 2
127:116    Zero
========== ================================================================

The head may read a slot from the cycle after its write, so ``commit_pos``
advances one cycle after the window write is issued.

1.3 Pacing
----------

The lookahead accepts an entry while ``alloc_pos - head_pos`` is below the
tile's captured ``LOOKAHEAD``. ``alloc_pos`` counts every position handed out
and ``head_pos`` every triangle whose data reads have all been issued, so
the count includes triangles still in the lookahead. At most 512 positions
are live, and a slot is never written before the head has read it.

1.4 Read-through of the oldest triangle
---------------------------------------

Younger triangles can be placed while an older corner waits for a way. Their
references keep ways in use, and their in-use evictions take table entries
that retire only when the head passes them, so the oldest corner could wait
for ever. When a lookup of the oldest entry fails while the head has sent
every triangle before it, the corner is committed with its read-through flag
set. The head then reads that block from the L2 into a head buffer, as for a
demand miss, and the head moves on.

1.5 Flush and directory initialization
--------------------------------------

An initialization is pending after a core reset and after a BIST request. A
flush token from the list reader waits until the lookahead, the window, the
head, the lanes, the fetch unit and every slice are empty. Both then run the
same sequence: ``init_active`` is held for 64 cycles with ``init_set``
counting 0 to 63, every slice registers it and writes zeros into all three
RFs of that set with a full mask, and one more cycle lets the last write
land. A flush ends with a ``flush_done`` pulse to the tile queue, in the
cycle in which the token is consumed. At the start of the sequence the
evicted-in-use table, the link queue, the window write buffer, the has-next
flags and every slice queue, pending, error and lock flag are cleared.
Positions run on across a flush. ``dir_init_running`` is high while an
initialization is pending or running.

2. Directory slice
==================

2.1 Fields
----------

Each RF word holds one field for the four ways of a set, 16 bits a way, with
way w in bits 16w+15 to 16w. The way fields are listed below.

========= =============================================== =================
RF        Way field                                       Writer
========= =============================================== =================
0         [15] valid, [14] zero, [13:0] tag               Lookup loop
1         [15] live, [14:13] corner, [12:0] last-seen     Lookup loop
2         [15] valid, [14:13] zero, [12:0] next use       Head, first-use
                                                          queue
========= =============================================== =================

The corner bits of RF 2 are written as zero. The head knows the corner of
every reference it consumes, so the next use needs no corner.

2.2 Pipeline
------------

A lookup issued in cycle n passes the stages below. Demands and scrubs take
the same path.

========== ======= ==============================================================
Stage      Cycle   Work
========== ======= ==============================================================
L0         n+1     Operation register, RF read enables and address
L1a        n+2     RF words, bypass of the two older updates, distances of
                   last-seen and next use from the head
L1b        n+3     Bypass of the newest update, ranking keys and their pairwise
                   order, tag compare, pending, lock and protection flags
L2         n+4     The loop: feedback of the update of cycle n+3, hit, victim,
                   update
Result     n+5     Result, update, allocation and eviction registers
RF write   edge    RF 0 and RF 1 written from the update register with the
           n+6     mask of the changed way or live bits
========== ======= ==============================================================

L0 takes, in order of priority, the directory initialization, a demand from
the head, a forced scrub, a lookup, and an opportunistic scrub. RF 0 is read
for lookups and demands, RF 1 for lookups and scrubs, RF 2 for lookups only.

2.3 Bypass
----------

An RF read at edge n+2 returns the writes of edges up to n+1, which hold the
updates of L2 cycles up to n-1. The four updates of L2 cycles n to n+3 are
supplied as listed below, newest first within each stage.

================ =============================== =========================
Update of L2     Held in                         Applied in
================ =============================== =========================
cycle n          ``update_2`` during n+2         L1a
cycle n+1        ``update_1`` during n+2         L1a
cycle n+2        ``update_1`` during n+3         L1b
cycle n+3        ``update_1_touch`` during n+4   L2, as loop feedback
================ =============================== =========================

An update changes exactly one way, except a scrub, which clears live bits
only, so every bypass merges way by way. The set compares for L1b and L2 are
made one stage earlier and registered. Queued first uses, and the one written
last, replace the RF 2 view of their way in L1a.

2.4 Lookup loop and victim choice
---------------------------------

L2 holds only what depends on the previous cycle's update. A way touched by
that update (a hit, an allocation or a demand hit of the same set) takes its
hit from a registered compare of the two tags and is never a victim, which
also covers the new pending flag and the demand lock. The loop is therefore a
four-bit register through one multiplexer, a four-way OR, the winner
selection and the way select.

Each way carries a 12-bit rank key, formed in L1b.

========= ==============================================================
Key bits  Meaning
========= ==============================================================
[11]      Way invalid
[10]      Way valid and not in use
[9:0]     Distance of a trusted next use from the head, else 0
========= ==============================================================

A way is in use while it is valid and live and its last-seen position lies
less than 1,024 slots ahead of the head. A next use is trusted while it is
valid and lies between the head and the last-seen position. An in-use way
without a trusted next use therefore ranks as used at the head. L1b compares
the keys pairwise, ties going to the lower way, and L2 picks the eligible way
that beats every other eligible way. A way is eligible unless it is pending,
locked by a demand hit, or referenced by the head's two triangles. A way in
use is eligible only while the slice holds a table reservation (section 3)
and the lookup lies less than 64 slots ahead of the head. A lookup farther
ahead waits for a way instead, because every reference that an evicted block
leaves in the window costs the head an L2 round trip, while a wait far ahead
of the head costs nothing. The distance is taken in L1a and registered.

The head position in a slice lags the head by up to two cycles. A lag only
makes ways look in use longer, which is safe.

2.5 Updates
-----------

The outcome of each operation is listed below.

=================== =================================================================
Case                Update
=================== =================================================================
Hit, newer          Last-seen of the way set to the reference. A link from the old
                    last-seen if the way was in use, else a first use
Hit, not newer      Nothing: a replayed or overtaken reference
Miss, way chosen    Tag, valid, last-seen and live written, pending set, error
                    cleared, fetch request and first use queued, an in-use victim
                    sent to the table
Miss, no way        Fail, the lookahead replays the corner
Demand hit          Way returned to the head and locked for its corner
Demand miss         Reported, nothing allocated
Scrub               Live bit cleared in every way last seen behind the head
=================== =================================================================

A hit on a way that is not in use is always newer, because the way's
last-seen position lies behind the head. The sign of the 13-bit difference
decides only for a way in use, whose last-seen position lies less than 1,024
slots from the reference. Compared raw, a reference 4,096 or more slots
after a dead way's last-seen position would look older, and the hit would
leave the block in a way that the next miss may take.

Every lookup also clears the live bit of each other way of its set whose
last-seen position lies behind the head, in the same RF 1 write. The write
data carries a live bit per way, so a single masked write sets the
referenced way and clears the dead ones.

2.6 Scrub
---------

A dead way is one whose live bit is set while its last-seen position lies
1,024 or more slots from the head. Its position aliases into the window once
the head has moved 8,192 − 1,024 = 7,168 slots past it. The way then counts
as in use and a late reference to it as older, so its live bit must be
cleared before then.

The slice clears dead ways in sweeps of at least 2,048 cycles. A covered flag
per set is set when a lookup or a scrub of that set reaches L0, and all 64
flags are cleared when a sweep starts. A lookup reads the whole RF 1 word
and clears the dead ways of its set itself (section 2.5), so a set that a
lookup visited needs no scrub in that sweep. A scrub reads RF 1 of the
lowest set not yet covered and clears its dead ways. Scrubs take free L0
cycles, never two in a row, because the registered set number cannot yet
exclude the scrub of the previous cycle. In the last 256 cycles of a sweep a
scrub is forced, holding lookups for that cycle. A sweep whose count has run
out while a set is still uncovered stays open, with scrubs forced, until
every set is covered. At three banks the flags are clocked only in a cycle
that can change one of them (a reset, an initialization, a sweep start, or
a lookup or scrub of a set not yet covered), while the registered scrub set
is loaded for every lookup and scrub. At six banks every lookup and scrub
clocks them.

A way that dies during one sweep is cleared by the end of the next, within
2 × 2,048 cycles and the rare cycles by which demands hold a sweep open. The
head moves at most one slot a cycle, so 7,168 − 4,096 = 3,072 slots are left
to spare, less the cycles by which demands hold a sweep open. At one
triangle per cycle with every set visited by lookups, no lookup cycle is
spent on scrubs.

2.7 Queues
----------

Allocations queue their fetch request (set, way, tag) in the slice for the
fetch unit, and first uses queue their position for RF 2. Both queues hold 8
entries. A lookup can still push into a queue from L0, L1a, L1b, L2 and its
own acceptance, so a lookup is accepted only while both queues hold at most 3
entries.

The first-use queue writes RF 2 in cycles without a head write. Once it holds
3 entries, it takes the RF 2 port every cycle and the head's next-use write
of that cycle is dropped. At one lookup per cycle RF 2 takes about one write
per reference (one first use per run of uses, then one head write for each
later use), so at three banks the head alone would keep the queue at its
limit and hold the lookahead. The queue therefore never reaches the limit. A
dropped next use leaves its way ranked as used at the head, which costs
replacement quality only.

2.8 Data SRAM and flags
-----------------------

The head's data read is registered in the slice, reads the SRAM in the next
cycle, and the error flag of the way is registered alongside, so data and
flag reach the lanes in the same cycle. The fetch unit writes a fill only in
a cycle without a registered head read, and the fill clears pending and sets
or clears the error flag. The head checks pending through one port per slice
(``check_set``, ``check_way``).

At three banks the pending and error flags are clocked by groups of eight
sets, each group behind a clock gate of its own that opens only for a fill
or an allocation in one of its sets, or for a reset or an initialization.
A flag's next state is that of a single gate for the whole slice, which
the six-bank derivative keeps.

3. Evicted-in-use table
=======================

The table holds 16 entries of block index and last-seen position. An entry
retires when its last-seen position falls behind ``head_pos``, and a corner
matches an entry with its index and a last-seen position at or ahead of the
head.

Each bank holds at most one free entry in reserve, and an in-use way is
eligible only while its bank holds one and the lookup lies within 64 slots
of the head (section 2.4). An eviction writes the bank's reserved entry two
edges after its L2 cycle, the bank's own previous eviction bars a second one
in the next cycle, and one bank without a reserve is given the lowest free
entry per cycle. No search across banks sits behind the loop,
and every victim finds its entry. With six banks every bank can evict in use
while 10 or fewer entries are held, and the table can still fill completely.

4. Fetch unit
=============

IDs 0 to 28 fetch blocks into the banks, and IDs 29 to 31 read a block
through into head buffer 0 to 2. An ID that the read master marks busy is
never issued. A request is chosen in one cycle (read-throughs first, then the
banks in round robin) and receives its ID, and its address
(``{PB_BASE + index, 5'b0}``) is formed in the next.

Beats for a bank go into one of two fill buffers, and a buffer drains into
its bank in a cycle without a head read there. Beats for a head buffer go
straight to the lanes. A fill is written no earlier than five cycles after
its way was allocated: the result and queue, the ID table, one cycle of ID
age before a beat is taken, and the fill buffer. This is more than the two
cycles of the Amrum-PPF specification, section 1.4, and is what the head's
group reads need (section 6.2).

5. Window and links
===================

The two slot SRAMs hold the even and odd positions. A tail write that meets
a head read of the same SRAM is held one cycle in a write buffer. A head read
of the SRAM whose write is buffered is refused for that cycle, so the buffer
always drains in the next cycle and a read never needs a bypass.

A link is the distance (1 to 511) from a reference to the next reference of
the same block, stored in the slot of the earlier reference. The link queue
(8 entries, one RF word each, six 10-bit fields with a valid bit each)
merges writes to one word, issues one write per link RF per cycle from its
lowest entry, and drops a write when it is full. A link is written only while
its slot lies strictly ahead of ``head_pos``. A has-next flag (512 × 3) is
set when its link is written and cleared when the head reads the slot's
links, so a late write can never leave a flag for the slot's next use.

6. Head
=======

6.1 Stages
----------

The head reads window slots ahead into a queue of three, moves the oldest
into stage P, where its pending flags are checked, and then into stage I,
where it issues. A corner's staged flag is set when its pending check passes
and cleared by any later allocation of the same bank, set and way, which
each slice reports from its result register. I has priority over P on the
check ports.

6.2 Staging check and issue
---------------------------

A corner of the I triangle is ready when it is staged, its way was not
allocated in this cycle and the table holds no match for it. The triangle
goes when every corner is ready, a credit is held and the next-use pipeline
can take it. It then spends the credit, issues the reads of its first group
(the lowest corner of each bank) and the other groups in the next cycles
without a new check.

The reads of a group can follow the check by up to two cycles. A way evicted
in the check cycle or later is refilled no earlier than five cycles after,
and the last read samples its SRAM four cycles after the check, so the head
reads the block it checked.

6.3 Demand path
---------------

A corner that matches the table sends a demand lookup to its slice. A demand
hit replaces the corner's way, needs a new pending check, and locks the way
from the next cycle until its data read issues. A demand miss requests a
read-through, and the corner is ready once its head buffer is written. Read-
through corners and corners committed with the read-through flag are taken
from the head buffers in the first group.

6.4 Next use
------------

The link word of a consumed triangle is read in the cycle after it goes,
returns in the next, and the next-use field of each corner with a has-next
flag is written into RF 2 of its bank, one group of banks per cycle. A
corner without a link writes nothing. Its old next use lies at or behind
the consumed slot and is no longer trusted, and the write port stays free for
the first-use queue. The slice drops a next-use write while its first-use
queue holds 3 entries (section 2.7).

6.5 Credits
-----------

``tri_credit`` is registered on the free-running clock and counted with
``tri_credit_ready``. The counter (8 bits) adds the registered pulse and
subtracts the credit spent by the gated head, whose spend is low whenever
the head is idle. ``tri_credit_ready`` rises in the second cycle after the
synchronized core reset falls.

7. Lanes and the head-to-valid bound
====================================

The lanes delay the head's group descriptor by two registers and capture
each corner from its bank or head buffer at the edge after the SRAM read.
``tri_valid`` and the header are registered with the last group's capture.
From the cycle S in which a staged triangle goes, its timing is as follows.

=========== ===================================================================
Cycle       Step
=========== ===================================================================
S           Check, credit, first group issued
S+1         Read registered in the slice, SRAM enabled
S+2         SRAM output, error flag registered alongside
S+3         Port register loaded, ``tri_valid`` high (one group)
S+4, S+5    ``tri_valid`` for two and three groups
=========== ===================================================================

The next-use pipeline can hold a staged triangle back by up to two cycles,
so ``tri_valid`` follows at most 7 cycles after the triangle is at the head
with its blocks staged and a credit held, within the limit of 8. Checking
pending for the next triangle in P while the current one issues keeps the
rate at one triangle per cycle. An assertion in ``ppf_head`` fails when a
staged triangle waits 5 cycles without issuing its last group, and the lanes
add a fixed 3 cycles. A triangle that first needs a demand lookup is not
staged until the lookup returns.

8. Idle
=======

Each staging unit exports one busy output, which is set while any of its
stages, queues, buffers or pulse registers holds work. The lookahead's busy
includes a pending initialization, a waiting flush token and the
``flush_done`` pulse, so that no event is frozen by the root gates. The
head's busy covers a triangle from the lookahead's window write on
(``read_pos`` differs from ``commit_pos``), because the lookahead's busy
falls once that write is done.

9. Decisions
============

The choices made inside the staging units, where the Amrum-PPF
specification leaves them open or where they differ from its wording, are
listed below.

======================================== ==============================================================
Decision                                 Reason
======================================== ==============================================================
Lookup pipeline of four stages (L0, L1a, The loop holds only the feedback of the previous update, and
L1b, L2), with three bypass points       the distances and keys are formed from registers before it
Reorder buffer of 8 with corner replay   Failed corners are retried without holding the whole pipeline,
                                         and the window is still written in order
Read-through of the oldest triangle      Removes a deadlock of younger triangles holding every way and
                                         table entry of a hot set
Repeated corners looked up once          Both corners carry the same block and no self-link is made
Table reservations per bank              Replaces the registered free count, which cannot see the
                                         evictions of the two cycles in flight to the table
IDs 29 to 31 for read-throughs           A demand miss never waits for a bank fetch ID
Fill at least five cycles after          Covers group reads up to two cycles after the check
allocation
Two fill buffers with a broadcast bus    One 256-bit write bus instead of a fill register per bank
Head read refused while a write of the   No bypass path from the write buffer to the head
same SRAM is buffered
Has-next cleared by the head's link      The flag of a slot is reset once per use, and late writes are
read, links only ahead of the head       dropped before they can set it
Next use written only with a link        Halves RF 2 writes at peak rate, and the dropped value is
                                         untrusted anyway
First-use queue takes the RF 2 port at 3 At three banks and one lookup per cycle, RF 2 takes about one
entries, the head's write is dropped     write per reference, and the lookahead must not wait for it
Lookups clear the dead live bits of      A lookup reads the whole RF 1 word, so it does the scrub's work
their set                                for its set in the same masked write
Scrub sweeps of 2,048 cycles that skip   No lookup cycle is lost to scrubs at peak rate. The dead-way
sets visited by lookups                  bound becomes two sweeps (4,096 cycles), as before
In-use victims only within 64 slots of   A wait far ahead of the head is free, an in-use eviction costs
the head                                 an L2 round trip at the head per reference left in the window
A hit on a way not in use is newer,      A raw compare wraps at 4,096 slots and left a late hit on a
whatever the positions                   dead way unrecorded (review of the architecture changes, C1).
                                         The aliasing margin is 7,168 head moves, as specified
RF 2 corner bits zero                    The head knows the corner of each consumed reference
Assertions disabled while the core       Registers are unknown until the synchronized reset has acted,
reset is 1 or unknown                    and the four-state simulator evaluates them from the first edge
Link queue merges an input into an       An invalid input keeps a position that is never written after
earlier one only when both are live      reset, and its key compare set link fields and has-next flags
                                         at random. Found by the four-state X check of the netlist
======================================== ==============================================================

10. Status
==========

The staging RTL builds with the front units for 3 to 6 banks. The top-level
testbench is the verification of record. Its twelve runs pass in the
sign-off bench check at the default of three banks, and in the same check on
a scratch copy of the RTL with ``NUM_BANKS`` set to 6. The bench figures
before and after the changes of sections 2.4 to 2.7 are listed below.

============================== ============ ============ ============ ============
Bench figure                   3 banks,     3 banks,     6 banks,     6 banks,
                               before       after        before       after
============================== ============ ============ ============ ============
Quarter load, per 1,000 cycles 94, watchdog 248          203          250
Peak, slowest 1,000 cycles     980          1,000        1,000        1,000
Sustained, per 1,000 cycles    325          327          363          363
Demand reads, evict run        1,272        1,192        922          926
============================== ============ ============ ============ ============

Before the change, the quarter-load run at three banks did not deadlock. Its
lookahead ran 512 triangles ahead of a slow raster, filled hot sets with ways
in use and evicted them as far as the table allowed. Each such eviction
later cost the head one L2 round trip per reference left in the window,
about 80 read-throughs per 10,000 cycles, and the run ended at the watchdog
with about 9,600 of 11,744 triangles sent. At peak rate, one lookup cycle in
64 went to a forced scrub in every slice, and the first-use queue filled
whenever the head wrote RF 2, so the tail lost about 20 cycles in 1,000. The
before figure of the quarter-load run and the counts of read-throughs,
failed lookups and dead ways given in this section were taken by monitors
bound into the bench for this analysis, which are not kept in the project.

The RTL assertions are disabled while the core reset is 1 or unknown. The
four-state X check and four-state runs of all twelve bench tests now pass
without an assertion failure. Each assertion was seen to fail on a copy of
the RTL broken for it, in a two-state bench run, and the head's bound
assertion also in the four-state X check.

A trial synthesis of ``ppf_dir_slice`` alone at the SS corner, with 300 ps
port budgets, meets 0.952 ns by the synthesis layout estimate. The run after
the C1 fix, with the RTL before it synthesized beside it by the same script,
gave the figures below (slacks in ps).

============================================ ============ ============
Figure                                       Before fix   After fix
============================================ ============ ============
Cells, of which registers                    9,828, 1,792 9,834, 1,792
Layout estimate, worst path                  8            3
Layout estimate, worst register path         25           8
L2 loop (update_1 to update_1_touch)         465          442
L1b key compare (to c_beats)                 13           26
Hit order (to c_newer)                       218          199
Scrub set                                    17           8
============================================ ============ ============

The worst path of both estimates runs from ``check_set`` to
``check_pending``, port to port under the two 300 ps budgets, and the worst
register path is the L1a distance subtraction. Neither passes through the
change, which adds one OR gate per way ahead of ``c_newer``, outside the
loop. The rows other than the estimates are taken before layout.

The unit bench ``ppf_unit_tb_slice_alias`` drives one slice through a late
hit on a dead way, 4,095 to 7,668 slots after its last-seen position and
with the head up to 7,168 slots past it, followed by a miss in the same set
and three more references to the block, one of them a replay. A last case
lets the sweep scrub the set first and then returns 7,400 slots after the
last-seen position, past the margin. The bench passes on the RTL as built.
It failed from 4,096 slots on with the RTL before the C1 fix, and in the
last case with a copy of the RTL that never clears a live bit. The twelve bench runs give the same figures before and after the fix. A probe with the
head 7,169 slots past the last-seen position saw the way counted in use and
the late reference left unrecorded, as the margin says.

The following remain open. No bench run reaches a forced scrub or a sweep
held open, so those paths are covered only by reasoning. A copy of the RTL
that never clears a live bit passes all twelve runs, and only the unit
bench sees a dead way whose position aliases past the margin. Outside
BIST and directory initialization, no live way in any of the twelve runs lay more than 672
slots behind the head, against the 7,168 at which aliasing begins. At three
banks no bench run commits a read-through of the oldest triangle, and at six
banks one does. A corner that waits under the 64-slot rule is looked up
again every few cycles, which costs RF reads at light load (about 11,000
failed lookups in the three-bank quarter-load run, and 3,900 at six banks,
where there were none before).
