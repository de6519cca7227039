===========================================
Amrum-PPF specification
===========================================

Amrum-PPF is the primitive-list parameter prefetcher of one raster pipe in a
tile-based deferred GPU. It reads each tile's primitive list from the GPU L2,
stages the vertex blocks that the triangles of the list reference, and hands
raster setup one triangle per cycle, made of a 64-bit header and three
32-byte vertex blocks (832 bits). The GPU carries four copies, one per raster
pipe. The block is built flat in ASAP7 at 1.05 GHz (0.952 ns), with 28 SRAM
macros and about 88,000 placed instances. The top module is ``amrum_ppf``,
and the names of all other modules begin with ``ppf_``.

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
the L2 as one 32-byte beat and writes it into the bank's data SRAM. The
lookahead then writes the triangle, with the way of each corner, into the
window at the tail, and links each corner to the previous reference of the
same block in the window.

The head reads the window in order. When all three blocks of the head
triangle are staged and a credit from raster setup is held, it reads the
three blocks from their data SRAMs. The lanes cross the bank outputs into
three vertex lanes and register the triangle port. As each corner is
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

1.2 Memories
------------

The 28 macros are listed below. Each sits behind a wrapper that holds its
clock gates, BIST multiplexer and BIST comparator.

==================== ================== ===== ============ ===========================================
Macro                Wrapper            Count Words x bits Use
==================== ================== ===== ============ ===========================================
fakeram7_256x256     ppf_sram_256x256   6     256 x 256    Staging data of one bank, 64 sets of 4 blocks
fakeregfile_64x64    ppf_rf_64x64       18    64 x 64      Directory RF 0, 1 and 2 of each bank
fakeram_256x128      ppf_sram_256x128   2     256 x 128    Window, even and odd slots
fakeregfile_128x64   ppf_rf_128x64      2     128 x 64     Links, even and odd slots, two slots a word
==================== ================== ===== ============ ===========================================

1.3 Staging directory
---------------------

Each way of a set has the fields below. Each field but the next use has
exactly one writer. RF 2's write port serves the head first and writes the
lookahead's queued first uses in the cycles that the head leaves free. Each
RF word holds one field for all four ways of a set (16 bits a way), so one
lookup reads the three RFs of its bank in one cycle.

======================================= ========================= ==============================================
Field                                   Held in                   Written by
======================================= ========================= ==============================================
Tag (14 bits), valid bit                RF 0                      Lookahead, at allocation
Last-seen position, corner, live bit    RF 1                      Lookahead, at every reference and by the scrub
Next-use position, corner, valid bit    RF 2                      Head, when it consumes a reference, and
                                                                  lookahead, for a block's first use
Pending (fetch outstanding)             Flip-flops in the slice   Set at allocation, cleared by the fill
Fetch error                             Flip-flops in the slice   Set by a fill with an error response,
                                                                  cleared at allocation
======================================= ========================= ==============================================

A way is in use while its live bit is set and its last-seen position lies
between the head and the tail. The next-use field is trusted only while it
lies between the head and the last-seen position.

Replacement takes an invalid way if there is one, and otherwise the way
whose next use is farthest from the head. A way not in use counts as
farthest, and an in-use way whose next use is not trusted counts as used at
the head. A pending way is never taken, nor a way that the head triangle
references, nor a way locked by a demand hit (section 1.4). If no way
qualifies, the lookahead waits. When a block is allocated, or referenced
again after its last use, the lookahead queues its first-use position for RF
2, so that a newly prefetched block is not taken as used at the head. The
queue is short and bypassed, it writes in cycles without a head write, and
the lookahead waits while it is full.

The lookup of a set and its update form a one-cycle loop in each slice. An
update computed in cycle n is registered at edge n+1 and written into the RFs
at edge n+2, with the write mask limited to the changed way. A lookup in
cycle n+1 or n+2 can therefore read a word that lacks it, so the loop
bypasses the two newest updates of the same set, newest first.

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
the block from the L2 into one of three head buffers beside the lanes, so the
head does not wait for a victim.

The head checks the table and the pending flag in the cycle in which it
issues the data read, and a fill is written no earlier than two cycles
after its way was allocated. The data that the head reads therefore belongs
to the block it checked.

1.5 Parameter buffer changes
----------------------------

The directory RFs have no reset. Each slice writes all 64 sets of its three
RFs (64 cycles) after a core reset, after BIST and at each change of
parameter buffer. The parameter buffer counts as changed after a tile that
carries the last-tile flag, and before a tile whose captured base differs
from the previous tile's. The window and the fetches drain first, and
``tile_ready`` stays low until the directory is written.

1.6 Errors
----------

An error response on a list read ends that tile and sets the sticky
``ERROR.LIST`` flag. An error response on a fetch still stages the returned
data. It sets the way's fetch-error flag, which marks the header of each
triangle that reads the block, and sets ``ERROR.FETCH``. The outcome at the
ports is given in the interface specification, section 1.4.

2. Sizes and margins
====================

2.1 Staging capacity
--------------------

Each bank's data SRAM holds 256 blocks of 32 bytes, which are 64 sets of 4
ways. With the planned ``NUM_BANKS`` of 6, staging holds
6 × 64 × 4 = 1,536 blocks (48 KiB). A full window references at most
3 × 512 = 1,536 blocks, so at six banks all blocks of a full window fit
even without reuse, set conflicts aside. ``NUM_BANKS`` may be set from 3 to 6
after trial synthesis. At 3, staging falls to 768 blocks, bank conflicts
become more frequent and the sustained rate falls.

2.2 Window and positions
------------------------

The window holds 512 triangles, the largest lookahead distance. At one
triangle per cycle, a block fetched when its first reference enters the tail
of a full window has 512 cycles (487 ns) to arrive before the head needs it.

Positions are 13-bit sequence numbers of window slots, and their low 9 bits
address the slot. A dead way keeps its last-seen position until the scrub
clears its live bit, and its position would alias into the window once the
head has moved 2^13 − 512 = 7,680 slots past it. Each slice spends at least
one lookup cycle in 64 on the scrub, so each set is scrubbed at least once
in 64 × 64 = 4,096 cycles. The head moves at most one slot a cycle, so a dead
way's live bit is cleared with at least 3,584 slots to spare. Twelve bits
would alias after 4,096 − 512 = 3,584 slots, less than one scrub pass.

2.3 Links
---------

A link joins a reference to the next reference of the same block. Both lie in
the window, so a link spans 1 to 511 slots. It is stored as a distance from
its slot in a 10-bit field, and a link RF word holds the three links of
two slots (60 of 64 bits). Link writes pass through a queue of 8 entries,
which merges writes to one word and issues one write per link RF per cycle. A
write that finds the queue full is dropped, and the has-next flag of its slot
stays clear. That costs replacement quality and not correctness, because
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
fetched per triangle. With three references per triangle, each fetched block
must serve at least 4 references, so at least 75% of references must hit
staging. A regular mesh uses each vertex about six times, which leaves a
quarter of the channel spare when staging keeps the reuse. The sustained
workload case needs 0.587 distinct blocks per triangle (its summary in
``tests/cases/sustained.txt``), so it loads the R channel to at least 83% at
one triangle per cycle. The AR channel carries one request per list burst
(one per 32 triangles) and one per fetch, under 0.8 requests per cycle.

Outstanding reads bound the rate too. With 32 fetch IDs, f fetches per cycle
can be sustained up to a round-trip latency of 32/f cycles, which is 64
cycles (61 ns) at 0.5 and 42 cycles at 0.75. The four list IDs hold up to 128
entries in flight, which covers a list latency of 128 cycles at one triangle
per cycle.

2.5 Head latency
----------------

From the first cycle in which a triangle is at the window head with its three
blocks staged and a credit held, ``tri_valid`` rises within 8 cycles. The
budget below is the worst case, with a demand lookup and all three corners in
one bank. In steady state only the first, third, fifth and last steps apply,
so a triangle takes 4 cycles and one leaves every cycle. The staging chapter
gives the pipeline cycle by cycle, and an assertion in the RTL checks the
bound.

======================================================================= ======
Step                                                                    Cycles
======================================================================= ======
Window read of the head slot, with the write buffer bypassed            1
Demand lookup for a corner found in the evicted-in-use table            2
Check of pending flags and table, use of a credit, first data read      1
Second and third data reads, for corners in one bank                    2
Data SRAM output through the crossbar into the port register            1
``tri_valid`` high at the port                                          1
Total                                                                   8
======================================================================= ======

A demand miss falls outside the bound, because its block is not staged.

2.6 Evicted-in-use table
------------------------

The table has 16 entries. Each bank can evict at most one in-use way per
cycle, so up to ``NUM_BANKS`` entries can be written in one cycle. An in-use
way is eligible as a victim only while the free count, registered at the
start of the cycle, is at least ``NUM_BANKS``. All victims of the cycle then
find an entry. At six banks, eviction in use is allowed while 10 or fewer
entries are held. An entry retires when the head passes its last-seen
position, at most 512 triangles after it was written.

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

The earlier hash (index + (index >> 6)) mod ``NUM_BANKS`` fails at 5 banks.
Since 65 is divisible by 5, it equals the set mod 5 there, and each bank
reaches only 12 or 13 of 64 sets. The reference model checks the hash over
all 2^20 indices (``ppf_model.py hash``), and shows the earlier one failing
(``ppf_model.py hash --rejected``).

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

The core tree runs from a trunk to the centre of the outline, where the root
gates sit (section 5). The ``reg_clk`` tree is balanced to the core tree's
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
forbids withdrawing it. Its ID is then stale as well.

What each reset does at the ports is given in the interface specification,
section 3, and the rules for the GPU top in the integration notes, section 3.

5. Clock gating and idle
========================

Root gates at the centre of the core tree stop the clock of the list reader,
lookahead, directory slices, fetch unit, window, head and lanes while the
block is idle, which the idle power target needs. Each unit group has one
``ppf_clock_gate``, and all have the enable ``~idle``. The following stay on
the free-running ``core_clk``:

* the tile queue,
* the read master, with its ID flags and AR register,
* the BIST controller,
* the credit counter and the ``tri_credit`` register (in the head, on a second
  clock input),
* the reset synchronizers, the idle logic and the root gates.

Credits returned while the block is idle are therefore counted. The block is
idle only when all of the following hold:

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
registers in each cycle on the free-running clock. A condition left out
stops a clock with work remaining, for example the directory initialization
after the last tile, and the block hangs.

Each macro wrapper gates its macro's clock with the access itself (one gate
for a single-port SRAM, one each for the read and write clocks of a register
file). A macro is therefore enabled exactly in the cycles that read or write
it, and never while idle. Synthesis gates register banks that have enables.
The test enable of each clock gate is ``scan_mode``.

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
warm-up discarded. Standard-cell power is total power less macro power. No
power figure has been measured yet.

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
below gives an estimate at one triangle per cycle with 0.59 fetched blocks
per triangle, which is the sustained case's count of distinct blocks per
triangle. Its last two columns are estimates, not measurements.

===================== ======== ===== ============================================= ======= ========
Macro                 mW at    Count Accesses per cycle at one triangle per cycle  mW each mW total
                      one
                      access
===================== ======== ===== ============================================= ======= ========
Data SRAM, 256x256    5.0      6     0.5 head reads, 0.1 fills (0.6)               3.0     17.9
RF 0, tag             2.0      6     0.5 lookups, 0.1 allocations (0.6)            1.2     7.2
RF 1, last seen       2.0      6     0.5 lookups, 0.5 updates (1.0)                2.0     12.0
RF 2, next use        2.0      6     0.5 lookups, 0.5 head writes, 0.1 first uses  2.2     13.2
                                     (1.1)
Window SRAM, 256x128  2.5      2     0.5 tail writes, 0.5 head reads (1.0)         2.5     5.0
Link RF, 128x64       2.0      2     0.5 head reads, up to 1.0 link writes (1.5)   3.0     6.0
Total                                                                                      61.3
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
after synthesis and ordered by placement, so the RTL leaves ``scan_in``
unread and drives ``scan_out`` low. No chain crosses between ``core_clk``
and ``reg_clk``, and none ends on the first stage of a synchronizer. In
``shift`` both clock ports run at 100 MHz, ``scan_mode`` and ``scan_en`` are
1, and ``scan_mode`` holds all clock gates open. A simulation of the final
netlist shifts a pattern through each chain.

7.2 Memory BIST
---------------

Memory BIST covers all 28 macros and runs at ``core_clk``. It is started
from ``BIST_CTRL``, waits until the block is idle, and tests one group at a
time: each bank's four macros, then the two window SRAMs with the two link
RFs. At one access per cycle a bank group draws 5 + 3 × 2 = 11 mW and the
window group 2 × 2.5 + 2 × 2 = 9 mW, well below the full-load macro power of
section 6.3. BIST leaves the directory to be initialized again, which the
slices do before ``tile_ready`` rises. Results are reported per macro in
``BIST_RESULT``.

8. Floorplan
============

8.1 Outline
-----------

The outline is an L, a bounding box with the north-east corner removed,
where raster setup sits. The notch is 35% of the width and 45% of the
height. Standard cells take 62% of the area left free by macros and halos.
The macros, with their sizes from the kit's LEF views, are listed below.

==================== ================ ===== ==========
Macro                Size (um)        Count Area (um²)
==================== ================ ===== ==========
fakeram7_256x256     33.25 x 84.0     6     16,758
fakeram_256x128      16.72 x 84.0     2     2,809
fakeregfile_64x64    8.36 x 28.0      18    4,213
fakeregfile_128x64   8.36 x 33.6      2     562
Total                                 28    24,342
==================== ================ ===== ==========

The outline's area is the macro area, plus the halos, plus the cell area
divided by 0.62. The 28 macros have a total perimeter of 3,287 um, so a halo
of h um around each takes about 3,287 h um². With the planned 10,500 um² of
standard cells, the free area must be 10,500 / 0.62 = 16,935 um². A bounding
box of 240 um by 224 um less a notch of 84 um by 101 um gives
53,760 − 8,484 = 45,276 um², which leaves 3,999 um² for halos, enough for a
halo of about 1.2 um. A 2 um halo takes about 7,000 um² and needs about
48,300 um² at the same cell area. The outline is fixed at RTL freeze from the
cell area of the trial synthesis, and the floorplan chapter gives the halo
and the final figures.

8.2 Macro placement
-------------------

A bank tile is one data SRAM and its three directory RFs stacked to the same
height (3 × 28 = 84 um). The pins of both macros are on their left edges
(M4) and face a channel of about 10 um, which holds the slice logic, the read
and fill registers and the hold buffers on the macro inputs. A tile is
therefore about 33.25 + 10 + 8.36 ≈ 52 um wide. The rows below are given for
the 240 by 224 um example.

============ ============================================ ============ ==========
Row          Contents, from the notch outwards            Length       Room
============ ============================================ ============ ==========
South strip  Four bank tiles, then the two link RFs       about 225 um 240 um
West arm     Two bank tiles, then the two window SRAMs    about 137 um 156 um
============ ============================================ ============ ==========

The south strip lies above a band of about 35 um along the south edge, and
the west arm beside the notch. The band and the strip take 35 + 84 = 119 um
of the 123 um below the notch. The lanes and the crossbar sit at the inner
corner of the notch, where the read data of all six tiles converge. The head
control sits between the window SRAMs and the link RFs. The list reader,
fetch unit and read master lie in the south band by the AXI pins. The tile
queue, registers, BIST control and test ports lie along the west edge. The
directory loop of each bank stays inside its tile.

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

9. Units
========

Each unit is one module in one file. The units are listed below with the
chapter that describes them, either the front units or the staging units.

======================= =================================================================== ==========================
Unit                    Function                                                            Chapter
======================= =================================================================== ==========================
``ppf_tile_queue``      Holds accepted tile descriptors (4 entries) and requests flushes    `Front <front_end.rst>`__
``ppf_list_reader``     Issues list bursts and splits beats into entries                    `Front <front_end.rst>`__
``ppf_read_master``     Arbitrates the AR channel, keeps ID flags, routes R beats by ID     `Front <front_end.rst>`__
``ppf_lookahead``       Computes bank, set and tag, splits bank conflicts, drives the       `Staging <staging.rst>`__
                        slices, writes the window and links
``ppf_dir_slice``       One bank's directory RFs, pending flags, data SRAM and lookup       `Staging <staging.rst>`__
                        loop (one per bank)
``ppf_fetch``           32 miss entries, fill buffers and fill writes                       `Staging <staging.rst>`__
``ppf_window``          Window SRAMs, link RFs and window pointers                          `Staging <staging.rst>`__
``ppf_head``            Checks staging at the head, issues data reads, updates next use,    `Staging <staging.rst>`__
                        counts credits
``ppf_lanes``           Crosses the banks into three vertex lanes, registers the port       `Staging <staging.rst>`__
``ppf_csr``             AXI4-Lite slave and registers, on ``reg_clk``                       `Front <front_end.rst>`__
``ppf_mbist``           Memory BIST over all 28 macros                                      `Front <front_end.rst>`__
Wrappers                ``ppf_sram_256x256``, ``ppf_sram_256x128``, ``ppf_rf_64x64``,       `Front <front_end.rst>`__
                        ``ppf_rf_128x64``, ``ppf_clock_gate``, ``ppf_sync``
======================= =================================================================== ==========================

10. Documents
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
