===========================================
Amrum-PPF interface specification
===========================================

Amrum-PPF takes tile descriptors from the tile scheduler, reads each tile's
primitive list and the vertex blocks it references from the GPU L2, and
delivers up to one triangle per cycle to raster setup. This document states what is
seen at the ports and registers, fully enough to verify the block from its
pins. The inside of the block is described in the specification.

1. Ports
========

1.1 Clocks and resets
---------------------

The block has two clocks and one reset per clock domain.

=============== ====== ===== ==========================================================
Port            Dir    Width Description
=============== ====== ===== ==========================================================
core_clk        in     1     Core clock, 1.05 GHz (0.952 ns)
reg_clk         in     1     Register clock, 525 MHz, rises with every second core_clk edge
core_rst_n      in     1     Core domain reset, active low, asynchronous
reg_rst_n       in     1     Register domain reset, active low, asynchronous
=============== ====== ===== ==========================================================

``reg_clk`` is divided from the source of ``core_clk`` outside the block. The
two clocks are synchronous. The skew between the two clock pins must stay
within 20 ps at every corner (see the integration notes).

1.2 Tile descriptor port
------------------------

The tile port is a valid/ready port on ``core_clk``. A descriptor is
transferred in a cycle in which ``tile_valid`` and ``tile_ready`` are both
high at the rising edge.

=============== ====== ===== ==========================================================
Port            Dir    Width Description
=============== ====== ===== ==========================================================
tile_valid      in     1     Descriptor valid
tile_ready      out    1     Descriptor accepted at this edge if valid
tile_desc       in     64    Tile descriptor
=============== ====== ===== ==========================================================

The descriptor fields are listed below.

=========== ======= ===============================================================
Bits        Field   Meaning
=========== ======= ===============================================================
34:0        list    List address bits 39:5 (the list is 32-byte aligned)
50:35       count   Number of triangles in the tile (0 to 65,535)
56:51       tile_x  Tile column
62:57       tile_y  Tile row
63          last    Last tile of the frame
=========== ======= ===============================================================

``tile_ready`` is low while ``CTRL.ENABLE`` is 0, while the tile queue (4
entries) is full, while a directory initialization is pending or running,
while a BIST request is pending or running, and while the core domain is in
reset. Once raised with ``tile_ready`` low, ``tile_valid`` and ``tile_desc``
must stay stable until the transfer.

1.3 Primitive lists
-------------------

Entry k of a tile stands at byte address ``list + 8k``, taken modulo 2^40.
A list entry is 64 bits wide.

=========== ======= ===============================================================
Bits        Field   Meaning
=========== ======= ===============================================================
19:0        index0  Vertex block index of corner 0
39:20       index1  Vertex block index of corner 1
59:40       index2  Vertex block index of corner 2
63:60       flags   Passed to the triangle header
=========== ======= ===============================================================

A vertex block is 32 bytes of the parameter buffer. Block ``i`` stands at
address ``{PB_BASE[39:5], 5'b0} + 32 * i``, taken modulo 2^40. The parameter
buffer base is the value of ``PB_BASE_HI`` and ``PB_BASE_LO`` when the tile
was accepted.

1.4 AXI4 read master
--------------------

The block reads the L2 through an AXI4 read master with 256-bit data. Only the
AR and R channels exist. Every transfer follows the AXI4 rules for the
channels present.

=============== ====== ===== ==========================================================
Port            Dir    Width Description
=============== ====== ===== ==========================================================
axi_arvalid     out    1     Read address valid
axi_arready     in     1     Read address ready
axi_araddr      out    40    Byte address, 32-byte aligned
axi_arid        out    6     Transaction ID
axi_arlen       out    8     Burst length minus one
axi_arsize      out    3     Always 3'b101 (32 bytes)
axi_arburst     out    2     Always 2'b01 (INCR)
axi_rvalid      in     1     Read data valid
axi_rready      out    1     Read data ready
axi_rdata       in     256   Read data
axi_rid         in     6     Read ID
axi_rresp       in     2     Response; bit 1 set is an error (SLVERR or DECERR)
axi_rlast       in     1     Last beat of a burst
=============== ====== ===== ==========================================================

Two kinds of read are issued, as listed below.

=============== =========== ========== ================================================
Kind            IDs         arlen      Address
=============== =========== ========== ================================================
Block fetch     0 to 31     0          Block address of section 1.3
List burst      32 to 35    0 to 7     Tile list address plus 32 times the beat number
=============== =========== ========== ================================================

A list burst never crosses a 4 KB boundary and covers only beats that hold
entries of its tile. At most 32 fetches and 4 list bursts are outstanding. An
ID is never issued again while an earlier read with that ID is outstanding.
The L2 may return beats of different IDs in any order and interleaved. The
order in which list bursts and fetches are issued relative to each other is
free. ``axi_rready`` may be held low. A beat whose ID is not outstanding
(an ID from 36 to 63, or one forgotten by a block reset) is accepted and
dropped, and an error response on it sets no ``ERROR`` bit.

A fetch that returns an error response still delivers its data. Every
triangle whose corner reads that block carries the error flags of section
1.5, and ``ERROR.FETCH`` is set. A list burst that returns an error response
ends its tile: no triangle is sent for the entries of the failing beat or any
later entry of that tile, the remaining beats of the tile's bursts are
accepted and dropped, and ``ERROR.LIST`` is set. Triangles of the tile sent
before the failing beat are not affected, and the next tile starts as usual.
``ERROR.LIST`` is set when the list reader reaches the failing beat in list
order, and ``ERROR.FETCH`` when the failing fetch beat is taken. Neither
follows the beat at a fixed latency.

1.5 Triangle port
-----------------

The triangle port sends one triangle per ``tri_valid`` cycle. It has no ready
signal. Flow control is by credits.

================= ====== ===== ========================================================
Port              Dir    Width Description
================= ====== ===== ========================================================
tri_valid         out    1     Triangle valid, one cycle per triangle
tri_data          out    832   Header and the three vertex blocks
tri_credit        in     1     One credit per cycle high
tri_credit_ready  out    1     Credits are counted while high
================= ====== ===== ========================================================

``tri_data`` holds the header in bits 63:0, corner 0 in bits 319:64, corner 1
in bits 575:320 and corner 2 in bits 831:576. Each corner is the 256-bit R
beat of its block address. The header fields are listed below.

=========== =============== =========================================================
Bits        Field           Meaning
=========== =============== =========================================================
15:0        number          Index of the list entry in its tile
21:16       tile_x          From the descriptor
27:22       tile_y          From the descriptor
31:28       flags           List entry bits 63:60
32          first           First triangle of the tile (number 0)
33          last            Last triangle of the tile (number = count - 1)
34          frame_last      The tile carries the last-tile flag
35          error           A corner's block was fetched with an error response
38:36       corner_error    Error per corner, bit 36 for corner 0
63:39       (zero)          Always 0
=========== =============== =========================================================

Triangles leave in the order in which their tiles were accepted, and in list
order inside a tile. A tile with a count of 0 sends nothing. Every triangle
of an accepted tile is sent, except after a list error or a core reset.

Raster setup returns one credit per entry of its input buffer. Each cycle
with ``tri_credit`` high while ``tri_credit_ready`` is high adds one credit.
Each ``tri_valid`` cycle uses one. ``tri_valid`` is never raised without a
credit. Up to 255 credits can be held. A pulse on ``tri_credit`` while
``tri_credit_ready`` is low is ignored, so raster setup must grant credits
only while ``tri_credit_ready`` is high. ``tri_credit_ready`` is low from the
reset synchronizer's output until the credit counter is out of reset, and
rises in the second ``core_clk`` cycle after the synchronized reset falls.
The block holds no credit after a core reset.

With all three blocks of the triangle at the window head staged and a credit
held, ``tri_valid`` follows within 8 ``core_clk`` cycles. A fetched block is
staged from the third cycle after its R beat, later while its bank serves
the head's reads. With corners in
three different banks, blocks staged and a credit returned every cycle, one
triangle leaves per cycle.

1.6 Register port
-----------------

The register port is an AXI4-Lite slave with 32-bit data on ``reg_clk``.

=============== ====== ===== ==========================================================
Port            Dir    Width Description
=============== ====== ===== ==========================================================
csr_awvalid     in     1     Write address valid
csr_awready     out    1     Write address ready
csr_awaddr      in     12    Write byte address
csr_wvalid      in     1     Write data valid
csr_wready      out    1     Write data ready
csr_wdata       in     32    Write data
csr_wstrb       in     4     Byte strobes
csr_bvalid      out    1     Write response valid
csr_bready      in     1     Write response ready
csr_bresp       out    2     Write response
csr_arvalid     in     1     Read address valid
csr_arready     out    1     Read address ready
csr_araddr      in     12    Read byte address
csr_rvalid      out    1     Read data valid
csr_rready      in     1     Read data ready
csr_rdata       out    32    Read data
csr_rresp       out    2     Read response
=============== ====== ===== ==========================================================

The slave handles one write and one read at a time. The write address and
write data may arrive in either order, and the write takes place when both
have been accepted. Byte lanes whose strobe is 0 are not written. An access
to an address outside the register map, or not 4-byte aligned, returns SLVERR;
such a write changes nothing and such a read returns 0. Every other access
returns OKAY. A read and a write accepted in the same ``reg_clk`` cycle to the
same register return the value from before the write.

1.7 Test ports
--------------

=============== ====== ===== ==========================================================
Port            Dir    Width Description
=============== ====== ===== ==========================================================
scan_mode       in     1     1 in scan test; holds every clock gate open
scan_en         in     1     Scan shift enable
scan_in         in     16    Scan chain inputs
scan_out        out    16    Scan chain outputs
=============== ====== ===== ==========================================================

In functional operation ``scan_mode`` and ``scan_en`` must be 0. In scan
shift both are 1 and both clocks run at 100 MHz. The 16 chains are inserted
after synthesis, so the RTL leaves ``scan_in`` unread and drives
``scan_out`` low.

2. Registers
============

2.1 Register map
----------------

The registers are listed below. Offsets are byte offsets on the register
port. Reserved bits read 0 and ignore writes.

======= ================ ====== =========== ===============================================
Offset  Name             Access Reset       Fields
======= ================ ====== =========== ===============================================
0x00    CTRL             RW     0x0000_0000 [0] ENABLE: accept tiles
0x04    PB_BASE_LO       RW     0x0000_0000 [31:5] parameter buffer base bits 31:5
0x08    PB_BASE_HI       RW     0x0000_0000 [7:0] parameter buffer base bits 39:32
0x0C    LOOKAHEAD        RW     0x0000_0200 [9:0] lookahead distance in triangles, 16 to 512
0x10    STATUS           RO     see 2.2     Status levels
0x14    ERROR            W1C    0x0000_0000 [0] LIST, [1] FETCH: sticky error flags
0x18    BIST_CTRL        RW     0x0000_0000 [0] START
0x1C    BIST_RESULT      RO     0x0000_0000 [27:0] fail flag per macro
0x20    TRIANGLE_COUNT   RO     0x0000_0000 Triangles sent since the last core reset
0x24    TILE_COUNT       RO     0x0000_0000 Tiles accepted since the last core reset
0x28    FETCH_COUNT      RO     0x0000_0000 Block fetches issued since the last core reset,
                                            counted at the AR handshake
0x2C    DEMAND_COUNT     RO     0x0000_0000 Blocks read through to the head since the last core
                                            reset, counted when the read-through is queued for
                                            the AR channel, which can precede its AR handshake
======= ================ ====== =========== ===============================================

Each half of the base applies as soon as it is written. A change of
``PB_BASE_HI``, or of ``PB_BASE_LO`` in more than one access, is made with
``CTRL.ENABLE`` at 0, after the write of ``ENABLE`` has been answered,
because a tile accepted between the two writes takes a base of one old and
one new half. A write to ``LOOKAHEAD`` below 16 stores 16, and one above
512 stores 512. The counters are 32 bits wide and wrap. Writes to read-only
registers are ignored and return OKAY.

2.2 STATUS
----------

The status bits are levels sampled in the core domain.

=== ================ ==================================================================
Bit Name             Meaning
=== ================ ==================================================================
0   IDLE             The core is idle (section 4.1)
1   DIR_INIT         A directory initialization is pending (from the acceptance of the
                     tile that calls for it, and during a core reset) or running
2   BIST_BUSY        A BIST request is pending or BIST is running
3   BIST_DONE        The last BIST has finished (cleared when the next starts)
4   BIST_PASS        The last BIST found no failing macro
5   CORE_RESET       The core domain is in reset
=== ================ ==================================================================

2.3 Memory BIST
---------------

BIST starts when ``BIST_CTRL.START`` changes from 0 to 1. A rise of
``START`` while a request is pending or BIST is running is ignored. The
request waits until the block is idle, and ``tile_ready`` is low from the request until the
directory has been initialized after BIST. BIST covers every macro of the
build and tests one group at a time: each bank's four macros, then the two
window SRAMs and the two link register files. Each group takes 1,024
``core_clk`` cycles, so BIST takes 2 + 1,024 × (``NUM_BANKS`` + 1) + 4
cycles from the idle block to ``BIST_DONE``, 4,102 at three banks, and the
directory initialization then takes 64 cycles.

The bits of ``BIST_RESULT`` are listed below. The block is built with three
banks, so bits 12 to 23, which belong to banks 3 to 5, always read 0.

========= ======================================================
Bits      Macro
========= ======================================================
4b        Data SRAM of bank b, for b = 0 to ``NUM_BANKS`` - 1
4b+1      Tag file of bank b
4b+2      Last-seen file of bank b
4b+3      Next-use file of bank b
24, 25    Even and odd window SRAMs
26, 27    Even and odd link files
========= ======================================================

When BIST ends, ``BIST_DONE`` is set, ``BIST_PASS`` shows whether every
result bit is 0, and the directory is initialized again. Software writes
``START`` back to 0 before the next run.

The directory slices' scrub sweeps count in every cycle in which the block
is not idle, BIST included (specification, section 2.2), and the
initialization after BIST starts only once the slices have drained.
``tile_ready`` is high 68 cycles after ``BIST_DONE`` is set, or at most 200
cycles when a pass that restarted late in BIST is still scrubbing (section
4.2). The derivative ``amrum_ppf6`` has six banks, so its bits 12 to 23 are
used, and ``0x0FFF_FFFF`` means that every macro failed.

3. Resets
=========

3.1 Reset rules
---------------

Each reset must be held low for at least 4 cycles of its own clock. Each is
synchronized by two flip-flops inside the block, so a reset takes effect at
the outputs within 3 cycles of its clock after the pin falls, and ends 2 or 3
cycles after the pin rises. A block reset is a reset of both domains with
``core_rst_n`` and ``reg_rst_n`` low together for at least 4 ``core_clk``
cycles. At a block reset the L2 port must be idle or reset together with the
block.

3.2 What each reset does
------------------------

The effect of each reset on every port and register is listed below.

================== =================================== =================================== =====================
Item               Core reset alone                    Register reset alone                Block reset
================== =================================== =================================== =====================
tile_ready         Low during reset, then low until    Unchanged, except that ENABLE       Low, as core reset
                   the directory is initialized        resets to 0, which lowers it
Accepted tiles     Dropped, with their triangles       Kept and completed                  Dropped
axi_arvalid        An offered read stays offered with  Unchanged                           Low
                   the same payload until accepted;
                   no new read is issued during reset
Outstanding reads  Stale: their beats are accepted     Unchanged                           Forgotten
                   and dropped up to the last beat,
                   and an error response on them sets
                   no ``ERROR`` bit. Their IDs are not
                   reused until then.
axi_rready         Low during reset                    Unchanged                           Low
tri_valid          Low                                 Unchanged                           Low
tri_credit_ready   Low during reset, then high         Unchanged                           As core reset
Held credits       Cleared                             Unchanged                           Cleared
Directory          Initialized after reset             Unchanged                           As core reset
csr\_ handshakes   Unchanged                           Low during reset                    Low during reset
Registers 0x00     Unchanged                           Reset values                        Reset values
to 0x18
STATUS             Shows the core state                Shows the core state                Core state
BIST_RESULT        Cleared                             Unchanged                           Cleared
BIST request or    Ended, and its results cleared      Unchanged, and it runs to its end   As core reset
run
Counters           Cleared                             Unchanged                           Cleared
ERROR              Unchanged                           Cleared                             Cleared
================== =================================== =================================== =====================

No port accepts a transfer while the logic behind it is in reset. Beats of
reads issued before a core reset can still arrive during and after it. A
tile accepted in the first cycle in which ``tile_ready`` is high after a
reset, and a register access in the first cycle after a register reset, are
handled normally. The core keeps the configuration that it captured when the
current tile was accepted, so a register reset alone does not change the
tiles already accepted.

4. Operation
============

4.1 Idle
--------

The block is idle when the tile queue is empty, no list entry, triangle or
fetch is anywhere inside it, no AXI read is outstanding or stale, and no
directory initialization, BIST or core reset is pending or running. While
idle, the clock of the list reader, lookahead, staging, window, head and lanes
is stopped and no SRAM is enabled. Credits returned while idle are counted.

4.2 Parameter buffer changes
----------------------------

The directory is initialized, with ``tile_ready`` low, at three points:
after a core reset, after BIST, and when the parameter buffer changes. The
parameter buffer is taken as changed after every tile that carries the
last-tile flag, and before a tile whose captured base differs from the
previous tile's. In both cases the triangles already accepted are sent first,
the outstanding fetches complete, and the directory is then initialized in
64 cycles. A tile that follows a last-tile flag, a core reset or BIST finds
the directory initialized already, so a base change there adds no second
initialization. A tile with both a base change and the last-tile flag
waits for two initializations, the second starting at least 4 cycles after
the first ends. No block staged for one parameter buffer is ever delivered
for a tile of another.

The drain waits until the last triangle accepted before the change has
left, every fetch and list read of those tiles has returned (with the
dropped beats of a tile ended by a list error), and a scrub sweep under way
has ended. A sweep is one pass of 64 scrubs, one every second cycle, and
every initialization leaves a pass pending, which runs once the block is
not idle. The 64 cycles of initialization start in the third cycle after
the last triangle, and ``tile_ready`` is high from the second cycle after
the 64th. The number of ``core_clk`` cycles from an event at the ports to
the first cycle with ``tile_ready`` high is listed below for each case.

=================================================== ==========================
Last event                                          ``tile_ready`` high after
=================================================== ==========================
Last triangle, nothing else left                    68
Last scrub of a sweep                               74
Last list beat of a tile ended by a list error      95 at most
Flagged tile accepted by a drained block            70, or 201 with the
                                                    pending scrub pass
Last triangle, a scrub sweep under way              200 at most, or 328 where
                                                    demand lookups hold the
                                                    sweep open at its end
``BIST_DONE`` set                                   68, or 200 at most with a
                                                    scrub pass
Synchronized core reset low                         67 (69 or 70 after the pin
                                                    rises)
=================================================== ==========================

The figures follow from the RTL, and bench runs at three and six banks with
these times printed saw each of them but 328, which is derived only.

4.3 Lookahead pacing
--------------------

The block reads ahead of the raster by at most ``LOOKAHEAD`` triangles, as
captured when each tile was accepted. A new list entry enters the window only
while the window holds fewer triangles than that value.

4.4 Requests that meet on one resource
--------------------------------------

The outcome where requests meet is stated below.

=========================================== ============================================
Case                                        Outcome
=========================================== ============================================
Two corners of one triangle reference the   Both corners carry the same block
same block
Two corners in one bank                     The triangle takes an extra cycle
A block is evicted while a triangle in the  That triangle still receives the block,
window references it                        read again from the L2 if needed
A list burst and a fetch ready together     Issue order is free
Beats of different IDs                      Accepted in the order the L2 sends them
Register read and write in one cycle        The read returns the value before the write
Tile offered while a flush is pending       Waits until the directory is initialized
Credit pulse and tri_valid in one cycle     The credit counts, the triangle uses one
=========================================== ============================================
