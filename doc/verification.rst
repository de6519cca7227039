===========================================
Amrum-PPF verification
===========================================

The top-level testbench checks Amrum-PPF from its pins against the
Amrum-PPF interface specification. It drives tiles, lists, L2 data, credits
and register accesses, and it derives the triangle stream that must come out
from the tiles it sends and the memory it serves. It never looks inside the
design, and it overrides no parameter. The same bench runs in the two-state
simulator that sign-off uses and in the four-state simulator. The commands
are in tools/ (``tools/sim.mk``).

1. Testbench
============

1.1 Structure
-------------

The bench top ``amrum_ppf_tb`` holds the design once, as ``dut``, and the
models below. Shared state (the memory, the tiles sent and accepted, the
counts seen at the pins and the knobs of the models) sits in the package
``ppf_tb_pkg``.

========================= ================================================================
Module                    Function
========================= ================================================================
``ppf_tb_tiles``          Offers tile descriptors and checks every case of a low
                          ``tile_ready``
``ppf_tb_l2``             AXI4 L2 model with random latency, reordering, interleaving,
                          AR back-pressure and error responses by address, and the
                          read-channel checks
``ppf_tb_raster``         Raster setup with an input buffer of a set depth, a set
                          consumption rate and the credit checks
``ppf_tb_scoreboard``     Compares every triangle, header and data, with the expected one
``ppf_tb_csr``            AXI4-Lite master with random channel order and response delays,
                          and the register port checks
``ppf_tb_resets``         Reset windows of both domains and the quiet-port checks
``amrum_ppf_tb``          Clocks, resets, the runs and the verdict
========================= ================================================================

1.2 Stimulus and sampling
-------------------------

``core_clk`` has the period given by ``+period_ns`` (0.952 ns by default).
``reg_clk`` toggles at every rising edge of ``core_clk``, so it rises with
every second one. Inputs change at the falling edge of ``core_clk``. Every
model samples 1 ps before the rising edge, so it sees what the flip-flops of
the design see, in RTL and in a netlist without delays. Nothing is judged
until both resets have acted once, because a gate-level run starts from
random state.

1.3 Memory and expected stream
------------------------------

The data of the 32-byte block at address A is a fixed function of A and of a
memory generation, spread over all 256 bits by a 64-bit mixing function, so
a block from a wrong address, a stale buffer or a wrong corner never matches.
Lists are written into a sparse memory at addresses that no parameter buffer
reaches, and the L2 returns them for list reads. Errors are injected by
address, for block fetches and list beats alike.

When a tile is accepted, the bench records it with the parameter-buffer base
and memory generation of that moment. The expected triangles follow from the
interface specification, sections 1.3 to 1.5: the header fields exactly, the
corner data of each block address, and the error flags of every corner whose
block address returns an error. A tile whose list returns an error ends
before the first failing beat in list order. A core reset drops every
accepted tile once it has acted.

The sustained-workload and peak runs read the case files of the workload
generator (``tests/cases``), which include the generator's expected stream.
The bench rebuilds that stream from the tiles and lists by its own reading
of the specification and fails if the two differ.

1.4 Checks in every run
-----------------------

The following checks are active in every run.

================================ ==============================================================
Port                             Check
================================ ==============================================================
Triangle port                    Every triangle in tile order and list order, with exact header
                                 and data. No triangle that is not expected. ``tri_valid`` never
                                 without a credit counted at an earlier edge, counted only while
                                 ``tri_credit_ready`` is high. Never more than 255 credits.
                                 ``tri_credit_ready`` high outside core resets.
AR channel                       Payload held until ``axi_arready``, also across a core reset
                                 alone. No ID issued again while outstanding or stale. IDs 0 to
                                 31 with ``axi_arlen`` 0 for blocks that an accepted tile
                                 references. IDs 32 to 35 with at most 8 beats, inside the list
                                 of one accepted tile, never across 4 KB. ``axi_arsize`` 101,
                                 ``axi_arburst`` 01, 32-byte aligned.
Tile port                        ``tile_ready`` low while ``CTRL.ENABLE`` is 0, during a core
                                 reset and the 64 cycles after it, while BIST is requested or
                                 running, and from the acceptance of a tile that flushes the
                                 directory until 56 cycles after the last triangle ahead of the
                                 flush has left.
Register port                    ``csr_bvalid`` and ``csr_rvalid`` held with their response and
                                 data until taken. No response without an accepted access.
Resets                           During a core reset, ``tile_ready``, ``axi_rready``,
                                 ``tri_valid`` and ``tri_credit_ready`` low and no new read
                                 offered. During a block reset, ``axi_arvalid`` low. During a
                                 register reset, every ``csr_`` ready and valid low.
Unknown values                   No control output unknown once the resets have acted (four-state
                                 runs only).
End of run                       Every offered tile accepted and every expected triangle seen.
                                 ``ERROR`` equal to the errors delivered. ``TRIANGLE_COUNT``,
                                 ``TILE_COUNT`` and ``FETCH_COUNT`` equal to the counts at the
                                 pins since the last core reset.
Macro clocks                     Every rising edge of a macro's clock pin in a cycle with its
                                 port's request. No macro clocked in the idle run's idle
                                 window. In a BIST from an idle block, at most one group of four
                                 macros clocked in a cycle, and each macro port within 1,024
                                 cycles. The macro models report their edges to the bench
                                 package, because the bench may not reach into the design.
================================ ==============================================================

Assertions in the RTL are active in every run too. Among them, the top
module asserts that every root gate is closed while the block is idle, and
the lookahead that a slice returns a result only for a corner in flight.
The slice's unit bench (``tests/units/run.sh slice_alias``) checks that a
directory initialization leaves no covered flag set, and a k-induction
proof (``tests/formal/run.sh``) shows that a slice's first-use queue never
holds four entries. The evicted-in-use table's unit bench
(``tests/units/run.sh evict_table``, section 2.6) checks that the table's
busy output covers every change of its own registers. None of these runs in
the sign-off command.

A reset is taken to act after the third edge of its clock once the pin is
seen low, and to end at the earliest after the second edge once the pin is
seen high (interface specification, section 3.1). The directory
initialization takes 64 cycles and may start once the head has taken the
last triangle, which reaches the port up to 8 cycles later, so 56 cycles is
the bound that the pins allow after a flush.

2. Runs
=======

Each run is selected with ``+test=NAME``, has its own watchdog, and ends with
``BENCH PASS`` or ``BENCH FAIL``. ``+seed=N`` changes the bench's own random
draws (1 by default). Every run prints ``FIGURE cycles N``. ``+test`` also
takes several names separated by commas, which then run in turn in one
simulation, each from a block reset, with the common end checks after each.
Sign-off takes twelve bench runs at most, so ``bist_offer`` follows ``idle``
in one sign-off entry (``+test=idle,bist_offer``), whose ``FIGURE cycles``
counts both. The runs are listed below.

``+test`` also takes several names separated by commas. These run in turn in
one simulation, each from a block reset and each followed by the end checks
of section 1.4, and ``FIGURE cycles`` then counts them together. The sign-off
command takes twelve runs at most, so its last entry is
``+test=csr,dir_init,lone``, and ``make sim`` runs the same list.

============== =============== ==================================================== =====================================
Run            L2 latency      Stimulus                                             Run-specific checks and figures
               (cycles)
============== =============== ==================================================== =====================================
``workload``   20 to 60        Sustained mesh case (192 tiles, 11,744 triangles),   ``sustained_triangles_per_kcycle``
                               raster taking one triangle per cycle, 16 credits     from the end of warm-up to the last
                                                                                    triangle, ``warm_end_ns``,
                                                                                    ``steady_end_ns``, ``sustained_fetches``
``quarter``    20 to 60        The same case, raster taking one triangle in four    ``quarter_triangles_per_kcycle``,
                               cycles                                               ``quarter_warm_end_ns``,
                                                                                    ``quarter_steady_end_ns``,
                                                                                    ``quarter_fetches``
``peak``       20 to 40        Peak case: one tile stages 256 blocks, four tiles of ``peak_triangles_per_kcycle``, the
                               512 triangles hit them, corners in three banks, a    slowest 1,000-cycle window of a
                               credit every cycle; then single credits with staged  1,600-cycle span, fails below 1,000.
                               triangles waiting                                    ``head_to_valid_cycles``, fails
                                                                                    above 8
``idle``       20 to 60        Tiles that use every credit (8), an idle block, the  ``STATUS.IDLE`` while idle and
                               raster returning 8 credits while idle, then more     after the credits, low while
                               tiles; tile streams with gaps                        triangles wait. ``idle_start_ns``,
                                                                                    ``idle_end_ns``
``evict``      20 to 60 for    Directed victim choices at ``LOOKAHEAD`` 16, one     Fetches and ``DEMAND_COUNT`` rise of
               the directed    credit at a time (section 2.2); bank conflicts and   each directed case exactly as in
               cases, 20 to    repeated corners; hot sets of 12 blocks in three     section 2.2. ``DEMAND_COUNT`` above
               200, hot sets   banks at once, corners in random order, credits in   0, else the case was not reached.
               and first use   bursts; A, B, A in one bank beside live ways; 8 or   ``evict_next_use_fetches``,
               20 to 40,       10 blocks per set re-referenced soon after eviction  ``evict_protect_fetches``,
               re-references   while fills are slow; three hot blocks beside new    ``evict_rereference_fetches``,
               20 to 100 and   blocks of the same set; a random mix over two sets   ``evict_demand_reads``,
               20 to 150,      per bank with AR back-pressure                       ``evict_fetches``,
               random mix                                                           ``evict_first_use_fetches``
               20 to 60
``axi``        20 to 200, the  AR ready 50%, R gaps 30%, interleaved bursts, tile   Cut of the tile at the failing
               longest tile    gaps; one-triangle and empty tiles; lists across     beat, flags of every corner with
               20 to 60        4 KB; fetch errors; list errors on beats 0, 3 and 9; an error, ``ERROR`` both bits.
                               erroring corner 1 blocks taken again from the port   At least 4 and at most 8 tiles
                               register (section 2.3); AR held while tiles are      accepted with AR held
                               offered; a tile of 65,535 triangles
``core_reset`` 100 to 400 up   Core reset with at least 8 reads outstanding and a   Counters since the reset.
               to the first    read offered and not accepted; two core resets 150   ``core_reset_ignored_credits``,
               reset, 1,500 to cycles apart before the slow L2 drains; credits      fails at 0
               2,500 before    pulsed every cycle from the pin's rise, a tile
               the two resets, offered through every reset
               else 20 to 200
``reg_reset``  20 to 200       Register reset while tiles stream; a read and a      First read returns ``0x200``, every
                               write held from the pin's rise; accepted tiles       register at its reset value,
                               complete; a new base and enable after                ``ERROR`` cleared, counters kept
``bist``       20 to 200       BIST when idle; the same blocks again after it; BIST ``BIST_DONE``, ``BIST_PASS``,
                               requested with tiles in flight; then BIST on faulty  ``BIST_RESULT`` 0, ``DIR_INIT``
                               macro models (section 2.1)                           falls, ``BIST_DONE`` falls in the
                                                                                    second run. On faulty macros
                                                                                    ``BIST_PASS`` 0 and ``BIST_RESULT``
                                                                                    exactly the all-fail word
                                                                                    (section 2.1). ``tile_ready`` low
                                                                                    for the BIST window of section 2.1
                                                                                    for a request from an idle
                                                                                    block. ``bist_idle_cycles``,
                                                                                    ``bist_busy_cycles``,
                                                                                    ``bist_fault_cycles``,
                                                                                    ``bist_*_ready_low_cycles``
``bist_offer`` 20 to 60        A strip of 48 triangles stages blocks. Then three    ``tile_ready`` low from the cycle
                               passes of seven BIST requests from an idle block,    after the request cycle for at
                               each with a one-triangle tile of staged blocks       least the BIST window, the tile
                               offered ahead of the write or in one of the cycles   taken ahead of the request or once
                               from two before to three after the request cycle     ``tile_ready`` is back, ``BIST_DONE``,
                               (section 2.5)                                        ``BIST_PASS``, ``BIST_RESULT`` 0.
                                                                                    Fails unless every pass offers a
                                                                                    tile in the first cycle after the
                                                                                    request cycle.
                                                                                    ``bist_offer_trials``,
                                                                                    ``bist_offer_first_wait_offers``
``lookahead``  20 to 100       Credits withheld, ``LOOKAHEAD`` 16, then 512 with a  Blocks fetched ahead of the raster
                               write of 16 after acceptance; one new block per      exactly ``LOOKAHEAD`` + 2.
                               triangle                                             ``lookahead_16_fetches_ahead``,
                                                                                    ``lookahead_512_fetches_ahead``
``frames``     20 to 200, the  Same block indices in three buffers (a new base,     ``STATUS.IDLE`` and ``tile_ready``
               long tile       then the same base rewritten); idle after the last   within 2,000 cycles after a frame.
               20 to 60        tile of a frame; a base change inside a frame; a     Longest gap between triangles at
                               tile of 10,200 triangles with blocks dead before and most 300 cycles,
                               back after the position wrap                         ``frames_longest_gap_cycles``
``csr``        20 to 200       Register map after a block reset, reserved bits,     Reset values, clamping (0, 15, 16,
                               clamping, strobes, unmapped and unaligned addresses, 300, 513, 1023), SLVERR with data 0,
                               a read and a write in one cycle, read-only writes,   old value for a read in the write's
                               W1C, traffic with ``ENABLE`` low, ``STATUS`` during  cycle, ``STATUS.CORE_RESET`` and
                               and after a core reset                               ``DIR_INIT``, counters cleared
``dir_init``   20 to 60        No credit granted, a tile of 100 triangles with the  ``STATUS.DIR_INIT`` 1 from the
                               last-tile flag and a tile offered behind it; then,   acceptance of the tile that calls
                               with the credits left in the block, a tile of 100,   for the flush while the tile behind
                               a tile under a new base and a tile behind it.        it waits, 0 only once the flush
                               Credits return 300 cycles after each acceptance      could have ended, and the tile
                                                                                    behind then accepted (section
                                                                                    2.4). ``dir_init_last_tile_cycles``,
                                                                                    ``dir_init_base_change_cycles``
``lone``       20, the list    One-triangle tiles with ``BIST_CTRL.START`` written  Corner data, ``tile_ready`` no
               reads 150 to    0 then 1 while the list read is out: corners staged  earlier than BIST and the
               250 with BIST,  in bank 0, then corners taken from the port          initialization after the
               the ``STATUS``  register; 32 tiles over staged blocks, each sent     triangle's ``tri_valid``,
               reads 60        once the previous triangle has left, with            ``STATUS.IDLE`` 0 while a triangle
                               ``STATUS`` read back to back                         is inside (section 2.4).
                                                                                    ``lone_staged_ready_after_``
                                                                                    ``triangle_cycles``,
                                                                                    ``lone_port_ready_after_``
                                                                                    ``triangle_cycles``,
                                                                                    ``lone_status_reads``
============== =============== ==================================================== =====================================

The L2 model draws the latency of every read evenly from the run's range.
The three power runs (``workload``, ``quarter`` and ``idle``) answer within
20 to 60 cycles, an L2 hit. With 29 bank fetch IDs and a round trip of L
cycles, at most 29 / L fetches complete per cycle. The sustained case
fetches 0.71 to 0.78 blocks per triangle (specification, section 2.8), so
the fetch IDs allow one triangle per cycle up to a round trip of about 37 to
41 cycles. At 20 to 200 cycles the mean round trip of about 110 cycles caps
full load near 330 triangles per 1,000 cycles, barely above the 250 of
quarter load, and the quarter-load power ratio would then follow the L2 and
not the clock gating. The runs that stress latency, reordering and slow
drains keep 20 to 200 cycles or longer. ``+l2_latency_min=N`` and
``+l2_latency_max=N`` replace the range of the two stream runs, for the
sweep of section 6.1.

The warm-up of the two stream runs ends after 512 fetches per bank (1,536
at three banks and 3,072 at six), twice the blocks that staging holds, and
once the window has been filled (512 triangles). Each run prints the
warm-up that it discards as a ``NOTE`` line. In the peak run the L2 answers list reads within 40
cycles, because four list bursts of 32 entries cover a round trip of at most
128 cycles at one triangle per cycle, and a slower L2 would measure the list
reader instead of the head. For the long tile of the ``frames`` run the L2
answers within 20 to 60 cycles, so a gap above 300 cycles can only be a
stall inside the block. The ``axi`` bound of 8 accepted tiles with AR held
assumes that the list reader holds at most a few tiles beside the tile queue
of 4, which the specification does not state.

2.1 Macro faults
----------------

The behavioural macro models in ``tb/macros`` can hold one bit of one word
stuck at 1. The fault is off unless ``+macro_fault_ns`` is given, so every
other run sees fault-free macros. The plusargs are listed below.

======================== ========= ==========================================================
Plusarg                  Default   Effect
======================== ========= ==========================================================
``+macro_fault_ns=T``    absent    Arms the fault in every model from T ns at three banks, and
                                   2 x 1,024 cycles later for each bank above three
``+macro_fault_word=W``  37        Word whose reads return the stuck bit
``+macro_fault_bit=K``   93        Stuck bit, taken modulo the macro's width
======================== ========= ==========================================================

While the fault is armed, a register-file model also returns the word being
written to a read of the same word on the same edge, as a write-through macro
does. BIST never reads and writes one word at once, so it must still see the
stuck bit. A BIST that writes while it reads hides the fault and leaves its
result bit at 0.

The bench takes the bank count from the define ``PPF_TB_NUM_BANKS``, 3
when it is absent, and derives the BIST figures below from it.

=================================== ================== ==================
Figure                              3 banks            6 banks
=================================== ================== ==================
BIST, 2 + 1,024 x (banks + 1) + 4   4,102 cycles       7,174 cycles
``tile_ready`` low, idle block      4,166 to 4,174     7,238 to 7,246
All-fail ``BIST_RESULT``            ``0x0F00_0FFF``    ``0x0FFF_FFFF``
Fault armed, ``+macro_fault_ns``    20,000 ns          25,849 ns
of 20,000
Macro clocks judged for             4,000 cycles       7,072 cycles
=================================== ================== ==================

The sign-off entry of the ``bist`` run is ``+test=bist +macro_fault_ns=20000
+macro_fault_bit=93`` at both levels. The fault-free part of the run ends at
15,296 ns at three banks and 21,540 ns at six, and the run fails if the
fault is armed less than 100 ns after it. The bench then waits for the
fault and runs BIST once more from an idle block. Every macro of the build
fails, so ``BIST_RESULT`` must read one bit for each bank macro and bits 24
to 27 set, and the others clear (interface specification, section 2.3).

The ``tile_ready`` bound follows from the interface specification, section
2.3: the BIST cycles from the idle block to ``BIST_DONE`` and 64 cycles of
directory initialization. The request's crossing from the register domain
and the hand-off to the initialization are not specified, so up to 8
cycles more are allowed. The RTL holds ``tile_ready`` low for 4,169 cycles
at three banks. At six banks the faulty pass held it for 7,282 cycles: a
scrub sweep that restarts late in BIST is still reading the RFs when BIST
ends, and the directory initialization waits until the slices have
drained. A register-file read later than the BIST length into the span can
only be such a scrub, so when the bench sees one it allows ``tile_ready``
to rise up to 80 cycles after that read, and fails if the reads run past
one scrub pass (136 cycles). The interface specification, sections 2.3
and 4.2, gives the bound after ``BIST_DONE``: 68 cycles, or at most 200
with a scrub pass.

The ``evict`` and ``frames`` cases place blocks by the bank hash of the
specification at 6 banks. At another bank count the cases still run and are
still checked, but their bank conflicts fall elsewhere.

2.2 Directed victim choices
---------------------------

The ``evict`` run begins with tiles that each make one victim choice in one
set and check its cost at the pins. The run starts from an empty directory
with no credit held and ``LOOKAHEAD`` at 16. The bench then returns one
credit per triangle, each 200 cycles after the previous triangle, so every
lookup and fill has landed before the next credit. By the pacing rule
(Amrum-PPF specification, section 1.1, and staging units, section 1.3) the
tail therefore places position p of a tile exactly when p − 15 of its
triangles have been sent, and the head then holds triangles p − 15 and
p − 14. Every triangle takes its corners from the blocks G0, G1 and N of set
4 in banks 0, 1 and 2, except the one corner that the case places in its
own set. The case blocks differ in tag by multiples of 60, so they share a
bank at every bank count from 3 to 6.

A block evicted in use costs one read-through for each of its references
left in the window, because its demand lookups miss and a demand miss never
allocates (Amrum-PPF specification, section 1.4). Each read-through is one
fetch at the pins and adds one to ``DEMAND_COUNT``. The cases, with the
positions of their blocks in the tile, are listed below. The first case
also fetches G0, G1 and N.

=============== ============================== ========= ========================= ======= ===========
Case            Blocks and positions           F placed  Victim by the rules       Fetches ``DEMAND_``
                                               with sent                                   ``COUNT``
=============== ============================== ========= ========================= ======= ===========
``next_use``    A 2, 12, 16. B 3, 13. C 4, 14. 7         D, whose next use (15)    9       1
                D 5, 15. F 22                            lies farthest
``protect``     A, B and C 2. D 3, as corner   2         None while the head holds 5       0
                1. F 17                                  A to D, then a way no
                                                         longer in use
``rereference`` Y 2, 19. V 3, 12. W 4, 13.     7         Y, whose first use (19)   6       1
                Z 5, 14, 15. F 22                        lies farthest
=============== ============================== ========= ========================= ======= ===========

In ``next_use`` the head has taken the first uses of A to D, so their next
uses come from the links written at 12 to 15 (Amrum-PPF specification,
section 2.3). Without those next uses all four ways would rank as used at
the head, and the lowest way, A, would cost two read-throughs. In
``protect`` the four ways of the set belong to the head's two triangles,
which replacement never takes (Amrum-PPF specification, section 1.3). Taking
D, the second triangle's corner 1, would cost one read-through. In
``rereference`` Y is referenced again after its last use, so the hit queues
a first use at 19 rather than a link, and V, W and Z rank by their linked
next uses of 12, 13 and 14. A link in place of the first use would leave Y
ranked as used at the head, and Z, with two references left, would go
instead.

The first three cases use sets 1 to 3 of bank 2, with the case block as
corner 2, 2 and 1. The RTL gives the has-next flags of each group of 64
window slots a clock gate and a clear of their own, so ``next_use`` is
repeated seven more times, with its links in groups 1 to 7 and its blocks in
sets 1 to 3 of banks 0 and 1 and in set 0 of bank 2. The repetitions also
move the case block from corner to corner, so that every corner of every
bank carries a next use that decides a victim. Triangles of G0, G1 and N,
one per credit, pad the window up to each group. Each repetition
(``next_use_1`` to ``next_use_7``) expects 6 fetches and one read-through.

The counts assume that no next-use write or link is dropped. At most one
lookup per credit reaches a slice, so the first-use queue never holds 3
entries and the link queue never fills.

Two cases at the end of the run, behind a core reset so that the random
sections before them keep their draws, reach the link queue's reuse of
entries. In ``link_queue``, nine links placed in three cycles fill the
queue, so that its last entry and a fresh entry taken by corner 1 each
write a word that already holds a case block's link, and a stale mask bit
in either changes a victim (103 fetches and two read-throughs expected). In
``stale_flags``, a second pass over the window, 512 slots after a linked
first pass, makes a victim choice in every group of has-next flags that a
flag left set from the slot's previous use would change (62 fetches and
eight read-throughs expected).

2.3 Errors from the port register
---------------------------------

In the ``axi`` run, twelve pairs of triangles follow a strip of 20 that uses
up the credits held from before. The first triangle of each pair has an
erroring block E as corner 1 and a block of E's bank as corner 2, so the
port register takes corner 1 a cycle before corner 2. The second triangle
takes E again from the port register (Amrum-PPF specification, section 1.1)
as corner 0, 1 or 2, in turn. The raster buffer is one entry deep for these
tiles, which leaves several cycles between the two triangles. The
scoreboard expects the error bits of the interface specification, section
1.5, for E in both triangles.

2.4 Idle and directory initialization at the ports
--------------------------------------------------

The ``lone`` run checks that the block counts a triangle as inside from
its acceptance until its ``tri_valid`` (interface specification, section
4.1). Its first case stages two triangles whose six corners lie in sets 24
to 29 of bank 0 and leaves the block idle for 100 cycles. The first
triangle is then sent again as a tile of its own, whose list read the L2
answers after 150 to 250 cycles, and BIST is requested while that read is
out. The request must wait until the triangle has left, and the triangle
must carry the data of its three blocks, which the head reads from the
data SRAM. The third case sends a triangle and then the same triangle again
in the same way, so that its corners come from the port register and only
the timing shows an early start.

BIST takes 2 + 1,024 x (banks + 1) + 4 cycles from the idle block to
``BIST_DONE``, and the directory initialization 64 more, before
``tile_ready`` rises (interface specification, section 2.3). The block is
not idle before the triangle's ``tri_valid``, so ``tile_ready`` may rise no
earlier than the bounds below after it. The RTL rises 5 cycles later than
the bound at both bank counts.

=================================== ================== ==================
Figure                              3 banks            6 banks
=================================== ================== ==================
``tile_ready`` after ``tri_valid``  at least 4,166     at least 7,238
RTL                                 4,171              7,243
=================================== ================== ==================

A scrub sweep that ends late in BIST holds ``tile_ready`` low for longer
(section 2.1), which would hide an early start. The third case therefore
begins with a block reset, so that the sweeps stand at the same point
whenever BIST ends.

The second case sends 32 one-triangle tiles over 10 staged blocks, one
tile after the previous triangle has left, and reads ``STATUS`` back to
back while each triangle is inside, at an L2 latency of 60 cycles. A read
is judged when the triangle was still inside at its response, and
``STATUS.IDLE`` must then be 0. ``STATUS`` is sampled at ``reg_clk``
edges, so the offers and the first reads start at offsets that shift from
tile to tile, which puts reads on every cycle of a stay at both phases of
``reg_clk``. The run fails if fewer than 256 reads are judged.

The ``dir_init`` run checks ``STATUS.DIR_INIT`` for both causes of a flush
(interface specification, sections 2.2 and 4.2). With credits withheld, the
triangles ahead of the flush stay inside, so the flush stays pending. Every
``STATUS`` read in the next 300 cycles must show ``DIR_INIT`` 1 and
``IDLE`` 0, and the tile behind must not be accepted. After the credits
return, ``DIR_INIT`` may read 0 only once the flush barrier of section 1.4
has passed and its 56 cycles have run out, a read that returns 1 must not
follow the acceptance of the tile behind, and that tile must be accepted
within 1,000 cycles of the read that returns 0.

2.5 Tile offered across a BIST request
--------------------------------------

The interface specification, section 2.3, holds ``tile_ready`` low from the
BIST request until the directory has been initialized after BIST. The
register port shows when the request reaches the core. The write of
``BIST_CTRL.START`` takes place at the ``reg_clk`` edge at which
``csr_bvalid`` rises, and the core holds ``START`` from that edge on. The
bench calls the first cycle whose sampling point sees ``csr_bvalid`` high
the request cycle. ``tile_ready`` is a register, so a tile offered in the
request cycle is still taken, and it is inside the block before BIST waits
for idle. In every cycle from the next one until BIST and the 64 cycles of
initialization have ended, ``tile_ready`` must be low. The bench requires
it low for at least the lower bound of section 2.1 (4,166 cycles at three
banks and 7,238 at six), and a tile offered after the request cycle must be
taken only once ``tile_ready`` is back.

The offer is timed from the register handshake. Both write channels are
taken at one ``reg_clk`` edge, the write takes place at the next, and
``csr_bvalid`` is seen one ``core_clk`` cycle later. The run checks that
every offer landed at the intended distance from the request cycle, so a
change of that timing fails the run instead of moving the sweep. The
handshakes keep the register driver's random delays, and each write starts
after a random extra cycle, so the passes meet both phases of ``core_clk``
against ``reg_clk``. The scoreboard checks the triangle of every tile,
whether it left before BIST or after it.

2.6 Evicted-in-use table unit bench
-----------------------------------

The evicted-in-use table (``ppf_evict_table``) refills the reservation of
one bank per cycle, and its gate enable includes the refills. Its busy
output must therefore stay high while a bank lacks a reservation, or the
block can count as idle while the table still has to be clocked. No
top-level input that shows this at the pins has been found, so a unit bench
(``tests/units/ppf_unit_tb_evict_table.sv``) checks it at 3 and 6 banks,
with 8 seeds each.

The bench drives the table as the top does. A bank inserts only while it
holds a reservation, at most three entries share a last-seen position (the
three corners of one triangle), no entry is inserted at the head's
position, because the head's two triangles are never evicted, and
``head_pos`` steps by one. In every cycle without reset, clear or insert, a
gate enable or a change of the entry and reservation registers at the edge
must come with busy high. An insert is left out, because the slice that
evicts is busy itself. Once nothing is left, busy must fall and the enable
must close. ``allow`` and ``check_match`` are compared with a model. The
cases are listed below.

=========== ====================================================================
Case        Stimulus
=========== ====================================================================
``burst``   Every bank inserts in one cycle one position ahead of the head,
            which then passes the entries before the banks are refilled
``exhaust`` Inserts in several banks at once until the entries hold all 16
            slots and no bank has a reservation. The head then passes them,
            and a burst in every bank retires the last entries together
``random``  40 rounds of inserts up to 64 positions ahead, a head moving at a
            random rate, rare clears and resets, and a burst at the end of
            half of the rounds
=========== ====================================================================

Each case must reach a cycle in which a refill runs after the last entry
retired, and the pool must be exhausted at least once. The bench prints
these cycles per case (``gap_cycles_*``) and the exhausted cycles.

3. Review findings
==================

The design review's findings and the second review's cases are covered by
the runs below.

===== ============================================================================================
Case  Covered by
===== ============================================================================================
R1    ``frames``: the same indices under a new base and under a rewritten base, data checked
R2    ``evict``: A, B, A in one bank beside three live ways of A's set, data checked
R3    ``frames``: 10,200 triangles, four blocks dead from slot 200 and used again after the
      wrap, new blocks of their set every 1,000 slots, gap bound
R4    ``evict``: hot sets with a full evicted-in-use table, watchdog against a deadlock
R5    ``evict``: hot sets in three banks, so that several banks evict in use in one cycle
R6    ``evict``: a lost link or has-next flag costs the ``next_use`` case one more
      read-through (section 2.2). Links dropped by a full queue stay invisible
R7    ``idle``: the last triangle leaves with no credit, 8 credits returned while idle
R8    ``core_reset``: two core resets before a slow L2 drains, no ID reused while stale
R9    ``core_reset``: credits pulsed every cycle from the pin's rise, counted only while
      ``tri_credit_ready`` is high, with slow returns so that one extra credit shows
R10   Not a bench item (floorplan check)
R11   Not a bench item (hash check of the reference model); the bench runs at 6 banks
S1    ``evict``: 8 or 10 blocks per set re-referenced soon after eviction, so demand lookups
      hit re-staged ways while the other ways of the set wait for slow fills
S2    Not a bench item (timing constraints)
S3    ``core_reset``: AR held by the L2 through the reset, payload checked until accepted
S4    ``frames``: ``STATUS.IDLE``, ``DIR_INIT`` and ``tile_ready`` after the last tile of a
      frame with nothing else to do. ``lone``: ``STATUS.IDLE`` while a lone triangle is
      inside, and a waiting BIST request held until the triangle has left (section 2.4).
      ``bist_offer``: a tile offered in every cycle around a BIST request from an idle
      block (section 2.5). The evicted-in-use table unit bench: refills after the last
      entry retired (section 2.6)
S5    ``evict``: new blocks of a set beside three hot blocks, data checked and
      ``evict_first_use_fetches`` printed. The victim order itself is not visible at the pins
===== ============================================================================================

4. X check
==========

``tb/xcheck_tb.sv`` is a short four-state run from an all-X start: a block
reset, a tile of 24 triangles, a core reset alone in mid-traffic, a register
reset alone and more tiles. After the sixth cycle it fails on any unknown
value of ``tile_ready``, ``axi_arvalid``, ``axi_rready``, ``tri_valid``,
``tri_credit_ready`` or a ``csr_`` ready or valid, and it fails if no
triangle was sent. ``make xcheck`` runs it on the RTL and ``make
xcheck-netlist`` on a netlist (``XCHECK_NETLIST``), with the kit's cell
models renamed for each threshold in the build folder.

It was seen to fail on a bad input: with the reset of the tile queue's flush
count removed from a copy of ``ppf_tile_queue.sv`` in the build folder, it
reported ``tile_ready`` unknown from cycle 128 and ended with ``XCHECK
FAIL``.

5. Checks seen to fail
======================

Each check of the bench was seen to fail once on a bad input. The bad inputs
were variants of a behavioural stand-in of the top, kept in the build folder
only, each run in the four-state simulator with one test.

======================== ============== =============================================================
Fault in the stand-in    Run            First message
======================== ============== =============================================================
ID reused while out      ``axi``        ``axi_arid 0 issued again while outstanding``
No 4 KB split            ``axi``        ``list burst at 0101000f40 of 8 beats crosses a 4 KB
                                        boundary``
Triangle without credit  ``lookahead``  ``tri_valid without a credit held``
AR dropped in reset      ``core_reset`` ``axi_arvalid fell before axi_arready``
Short flush              ``frames``     ``tile_ready high 4 cycles after the last triangle before a
                                        directory initialization``
One header bit           ``workload``   ``triangle 77 of tile 35 ... differs``
``csr_bvalid`` dropped   ``csr``        ``csr_bvalid or csr_bresp changed before csr_bready``
``axi_rready`` in reset  ``core_reset`` ``axi_rready high during a core reset``
Window 4 too deep        ``lookahead``  ``lookahead 16: 22 blocks fetched with 0 triangles sent,
                                        expected 18``
======================== ============== =============================================================

The BIST checks were seen to fail on copies of the RTL in the build folder,
each with one change, run with the sign-off plusargs of the ``bist`` run.
The fault run itself was seen to fail with the fault moved to a word that
no macro has (``+macro_fault_word=300``).

=================================================== ==============================================================
Change                                              First message
=================================================== ==============================================================
No fault in any macro (``+macro_fault_word=300``)   ``bist fault: BIST_PASS is 1, expected 0``
``ppf_mbist``: core reset inverted for the reads    ``bist fault: BIST_PASS is 1, expected 0``
``ppf_rf_128x64``: BIST write access stuck at 1     ``register 01c reads 03000fff, expected 0f000fff``
``ppf_sram_256x128``: comparator bit 93 stuck at 0  ``register 01c reads 0c000fff, expected 0f000fff``
``ppf_mbist``: one group too few                    ``bist idle: tile_ready low for 3145 cycles, expected 4166 to 4174``
=================================================== ==============================================================

The copies changed both instances of a shared wrapper, so the link and
window changes clear two result bits where the drawn mutants clear one.

The directed cases of sections 2.2 and 2.3 were seen to fail on copies of
the RTL in the build folder, each with one change that matches a survivor
of an earlier mutant check (section 6.2), run with the sign-off plusargs of
their run. The unchanged RTL passed both runs with the counts of section
2.2.

========== =================================================== ==============================================
Run        Change                                              First message
========== =================================================== ==============================================
``axi``    ``ppf_lanes``: corner 1 error flag cleared by a     ``triangle 21 of tile 20 ... differs``, with
           capture that leaves lane 1 out                      header bits 35 and 36 clear
``evict``  ``ppf_window``: block reset inverted in the clear   ``evict next_use: 10 fetches and DEMAND_COUNT
           of the has-next flags                               up by 2, expected 9 and 1``
``evict``  ``ppf_window``: the same, in the flags of slots     ``evict next_use_5: 7 fetches and DEMAND_COUNT
           320 to 383 only                                     up by 2, expected 6 and 1``
``evict``  ``ppf_dir_slice``, bank 2: protection of the second ``evict protect: 6 fetches and DEMAND_COUNT
           triangle's corner 1 dropped                         up by 1, expected 5 and 0``
``evict``  ``ppf_dir_slice``, bank 2: hit of way 3 inverted in ``evict rereference: 7 fetches and
           ``previous_in_use``                                 DEMAND_COUNT up by 2, expected 6 and 1``
``evict``  ``ppf_head``: bit 1 of corner 0's way inverted      ``evict next_use_4: 7 fetches and DEMAND_COUNT
           in the next-use write to bank 1                     up by 2, expected 6 and 1``
========== =================================================== ==============================================

The checks added for the mutant survivors were seen to fail as listed
below, on copies of the RTL in the build folder or on the sign-off
command's mutated netlists.

=================================================== ==============================================================
Bad input                                           First message
=================================================== ==============================================================
``ppf_rf_64x64``: read gate enable tied high        ``rclk rose without a request``, in the ``idle`` run
Bank root gate enable tied high                     ``rclk rose while the block is idle``, in the ``idle`` run
Odd link file read in every BIST cycle (mutant)     ``5 macros clocked in one BIST cycle, a group has 4``
Last link-queue entry's mask bit stuck (mutant)     ``evict link_queue: 104 fetches and DEMAND_COUNT up by 3,
                                                    expected 103 and 2``
One flag group's clock gate opened by another       ``evict stale_flags: 63 fetches and DEMAND_COUNT up by 9,
group's link reads (mutant)                         expected 62 and 8``
Slices scrubbing while idle (review finding G2)     root-gate assertion of the top module, in the ``frames`` run
Slice result valid during an initialization         lookahead assertion, in the ``workload`` and ``core_reset``
                                                    runs
Covered flags kept through an initialization        ``covered flags bfffffffffffffff left by an initialization``,
                                                    slice unit bench
=================================================== ==============================================================

The ``lone`` and ``dir_init`` runs were seen to fail on the RTL of commit
``ac48fc6``, the parent of the commit that counts a triangle written into
the window as busy in the head and reports a pending flush as
``STATUS.DIR_INIT``. Both failed at every seed from 1 to 8 at both bank
counts, and both pass on the RTL of that commit at the same seeds. The first
messages are listed below.

============== ====== ==============================================================
Run            Banks  First message
============== ====== ==============================================================
``lone``       3, 6   ``triangle 0 of tile 2 ... differs``, with all three corners
                      equal to the data SRAM's stale output. The top module's
                      root-gate assertion then ends the run.
``dir_init``   3, 6   ``dir_init last_tile: STATUS 00000000 8 cycles after the
                      acceptance of a tile that calls for a flush``, and the same
                      for ``base_change``
============== ====== ==============================================================

With that assertion taken out of a copy of the same RTL in the build folder,
each case of the ``lone`` run fails at the pins by itself, as listed below
(section 2.4).

================================ ========================= =========================
Case                             3 banks                   6 banks
================================ ========================= =========================
Staged corners                   Corner data, and          Corner data, and
                                 ``tile_ready`` 4,159      ``tile_ready`` 7,231
                                 cycles after the triangle cycles after the triangle
``STATUS`` reads                 ``IDLE`` read 1 in 7 of   ``IDLE`` read 1 in 6 of
                                 the 32 tiles              the 32 tiles
Corners from the port register   ``tile_ready`` 4,161      ``tile_ready`` 7,233
                                 cycles after the triangle cycles after the triangle
================================ ========================= =========================

The ``bist_offer`` run and the evicted-in-use table unit bench were seen to
fail on the RTL of commit ``7e57787``, before the tile queue took the BIST
request in the cycle of the ``START`` rise and before the table counted a
bank without a reservation as busy. Both pass on the RTL of commit
``96f5d35``. The results are listed below.

=================== ======= ======= =============================================================
Run                 Banks   Seeds   First messages on commit ``7e57787``
=================== ======= ======= =============================================================
``bist_offer``      3, 6    1 to 4  ``tile_ready high 1 cycles after the BIST request cycle``,
                                    in every trial. At offset 1 also
                                    ``tile accepted 1 cycles after the request cycle`` and
                                    ``triangle 0 of tile 6 ... differs``, with BIST data in the
                                    header and corners
``idle,bist_offer`` 3, 6    1       The same, after the ``idle`` part has passed
``evict_table``     3, 6    1 to 8  ``clock_enable high with busy low, 0 entries``, in the
                                    ``burst``, ``retire`` and ``random`` cases
=================== ======= ======= =============================================================

The same stand-in also failed the ``evict`` run's reach check (it has no
demand path) and the ``peak`` rate check. The mutant check of sign-off tests
the bench against the RTL.

6. Results
==========

The figures below come from the sign-off bench check (``--only
lock,design,bench``) on the RTL of commit ``82b240e``. It built the bench with
Verilator 5.046 and ran all twelve runs in 43 s, build included, and every
run passed. The runs alone take about 6 s.

============================================ =========== ==============================
Figure                                       Value       Run
============================================ =========== ==============================
``sustained_triangles_per_kcycle``           520         ``workload``
``warm_end_ns``                              3,668       ``workload``
``steady_end_ns``                            21,796      ``workload``
``sustained_fetches``                        8,966       ``workload``
``cycles``                                   22,933      ``workload``
``quarter_triangles_per_kcycle``             249         ``quarter``
``quarter_warm_end_ns``                      5,525       ``quarter``
``quarter_steady_end_ns``                    44,901      ``quarter``
``quarter_fetches``                          8,682       ``quarter``
``peak_triangles_per_kcycle``                1,000       ``peak``
``head_to_valid_cycles``                     5           ``peak``
``idle_start_ns``, ``idle_end_ns``           219, 2,127  ``idle``
``evict_demand_reads``                       2,034       ``evict``
``evict_first_use_fetches``                  11          ``evict``
``lookahead_16_fetches_ahead``               18          ``lookahead``
``lookahead_512_fetches_ahead``              514         ``lookahead``
``frames_longest_gap_cycles``                129         ``frames``
``core_reset_ignored_credits``               3           ``core_reset``
``bist_idle_ready_low_cycles``               4,169       ``bist``
``bist_fault_ready_low_cycles``              4,169       ``bist``
============================================ =========== ==============================

The workload fetches 0.76 blocks per triangle (8,966 for 11,744), inside the
rate model's 0.71 to 0.78. Full load runs at 520 triangles per 1,000 cycles
and quarter load at 249, so quarter load sends 48% of the full load's
triangles per cycle. With the L2 at 20 to 200 cycles the same RTL gave 327
and 248.

On the RTL of commit ``c8e0114``, with the port-register reuse and
replacement by age, the twelve runs passed in the two-state simulator. The
figures that changed are listed below.

============================================ =========== ==============================
Figure                                       Value       Run
============================================ =========== ==============================
``sustained_triangles_per_kcycle``           805         ``workload``
``warm_end_ns``                              2,702       ``workload``
``sustained_fetches``                        8,215       ``workload``
``quarter_fetches``                          8,213       ``quarter``
``evict_demand_reads``                       2,016       ``evict``
``frames_longest_gap_cycles``                107         ``frames``
============================================ =========== ==============================

Quarter load then sends 31% of the full load's triangles per cycle. The
L2 latency sweep of section 6.1 and the four-state runs below were made on
the earlier RTL and have not been repeated.

With the directed cases of sections 2.2 and 2.3 added, the bench was run on
the same RTL by the sign-off check (``--only
lock,design,bench,coverage,mutants``, 4 threads, run ``so_final2`` in the
build folder). All twelve runs passed in 71 s, build included. Coverage
reached 99.7% of lines and 99.2% of branches. Only the ``evict`` figures
changed, because the directed tiles come first in that run. They are
listed below.

============================================ =========== ==============================
Figure                                       Value       Run
============================================ =========== ==============================
``evict_next_use_fetches``                   9           ``evict``
``evict_next_use_1_fetches`` to ``_7_``      6 each      ``evict``
``evict_protect_fetches``                    5           ``evict``
``evict_rereference_fetches``                6           ``evict``
``evict_first_use_fetches``                  11          ``evict``
``evict_demand_reads``                       2,038       ``evict``
``evict_fetches``                            5,639       ``evict``
============================================ =========== ==============================

The ``axi`` and ``evict`` runs of this revision also passed in the
four-state simulator (``make sim-4state``), with the same counts for every
directed case and 2,035 demand reads in ``evict``.

The twelve runs passed in the four-state simulator before the power runs
moved to an L2 at 20 to 60 cycles, with figures within 1% of the two-state
ones because the two simulators order the bench's random draws differently.
Since then, the ``workload``, ``quarter`` and ``idle`` runs were repeated in
the four-state simulator and passed, with a sustained rate of 518, a quarter
rate of 249 and ``warm_end_ns`` at 3,655. After the faulty BIST pass was
added, only the ``bist`` run was repeated in the four-state simulator. It
passed with ``tile_ready`` low for 4,169 cycles in both idle-block passes.
The X check passes on the RTL of this revision and passed on the synthesized
netlist of the previous one (80 triangles, no unknown control output). On a
netlist synthesized from an earlier RTL it had failed, with ``axi_arvalid``
unknown from cycle 1,025. Earlier RTL also failed the ``peak``, ``quarter``
and ``evict`` runs and the four-state runs, and those failures led to the
RTL fixes of this revision. The final netlist has not been simulated yet.

With the ``lone`` and ``dir_init`` runs added, on the RTL of commit
``3202184``, the sign-off bench, coverage and mutant checks passed at both
levels (``--only lock,design,bench,coverage,mutants``, 3 threads, runs
``so_bench3`` and ``so_bench6`` in the build folder). The twelve runs took
7 s together at three banks and 15 s at six, without the build. The
survivors are those of section 6.2. All twelve runs also passed in the
four-state simulator at both levels. The results are listed below.

=================================== ===================== =====================
Check or figure                     3 banks               6 banks
=================================== ===================== =====================
Lines covered                       99.7% (1,937 of       99.8% (1,928 of
                                    1,943)                1,932)
Branches covered                    99.3% (798 of 804)    99.6% (798 of 801)
Mutants caught, all modules         30 of 30              30 of 30
Mutants caught, control logic       18 of 20              17 of 20
``lone_staged_ready_after_``        4,171                 7,243
``triangle_cycles``
``lone_port_ready_after_``          4,171                 7,243
``triangle_cycles``
``lone_status_reads``               604                   604
``dir_init_last_tile_cycles``       483                   483
``dir_init_base_change_cycles``     471                   477
=================================== ===================== =====================

6.1 L2 latency
--------------

The ``workload`` run was repeated in the two-state simulator on the RTL of
this revision with the latency plusargs of section 2. The results are
listed below.

=============== ============================ ========= ===============
L2 latency      Sustained triangles per      Fetches   ``warm_end_ns``
(cycles)        1,000 cycles
=============== ============================ ========= ===============
20              519                          8,996     3,639
20 to 60        520                          8,966     3,668
60              505                          9,007     3,933
80              430                          9,012     4,635
100             354                          9,016     5,563
20 to 200       327                          8,931     6,161
=============== ============================ ========= ===============

From 20 to 60 cycles the rate stays near 520, so the L2 does not set it
there. The limit was the data SRAMs' single ports, which the head's three
reads per triangle kept from the fills (``runs/power_r2.rst``). From 80
cycles on, the fetch IDs set the rate, with a round trip about 8 cycles
longer than the L2 latency (29 IDs at 430 × 0.77 / 1,000 = 0.33 fetches per
cycle give 88 cycles at 80).

6.2 Mutants
-----------

The mutant check of sign-off (default draw) ran in the release run
``so_r10`` at 12 threads, on the RTL of commit ``11a57e8`` (after the
root-gate change) with the bench of this revision. It caught 30 of 30
mutants drawn over all modules (26 are required) and 18 of 20 in control
logic (14 are required, three others were proved equivalent). A second
draw (``--seed 2``) on the same commit, in a run of the bench, coverage
and mutant checks alone at 3 threads (``so_seed2c``, 758 s for the mutant
check), caught 27 of 30 over all modules (one set aside by rule) and 19 of
20 in control logic (one proved equivalent). Both pass their bars. The
draws on the bench before this revision are listed below for comparison.
Release 1.1 keeps the RTL and the bench (the lock holds ``tb/``), and its
release run ``so_r13`` drew the same default mutants with the same result
and the same two survivors.

=========================================== ======== ============ ============ ================
Bench and RTL                               Draw     All modules  Control      Run
=========================================== ======== ============ ============ ================
Frozen RTL, bench of ``so_r8``              default  29 of 30     17 of 20     ``so_r8``
Frozen RTL, with the tests below            default  30 of 30     18 of 20     ``mut_final``
Frozen RTL, with the tests below            seed 2   29 of 30     20 of 20     ``mut_seed2``
RTL after the root-gate change              default  30 of 30     18 of 20     ``so_r10``
RTL after the root-gate change              seed 2   27 of 30     19 of 20     ``so_seed2c``
The same, release 1.1 layout                default  30 of 30     18 of 20     ``so_r13``
=========================================== ======== ============ ============ ================

The survivors of the default draw on the frozen RTL each got a test, as
listed below. A survivor called equivalent needs a proof that completes.

================== ============================================ ==============================================
Module             Survivor                                     Test
================== ============================================ ==============================================
``ppf_link_queue`` Mask bit of the last entry stuck at 1        ``evict`` case ``link_queue`` (section 2.2),
                                                                caught
``ppf_rf_128x64``  BIST read access of the odd link file stuck  Macro clock check of the BIST group (section
                   at 1                                         1.4), caught in the ``bist`` run
``ppf_dir_slice``  Covered flags kept through an initialization The slice unit bench's covered-flag check,
                   (control)                                    which fails on it. The sign-off command does
                                                                not run unit benches, so it still counts a
                                                                survivor there. At the pins it changes only
                                                                the cycles of scrubs, which the specification
                                                                leaves open
``ppf_dir_slice``  First-queue space check stuck at 1 (control) Proved equivalent by k-induction
                                                                (``tests/formal/run.sh first_queue``, about
                                                                8 s). The command's own proof is undecided,
                                                                so it counts a survivor
================== ============================================ ==============================================

On the RTL after the root-gate change the default draw left two survivors
in control logic. The covered-flag survivor is the one above. The other is
new: a slice's result valid set during a directory initialization
(``ppf_dir_slice``, bank 2). The lookahead's assertion that a result comes
only for a corner in flight fails on it in the first cycles of the
``workload`` and ``core_reset`` runs, on a copy of the RTL in the build
folder. The command draws its mutants from the RTL without assertions, so
the assertion does not count there, and no check at the pins sees the
change, because the initialization discards the results. It stays a
survivor of the check and a listed miss.

The second draw on the RTL after the change left the survivors listed
below. None has a test yet.

================== ============================================ ==============================================
Module             Survivor                                     Why no run catches it
================== ============================================ ==============================================
``ppf_dir_slice``  Bit 3 of the sweep count stuck at 0 in the   It changes only the bank root gate's enable at
                   root gate enable term                        the sweep's end, and the gate is open then for
                                                                other terms in the bench runs
``ppf_dir_slice``  Bit 0 of the way reported to the head at     Needs an allocation decided in the two cycles
                   allocation stuck at 0, bank 2                before a triangle enters the head. No directed
                                                                case reaches that race
``ppf_head``       Started flag inverted in the mode-change     It changes only the head root gate's enable.
                   term of the root gate enable                 A table match of the head triangle comes with
                                                                other open terms in every run
``ppf_dir_slice``  A scrub may follow a scrub (control)         Only the cycles of scrubs change
================== ============================================ ==============================================

Earlier revisions had other survivors in the same classes. On the RTL of
commit ``82b240e`` the default draw left a link-queue write-mask bit, a
has-next flag, the odd link file's BIST read access, the first-queue space
check, a hit condition of ``previous_in_use`` and a next-use valid of the
head. A second draw on that RTL caught only 23 of 30 over all modules, with
five survivors that change only the replacement choice.

At six banks the command draws from the six-bank elaboration, so the draw
differs. Runs ``so6_r1`` and ``so6_r2`` each caught 30 of 30 over all
modules and 17 of 20 in control logic, with the same survivors, and their
coverage checks passed. The survivors are listed
below.

===== ============================================================ ==============================================
Draw  Survivor                                                     Why no run catches it
===== ============================================================ ==============================================
91    Corner 0's ``corner_demand_taken`` stuck at 1 after the      See below
      bank loop's step for bank 3, so that it reads 1 whenever
      corner 0's bank is 0 to 3
98    ``init_active`` inverted in the covered-write term of bank 0 The same mutant as survivor 95 at three banks
110   A constant bit inverted in the result-valid term of bank 2   The same mutant as survivor 104 at three banks
===== ============================================================ ==============================================

Survivor 91 sits on the value that feeds both corner 0's mode change from
``MODE_DEMAND`` to ``MODE_DEMAND_WAIT`` and its term of the head's root gate
enable (the mutated netlist of the command's mutant check, traced from the
mutant's select bit). Corner 0 wins its bank's demand port whenever it is
in demand mode, because the head's loop gives the port to the lowest
corner, so the true value is 1 in every cycle in which corner 0 is in demand
mode and its slice's ``demand_ready`` is high. ``demand_ready`` is low only
while the slice initializes its directory, and the lookahead starts an
initialization only once the block has drained (``drained`` in
``ppf_lookahead``, with the head's busy term, which holds ``i_valid``).
By this reasoning, which also rests on no triangle entering the head while
an initialization runs and was not checked further, the mutant changes
nothing in any state that the design reaches from reset, and no bench run
can catch it. The reasoning is not a proof: a proof needs the head, the
slices and the lookahead together, which was not run, and the command's own
proof did not finish. It stays a survivor and a listed miss.

Survivor 29 of the first six-bank draw (``lock_valid[1]`` of bank 1 stuck
at 0, run ``so6_d2``) was caught once the evict run's hot and demand-hit
tiles grew with the bank count. That catch rests on a random collision,
not on a directed case.

7. Not checked
==============

The following is not checked, for the reasons given.

- That each root gate's enable covers every register and macro update
  behind its gate is not proved. The bench runs, the top module's idle
  assertion and the review's cycle-by-cycle trace comparison against the
  frozen RTL (design review of the changes, section 3) are the evidence.
  A missing term that no run reaches would stop a clock with work left.
- The lookahead's assertion on stray slice results and the slice unit
  bench's covered-flag check do not count in the mutant check, which draws
  from the RTL without assertions and runs only the bench.

- The tile queue's depth of 4 is not checked exactly, because the pins do not
  show when the list reader takes a tile. The ``axi`` run checks a range.
- Replacement quality is checked only by the directed cases of section
  2.2, which fix the head position of each lookup. In every other case the
  fetch counts and rates are printed without a limit, because the victim
  choices depend on when lookups meet the head. The directed cases lose no
  link or next-use write, so a fault that shows only when the link queue
  is full or the first-use queue takes the RF 2 port is not seen.
- The link queue takes its last entry only in the ``peak`` run, where no
  victim is chosen, so a fault in that entry is not seen (section 6.2).
- ``DEMAND_COUNT`` is only checked to be 0 after a reset, above 0 in
  ``evict``, and exactly in the directed cases of section 2.2, because
  elsewhere the number of read-throughs depends on the design's choices.
- ``FETCH_COUNT`` is not compared in ``core_reset``, because a read offered
  before a core reset and accepted after it may count on either side.
- The exact cycle in which ``tile_ready`` rises after a flush, a reset or
  BIST is not checked, only that it stays low for the bounds of section 1.4
  and that it rises again.
- The faulty BIST pass checks one stuck bit (bit 93 modulo the width, word
  37) in all macros at once. A comparator bit stuck at 0 is caught only at
  that bit, and a wrong bit order of ``BIST_RESULT`` between two macros that
  both fail is not seen. Faults other than a stuck bit (coupling, address
  decoder, retention) are not modelled. BIST aborted by a core reset is not
  run.
- The exact BIST duration is not checked. The ``bist`` run checks
  ``tile_ready`` within the window of section 2.1, widened at six banks
  after a scrub read, and the ``bist_offer`` run checks only its lower
  bound from the request cycle of section 2.5.
- The start of BIST is not visible at the pins either. The ``lone`` run
  bounds it through the rise of ``tile_ready``, which the RTL reaches 5
  cycles after the bound, so a start up to 5 cycles earlier than the RTL's
  would pass. The RTL before the mend started 10 to 12 cycles earlier than
  the mended one.
- ``STATUS`` is sampled only at ``reg_clk`` edges. Before the mend the
  ``lone`` run read ``IDLE`` 1 in 7 of its 32 tiles, so an idle cycle
  between two edges is seen only through the corner data, the BIST bound
  and the root-gate assertion.
- The rise of ``STATUS.DIR_INIT`` at the acceptance is not checked to the
  cycle, because the pins do not fix when ``STATUS`` samples. The
  ``dir_init`` run reads it from 4 cycles after the acceptance.
- The evicted-in-use table's refill after its last entry is checked by the
  unit bench alone, which the sign-off command does not run.
- Scrubs run during BIST, because the sweep counts whenever the block is not
  idle. A BIST request that lands while the slices still scrub, as after a
  long first strip, makes the bench read a longer ``tile_ready`` span and
  count macro clocks of the scrubs inside its window. The runs here do not
  do that at three banks, and the bench does not wait for ``STATUS.IDLE``
  before the request.
- ``LOOKAHEAD`` writes with bits above bit 9 set are not run, because the
  specification does not say whether the clamp applies to the whole word.
- Scan ports are held at 0. Scan shift is checked by the scan simulation,
  not by this bench.
- ``ERROR`` after a stale beat with an error response is not judged.

8. Running
==========

``make sim`` builds the bench with Verilator as sign-off does and runs every
test, or those in ``TEST`` (``make sim TEST="peak csr"``), and gives the
``bist`` run the fault plusargs of its sign-off entry. It runs ``idle`` and
``bist_offer`` together, as their sign-off entry does. ``make
sim-4state`` runs the same tests in the four-state simulator. Logs go to
``build/tb``. A run passes only when its last line is ``BENCH PASS`` (and, in
the four-state simulator, when it exits with status 0).

The bench files, in compile order after the design and its macro and cell
models, are ``tb/ppf_tb_pkg.sv``, ``tb/ppf_tb_resets.sv``,
``tb/ppf_tb_tiles.sv``, ``tb/ppf_tb_l2.sv``, ``tb/ppf_tb_raster.sv``,
``tb/ppf_tb_scoreboard.sv``, ``tb/ppf_tb_csr.sv`` and
``tb/amrum_ppf_tb.sv``. The bench reads ``tests/cases/sustained_*.mem`` and
``tests/cases/peak_*.mem`` from the project root.
