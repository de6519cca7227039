===========================================
Amrum-PPF specification
===========================================

Amrum-PPF is the primitive-list parameter prefetcher of one raster pipe in a
tile-based deferred GPU. It reads each tile's primitive list from the GPU L2,
stages the vertex blocks that the triangles of the list reference, and hands
raster setup up to one triangle per cycle, made of a 64-bit header and three
32-byte vertex blocks (832 bits). The GPU carries four copies, one per raster
pipe. The block is built flat in ASAP7 at 1.05 GHz (0.952 ns). The top
module is ``amrum_ppf``, and the names of all other modules begin with
``ppf_``.

The size is set by ``NUM_BANKS``, which may lie between 3 and 6. The
released block is built with 3 banks, which gives 16 SRAM macros and 768
staged blocks (section 2.1). The derivative ``amrum_ppf6`` is built with
the plan's 6 banks, 28 macros and 1,536 blocks (section 10). Other figures
for 6 banks are labelled as such below.

1. Design
=========

1.1 Operation
-------------

Triangles flow through the block in list order. The tile scheduler hands
over 64-bit tile descriptors, which wait in a tile queue of four entries. The
list reader reads each tile's primitive list from the L2 in bursts of up to 8
beats, never across a 4 KB boundary, and splits each 256-bit beat into four
64-bit list entries. An entry holds three 20-bit vertex block indices and
four flag bits, and becomes one triangle. Block ``i`` lies at the
parameter-buffer base plus 32 times ``i``, so one parameter buffer spans
32 MiB.

The lookahead takes one entry per cycle. It computes the bank, set and tag of
each corner and looks the block up in that bank's directory slice. A hit
records the reference in the way. A miss allocates a way, marks it pending
and passes the block address to the fetch unit, which reads the block from
the L2 as one 32-byte beat and writes it into the bank's data SRAM. A corner
that finds no eligible way is looked up again while younger entries go on,
and the lookahead writes each triangle, with the way of each corner, into
the window in list order. Each corner is linked to the previous reference of
the same block in the window.

The head reads the window in order. When all three blocks of the head
triangle are staged and a credit from raster setup is held, it reads the
three blocks from their data SRAMs. A corner whose block index equals that
of a corner of the previous triangle reads no SRAM. Its lane takes the block
from the port register, which still holds the previous triangle, in the
cycle of the triangle's first read. A directory initialization or a core
reset clears the held indices. The lanes cross the bank outputs into three
vertex lanes and register the triangle port. As each corner is
consumed, the head reads its link and writes the block's next use into the
directory, where replacement finds it.

Pacing holds the tail at most ``LOOKAHEAD`` triangles ahead of the head (16
to 512). In steady state the tail therefore advances as fast as the raster
takes triangles, and the window holds the lookahead distance.

The peak rate is one triangle per cycle. It is reached when the three
corners of each triangle lie in three different banks, their blocks are
staged and a credit is returned every cycle. Two corners in one bank take two
cycles, and three take three. The testbench's peak run measures the rate and
prints it as ``FIGURE peak_triangles_per_kcycle``, which must reach 1,000.
The sustained rate is set by the fetch IDs and the L2 latency (section 2.8).

1.2 Memories
------------

The macros are listed below. Each sits behind a wrapper that holds its
clock gates, BIST multiplexer and BIST comparator.

==================== ================== ======== ======== ============ ===========================================
Macro                Wrapper            Built,   6 banks  Words x bits Use
                                        3 banks
==================== ================== ======== ======== ============ ===========================================
fakeram7_256x256     ppf_sram_256x256   3        6        256 x 256    Staging data of one bank, 64 sets of 4 blocks
fakeregfile_64x64    ppf_rf_64x64       9        18       64 x 64      Directory RF 0, 1 and 2 of each bank
fakeram_256x128      ppf_sram_256x128   2        2        256 x 128    Window, even and odd slots
fakeregfile_128x64   ppf_rf_128x64      2        2        128 x 64     Links, even and odd slots, two slots a word
Total                                   16       28
==================== ================== ======== ======== ============ ===========================================

1.3 Staging directory
---------------------

Each way of a set has the fields below. Each RF word holds one field for all
four ways of a set (16 bits a way), so one lookup reads the three RFs of its
bank in one cycle.

======================================= ========================= ==============================================
Field                                   Held in                   Written by
======================================= ========================= ==============================================
Tag (14 bits), valid bit                RF 0                      Lookup loop, at allocation
Last-seen position, corner, live bit    RF 1                      Lookup loop, at every reference, and the
                                                                  lookup or scrub that finds the way dead
Next-use position, valid bit            RF 2                      Head, when it consumes a linked reference,
                                                                  and the first-use queue
Pending (fetch outstanding)             Flip-flops in the slice   Set at allocation, cleared by the fill
Fetch error                             Flip-flops in the slice   Set by a fill with an error response,
                                                                  cleared at allocation
Demand lock                             Flip-flops in the slice   Set by a demand hit, cleared when the head
                                                                  issues its read
======================================= ========================= ==============================================

A way is in use while it is valid and live and its last-seen position lies
less than 1,024 slots ahead of the head. The next-use field is trusted only
while it lies between the head and the last-seen position.

Replacement takes an invalid way if there is one, then the way not in use
whose last use lies farthest behind the head, and otherwise the in-use way
whose trusted next use is farthest from the head.
An in-use way without a trusted next use counts as used at the head. A
pending way is never taken, nor a way locked by a demand hit (section 1.4),
nor a way that the head's two triangles reference. An in-use way is taken
only while the slice holds its table reservation (section 2.6) and the
lookup lies less than 64 slots ahead of the head. Farther ahead the lookup
waits instead, because each reference that an evicted block leaves in the
window costs the head an L2 round trip, while a wait far ahead of the head
costs nothing.

A lookup that finds no eligible way fails, and its corner is issued again.
The lookahead holds up to 8 triangles in a reorder buffer, so younger
triangles are placed meanwhile and the window is still written in order. A
repeated lookup of a reference already recorded hits without changing the
way. When the oldest triangle fails while the head has sent every triangle
before it, the corner is committed as a read-through, which the head reads
from the L2 into a head buffer (section 1.4). Younger triangles could
otherwise hold every way and table entry that the oldest needs.

When a block is allocated, or referenced again after its last use, its
first-use position is queued for RF 2, so that a newly prefetched block does
not rank as used at the head. The queue writes RF 2 in cycles without a head
write. Once it holds 3 entries it takes the write port, and the head's
next-use write of that cycle is dropped. At three banks RF 2 takes about one
write per reference, and the lookahead must not wait for it. A dropped next
use leaves its way ranked as used at the head, which costs replacement
quality only.

A lookup passes five stages. L0 registers the operation and reads the RFs,
L1a and L1b form the distances, ranking keys and tag compare, L2 closes the
one-cycle loop of hit, victim and update, and the result stage registers the
outcome. The RFs are written at the edge after the result, masked to the
changed way. Four updates of the same bank are therefore not yet readable
when a lookup reads its RF word. They are merged way by way, the two oldest
in L1a, the next in L1b and the newest as the loop's own feedback in L2. The
staging units chapter, section 2, gives the pipeline cycle by cycle.

1.4 Eviction in use
-------------------

A way evicted while still in use leaves references in the window that point
at it. The block index and last-seen position of such a victim go into the
evicted-in-use table (16 entries), and the entry retires when the head
passes that position. The head compares each corner with the table. A
matching corner takes a demand lookup in its slice, which has priority over
the tail.

A demand hit uses the way found. That way is locked from the next cycle until
the head issues its data read, because a tail lookup in between could
otherwise take it for another block. A demand miss never allocates. It reads
the block from the L2 into one of three head buffers beside the lanes, using
fetch IDs 29 to 31, so the head never waits for a victim or a bank fetch ID.

The head checks the table and the pending flags in the cycle in which it
issues a triangle, and its data reads follow the check by up to two cycles.
A fill is written no earlier than five cycles after its way was allocated,
and the last data read samples its SRAM four cycles after the check. The
data that the head reads therefore belongs to the block it checked. The plan
allowed a fill two cycles after allocation, which is enough only for reads
in the cycle of the check.

1.5 Parameter buffer changes
----------------------------

The directory RFs have no reset. Each slice writes all 64 sets of its three
RFs (64 cycles) after a core reset, after BIST and at each change of
parameter buffer. The parameter buffer counts as changed after a tile that
carries the last-tile flag, and before a tile whose captured base differs
from the previous tile's. The window and the fetches drain first, and
``tile_ready`` stays low until the directory is written. A tile that follows
a last-tile flag, a core reset or BIST finds the directory written already,
so a base change there costs no second initialization.

1.6 Errors
----------

An error response on a list read ends that tile and sets the sticky
``ERROR.LIST`` flag. An error response on a fetch still stages the returned
data. It sets the way's fetch-error flag, which marks the header of each
triangle that reads the block, and sets ``ERROR.FETCH``. The outcome at the
ports is given in the interface specification, section 1.4.

2. Sizes and margins
====================

2.1 Bank count and staging capacity
-----------------------------------

Each bank's data SRAM holds 256 blocks of 32 bytes, which are 64 sets of 4
ways. ``NUM_BANKS`` is taken as the count from 3 to 6 whose layout comes
nearest to 88,000 placed instances. Run ``syn_trial`` projected the placed
standard cells below from the synthesized cells of each count.

========= ================= ================ ====== ===============
Banks     Synthesized cells Placed standard  Macros Staged blocks
                            cells, projected
========= ================= ================ ====== ===============
3         78,754            about 89,200     16     768
4         89,810            about 101,700    20     1,024
5         102,822           about 116,400    24     1,280
6         113,935           about 129,000    28     1,536
========= ================= ================ ====== ===============

Three banks were chosen. Run ``place_r3`` placed the 3-bank netlist with
93,409 instances, of which 86,592 are standard cells, 6,801 taps and 16
macros. Staging then holds 3 × 64 × 4 = 768 blocks (24 KiB). A full window
references at most 3 × 512 = 1,536 blocks, so only 6 banks hold a full
window without reuse, set conflicts aside. The sustained workload case has 0.587 distinct blocks
per triangle, about 300 per full window, and has seen 768 distinct blocks by
its triangle 775 (its summary in ``tests/cases/sustained.txt``). Blocks
evicted between two uses are fetched again, which lowers the sustained rate
(section 2.8).

2.2 Window and positions
------------------------

The window holds 512 triangles, the largest lookahead distance. At one
triangle per cycle, a block fetched when its first reference enters the tail
of a full window has 512 cycles (487 ns) to arrive before the head needs it.

Positions are 13-bit sequence numbers of window slots, and their low 9 bits
address the slot. A way is in use while its live bit is set and its
last-seen position lies less than 1,024 slots ahead of the head, and dead
when its live bit is set and the position lies farther. A reference that hits
a way not in use is always taken as newer than the way's last-seen position,
because that position lies behind the head. The sign of a 13-bit
difference orders a reference only against a way in use or a reference in
flight, which lie less than 1,024 slots from it.
A dead way's position aliases into the window once the head has moved
2^13 − 1,024 = 7,168 slots past it. The way then counts as in use, and a
reference to it as older, so its live bit must be cleared before then.

Every lookup clears the live bits of the dead ways of its set in the same
masked RF 1 write. Each slice also scrubs its sets in sweeps of at least
2,048 cycles, and a covered flag per set lets a scrub skip every set that a
lookup has visited in the sweep. Scrubs take free lookup cycles, and in the
last 256 cycles of a sweep a scrub is forced. A way that dies during one
sweep is cleared by the end of the next, within 2 × 2,048 = 4,096 cycles and
the rare cycles by which demand lookups hold a sweep open. The head moves at
most one slot a cycle, so 7,168 − 4,096 = 3,072 slots remain to spare, less
the cycles by which demands hold a sweep open. Twelve bits would alias after
4,096 − 1,024 = 3,072 slots, less than two sweeps. At one triangle per cycle
with every set visited by lookups, no lookup cycle is spent on scrubs. The plan's forced scrub of one cycle in 64 took lookup
cycles from the tail at peak rate (staging units, section 10).

2.3 Links
---------

A link joins a reference to the next reference of the same block. Both lie in
the window, so a link spans 1 to 511 slots. It is stored as a distance from
its slot in a 10-bit field, and a link RF word holds the three links of
two slots (60 of 64 bits). Link writes pass through a queue of 8 entries,
which merges writes to one word and issues one write per link RF per cycle.
A link is written only while its slot lies ahead of the head, and a write
that finds the queue full is dropped. A has-next flag per corner (512 × 3)
is set by the link write and cleared when the head reads the slot's links.
The head writes a next use only for a corner whose flag is set, and an
unlinked corner writes nothing, since its old next use is no longer trusted.
Lost links cost replacement quality and not correctness, because
correctness rests only on tag, valid, last-seen, live, pending, the
evicted-in-use table and the demand path.

2.4 Memory bandwidth
--------------------

The AXI port carries at most one 256-bit R beat per cycle, which is
33.6 GB/s at 1.05 GHz. The load at one triangle per cycle is given below.

=============================================== ========== ============ ========
Traffic                                         Per        R beats per  GB/s
                                                triangle   cycle
=============================================== ========== ============ ========
List entries                                    8 bytes    0.25         8.4
Block fetches, each block used 6 times          0.5        0.5          16.8
Block fetches, the most the port leaves         0.75       0.75         25.2
=============================================== ========== ============ ========

The list takes a quarter of the R channel, so at most 0.75 blocks can be
fetched per triangle at peak rate. With three references per triangle, each
fetched block must then serve at least 4 references, so at least 75% of
references must hit staging. The sustained workload case has 0.587 distinct
blocks per triangle. At three banks the rate model fetches 0.78 blocks per
triangle for it, because blocks are evicted between uses (an estimate,
section 2.8). The AR channel carries one request per list burst (one per 32
triangles) and one per fetch.

Outstanding reads bound the rate too. IDs 0 to 28 fetch blocks into the
banks, and IDs 29 to 31 are kept for read-throughs. With 29 bank fetch IDs,
f fetches per cycle can be sustained up to a round trip of 29/f cycles,
which is 58 cycles (55 ns) at 0.5 and 39 cycles at 0.75. The four list IDs
carry 128 entries per round trip. The list reader adds about 40 cycles to
the L2 latency, so it delivers one entry per cycle up to about 90 cycles of
latency (front units, section 2.5).

2.5 Head latency
----------------

From the first cycle in which a triangle is at the window head with its three
blocks staged and a credit held, ``tri_valid`` rises within 8 cycles. The
budget below is the worst staged case, with all three corners in one bank
and the next-use pipeline still busy with the previous triangle. With
corners in three banks the triangle takes 3 cycles from issue, and one
leaves every cycle. The staging units chapter, section 7, gives the cycles,
and an assertion in ``ppf_head`` checks the bound.

======================================================================= ======
Step                                                                    Cycles
======================================================================= ======
Next-use pipeline busy with the previous triangle                       2
Check of pending flags and table, use of a credit, first data read      1
Read registered in the slice and sent to the SRAM                       1
SRAM output through the crossbar into the port register                 1
Second and third data reads, for corners in one bank                    2
Total                                                                   7
======================================================================= ======

The bench's ``peak`` run measures 5 cycles (``head_to_valid_cycles``,
verification, section 6). A corner found in the evicted-in-use table is not
staged until its demand lookup returns, and a demand miss until its head
buffer is written, so neither counts against the bound.

2.6 Evicted-in-use table
------------------------

The table has 16 entries. Each bank can evict at most one in-use way per
cycle, so up to ``NUM_BANKS`` entries can be written in one cycle. Each bank
holds one free entry in reserve, and an in-use way is eligible only while
its bank holds one. An eviction writes the reserved entry two edges after
its loop cycle, and that eviction bars a second one in the bank in the next
cycle. One bank without a reserve is given the lowest free entry per cycle.
Every victim
therefore finds an entry, no search across banks sits behind the lookup
loop, and the table can still fill completely. The plan's rule, a free count
of at least ``NUM_BANKS`` registered at the start of the cycle, could not
see the evictions of the two cycles in flight to the table. An entry retires
when the head passes its last-seen position, at most 512 triangles after it
was written.

2.7 Bank hash
-------------

A block is placed by its 20-bit index. The set is ``index[5:0]``, the tag is
``index[19:6]`` and the bank is
(``index[5:0]`` + ``index[19:6]``) mod ``NUM_BANKS``. The hash has two
properties for each bank count from 3 to 6.

* Three consecutive indices fall in three different banks. From one index to
  the next the sum grows by 1, or changes by −62 where the set wraps from 63
  to 0. Modulo 3, 4, 5 and 6, −62 is 1, 2, 3 and 4, so neither step nor the
  sum of two steps is 0.
* All sets of all banks are reachable, because for a fixed set the tag takes
  all values and the sum all residues.

The earlier hash (index + (index >> 6)) mod ``NUM_BANKS`` fails at 3 and 5
banks. At 3 banks indices 62 to 64 meet in one bank. Since 65 is divisible
by 5, it equals the set mod 5 at 5 banks, and each bank reaches only 12 or
13 of 64 sets. The reference model checks the hash over all 2^20 indices
(``ppf_model.py hash``), and shows the earlier one failing
(``ppf_model.py hash --rejected``).

The hash spreads consecutive indices but not the rows of every grid. At 3
banks a grid whose vertex rows are 16, 33, 58 or 64 blocks wide has no
triangle with corners in three banks, while rows of 17 or 62 blocks have
all of them there (protocol and reference models, section 7.2).

2.8 Sustained rate
------------------

The bench's L2 answers the ``workload``, ``quarter`` and ``idle`` runs after
20 to 60 cycles, drawn evenly, which is an L2 hit. The peak run's L2
answers within 20 to 40 cycles. The bench's figures at three banks, from
the RTL of commit ``c8e0114``, are listed below.

=================================== ================= =========== =========
Figure                              Run               L2 latency  Value
=================================== ================= =========== =========
Sustained, per 1,000 cycles         ``workload``      20 to 60    805
Block fetches, sustained case       ``workload``      20 to 60    8,215
Quarter load, per 1,000 cycles      ``quarter``       20 to 60    249
Peak, slowest 1,000 cycles          ``peak``          20 to 40    1,000
Window head to ``tri_valid``        ``peak``          20 to 40    5 cycles
=================================== ================= =========== =========

Each data SRAM has one port for the head's reads and the fills. A corner
whose block the previous triangle sent is taken from the port register
(section 1.1), so a mesh in strip order reads about one block per
triangle, and fills find free cycles. Without that reuse the head's three
reads per triangle held the fills back, and the sustained case ran at 520.

The fetch IDs then set the rate. The sustained case needs 0.70 fetches per
triangle (8,215 for 11,744 triangles), against 0.587 distinct blocks,
because blocks are evicted between uses. A bank fetch ID is held about 48
cycles at this latency, so 29 IDs complete about 0.6 fetches per cycle,
which bounds the rate near 0.6 / 0.70 = 860 per 1,000 cycles. Replacement
by the age of the last use among unused ways (section 1.3) took the fetch
count from 8,966 to 8,215.

Bank conflicts cost under 1%, because 99.1% of the case's triangles have
their corners in three banks at three banks (``tests/cases/sustained.txt``).
A mesh whose row width puts two corners of each triangle in one bank
(section 2.7) runs at no more than 500 triangles per 1,000 cycles, even
with every block staged. The list reader carries 128 entries per round trip
and does not limit the rate at these latencies. It limits the peak rate
above about 90 cycles of latency.

3. Clocks and modes
===================

3.1 Clocks
----------

The block has two clocks, listed below. Both enter at the middle of the west
edge.

=============== ========= ========= ==================================== ======= =====
Clock           Frequency Period    Source                               Setup   Hold
                                                                         uncert. uncert.
=============== ========= ========= ==================================== ======= =====
``core_clk``    1.05 GHz  0.952 ns  GPU core clock                       30 ps   8 ps
``reg_clk``     525 MHz   1.904 ns  Divided by 2 from the core_clk       30 ps   8 ps
                                    source, outside the block
Between the two                                                          50 ps   28 ps
=============== ========= ========= ==================================== ======= =====

The core tree runs from a trunk to the root gates, each of which sits at the
centre of the group that it clocks (section 5). The ``reg_clk`` tree is balanced to the core tree's
insertion delay at the registers that cross between the two clocks.

3.2 Crossings between the clocks
--------------------------------

``reg_clk`` rises with every second rising edge of ``core_clk`` at the pins.
The two are timed together as synchronous clocks, so a path between them has
one ``core_clk`` period for setup and the common edge for hold. A core
register may read a ``reg_clk`` register directly, and the reverse. Events
from the core to the ``reg_clk`` domain are levels, sticky flags or toggles,
because a one-cycle core pulse can fall between two ``reg_clk`` edges. After
a reset of either domain, the receiving copy of a toggle must be loaded from
the toggle itself without raising an event, or a reset of one domain alone
shows a false event.

The two clock pins may be up to 20 ps apart at any corner, which the GPU top
must hold (integration notes, section 2). The constraints add this skew to
the uncertainty of paths between the two clocks, which gives the 50 ps and
28 ps above. Without it, ``reg_clk`` arriving 30 ps late at the fast corner
would break a zero-slack core-to-reg hold path by 22 ps.

3.3 Modes
---------

The block has the two modes below. The ``csr_`` port is timed against
``reg_clk``, and the other functional ports against ``core_clk``.

======== =========== =========== ============= =========== ===========================
Mode     core_clk    reg_clk     ``scan_mode`` ``scan_en`` Ports timed
======== =========== =========== ============= =========== ===========================
func     1.05 GHz    525 MHz     0             0           ``tile_``, ``axi_``,
                                                           ``tri_``, ``csr_``
shift    100 MHz     100 MHz     1             1           ``scan_``
======== =========== =========== ============= =========== ===========================

3.4 Corners and cells
---------------------

Timing is closed at the corners below, with a 5% derate on cells and nets.

=========== ======= ======== ============ =================================
Corner      Library Supply   Temperature  Used for
=========== ======= ======== ============ =================================
Slow        SS      0.63 V   100 °C       Setup and hold
Fast        FF      0.77 V   0 °C         Hold
Typical     TT      0.70 V   25 °C        Power and IR drop
=========== ======= ======== ============ =================================

The SRAM and register-file macros have a typical view only. Their timing at
the slow and fast corners is an estimate, derated by 10%. SLVT cells may make
up at most 32% of the cells, and LVT cells are unrestricted.

4. Resets
=========

Each clock domain has an asynchronous, active-low reset. Both edges
pass a two-flip-flop synchronizer (``ppf_sync``), and the logic behind it
uses synchronous reset. The synchronizers need their clock, so each clock
must run while its reset is held. The synchronized resets are listed below.

==================== ================ ========== ==============================================
Synchronized reset   From             Clock      Resets
==================== ================ ========== ==============================================
``core_reset``       ``core_rst_n``   core_clk   The core domain, except the read master's
                                                 ID flags and AR register
``reg_reset``        ``reg_rst_n``    reg_clk    ``ppf_csr``
``reg_reset_core``   ``reg_rst_n``    core_clk   Only forms ``block_reset``
``block_reset``      both together    core_clk   The read master's outstanding and stale
                                                 flags and its AR register
==================== ================ ========== ==============================================

Only a block reset clears the outstanding flags, because a beat of a
forgotten ID would be taken for the answer to a new read with that ID. A
core reset alone turns all outstanding IDs stale instead. The beats of a
stale ID are accepted and discarded up to the last beat, and the ID is not
issued again until then. The AR register keeps a read that it has offered
until the L2 accepts it, also across a core reset alone, because AXI4
forbids withdrawing it. Its ID is then stale as well. A beat whose ID is not
outstanding (IDs 36 to 63, or an ID forgotten at a block reset) is accepted
and dropped.

What each reset does at the ports is given in the interface specification,
section 3, and the rules for the GPU top in the integration notes, section 3.

5. Clock gating and idle
========================

5.1 Root gates
--------------

Each unit group behind a root gate (the list reader, the lookahead, each
directory slice, the fetch unit, the window, the head with the
evicted-in-use table, and the lanes) has one ``ppf_clock_gate`` in the top
module. Its enable is the unit's ``clock_enable`` output, which is high in
every cycle in which a register or macro behind the gate can change at the
next edge, and low while the unit only waits for a credit, an ID, the L2,
ring space or pacing. Each enable is formed from the unit's registers and
from short handshakes with its neighbours, because the gate samples it at
its clock pin early in the tree. Where a term would run through a long
path, a wider term formed from registers stands in for it, as listed
below. The test enable of every gate is ``scan_mode``.

=================== =====================================================================
Gate                Terms of ``clock_enable`` (OR)
=================== =====================================================================
List reader         reset, tile taken, burst issued, AR handshake, list beat, tile done,
                    entry or flush emitted, error beat or discard, entry taken
Lookahead           reset, BIST request change, initialization ready or running,
                    ``flush_done``, entry accepted, stage A or B advance, lookup issued,
                    result, commit, window write, link valid, waiting corner woken
Directory slice     reset, initialization request or running, demand, a corner of the
                    bank in the need state, scrub wanted (not idle), any L0 to update_2
                    stage valid, head next-use write, first-use queue head, fetch head
                    with a free ID, lock held, fill, head read request, result pulses,
                    BIST, sweep at its end (not idle)
Fetch unit          reset, request selected or select register emptied, AR handshake,
                    an ID ageing, fetch beat, fill drain, fill-buffer order change,
                    ``through_issued``
Window              reset, initialization ready, tail write, head read, write buffer,
                    link read, link valid, link queue not empty, BIST
Head and table      reset, initialization with held blocks, window read or return,
                    queue pop, P to I move, head triangle started or holding a credit,
                    staging check needed, allocation while a triangle is held, mode
                    change of a corner, next-use stage moves; table insert, refill or
                    retire
Lanes               reset, head buffer write, delay stage 1 or 2 valid, ``tri_valid``
=================== =====================================================================

The following stay on the free-running ``core_clk``:

* the tile queue,
* the read master, with its ID flags and AR register,
* the BIST controller,
* the credit counter and the ``tri_credit`` register (in the head, on a second
  clock input),
* each slice's scrub sweep counter and ``scrub_wanted`` flag, which count
  only in cycles that are not idle, and its head read request,
* the lanes' first delay stage,
* the reset synchronizers, the idle logic and the root gates.

A lookup that fails farther than 64 positions ahead of the head found only
ways in use, which a slice evicts only near the head (section 1.4). Its
corner then waits in the reorder buffer until the triangle is within 64
positions of the head, and is looked up again from there. Without the
wait it would be looked up again in every round, which kept the slices'
gates open without any work at quarter load.

5.2 Idle
--------

The block is idle only when all of the following hold:

* the tile queue is empty,
* the list reader holds no tile, entry or outstanding list burst,
* the lookahead holds no entry or replay, and no flush or directory
  initialization is pending or running,
* the window is empty, and the head and lanes pipelines are empty,
* no fetch entry is busy,
* no AXI ID is outstanding or stale,
* no BIST request is pending and BIST is not running,
* the core reset is not active.

Each unit exports one busy output for this, and ``idle`` is formed from
registers in each cycle on the free-running clock. It drives
``STATUS.IDLE`` and the slices' sweep. An idle block changes no register
behind a root gate, so every root enable is low while the block is idle,
which an assertion in the top module checks in every bench run. Credits
returned while the block is idle are counted on the free-running clock.

Each macro wrapper gates its macro's clock with the access itself (one gate
for a single-port SRAM, one each for the read and write clocks of a register
file). A macro is therefore enabled exactly in the cycles that read or write
it, and never while idle. Synthesis gates register banks that have enables.

6. Power
========

6.1 Targets and measurement
---------------------------

The power targets are held on the final netlist at the typical corner. The
following table gives each target and the run that measures it.

====================== =============================================== ===========================================
Target                 Limit                                           Measured in
====================== =============================================== ===========================================
Full load              Reference (100%)                                Sustained workload, a credit every cycle
Quarter load           40% of full load, in standard-cell and in       Sustained workload, raster setup taking
                       total power                                     one triangle in four cycles
Idle                   15% of full load, in standard-cell power        Tile queue empty, clocks running, after
                                                                       the block has drained
Macro enables          None without a read or write, none while idle   Every run above, on the final netlist
Static IR drop         2.4% (16.8 mV) per rail at full-load power      Full-load power, with the macro power of
                                                                       section 6.3
====================== =============================================== ===========================================

Activity comes from gate-level simulation of the final netlist with the clock
at its functional period. The sustained workload is a mesh with real vertex
reuse, binned into tiles and sent in tile order. Activity is counted only
after the window and staging reach steady state, because reset transients
and the filling of an empty window inflate sequential activity, and
uncorrelated inputs would overstate it further. The workload prints the end
of its warm-up as ``FIGURE warm_end_ns``, and the power record states the
warm-up discarded. Standard-cell power is total power less macro power.

The standard-cell power measured by the project's power check is listed
below in mW, full load, quarter load and idle. Release 1.3 aims at 90% of
release 1.2's full-load figure at each level, with the ratios above held to
the new figure.

====================================== ======================== ========================
Run                                    ``amrum_ppf``            ``amrum_ppf6``
====================================== ======================== ========================
``so_r16``, ``so6_r2`` (release 1.2)   34.35, 12.81, 1.33       44.95, 15.98, 1.82
``so_r17``, ``so6_r3`` (``58027a5``)   31.72, 12.12, 1.47       45.07, 16.01, 1.82
``so_r18``, ``so6_r4`` (``b3b8717``)   31.51, 11.96, 1.33       45.12, 16.06, 1.73
``so_r19``, ``so6_r5``                 31.61, 11.99, 1.33       45.13, 16.06, 1.73
(``19063ed``, ``c65ca29``)
====================================== ======================== ========================

6.2 Static IR drop
------------------

Static IR drop must stay within 3% of the supply per rail at 1.25 times
full-load power. Static drop scales with current, so at full-load power the
limit is 3% / 1.25 = 2.4%, which is 16.8 mV of the 0.7 V typical supply. The
GPU top's drop adds to the block's, and the two share this limit
(integration notes, section 6.2).

6.3 Macro power for IR
----------------------

Each macro's power for the IR analysis is its figure at one access per
cycle, scaled by its access rate. A read and a write each count as one
access, so a register file can make two in one cycle. The rates of the
analysis are counted per macro type from the workload's activity. The table
below gives an estimate at the bench's sustained rate of 0.327 triangles per
cycle (section 2.8), with 0.78 fetched blocks per triangle from the rate
model and the corners spread evenly over the three banks. Its last three
columns are estimates, not measurements. Failed lookups, which read the RFs
again, and scrubs are left out.

===================== ======== ===== ============================================= ======= ========
Macro                 mW at    Count Accesses per cycle at the sustained rate      mW each mW total
                      one
                      access
===================== ======== ===== ============================================= ======= ========
Data SRAM, 256x256    5.0      3     0.33 head reads, 0.09 fills (0.41)            2.1     6.2
RF 0, tag             2.0      3     0.33 lookups, 0.09 allocations (0.41)         0.8     2.5
RF 1, last seen       2.0      3     0.33 lookups, 0.33 updates (0.65)             1.3     3.9
RF 2, next use        2.0      3     0.33 lookups, 0.33 next-use and first-use     1.3     3.9
                                     writes (0.65)
Window SRAM, 256x128  2.5      2     0.16 tail writes, 0.16 head reads (0.33)      0.8     1.6
Link RF, 128x64       2.0      2     0.16 head reads, up to 0.33 link writes       1.0     2.0
                                     (0.49)
Total                                                                                      20.1
===================== ======== ===== ============================================= ======= ========

6.4 Power grid
--------------

Supply comes from a bump array of 50 um pitch with VDD and VSS alternating,
at the positions given in the integration notes, section 6.1. The grid is
made of M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh whose pitch
divides 50 um, with straps under every bump. Each bump is modelled as a
16 um landing pad on M9, fed at each M9 strap under it. Signals route on M1
to M7, and M8 and M9 carry only power.

7. Test
=======

7.1 Scan
--------

Scan is full, with 16 chains balanced in length. The chains are inserted
after synthesis and ordered along the built clock tree, so that
consecutive flops share as much clock path as the tree allows, and the RTL
leaves ``scan_in`` unread and drives ``scan_out`` low. No chain crosses between ``core_clk``
and ``reg_clk``, and none ends on the first stage of a synchronizer. In
``shift`` both clock ports run at 100 MHz, ``scan_mode`` and ``scan_en`` are
1, and ``scan_mode`` holds all clock gates open. A simulation of the final
netlist shifts a pattern through each chain.

7.2 Memory BIST
---------------

Memory BIST covers every macro of the build, 16 at three banks, and runs at
``core_clk``. It is started from ``BIST_CTRL``, waits until the block is
idle, and tests one group at a time: each bank's four macros, then the two
window SRAMs with the two link RFs. Each group takes 1,024 cycles, so BIST
takes 2 + 1,024 × (``NUM_BANKS`` + 1) + 4 = 4,102 cycles at three banks
(front units, section 5.3). At one access per cycle a bank group draws
5 + 3 × 2 = 11 mW and the window group 2 × 2.5 + 2 × 2 = 9 mW. Both lie
below the full-load macro power of section 6.3, which is an estimate. BIST
leaves the directory to be initialized again, which the slices do before
``tile_ready`` rises. Results are reported per macro in ``BIST_RESULT``,
whose bits for banks that are not built read 0.

8. Floorplan
============

8.1 Outline
-----------

The outline is an L, a bounding box with the north-east corner removed,
where raster setup sits. The notch is 35% of the width and 45% of the
height. Standard cells take 62% of the area left free by macros and halos,
so the L area is the cell area divided by 0.62, plus the macro and halo
areas. The cell area counts every flip-flop at the area of its scan twin,
because scan is inserted after the outline is fixed. The macros at three
banks, with their sizes from the kit's LEF views, are listed below.

==================== ================ ===== ==========
Macro                Size (um)        Count Area (um²)
==================== ================ ===== ==========
fakeram7_256x256     33.25 x 84.0     3     8,379.0
fakeram_256x128      16.72 x 84.0     2     2,809.0
fakeregfile_64x64    8.36 x 28.0      9     2,106.7
fakeregfile_128x64   8.36 x 33.6      2     561.8
Total                                 16    13,856.5
==================== ================ ===== ==========

The outline of run ``place_r3`` follows from the terms below. At six banks
the macros alone would take 24,342 um².

================================ ===================================
Term                             Run ``place_r3``
================================ ===================================
Cell area with scan twins        14,627.7 um²
Macro area                       13,856.5 um²
Halo area, 2 um                  2,726.0 um²
Area left free                   23,641.8 um² (61.87% utilization)
L area                           40,224.3 um²
Bounding box                     191.538 x 249.210 um
Notch                            67.014 x 112.050 um
================================ ===================================

The aspect ratio of 1.3 comes from the south side of the L. Below the notch
it must hold the south band (35 um), a bank tile (84 um) and a corridor of
about 18 um for the crossbar under the notch. The outline joins the sign-off
limits at RTL freeze (section 8.4), and the floorplan chapter gives the
current figures.
The die is the six-vertex polygon of the L. Sign-off reports the die area
of the bounding box, about 47,700 um² for this outline.

8.2 Macro placement
-------------------

A bank tile is one data SRAM and its three directory RFs stacked to the same
height (3 × 28 = 84 um). The pins of both macros are on their left edges
(M4), so the SRAM is mirrored and both face a slice channel between them,
which holds the slice logic, the read and fill registers and the hold
buffers on the macro inputs. The channel was 10 um in run ``place_r3``, a
tile of 51.6 um, and run ``place_r5`` widened it to 20 um to relieve
routing over the data SRAMs. One bank in three goes to the west arm and the
others to the south strip. The rows of run ``place_r3`` are listed below.

============ ============================================ ============ ========== =====
Row          Contents, from the notch outwards            Length       Room       Ratio
============ ============================================ ============ ========== =====
South strip  Banks 0 and 1 from the east edge, then the   181.5 um     191.5 um   0.948
             two link RFs
West arm     Bank 2 from the notch column, then the two   95.1 um      124.5 um   0.764
             window SRAMs
============ ============================================ ============ ========== =====

At six banks the strip holds four tiles and the arm two. The south strip
lies above a band of 35 um along the south edge, and the west arm beside
the notch. The lanes and the crossbar sit at the inner corner of the notch,
where the read data of all tiles converge. The list reader, fetch unit and
read master lie in the south band by the AXI pins. The tile queue,
registers, BIST control and test ports lie along the west edge. The
floorplan check holds each row between 0.65 and 1.0 times the width at its
height.

8.3 Pins
--------

The ports are grouped by interface. Each group's edge, and the delay that the
GPU top may spend outside the block, are listed below. Both directions have
the same budget.

=============== ===================================== ============= ===========
Group           Edge                                  Clock         Outside
=============== ===================================== ============= ===========
``tile_``       West                                  core_clk      430 ps
``axi_``        South                                 core_clk      520 ps
``tri_``        Both inner edges of the notch         core_clk      340 ps
``csr_``        West                                  reg_clk       860 ps
``scan_``       West                                  both, shift   860 ps
Clocks          Middle of the west edge
=============== ===================================== ============= ===========

8.4 RTL freeze
--------------

The RTL is frozen at commit ``c8e0114``, the last commit that changed
``rtl/``. The outline is fixed in the flow's settings (``OUTLINE_BOX`` and
``OUTLINE_NOTCH``) at the size that the frozen RTL gave at 62% utilization
of the free area and an aspect ratio of 1.3. Later RTL changes need a reason
from a report, a review finding or a failing test, and keep this outline.
The frozen figures are listed below.

================================ ===================================
Term                             Frozen value
================================ ===================================
Bounding box                     193.266 x 251.370 um
Notch                            67.662 x 113.130 um, corner at
                                 125.604, 138.240 um
L area                           40,926.7 um²
``die_area_um2`` (sign-off)      48,581.27 (bounding box, run ``so_r3``)
Cell area with scan twins        14,955.4 um²
Area left free                   24,142.8 um²
Utilization of the free area     61.95% at the floorplan
================================ ===================================

8.5 Changes since freeze
------------------------

The RTL changes since the freeze are listed below with the reason for each.
Every change keeps the frozen outline.

=========== ================================================ ================================================
Commit      Change                                           Reason
=========== ================================================ ================================================
``59199e3`` Root-gate enables that follow each unit's        The quarter-load power check (``check-power``)
            register updates, the sweep and a few stage      failed at 51.8% of full-load cell power and
            registers on the free-running clock, and the     44.6% of total power against 40% (run
            wait of a far failed lookup (section 5.1)        ``so_r8``), because every root gate took
                                                             ``~idle`` and stayed open under load
                                                             (``runs/power_r3.rst``)
``36c3a62`` The list reader's read data held at zero during  Full-load power: the 8,192 ring inputs toggled
to          parameter beats (a kept net), the data SRAM's    with every parameter beat, the fill bus with
``58027a5`` write data held at zero without a write, the     every bank's fills at every bank, and the
            slices' pending and error flags clocked by       flags were clocked for every fill, allocation
            groups of eight sets, and the covered flags      and lookup while they seldom change
            clocked only for a set not yet covered, all at   (``runs/power_r5.rst``). The derivative moved
            three banks only (``POWER_GATES``)               its lanes into the notch corner with them
                                                             (``runs/power_r6.rst``)
``3202184`` The head's busy output covers triangles          Idle rose while a triangle waited in the
            committed to the window and not yet read, and    window, so a waiting BIST took the data SRAMs
            ``STATUS.DIR_INIT`` covers the tile queue's      and the triangle left with stale corners, and
            pending flushes                                  ``DIR_INIT`` read 0 while a counted flush held
                                                             ``tile_ready`` low (interface specification,
                                                             sections 2.2 and 4.1)
``b5c8c53`` The tile queue takes a BIST request in the       A tile accepted in the first wait cycle ran
            cycle of the ``START`` rise, and the             through BIST with wrong corners, and the
            evicted-in-use table's busy covers banks         table's refills could follow its last entry
            without a reservation                            while the block counted as idle (section 5.2)
=========== ================================================ ================================================

Each change was reviewed before it was written, with the findings in
``doc/design_review_changes.rst``, sections 3 and 4. The power changes keep
the next state of every register. The idle and status repairs of commits
``3202184`` and ``b5c8c53`` change the next state of the registers that
idle, ``STATUS`` and the BIST request feed: the BIST controller's state,
the slices' sweep counters and the scrubs that they start, the register
port's read data, and the tile queue's ready and previous-tile registers.
``make equiv-release`` proves a netlist of the current RTL against the RTL
of release 1.2 (commit ``3da2859``) with these repairs turned off, and with
two power changes turned off: the data SRAMs' write data held at zero,
which differ at the macro's pins in cycles without a write, and the
covered flags' gate enable, with which the proof was undecided. It
passed at commit ``c65ca29``. With the repairs, both levels are signed off
in the whole runs ``so_r19`` (commit ``19063ed``) and ``so6_r5`` (commit
``c65ca29``), ``runs/so_r19.rst``.

Release 1.1 (commit ``6f8ce2a``) changes no RTL. It changes the layout flow
only, to recover the hold cells of the scan chains: the chains are
stitched again along the built clock tree, the hold margin is kept on the
routed wires alone, and the input port buffers are plain buffers
(floorplan document, sections 5 to 8, and ``runs/stitch_r1.rst``).

9. Units
========

Each unit is one module in one file. The units are listed below with the
chapter that describes them, either the front units or the staging units.

======================= =================================================================== ==========================
Unit                    Function                                                            Chapter
======================= =================================================================== ==========================
``ppf_tile_queue``      Holds accepted tile descriptors (4 entries) and counts flushes      `Front <front_end.rst>`__
``ppf_list_reader``     Issues list bursts, reorders beats and splits them into entries     `Front <front_end.rst>`__
``ppf_read_master``     Arbitrates the AR channel, keeps ID flags, routes R beats by ID     `Front <front_end.rst>`__
``ppf_lookahead``       Computes bank, set and tag, orders corners through a reorder        `Staging <staging.rst>`__
                        buffer, drives the slices, writes the window and links
``ppf_dir_slice``       One bank's directory RFs, pending, error and lock flags, data       `Staging <staging.rst>`__
                        SRAM and lookup pipeline (one per bank)
``ppf_evict_table``     Evicted-in-use table with one reserved entry per bank               `Staging <staging.rst>`__
``ppf_fetch``           Fetch IDs 0 to 28 for the banks and 29 to 31 for read-throughs,     `Staging <staging.rst>`__
                        fill buffers and fill writes
``ppf_window``          Window SRAMs, write buffer, link RFs and has-next flags             `Staging <staging.rst>`__
``ppf_link_queue``      Merging write queue of the link RFs, inside the window              `Staging <staging.rst>`__
``ppf_head``            Checks staging at the head, issues data reads, demand lookups,      `Staging <staging.rst>`__
                        next-use writes, counts credits
``ppf_lanes``           Crosses the banks and head buffers into three vertex lanes,         `Staging <staging.rst>`__
                        registers the port
``ppf_csr``             AXI4-Lite slave and registers, on ``reg_clk``                       `Front <front_end.rst>`__
``ppf_mbist``           Memory BIST over every macro                                        `Front <front_end.rst>`__
Wrappers                ``ppf_sram_256x256``, ``ppf_sram_256x128``, ``ppf_rf_64x64``,       `Front <front_end.rst>`__
                        ``ppf_rf_128x64``, ``ppf_clock_gate``, ``ppf_sync``
======================= =================================================================== ==========================

10. Six-bank derivative
=======================

The derivative ``amrum_ppf6`` is the same RTL at ``NUM_BANKS = 6``, with
1,536 staged blocks and all 28 macros: six 256x256 data SRAMs, eighteen
64x64 directory RFs, two 256x128 window SRAMs and two 128x64 link RFs. It
drops into the socket of ``amrum_ppf`` with the same ports, port names,
pin edges, budgets, clocks, modes, resets, register map and 16 scan
chains. Only the outline, the macro count and the BIST groups differ. The
two levels are listed below.

=============================== ================================== ==================================
Item                            ``amrum_ppf`` (release 1.1)        ``amrum_ppf6``
=============================== ================================== ==================================
Design description              ``design.json``                    ``designs/amrum_ppf6.json``
Bank count                      3, the RTL's default               6, by the define ``PPF_NUM_BANKS``
Bench define                    none (3 banks)                     ``PPF_TB_NUM_BANKS=6``
Sign-off configuration          ``signoff/amrum_ppf.toml``         ``signoff/amrum_ppf6.toml``
Layout settings                 ``flow/config.mk``                 ``flow/amrum_ppf6.mk``
Build folder                    ``build/``                         ``build/amrum_ppf6/``
Macros, BIST groups             16, four                           28, seven
Staged blocks                   768                                1,536
Synthesized cells               78,676                             113,935
Bounding box                    193.266 x 251.370 um               288.090 x 247.860 um
Notch corner                    125.604, 138.240 um                187.272, 136.350 um
L area                          40,926.7 um²                       60,163.8 um²
=============================== ================================== ==================================

The top takes its bank count from the define ``PPF_NUM_BANKS``, 3 when no
design description sets it. The three-bank netlist is the one of release
1.1, byte for byte, since the layout's import stamp, which hashes it, did
not change. No other RTL change was needed at six banks, because every
width already holds six banks. The derivative's outline is sized by the
method of section 8.1, at 62% of the free area with the notch at 35% of
the width and 45% of the height. The aspect is 0.86, because the west arm
must hold two tiles, the window SRAMs and the notch column. The derivative
has no die-area limit yet, so the outline is held by its layout settings
and the floorplan check. Its rows and pins are given in the floorplan
document, section 11.

BIST runs seven groups of 1,024 cycles at six banks, one for each bank's
four macros and one for the window SRAMs and link RFs, so a run takes
2 + 7 x 1,024 + 4 = 7,174 cycles. The result word has one bit per macro, so
``0x0FFF_FFFF`` means that all 28 failed. The full-load and quarter-load
runs discard a warm-up of 512 fetches per bank (1,536 at three banks and
3,072 at six), so that activity is counted after replacement has run.

The sustained rate on the released workload and L2 latency (20 to 60
cycles) is listed below, from the bench runs of each level at commit
``f272777``.

=================================== ================= =================
Figure                              ``amrum_ppf``     ``amrum_ppf6``
=================================== ================= =================
Sustained, per 1,000 cycles         802               939
Block fetches, sustained case       8,214             7,075
Quarter load, per 1,000 cycles      249               250
Peak, slowest 1,000 cycles          1,000             1,000
Window head to ``tri_valid``        5 cycles          5 cycles
=================================== ================= =================

Twice the staging capacity holds the workload's blocks between uses, so
fewer blocks are fetched again and the fetch IDs complete more triangles.

11. Documents
=============

The block's documents are listed below.

* `Interface specification <interface.rst>`_: ports, triangle header,
  registers and resets, as seen from outside.
* `Staging units <staging.rst>`_: lookahead, directory slices, fetch,
  window, head and lanes.
* `Front units <front_end.rst>`_: tile queue, list reader, read master,
  registers, BIST and wrappers.
* `Protocol models <models.rst>`_: the staging protocol and directory
  pipeline models, what they check and what they leave out.
* `Floorplan <floorplan.rst>`_: outline, macro and pin placement, power grid
  and clock structure.
* `Verification <verification.rst>`_: the test plan, the testbench runs and
  the reference model.
* `Integration notes <integration.rst>`_: rules for the GPU top.
* `Design review <design_review.rst>`_: the findings of the plan's reviews
  and the tests that cover them.

The runs that decided the size and the layout are recorded in ``runs/``,
among them ``syn_trial`` for the bank count and ``place_r3`` to
``place_r5`` for the outline and rows.
