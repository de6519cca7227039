===========================================
Amrum-PPF floorplan
===========================================

Amrum-PPF is laid out as an L. The bounding box loses its north-east corner,
35% of the width and 45% of the height, to the notch where raster setup
sits. The bank tiles form two macro rows, one along the south edge and one
in the west arm, and the triangle port leaves from the two inner edges of
the notch. The outline, rows, pins, power grid and scan chains are made by
the scripts in ``flow/`` from the synthesized netlist, and every figure
below is taken from run ``place_r3`` (``runs/place_r3.rst``) unless another
run is named. That run placed the netlist with ``NUM_BANKS = 3``.

1. Outline
==========

1.1 Size
--------

The outline is sized so that the standard cells take 62% of the area that
macros and halos leave free. The cell area is that of the synthesized
netlist with every flip-flop counted at the area of its scan twin, because
the scan swap follows the outline. The halos depend on which macro edges
lie flush with the die, so the size is found in a few rounds. The L area
is then

    A_L = A_cells / 0.62 + A_macros + A_halos = (1 - 0.35 x 0.45) W H

with H = 1.3 W. W is rounded up to the 0.054 um site and H to the 0.27 um
row. The terms of run ``place_r3`` are listed below.

================================ ===================================
Term                             Value
================================ ===================================
Synthesized cell area            12,894.7 um2
Scan twin growth, 23,772 flops   1,733.0 um2
Cell area at the outline         14,627.7 um2
Macro area, 16 macros            13,856.5 um2
Halo area                        2,726.0 um2
Area left free                   23,641.8 um2
Utilization of the free area     61.87%
L area                           40,224.3 um2
Bounding box                     191.538 x 249.210 um (47,733 um2)
Notch                            67.014 x 112.050 um (0.350 x 0.450)
Notch corner                     124.524, 137.160 um
================================ ===================================

The aspect ratio H/W = 1.3 comes from the south side of the L. Its height
below the notch, 0.55 H = 137.16 um, holds the south band (35.04 um), a
bank tile (84.064 um) and a corridor of 18.1 um under the notch. At
H/W = 1.1 that corridor is 7 um, and the lanes and the crossbar at the
notch corner overflowed global routing by 4,371 tracks against 1,133 at
1.3 (run ``place_r3``).

1.2 Polygon die
---------------

The die and the core are the same six-vertex polygon. Rows, taps and the
power grid are made inside it, so the notch holds no cell, wire or pin of
the block, and the place-and-route tool adds a hard placement blockage over
it as well.

Sign-off reports ``die_area_um2`` and ``core_area_um2`` of the bounding
box, not of the polygon. A 40 x 40 um test layout with a 14 x 18.4 um notch
read 1,600 um2 in place of 1,342 um2, and this block's die area figure will
therefore read about 47,700 um2 for an L of 40,200 um2. The outline figure
that joins the limits at RTL freeze must be stated on that basis.

The router counts the notch as an obstruction. On the same test layout it
reported one short for each pin on a notch edge, and an end-of-line spacing
fault as well for a pin set back so that it only touched the edge.
Sign-off's routing check on that layout found no violation. The routing
stage will therefore see such markers at the 835 triangle port pins.

2. Macro rows
=============

2.1 Bank tile
-------------

A bank tile holds one data SRAM (33.25 x 84 um) and its three directory RFs
(8.36 x 28 um each) stacked to the same height. The pins of every macro lie
on its left edge on M4, so the SRAM is mirrored and both face a channel of
10 um between them, which holds the slice logic. With a halo of 2 um on
every macro side, 6 um of rows remain in each channel. The RFs of a stack
stand 28.032 um apart, because every macro origin sits on the M4 track
pitch of 0.048 um so that the pins of R0 and MY copies land on tracks.
The tile is 51.624 um wide and 84.064 um high.

The orientations of the macros are listed below.

=========================== ================== =========== =====================
Macro                       Master             Orientation Pins face
=========================== ================== =========== =====================
Data SRAM of a bank         fakeram7_256x256   MY          east, slice channel
Directory RFs of a bank     fakeregfile_64x64  R0          west, slice channel
Window SRAM, even slots     fakeram_256x128    MY          east, window channel
Window SRAM, odd slots      fakeram_256x128    R0          west, window channel
Link RFs                    fakeregfile_128x64 R0          west, west channel
=========================== ================== =========== =====================

2.2 Rows
--------

One bank in three goes to the west arm and the others to the south strip,
so three banks give two tiles in the strip and one in the arm, and six
banks give four and two (run ``place_r2``). The macros are found by their
master and hierarchy names, never by a list of instances. The rows of run
``place_r3`` are listed below, with their length held against the width of
the outline at their height.

=========== ================================== ================== ======= ======= =====
Row         Contents, from the notch outwards  y span (um)        Length  Width   Ratio
=========== ================================== ================== ======= ======= =====
South strip banks 0 and 1 from the east edge,  35.040 to 119.104  181.484 191.538 0.948
            link RFs stacked at x = 10.044
West arm    bank 2 from the notch column,      165.120 to 249.184 95.084  124.524 0.764
            window SRAMs
=========== ================================== ================== ======= ======= =====

The free areas around the rows are listed below, with the units whose
registers the placer put there in run ``place_r3``.

============================ ==================== =========================================
Area                         Size                 Registers placed there
============================ ==================== =========================================
South band                   35.04 um high        list reader, read master
South strip, west of bank 1  about 70 um wide     fetch unit, window logic, slices of banks
                                                  0 and 1
West channel                 10 um wide           window logic at the link RFs
Corridor, west part          46 um high           lookahead, head, evicted-in-use table
Corridor, under the notch    18.1 um high         crossbar
Notch column                 16 um wide           lanes
Slice channels               10 um between macros part of each slice
============================ ==================== =========================================

A west margin too narrow for rows beyond the halo (under 6 um) is given to
the gap between the window SRAMs and the arm's last bank instead, so that no
sliver of rows is left along the west edge.

3. Pins
=======

Each interface has its own edge, and the pins of a group are spread evenly
over its span on the tracks of the layer. The groups of run ``place_r3``
are listed below.

==================================== ======================== ================== ===== =====
Ports                                Edge                     Span (um)          Layer Pins
==================================== ======================== ================== ===== =====
``core_clk``, ``reg_clk``            west, middle             124.6, 124.8       M4    2
``core_rst_n``, ``reg_rst_n``        west, beside the clocks  123.6, 125.8       M4    2
``tile_*``                           west, below the clocks   120.6 down to 84.6 M4    66
``csr_*``                            west, above the clocks   128.6 to 174.6     M4    106
``scan_*``                           west, top                178.6 to 244.2     M4    34
``axi_*``                            south                    19.2 to 172.4      M5    328
``tri_valid``, ``tri_credit*``,      notch, vertical edge     138.2 to 244.2     M4    579
``tri_data[575:0]``
``tri_data[831:576]``                notch, horizontal edge   125.5 to 186.5     M5    256
==================================== ======================== ================== ===== =====

The header and corners 0 and 1 leave on the vertical notch edge and corner
2 on the horizontal one, each in bit order from the inner corner outwards.

4. Power grid
=============

4.1 Straps
----------

The grid is made of M1 and M2 rails, M5 and M6 straps and an M8 and M9
mesh, with signals on M2 to M7. The layers are listed below.

===== ========= =========== ========= ========== ==============================
Layer Width     Spacing     Pitch     Offset     Role
===== ========= =========== ========= ========== ==============================
M1    0.018 um  rails       0.54 um   rows       cell rails
M2    0.018 um  rails       0.54 um   rows       cell rails
M5    0.120 um  0.072 um    5.4 um    0.300 um   straps over cells and macros
M6    0.288 um  0.096 um    5.0 um    4.300 um   straps between the M8 straps
M8    1.600 um  3.400 um    10.0 um   1.700 um   mesh, VDD first
M9    1.600 um  3.400 um    10.0 um   1.700 um   mesh, VDD first, block pins
===== ========= =========== ========= ========== ==============================

The connections are listed below. The M5 to M8 stack passes M6 only inside
the bands of the M8 straps, where the M6 pitch of 5 um leaves no M6 strap
of the other net. Its cut pitch and that of M8 to M9 keep the V6 and V8
arrays at the DRC deck's spacing, which is wider than the LEF's.

=========== ============= ================================================
Connection  Cut pitch     Where
=========== ============= ================================================
M1 to M2    default       along the rows
M2 to M5    default       rails under the M5 straps
M5 to M6    default       strap crossings
M5 to M8    0.114 um      stacked through M6 and M7 at strap crossings
M8 to M9    0.114 um      mesh crossings
M4 to M5    default       macro supply pins under the M5 straps, 2 um halo
=========== ============= ================================================

4.2 Bumps
---------

The bumps lie on a 50 um array over the bounding box, centred at
(25 + 50i, 25 + 50j) um from its lower left corner, VDD where i + j is even
and VSS where it is odd. The M8 and M9 straps of VDD are centred at
2.5 um past every multiple of 10 um and those of VSS at 7.5 um. A bump
centre therefore lies 2.5 um from one strap of each net, and each 16 um
bump pad covers two M9 straps of its own net, at 2.5 and 7.5 um from its
centre. Sixteen bumps have their centre over the L (8 VDD, 8 VSS), and the
feed points, two per bump on M9, are written to ``bumps.tsv`` beside the
floorplan database for the IR drop analysis. No drop was analysed at
placement.

5. Scan
=======

After the outline every flip-flop is rebuilt under its own name as its scan
twin, with SE on ``scan_en``. The swaps are listed below.

==================== ====================== ==================================
Flop                 Scan twin              Note
==================== ====================== ==================================
DFFHQNx1, x2, x3     SDFHx1, x2, x3         same pins, QN
DFFLQNx1, x2, x3     SDFLx1, x2, x3         same pins, QN
DFFHQx4, DFFLQx4     SDFHx4, SDFLx4         an inverter restores Q
other sequential     none                   the swap stops with an error
==================== ====================== ==================================

After global placement the 16 chains are stitched by location. The scan
flops of each clock are sorted along a Hilbert curve over the die, and each
clock gets chains in proportion to its flops, at least one. No chain
crosses between ``core_clk`` and ``reg_clk``. Each clock's curve is cut
into chains whose lengths differ by at most one flop, each chain starts at
its end nearer the west edge, and a synchronizer's first stage is moved
from a chain's end. The chain ends replace the ties on ``scan_out``. In run
``place_r3`` the 139 flops of ``reg_clk`` form one chain and the 23,633 of
``core_clk`` form 15 chains of 1,575 or 1,576. Every SDFH stage inverts,
so a pattern comes out inverted after an odd number of flops.

The 1,460 clock gates that synthesis added have their test enable tied
low. The swap connects it to ``scan_mode``, like that of the wrappers'
gates, so that their registers shift whatever their functional enable.

``scan_en`` drives a tree built at the same time. Leaf buffers (BUFx4)
drive runs of 48 scan flops along the curve, and each upper level (BUFx8)
drives runs of 8 buffers below, up to one root. The tree is kept from the
repairs, which would rebuild it as chains, and only the port's net is left
to them. Run ``place_r3`` gave 567 buffers in 4 levels and 6 levels from
the port.

6. Placement
============

Global placement is timing and routability driven at the flow's density
for the free rows. While it runs, cells within 40 um of the notch corner are
held to 40% density, which spreads the crossbar and lanes over the corridor
and the notch column. The limit is taken away before legalization, because
the taps under it would fail the legality check. The macro placer's soft
blockages between fixed macros are removed, so that the channels stay open
to the slice and window logic. The halos are kept by the rows, which are
cut 2 um from every macro. After the slew and load repair, setup is
repaired on the placed wires, with ideal clocks, ahead of legalization.

7. Floorplan check
==================

``scripts/check_floorplan.tcl`` holds the placed DEF, the floorplan DEF and
``flow/config.mk`` to the targets below. It prints one line per check and
fails on any fault, and also when a setting or file that it needs is
missing.

=============== ===================================================================
Check           Target
=============== ===================================================================
settings        utilization 62, notch 0.35 and 0.45, 16 chains, top signal layer M7
outline         six-vertex L, notch shares within 0.01 of 0.35 and 0.45
macros          3 to 6 bank tiles and 4 macros per bank plus 4, inside the L,
                no overlap, R0 or MY, pins facing a free strip of the channel
                width, each bank's RFs 10 +/- 0.5 um from its SRAM
rows            each row 0.65 to 1.0 of the width at its height
halos           no standard cell within 2 um of a macro
utilization     61 to 63% at the floorplan, 61 to 70% placed
pins            tri on the notch edges, axi south, all others west, clocks
                within 5 um of the middle of the west edge
scan            16 chains from scan_in to scan_out, every scan flop in one,
                one clock per chain, lengths per clock within one flop,
                chains per clock within one of their share, no chain ending
                on a synchronizer's first stage, no flop without scan,
                scan_en reaching every flop in at most 8 levels with a fanout
                of at most 64, every clock gate's test enable on scan_mode
layers          signal pins and wires on M7 and below
=============== ===================================================================

The check was seen to fail on a copy of the run ``place_r3`` DEF with
``tri_data[5]`` moved to the west edge, on a copy of the settings with a
utilization of 70, on a run ``place_r2`` placement whose ``scan_en`` tree
the repair had built 26 levels deep, and on a run ``place_r3`` trial whose
synthesized clock gates kept their test enable tied low.

8. Results
==========

Run ``place_r3`` gave the figures below at the slow corner, with ideal
clocks, 5% derates and 30 ps of setup uncertainty.

=================================== ==============================
Figure                              Value
=================================== ==============================
Worst setup slack                   +51.3 ps
Total negative slack                0
Worst hold slack, no hold repair    +11.9 ps
Placed instances                    93,409
Standard cells                      86,592
Standard cell area                  15,267.7 um2 (64.58% of free)
SLVT share of the cells             4.1%
Global route overflow               1,168 tracks in 670 gcells
=================================== ==============================

The worst setup paths end in the slice of bank 1, in the beat count and the
last-seen distance of the directory loop. The registers of the slices of
banks 0 and 1 were placed a median of 91 and 47 um west of their tiles,
where the lookahead and the fetch unit sit, so the loop from the RF outputs
through the compare and back to the RF inputs crosses that distance twice.
Timing at placement still meets, and this is the first place to look once
the clock tree adds its skew. The overflow lies at the notch corner and
over the data SRAM of bank 1, where horizontal routes over the macro have
M6 alone.

Sign-off's early run on this placement failed on 18 scan inputs of the
fetch unit that no mode times, each between two registers behind clock
gates that synthesis added. The cause is open and recorded with the run.
