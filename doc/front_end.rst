===========================================
Amrum-PPF front units
===========================================

The front units take tile descriptors in, read each tile's primitive list
from the L2 and hand the lookahead one list entry per cycle. They also hold
the AXI4 read master that the fetch unit shares, the register slave, the
memory BIST controller and the wrappers of all 28 macros. The units are
listed below.

=================== ========== ================================================
Unit                Clock      Function
=================== ========== ================================================
``ppf_tile_queue``  core_clk   Four accepted tiles, flush bookkeeping,
                               ``tile_ready``
``ppf_list_reader`` root-gated List bursts, reorder ring, entry stream
``ppf_read_master`` core_clk   AR arbitration, ID flags, R routing
``ppf_csr``         reg_clk    AXI4-Lite slave and registers, with event
                    core_clk   counters and error events on ``core_clk``
``ppf_mbist``       core_clk   Memory BIST sequencer and results
Wrappers            root-gated ``ppf_sram_256x256``, ``ppf_sram_256x128``,
                               ``ppf_rf_64x64``, ``ppf_rf_128x64``
``ppf_clock_gate``  any        Integrated clock gate
``ppf_sync``        any        Two-flop synchronizer
=================== ========== ================================================

Cycle numbers count ``core_clk`` cycles. The ports and registers seen from
outside are given in the interface specification, and the clocks, resets and
idle rule in the specification, sections 3 to 5.

1. Tile queue
=============

1.1 Operation
-------------

The tile queue holds four descriptors in flip-flops. At acceptance each entry
captures the descriptor, the parameter-buffer base (``PB_BASE`` bits 39:5),
``LOOKAHEAD`` and a ``flush_before`` bit, so that a later register write or a
register reset alone never changes a tile already taken. The list reader
pops the entries in order.

``tile_ready`` comes from a register, for the 430 ps port budget, and is
forced low by ``core_reset`` behind that register, so that no tile is taken
in the first cycle of a core reset. The register is set when all of the
following held in the cycle before:

* ``CTRL.ENABLE`` is 1 and the core reset is not active,
* the queue will not be full after this edge,
* no flush is counted (section 1.2),
* ``dir_init_running`` from the lookahead is low,
* ``bist_busy`` from the BIST controller is low, and no rise of ``START``
  is seen in IDLE (``bist_starting``).

Because the register lags those inputs by one cycle, the lookahead must raise
``dir_init_running`` from the first cycle after a core reset, and the BIST
controller keeps ``bist_busy`` high until it has seen ``dir_init_running``
(section 5.1), and the controller gives the register a request in the
cycle of the ``START`` rise, so that no tile is accepted in the first WAIT
cycle, in which WAIT may already see ``units_idle``. A change of
``CTRL.ENABLE`` takes effect one cycle later.

1.2 Flush bookkeeping
---------------------

A flush drains the block and initializes the directory. The tile queue counts
the flushes that are requested and not yet finished. The count rises at
acceptance and falls with each ``flush_done`` pulse from the lookahead, and
no tile is accepted while it is not zero. The rules are listed below.

============================================ ==================================
Tile accepted                                Flushes counted
============================================ ==================================
Last-tile flag set                           One, run after its last triangle
Base differs from the previous tile's, and   One, run before its first
the previous tile had no last-tile flag      triangle (``flush_before``)
First tile after a core reset or after BIST  None for a base change
============================================ ==================================

A tile after a last-tile flag, after a core reset or after BIST finds the
directory initialized already, so a base change there costs no second
initialization. A tile with both the last-tile flag and a base change counts
two flushes. ``tile_queue_busy`` is high while the queue holds a tile or a
flush is counted, which keeps the root gates open until the ``flush_done``
pulse of the gated lookahead has been counted. A counted flush
(``flush_pending``) also sets ``STATUS.DIR_INIT``, with the lookahead's
``dir_init_running``.

2. List reader
==============

2.1 Bursts
----------

The list reader takes one tile at a time from the tile queue into a tile
FIFO of four entries and issues that tile's list bursts, while entries of
earlier tiles still drain. A tile of ``count`` entries at beat address ``A``
(list address bits 39:5) covers ``ceil(count / 4)`` beats. Each burst takes
the smallest of 8 beats, the beats left in the tile, and the beats left to
the next 4 KB line (``128 - A[6:0]``). A burst is formed only while no
request is pending towards the read master, at most one every two cycles,
and needs a free list ID and room in the reorder ring for all its beats. The
ID is the lowest one of 32 to 35 that ``id_busy`` does not mark. A tile of
count 0 issues nothing.

2.2 Reorder ring
----------------

The ring holds 32 beats of 256 bits in flip-flops, which is every beat that
the four list IDs can have in flight (4 bursts of 8 beats). Ring slots are
reserved in list order when a burst is formed, and the burst's first slot is
kept per ID. A beat of ID ``i`` is written to that slot plus the number of
beats of ``i`` received so far, whatever the order of IDs on the R channel.
Because every beat has its slot before the burst is issued, the list reader
never holds back the R channel (``list_r_ready`` is always 1). Stalling R
for one ID could otherwise block the beat that the drain waits for, and the
channel would deadlock.

The drain reads the ring in slot order. It frees a slot after the last entry
that it takes from the beat, so one slot is reused as soon as it is read.
``list_r_last`` is not needed, because the beat count of each ID comes from
its burst length.

2.3 Entry stream
----------------

For each tile the drain emits, in this order: a flush token if
``flush_before`` is set, the entries 0 to ``count - 1``, and a flush token
if the tile carries the last-tile flag. Entry ``k`` is bits ``64(k mod 4)``
and up of beat ``k / 4``. Entries past the count in the last beat are
skipped. At most one item leaves per cycle, through an output register that
advances when ``le_ready`` is high or the register is empty. The stream
fields are listed below.

=============== ===== ===========================================================
Field           Bits  Value
=============== ===== ===========================================================
le_flush        1     Flush token, which carries no triangle
le_entry        64    List entry
le_number       16    Entry index in the tile
le_tile_x       6     Tile column
le_tile_y       6     Tile row
le_first        1     Entry index 0
le_last         1     Entry index ``count - 1``
le_frame_last   1     The tile carries the last-tile flag
le_base         35    Parameter-buffer base captured with the tile
le_lookahead    10    ``LOOKAHEAD`` captured with the tile
=============== ===== ===========================================================

A flush token carries the tile fields of its tile, and its entry fields are
not defined. Tiles follow one another without a gap in the stream.

2.4 List errors
---------------

When the drain meets a beat whose response was an error, it emits no entry of
that beat or any later beat of the tile, and flips ``list_error_toggle``.
The tile's remaining bursts are still issued if they were not yet, and every
beat of the tile is taken into its slot and dropped when the drain reaches
it, one beat per cycle. The tile's flush token after a last-tile flag is
still emitted. The next tile starts as usual.

2.5 Rate and size
-----------------

Entries leave at one per cycle while the ring holds data. With ``L`` cycles
from the AR handshake to the first beat, the list rate is bounded by the 128
entries that four 8-beat bursts carry per round trip of ``L`` plus about 40
cycles, which the issue, arbitration, R buffer, interleaving of beats and
drain take. The rates
measured by ``tests/units/run.sh throughput`` (tiles of 256 entries, a fixed
latency, ``le_ready`` always high, no fetches) are listed below.

================ ==================================
L2 latency       Entries per 1,000 cycles
================ ==================================
50               1,000
100              927
150              672
200              527
================ ==================================

One entry per cycle therefore holds up to a latency of about 90 cycles. At
longer latencies the four list IDs and the 8-beat burst of the plan bound the
rate, and a larger ring alone would not raise it. Reaching one entry per
cycle at 200 cycles needs about 56 beats in flight, so more list IDs or
longer bursts, and a ring of the same size. The fetches bound the block at
that latency too, since 32 fetch IDs give 0.16 blocks per cycle. A tile of
fewer than 33 entries takes one burst, and a run of such tiles is bounded by
four tiles per round trip.

3. Read master
==============

3.1 Read addresses
------------------

Requests from the list reader and the fetch unit meet in an arbiter that
alternates when both are valid, so neither waits more than one grant. The
granted request enters the offer register, which drives the AR channel, or
the skid register when the offer is still waiting for ``axi_arready``. The
requesters see ``list_ar_ready`` and ``fetch_ar_ready`` high only while the
skid register is empty, so their ready never depends on ``axi_arready``, and
the channel still carries one request per cycle. ``axi_arsize`` is always
3'b101 and ``axi_arburst`` 2'b01. A list request carries ID 32 plus its
2-bit ID and its length, a fetch its 5-bit ID and length 0.

The ID of a request is marked outstanding at the hand-over, and ``id_busy``
shows it from the next cycle on. A requester must therefore leave out the ID
that it hands over in the same cycle. An assertion in the read master fails
on an ID that is handed over while busy. ``fetch_issued`` pulses at the AXI
handshake of a fetch and counts ``FETCH_COUNT``.

3.2 Read data
-------------

R beats enter a buffer of two entries behind a registered ``axi_rready``,
which is high while at most one entry will be held after the edge. The beat
at the head is dropped when its ID is not outstanding (stale or never
issued) or a core reset is active, and otherwise goes to the list reader
(IDs 32 to 35) or to the fetch unit. ``axi_rresp[1]`` gives the error flag
of both. The last beat of an ID, dropped or delivered, clears its outstanding
and stale flags. The flags are padded with zeros up to ID 63, so a beat of
an ID that is never issued (36 to 63) is dropped as well, in the netlist as
in simulation.

At three banks the list reader sees the data of list beats only, and zeros
during parameter beats, so that parameter beats leave the inputs of its
ring still. It samples the data only with its own valid, so no register sees
the change. The fetch unit sees every beat's data. The six-bank derivative
is built without this and the other data gates of the specification,
section 8.5 (``POWER_GATES`` in the top module), and gives both sides every
beat's data.

3.3 Outstanding and stale IDs across resets
-------------------------------------------

The read master keeps one outstanding and one stale flag per ID. Only the
block reset (``core_reset`` with ``reg_reset_core``) clears them, and the
offer and skid registers. The flag updates are listed below.

=========================================== ========================================
Event                                       Flags and registers
=========================================== ========================================
Request handed over                         Outstanding set
Last beat of an ID taken                    Outstanding and stale cleared
Core reset alone, each cycle                Outstanding IDs turn stale; the skid
                                            request is dropped and its ID released
Core reset alone, request offered           Offer held with its payload until
                                            ``axi_arready``; its ID is stale
Core reset alone, beat at the buffer head   Dropped; the last beat still frees the ID
Block reset                                 All flags, offer and skid cleared
=========================================== ========================================

A skid request was never offered, so a core reset drops it instead of
letting it reach the L2 after the reset. ``axi_rready`` is low while the core
reset is active, through the register and a gate behind it, and the requesters
see no ready then. An ID stays busy while stale, so it is not issued again
before its last beat has been taken.

4. Registers
============

4.1 AXI4-Lite slave
-------------------

The slave takes the write address and the write data in either order into
two holding registers. The write takes place in the cycle after both are
held and no write response is waiting, and its response follows from a
register. The read data and response are captured at the read address
handshake, so a read accepted in the same cycle as a write, or before the
write takes place, returns the value from before the write. Every handshake
output is forced low by ``reg_reset`` behind its register, and an access in
the first cycle after the reset is taken. The register map is the interface
specification's, section 2, and the choices made inside it are listed below.

==================== ===================================================================
Case                 Behaviour
==================== ===================================================================
Byte strobes         Each register merges the written bytes into its current value
``LOOKAHEAD`` clamp  Applies to the whole merged 32-bit word, so any byte above
                     the field that is set stores 512
``ERROR`` write      Clears the bits set in byte 0 of the data, when its strobe is set
Error event and      The flag stays set
clear together
Bad address          Address above 0x2C or not 4-byte aligned returns SLVERR
==================== ===================================================================

4.2 Core-side part
------------------

The four counters (``TRIANGLE_COUNT``, ``TILE_COUNT``, ``FETCH_COUNT``,
``DEMAND_COUNT``) count one-cycle pulses on ``core_clk`` and are cleared by
``core_reset``, so they sit in ``ppf_csr`` on a second clock input. The
slave reads them, ``STATUS`` and ``BIST_RESULT`` directly, as the two clocks
are synchronous. ``STATUS.CORE_RESET`` is ``core_reset`` itself.

The list reader and the fetch unit report errors by flipping a toggle. The
core-side part registers each toggle, turns every edge into a pulse that
lasts two ``core_clk`` cycles, which the next ``reg_clk`` edge always sees,
and sets the ``ERROR`` bit from it. Edges while ``core_reset`` is active come
from the units' own reset and are ignored.

5. Memory BIST
==============

5.1 Start and finish
--------------------

BIST starts on a rise of ``BIST_CTRL.START`` seen on ``core_clk``. The copy
of ``START`` that detects the rise follows ``START`` during a core reset, so
a reset with ``START`` held high never starts BIST. The controller's states
are listed below.

========== ===================================================== ===============
State      Work                                                  Leaves when
========== ===================================================== ===============
IDLE       ``bist_busy`` low                                     ``START`` rises
WAIT       ``bist_busy`` holds ``tile_ready`` low                ``units_idle``
CLEAR      ``bist_clear`` to every wrapper, 1 cycle              Next cycle
RUN        One group at a time, 1,024 cycles a group             Last group ends
DRAIN      4 cycles for the last compares                        Result taken
INIT       ``bist_init_request`` held to the lookahead           ``dir_init_running``
========== ===================================================== ===============

``units_idle`` is the block's idle condition without the BIST term, formed
at the top. ``BIST_DONE``, ``BIST_PASS`` and ``BIST_RESULT`` are cleared at
the start and set when DRAIN ends. A core reset returns the controller to
IDLE and clears them.

5.2 Algorithm
-------------

Each group runs the same March sequence over addresses 0 to 255. The pattern
of address ``a`` is a checkerboard, ``{W/2{2'b01}}`` inverted when
``a[0] ^ invert`` is 1, so neighbouring bits and neighbouring words differ.
The elements are listed below.

========== ============== =====================================================
Steps      Order          Operations
========== ============== =====================================================
0-255      Upwards        Write the pattern
256-767    Upwards        Read and check the pattern, then write the inverse
768-1023   Downwards      Read and check the inverse
========== ============== =====================================================

The read and the inverse write of one address take two cycles, because the
single-port SRAMs cannot do both in one. A register file of 64 or 128 words
skips the addresses beyond its depth inside its wrapper, so no word is
written twice in one element. Each wrapper registers its read flag and the
expected phase, compares the macro output in the next cycle and sets its
sticky ``bist_fail`` one edge later.

5.3 Groups and duration
-----------------------

Groups 0 to ``NUM_BANKS - 1`` are the banks, each with its data SRAM and
three directory RFs, and the last group is the window SRAMs with the link
RFs. Only the wrappers of the group under test see ``bist_select``, and
``bist_active`` keeps every functional access away from every macro, so no
macro outside the group is enabled. From ``units_idle`` to ``BIST_DONE`` BIST
takes ``2 + 1,024 × (NUM_BANKS + 1) + 4`` cycles, 7,174 at six banks
(``tests/units/run.sh mbist``), and the directory initialization then takes
its 64 cycles.

5.4 Results
-----------

``BIST_RESULT`` takes the wrappers' sticky flags in the bit order of the
interface specification, section 2.3: bank ``b`` data SRAM at ``4b``, tag RF
at ``4b+1``, last-seen RF at ``4b+2``, next-use RF at ``4b+3``, window even
and odd at 24 and 25, link even and odd at 26 and 27. Bits of banks that a
build with fewer than six banks lacks read 0. ``BIST_PASS`` is 1 when every
bit is 0.

6. Memory wrappers and cells
============================

6.1 Wrappers
------------

Every wrapper holds its macro as ``u_macro``, one clock gate per macro clock
whose enable is the access itself, the BIST multiplexer and the BIST
comparator. A macro is therefore enabled exactly in the cycles that read or
write it. At three banks the data SRAM's wrapper also holds the macro's
write data at zero in every functional cycle without a write, because the
fill bus reaches every bank and would otherwise toggle each bank's data
inputs for the other banks' fills. The wrapper ports are listed below.

================= ===== ==========================================================
Port              Bits  Function
================= ===== ==========================================================
clk               1     Clock, the root-gated clock of the unit
scan_mode         1     Test enable of the gates; holds every macro enable low
read, write       1     Access; an SRAM never gets both in one cycle
addr              8     SRAM word
read_addr         6, 7  RF read word
write_addr        6, 7  RF write word
write_mask        64    RF bits written where 1
write_data        W     Data written
read_data         W     Valid in the cycle after a read, held until the next read
bist_active       1     BIST owns the macro; functional accesses are ignored
bist_select       1     This wrapper's group is under test
bist_read         1     BIST read of ``bist_addr``
bist_write        1     BIST write of the pattern to ``bist_addr``
bist_addr         8     BIST word, low bits used
bist_invert       1     Inverts the pattern
bist_clear        1     Clears ``bist_fail``
bist_fail         1     Sticky compare failure, registered
================= ===== ==========================================================

A register file returns the old word when a read and a write of the same word
fall on one edge. In scan mode the gates are forced open, and the macro
enables are held low so that shifting never writes a macro. ``bist_fail`` has
no reset and is defined from the first ``bist_clear`` on. It is read only
after one.

6.2 Macro and cell models
-------------------------

The behavioural models in ``tb/macros`` carry the kit macros' module names
and their LEF pins. A read is registered and holds until the next read, a
write replaces the word (no OR), and a read and a write of one RF word on one
edge return the old word. An unknown enable makes the output and the
addressed word unknown in four-state simulation.

The model of ``ICGx2_ASAP7_75t_L`` in ``tb/cells`` latches ``ENA | SE``
while ``CLK`` is low and drives ``GCLK = CLK & latch``, with blocking updates
only. The gated edge therefore rises in the same step as ``CLK``, before any
flop commits a new value, in event-driven and in Verilator simulation. Note
that Verilator runs the nonblocking assignments of an ``initial`` block as
blocking ones, so a testbench that drives inputs there at the clock edge
races every flop. The unit benches change inputs 0.1 ns after the edge.

``ppf_sync`` is two flops without reset, with ports ``d`` and ``q``.

7. Verification
===============

7.1 Unit benches
----------------

The unit benches stand in ``tests/units`` and run in Verilator with
``tests/units/run.sh``, which builds in ``build/units``. The runs and their
last results are listed below.

=================== =================================================================== ==============
Run                 Checks                                                              Result
=================== =================================================================== ==============
wrappers (4 runs)   Each wrapper pair: read data, hold, masked write, old word on a     pass
                    same-edge write, one gated edge per enable, a March pass. The
                    fault runs flip one read bit and expect ``bist_fail``
tile_queue          Ready rules, full queue, each flush rule, capture at acceptance,    pass
                    no tile in the first reset cycle
front (11 runs)     Tile queue, list reader and read master against an L2 model with    pass
                    random latency, interleaved IDs in any order, list errors,
                    random fetches and core resets mid-traffic. Checks the entry
                    stream, AR order and payload, IDs, 4 KB, held offers and stale
                    beats. The stray run adds beats of IDs 36 to 63, which must be
                    dropped with a known valid
throughput (4 runs) Entry rate at 50, 100, 150 and 200 cycles of latency                1 pass, 3 miss
csr                 Reset values, strobes, clamp, bad addresses, W1C, event and clear   pass
                    together, edges in both ``reg_clk`` phases, counters, each reset
                    alone, same-cycle read and write
mbist               All 28 wrappers on a root-gated clock: enables only in the group    pass
                    under test, results with four and with two faults, duration,
                    directory request, core reset during BIST
link_queue (8 runs) The staging unit's link write queue with random requests near a     pass
                    moving head, random payload on invalid inputs and rare clears.
                    Every field written must match a pending request, lie ahead
                    of the head and carry its distance
=================== =================================================================== ==============

Each bench was seen to fail on a bad design. Hand mutants of the RTL, one at
a time, were each caught by at least one seed: stale beats delivered, no
4 KB cut, no discard after a list error, no ``flush_before``, the skid
request kept over a core reset, the offer dropped in a core reset,
``tile_ready`` or ``axi_rready`` not gated by the reset, stale flags never
cleared, a wrong ring slot, a beat freed late, a fixed grant, a ring
overcommitted, and in the slave a clear that wins over an event, no clamp,
no SLVERR, strobes ignored, ``csr_arready`` high in reset, reset edges taken
as errors, an unstretched event, unaligned reads taken and an early write.
The mutant script is not kept.

The stray run fails in the four-state simulator on the read master that
indexed the 36 flags directly, where a beat of ID 36 to 63 gave an unknown
valid, and passes in Verilator on both versions, because Verilator reads 0
past the end of a vector. The link queue bench fails on every seed with the
link queue that compared the key of an invalid input (section 7.3).

The wrapper (both pairs and one fault run), tile queue, front (seeds 1 and
5), register and BIST benches also passed in the four-state simulator. The
integrated testbench passes its
``core_reset``, ``reg_reset``, ``axi``, ``bist``, ``csr``, ``idle``,
``frames``, ``workload``, ``evict`` and ``lookahead`` runs with these units.

7.2 Trial synthesis
-------------------

The list reader and the read master were synthesized alone at the SS corner
with LVT cells against 952 ps, with 250 ps at the unit ports and the AXI
budgets at the AXI ports. The results are listed below.

================== =================== ======= ========= ========== ===========
Unit               Register bank gates Cells   Registers Area (um2) Slack (ps)
================== =================== ======= ========= ========== ===========
ppf_list_reader    No                  31,304  8,866     4,658      2
ppf_list_reader    Yes                 14,536  8,866     3,422      23
ppf_read_master    No                  3,024   716       411        8
ppf_read_master    Yes                 1,935   716       336        13
================== =================== ======= ========= ========== ===========

The ring is 8,192 bits, over the default memory limit of synthesis, so the
top-level synthesis must raise that limit to at least 8,192 bits. The list
reader is about a third of the plan's standard-cell area, almost all of it
the ring. Its worst path runs from the drain pointer to the output register.

7.3 Four-state X check of the netlist
-------------------------------------

The X check of the synthesized netlist (``make xcheck-netlist``) failed while
the same check on the RTL passed. ``axi_arvalid`` turned unknown about 100
cycles after the last triangle of the first tile and stayed unknown, so the
later tiles never completed. Traced back through the netlist, the offer
register took an unknown ``fetch_ar_valid``, whose root-gated clock had an
unknown enable. The enable is the idle term, which took the unknown from the
head's next-use stage, the window's has-next flags and the link queue's
entry valid bits and keys. Its source was the key compare of link input 2,
which was not valid and whose position had never been written since reset.

The link queue merged an input into an earlier input of the same RF word
when the earlier input was live, without asking whether the input itself
was. The lookahead holds the position of an invalid link input, and writes
none before the first link of that corner, so the compare read a register
that is stale or never written. On silicon a matching key sets a link field
and its has-next flag at random. The RTL run hides this, because an ``if``
on an unknown condition takes its else branch. The netlist carries the
unknown into the idle term and the root clock gates, and from there into
every gated register. Links steer only the victim choice, so on silicon the
wrong fields cost replacement quality, and the idle term and the ports do not
depend on them. The merge now requires both inputs to be live (recorded in
the staging decisions). While tracing, synthesis also reported that the read
of the outstanding flags by ``axi_rid`` could pass the end of the 36 flags,
so the read master now pads them (section 3.2).

The runs before and after the change, at three banks, are listed below.

=========================================== ======================= =======================
Run                                         Before                  After
=========================================== ======================= =======================
X check of the synthesized netlist          Fail, 24 triangles,     Pass, 80 triangles,
                                            4,540 unknown cycles    no unknown cycle
X check of the RTL                          Pass                    Pass
Netlist from random starts 1 to 3, all      Same AR, R and triangle Same streams, also as
ones and all zeros, in two states           streams from cycle 6    the four-state run
Link queue bench, 8 seeds                   Fail on every seed      Pass
Top-level bench, 12 runs in Verilator       Pass                    Pass
Sustained, quarter-load and peak figures    327, 248, 1,000         327, 248, 1,000
Demand reads in the evict run               1,548                   1,548
=========================================== ======================= =======================

The two-state runs show that the old netlist behaved the same at its ports
from every start, so the unknown at ``axi_arvalid`` was pessimism of the
four-state netlist run, although its source was a real read of unwritten
state. The bench figures do not change, because a stale key rewrites a link
with the value it already had, and the random start values rarely match.
The scripts that traced the netlist and printed the streams are not kept.

7.4 Port timing of the reset-gated outputs
------------------------------------------

``tile_ready``, ``axi_rready`` and the ``csr_`` handshakes pass one AND gate
with the synchronized reset after their register. Their paths were timed on
the current placed design, at the slow corner with ideal clocks and
placement parasitics, in a timing session on the placed DEF with the
functional constraints (the session script is not kept). Its netlist was
synthesized before the changes of section 7.3, which leave the port logic as
it was. The results are listed below, with two plain register outputs for
comparison.

==================== =========== ============= ============ ===========
Port                 Budget (ps) Required (ps) Arrival (ps) Slack (ps)
==================== =========== ============= ============ ===========
``tile_ready``       430         492.0         250.1        241.9
``axi_rready``       520         402.0         273.2        128.8
``axi_arvalid``      520         402.0         203.6        198.4
``csr_awready``      860         1,014.0       161.8        852.2
``csr_wready``       860         1,014.0       186.4        827.6
``csr_bvalid``       860         1,014.0       289.9        724.1
``csr_arready``      860         1,014.0       174.1        839.9
``csr_rvalid``       860         1,014.0       289.2        724.8
``tri_valid``        340         582.0         160.3        421.7
==================== =========== ============= ============ ===========

The reset reaches the gates through two buffers that placement inserted, and
the gate with its output buffer costs ``axi_rready`` about 70 ps against
``axi_arvalid``. Every port still meets its budget. The layout estimate of
synthesis still names the path from the core reset synchronizer to
``axi_rready`` as the latest of the block, 23 ps short of the clock, so the
path is to be watched after the clock tree is built.

8. Open points
==============

The following points are open or untested.

* The list rate misses one entry per cycle beyond about 90 cycles of L2
  latency (section 2.5). The three throughput runs above 90 cycles are listed
  misses.
* The reset-gated port outputs meet their budgets on the placed design with
  ideal clocks, ``axi_rready`` by 129 ps (section 7.4). They are not yet
  timed with the clock tree and routed parasitics.
* The top-level bench cannot see wrong link fields, because they change no
  triangle and no figure. Only the link queue bench and the four-state X
  check of the netlist found the merge of an invalid input.
* The short March sequence finds stuck bits, flipped reads and most address
  faults, but not every coupling fault between words of the same parity.
* ``list_r_last`` and ``axi_rresp[0]`` are unread, which Verilator's lint
  reports.
