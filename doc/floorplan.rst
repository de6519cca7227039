===========================================
Amrum-PPF floorplan and layout
===========================================

Amrum-PPF is laid out as an L. The bounding box loses its north-east corner,
35% of the width and 45% of the height, to the notch where raster setup
sits. The bank tiles form two macro rows, one along the south edge and one
in the west arm, and the triangle port leaves from the two inner edges of
the notch. The outline, rows, pins, power grid, scan chains, clock tree and
routing are made by the scripts in ``flow/`` from the synthesized netlist.
The figures of the layout below are those of release 1.1, the whole run
``so_r13`` (``runs/so_r13.rst``, ``NUM_BANKS = 3``), unless another run is
named. The terms of section 1.1 are those of run ``route_r4``, which led to
the frozen outline.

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
row. The terms of run ``route_r4`` are listed below.

================================ ===================================
Term                             Value
================================ ===================================
Synthesized cell area            13,060.1 um2
Scan twin growth, 23,955 flops   1,746.3 um2
Cell area at the outline         14,806.4 um2
Macro area, 16 macros            13,856.5 um2
Halo area                        2,927.9 um2
Area left free                   23,893.1 um2
Utilization of the free area     61.97%
L area                           40,677.5 um2
Bounding box                     192.726 x 250.560 um (48,289 um2)
Notch                            67.446 x 112.860 um (0.350 x 0.450)
Notch corner                     125.280, 137.700 um
================================ ===================================

At RTL freeze (specification, section 8.4) the outline of the frozen RTL
was fixed in ``flow/config.mk`` as ``OUTLINE_BOX`` (193.266 x 251.370 um)
and ``OUTLINE_NOTCH`` (corner at 125.604, 138.240 um). The floorplan script
then only works out the halos and reports the utilization that the netlist
gives in that outline, 61.95% for the frozen RTL (run ``so_r3``) and
59.99% for the RTL after the root-gate change (run ``so_r10``). With
``OUTLINE_BOX`` empty it sizes the outline from the cell area again.

The standard cells of the layout, taps and fillers left out, fill the area
left free in the frozen outline (24,142.8 um², specification, section 8.4)
as listed below.

======================== ======================== ========================
Stage                    Release 1.0 (``so_r10``) Release 1.1 (``so_r13``)
======================== ======================== ========================
Placed                   15,296.0 um², 63.4%      15,270.7 um², 63.3%
Routed                   17,529.4 um², 72.6%      16,026.8 um², 66.4%
======================== ======================== ========================

The outline is the top's contract and stays frozen in release 1.1. At
release 1.0's routed 72.6%, the routed cells of release 1.1 would need
about 22,070 um² of free area, so a later derivative could give up some
2,070 um², 5% of the L area of 40,926.7 um², at the same density.

The aspect ratio H/W = 1.3 comes from the south side of the L. Its height
below the notch, 0.55 H = 137.7 um, holds the south band (35.04 um), a bank
tile (84.16 um) and a corridor of 18.5 um under the notch. At H/W = 1.1
that corridor was 7 um, and the lanes and the crossbar at the notch corner
overflowed global routing by 4,371 tracks against 1,133 at 1.3 (run
``place_r3``).

1.2 Polygon die
---------------

The die is a six-vertex polygon. The core is the same L with its notch
corner moved 0.5 um further in on both edges (0.54 um, two rows, on the
horizontal edge), so that the rows, taps and cells stop short of the notch.
The router takes the notch for a wide obstruction, and a cell beside it
left a wire within that spacing which detailed routing did not mend (run
``route_r1``).

Sign-off reports ``die_area_um2`` and ``core_area_um2`` of the bounding
box, not of the polygon. A 40 x 40 um test layout with a 14 x 18.4 um notch
read 1,600 um2 in place of 1,342 um2, and this block's die area figure will
therefore read about 48,300 um2 for an L of 40,700 um2. The outline figure
that joins the limits at RTL freeze must be stated on that basis.

2. Macro rows
=============

2.1 Bank tile
-------------

A bank tile holds one data SRAM (33.25 x 84 um) and its three directory RFs
(8.36 x 28 um each) stacked to the same height. The pins of every macro lie
on its left edge on M4, so the SRAM is mirrored and both face a slice
channel of 20 um between them, which holds the slice logic, its read and
fill registers and the hold buffers on the macro inputs. With a halo of
2 um on every macro side, 16 um of rows remain in the channel. The window
keeps a channel of 10 um, so that both window SRAMs still fit in the arm.

Every macro origin sits on the M4 track pitch of 0.048 um, so that the pins
of R0 and MY copies land on tracks. Neighbouring macros keep at least the
wide-metal spacing of M1 to M4 (0.072 um) between their blockages, which
the router checks like wires. The RFs of a stack therefore stand 28.080 um
apart, and a tile is 61.776 um wide and 84.16 um high.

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
master and hierarchy names, never by a list of instances. The rows are
listed below, with their length held against the width of the outline at
their height.

=========== ================================== ================== ======= ======= =====
Row         Contents, from the notch outwards  y span (um)        Length  Width   Ratio
=========== ================================== ================== ======= ======= =====
South strip banks 0 and 1 from the east edge,  35.040 to 119.200  182.564 192.726 0.947
            link RFs stacked at x = 10.044
West arm    bank 2 from the notch column,      166.368 to 250.528 109.178 125.280 0.871
            window SRAMs from x = 0
=========== ================================== ================== ======= ======= =====

The free areas around the rows are listed below.

============================ ==================== =========================================
Area                         Size                 Logic placed there
============================ ==================== =========================================
South band                   35.04 um high        list reader, read master
South strip, west of bank 1  about 59 um wide     fetch unit, window logic
West channel                 10 um wide           window logic at the link RFs
Corridor, west part          47 um high           lookahead, head, evicted-in-use table,
                                                  root clock gates
Corridor, under the notch    18.5 um high         crossbar, lanes
Notch column                 16 um wide           lanes
Slice channels               20 um between macros slice logic of each bank
============================ ==================== =========================================

A west margin too narrow for rows beyond the halo (under 6 um) is given to
the gap between the window SRAMs and the arm's last bank instead, so that no
sliver of rows is left along the west edge. With the 20 um slice channel
the even window SRAM therefore stands flush with the west edge.

3. Pins
=======

Each interface has its own edge, and the pins of a group are spread evenly
over its span on the tracks of the layer. The groups are listed below.

==================================== ======================== ================== ===== =====
Ports                                Edge                     Span (um)          Layer Pins
==================================== ======================== ================== ===== =====
``core_clk``, ``reg_clk``            west, middle             125.3, 125.5       M4    2
``core_rst_n``, ``reg_rst_n``        west, beside the clocks  124.3, 126.5       M4    2
``tile_*``                           west, below the clocks   121.3 down to 85.3 M4    66
``scan_*``                           west, below the tiles    81.3 down to 61.3  M4    34
``csr_*``                            west, above the clocks   129.3 to 163.4     M4    106
``axi_*``                            south                    19.3 to 173.4      M5    328
slices 0 to 153 of ``tri_data``      notch, vertical edge     140.7 to 235.0     M4    462
``tri_data[63:0]``, ``tri_valid``,   notch, vertical edge     235.1 to 248.6     M4    67
``tri_credit``, ``tri_credit_ready``
slices 154 to 255 of ``tri_data``    notch, horizontal edge   128.3 to 190.7     M5    306
==================================== ======================== ================== ===== =====

The crossbar is a bit slice: bit i of each corner is taken from bit i of
every bank. The three pins of slice i (``tri_data[64 + i]``,
``tri_data[320 + i]`` and ``tri_data[576 + i]``) therefore sit side by
side, so that no slice straddles the inner corner of the notch. The slices
fill both edges from 3 um beside the inner corner outwards, in the ratio of
the edge lengths, and the header and handshake take the far end of the
vertical edge. The register pins end a halo below the even window SRAM,
whose M4 blockage covers the west edge above it.

Pins are 0.084 um long. On the outer edges they straddle the die edge. On
the notch edges they lie wholly inside the die and stand 0.072 um back from
the notch, the wide-metal spacing of M4 and M5 to the notch that the router
checks. A strip of routing blockage 0.1 um wide runs along each notch edge
on the layers across it (M3, M5 and M7 on the vertical edge, M2, M4 and M6
on the horizontal one), so that no via pad of the block comes within that
spacing of raster setup. The pin layers stay open to the pins. Integration
must route the last 0.072 um to each notch pin inside the block's outline.

4. Power grid
=============

4.1 Straps
----------

The grid is made of M1 and M2 rails, M5 straps and an M8 and M9 mesh, with
signals on M2 to M7. Each net has a strap on M8 and M9 every 5 um, so that
each 16 um bump pad covers three straps of its own net. The layers are
listed below. Offsets are those of the strap centres from the lower left
corner.

===== ========= =========== ========= ========== ==============================
Layer Width     Spacing     Pitch     Offset     Role
===== ========= =========== ========= ========== ==============================
M1    0.018 um  rails       0.54 um   rows       cell rails
M2    0.018 um  rails       0.54 um   rows       cell rails
M5    0.120 um  0.072 um    5.4 um    0.300 um   straps over cells
M5    0.312 um  0.768 um    2.16 um   0.300 um   straps over macros, from the
                                      (macro)    macro's corner
M8    1.500 um  1.000 um    5.0 um    2.500 um   mesh, VSS first
M9    1.500 um  1.000 um    5.0 um    2.500 um   mesh, VSS first, block pins
===== ========= =========== ========= ========== ==============================

Each M5 strap reaches M8 by a stack through M6 and M7 at every crossing
with an M8 strap of its net, over cells and macros alike. Over cells a
stack holds at most four rows of cuts in one column, so that its M6 pad
(0.396 um) stays within the DRC deck's largest vertical width of M6
(0.64 um). Over macros, where M6 is the only horizontal signal layer, the
straps are 0.312 um wide and a stack holds one row of three cuts, so that
its M6 pad blocks one M6 track instead of four. With four-row stacks there,
global routing ended with 18 tracks of overflow on M6 over the macros, and
with one-row stacks with 1 (run ``pdn_r3``), which M6's adjustment of
section 8 then cleared. A stack as tall as the M8
strap broke that rule 346 times (run ``so_r3``). The cut pitches of the
stacks and of M8 to M9 keep the V6 and V8 arrays at the deck's spacing,
which is wider than the LEF's. The connections are listed below.

=========== ============= ================================================
Connection  Cut pitch     Where
=========== ============= ================================================
M1 to M2    default       along the rows
M2 to M5    default       rails under the M5 straps
M5 to M8    0.114 um      stacked through M6 and M7 at strap crossings,
                          four rows over cells, one row over macros
M8 to M9    0.114 um      mesh crossings
M4 to M5    default       macro supply pins under the M5 straps, 2 um halo
=========== ============= ================================================

M6 carries no strap. With stacks every 5 um along each M5 strap, M6 straps
between them changed no drop by more than 0.1 mV, and the grid of run
``pdn_r1`` with M6 straps every 5 um left 24 tracks of global-route overflow,
all on M6 (run ``pdn_r2``). Over the macros M6 is the only horizontal signal
layer. Straps there had taken about 15% of its tracks (run ``place_r5``).

A macro's supply pins reach M8 through the macro grid's M5 straps and their
stacks. A register file draws about 4.5 mW at the workload's activity on
234 um², about ten times the cells' density. In the grid of run ``so_r3``
the M5 straps over a macro reached M8 only past its edges, and the column
of three register files of bank 2, which ends at the north edge, dropped
73% of the supply. Run ``pdn_r1`` records the steps from that grid to this
one.

4.2 Bumps
---------

The bumps lie on a 50 um array over the bounding box, centred at
(25 + 50i, 25 + 50j) um from its lower left corner, VDD where i + j is even
and VSS where it is odd. The M8 and M9 straps of VSS are centred at 2.5 um
past every multiple of 5 um and those of VDD on the multiples. Each 16 um
bump pad therefore covers the centres of three straps of its own net (VDD
at -5, 0 and 5 um from its centre). The pad is modelled by feed points
1.45 um apart along each of those straps over the pad's 16 um, eleven for
each strap, clipped to the die and the notch (275 for VDD, 374 for VSS).
They are written to ``bumps.tsv`` beside the floorplan database.
``scripts/power_sources.tcl`` turns them into the sign-off sources
(``signoff/amrum_ppf.sources.toml``), and the flow check fails when that
file no longer matches the list.

4.3 Drop
--------

The sign-off command's static drop analysis takes each instance's power at
the workload's activity and feeds each net at its points of section 4.2.
The register files are the worst loads. The figures are listed below.

=========================== ================ ================ ==================
Grid                        VDD              VSS              Run
=========================== ================ ================ ==================
M5 only over macros,        72.9% (510 mV)   60.2% (422 mV)   ``so_r3``
M8 and M9 every 10 um
Stacks over macros          11.0% (76.8 mV)  6.3% (44.1 mV)   ``pdn_r1``, step 1
Macro M5 at 2.16 um, mesh   1.77% (12.4 mV)  2.03% (14.2 mV)  ``pdn_r1``, step 3
every 5 um, pad sources
The same without M6 straps, 1.80% (12.6 mV)  1.88% (13.2 mV)  ``so_r4``
0.9 mW added to each data
SRAM
One-row stacks on 0.312 um  1.80% (12.6 mV)  1.89% (13.2 mV)  ``so_r5``
macro straps
=========================== ================ ================ ==================

The limit is 2.4% (16.8 mV) per rail (specification, section 6.2).

The macros' power in this analysis comes from their timing views at the
workload's pin activity (52.8 mW for the 16 macros, run ``so_r3``). The
specification's figure at the measured access rate (section 6.3), which
``make check-power`` writes to ``macro_mw.toml``, is larger only for the
data SRAMs (2.78 to 2.84 mW against 1.90 to 2.03 mW), so the sign-off
configuration adds 0.9 mW to each of them (``macro_mw``). The register
files' views give more than the specification's figure (4.6 against
3.3 mW), and their figure stands. ``make check-power`` fails when the
added figure no longer covers the difference (design checks, section 3.4).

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
behind a tied-off    none                   stays a plain flop
clock gate
other sequential     none                   the swap stops with an error
==================== ====================== ==================================

A flop behind a clock gate whose functional enable a tie-low cell drives is
never clocked in functional mode and carries no function. It stays a plain
flop outside the chains, because a chain through it gives the next scan
input a path with no clocked start in every mode (run ``place_r4``). The
netlist of run ``route_r4`` has no such flop.

The chains are stitched twice. After global placement the scan flops of
each clock are sorted along a Hilbert curve over the die, which gives the
scan-enable tree its order (below) and the placement's repairs a first
chain. Once the clock tree is built (section 7), ``scan_reorder`` in
``flow/scan.tcl`` stitches them again along a walk of each clock's tree:
at every clock net the walk takes next whichever of the net's flops and
subtrees lies nearest to where it stands, a subtree at the centre of its
flops. Consecutive flops then share the longest clock path that the tree
allows, and a chain leaves a gated group only at the group's end. A
stitch between flops on one leaf net has almost no clock path of its own,
so the derates and the skew of the uncommon part, which made one
hold cell for nearly every stitch in release 1.0, fall away
(``runs/stitch_r1.rst``).

In both stitches each clock gets chains in proportion to its flops, at
least one, and no chain crosses between ``core_clk`` and ``reg_clk``. Each
clock's order is cut into chains whose lengths differ by at most one flop,
each chain starts at its end nearer the west edge, a synchronizer's first
stage is moved from a chain's end, and the scan ports take the chains in
index order from south to north by their first flop. The chain ends
replace the ties on ``scan_out``. The 139 flops of ``reg_clk`` form one
chain and the 23,999 of ``core_clk`` form 15 chains of 1,599 or 1,600.
Every SDFH stage inverts, so a pattern comes out inverted after an odd
number of flops. The second stitch prints the chains again in the tree
stage's log, where the scan check reads them, with the stitch wire before
and after (about 24 mm and 92 mm of Manhattan distance between
consecutive flops in run ``hold_t6``).

The 1,450 clock gates that synthesis added have their test enable tied
low. The swap connects it to ``scan_mode``, like that of the wrappers'
gates, so that their registers shift whatever their functional enable.

``scan_en`` drives a tree built at the same time. Leaf buffers (BUFx4)
drive runs of 24 scan flops along the curve, and each upper level (BUFx8)
drives runs of 8 buffers below, up to one root. The tree is kept from the
repairs, which would rebuild it as chains, and only the port's net is left
to them. The new buffers take their supply pins from the grid's rules at
once. With runs of 48 flops, each leaf net spanned up to 40 um of the
curve, and the router left single dead ends or opens on such nets in some
placements (run ``route_r9``); runs of 24 halve that span.

Each scan input drives its chain through a BUFx4 and two HB4xp67, kept from
the repairs. The functional constraints hold ``scan_in`` constant, so the
flow neither buffers these ports nor repairs their hold, and the shift
constraints give them no minimum delay against the mean clock arrival.
Without the cells the first flop of a chain missed hold in shift mode by up
to 50 ps at SS and 36 ps at FF (run ``route_r2``). The two hold cells add
about 58 ps at FF and 104 ps at SS.

6. Placement
============

Global placement is timing and routability driven, with a target density
0.10 above the utilization of the free rows. While it runs, cells within
40 um of the notch corner are held to 40% density, which spreads the
crossbar and lanes over the corridor and the notch column. The limit is
taken away before legalization, because the taps under it would fail the
legality check. The macro placer's soft blockages between fixed macros are
removed, so that the channels stay open to the slice and window logic. The
halos are kept by the rows, which are cut 2 um from every macro. After the
slew and load repair, setup is repaired on the placed wires, with ideal
clocks, ahead of legalization.

The flow bars the platform's weak cells (``*xp*``) except the hold buffers
HB1xp67 to HB4xp67, one of which stands in for several BUFx2 on a hold
path into a macro.

Placement buffers every port with HB1xp67, and the global placement hook
then turns each input port's buffer into a BUFx2 where it stands. An
output needs the hold cell's delay: its budget has no minimum delay against
the mean clock arrival, and with BUFx2 on the outputs the repairs put 2,946
hold cells ahead of the 899 output buffers (run ``hold_t3``). An input
buffer drives the block's net into its logic and flops, where the BUFx2
gives a sharper edge, and the input chains into D pins then held 1,111
hold cells against 1,498 with HB1xp67 (runs ``hold_t5`` and ``hold_t0``).

7. Clock tree
=============

7.1 Structure
-------------

Both clocks enter at the middle of the west edge. The root gates are the
RTL's own clock gates in the top module whose clock input sits on the
``core_clk`` port's net (one per unit group and one per bank, nine at three
banks). Before the tree is built each is moved to the centre of the sinks
that it clocks and fixed there, because its enable comes from the same
group's registers and is sampled early in the tree (specification, section
5.1). The tree builder then runs a trunk from the pin to them and builds
the gated branches below, so the wrappers' macro
gates and the synthesized gates are sinks of the register tree like the
flops. Each SRAM and RF clock pin hangs on its wrapper's own gate on that
tree, not on a separate macro tree. Gates are not copied.

The tree aims at 25 ps of skew and 60 ps of slew at the registers. The
trunk nets of the tree, which drive only its buffers and gates (1,301 of
3,411 clock nets in run ``so_r13``), are routed on M5 to M7 with a
non-default rule of twice the spacing there. The leaf nets reach their
registers' pins on the lower layers, where the router keeps the rule only
as taper, and with the rule on every clock net it left dead ends on leaf
nets in four of eight detailed routes (runs ``hold_t5`` to ``hold_t7``).
Clock wires are estimated with M5's values (``set_wire_rc -clock -layer
M5``) until they are routed.

7.2 reg_clk
-----------

The ``reg_clk`` tree drives 139 registers and, built alone, ends some
200 ps before the core tree. Core and register registers read each other
directly, so a chain of BUFx4 at the ``reg_clk`` root delays it to the core
tree's mean arrival at the registers that cross between the two clocks
(290 core and 80 register flops). A first chain of four gives the delay of
one buffer, and the chain is then sized to end within half a buffer of the
core tree. Run ``so_r13`` took 10 buffers.

7.3 Constraints and repair
--------------------------

The flow skips the tree step's own timing repair. After the tree it sets
``clock_tree_built``, stitches the scan chains again along the tree
(section 5), reads the committed constraints again so that the port budgets
count from the built tree, and repairs setup and hold at the slow and fast
corners, then legalizes. This repair and the one on the global routes keep
no hold margin of the flow's own; the repair still pads the ends that meet
hold narrowly. The routing stage repairs hold on extracted wires with 6 ps
in hand (section 8). With 6 ps at every stage, run ``hold_t5`` ended with
the same hold slack and 109 more hold cells than run ``hold_t6``; release
1.0 kept 10 ps here and 5 ps at routing. The macros have a typical view
only, which both corners read. The tree before the repair is written as
``4_1_cts_tree.odb`` for the stitch report.

The tree builder chooses its buffers from the kit's buffers. Lists of five,
seven or twelve plain buffer masters without the hold cells gave trees of
3,205 to 3,270 buffers against 2,950, with up to 21% more area and 13 to
20% more clock power at the estimate of the tree stage (runs ``tree_t0`` to
``tree_t3`` in ``runs/stitch_r1.rst``), so the builder keeps its own choice,
which puts a few hold cells on its lightest nets.

7.4 Insertion delay and skew
----------------------------

``scripts/clock_report.tcl`` (``make clock-report``) records the rising
arrival at every register and macro clock pin by clock and unit, and at
the registers that cross between the clocks, the tree's buffers by master,
and the buffer levels behind each root gate. The timer's own skew report
counts one level's registers only. The figures at the slow corner of run
``so_r13`` (release 1.1) and of run ``so_r10`` (release 1.0) are listed
below.

============================================ ================== ================== ==================
Figure                                       ``so_r13``, tree   ``so_r13``, routed ``so_r10``, routed
============================================ ================== ================== ==================
core_clk insertion, min to max               365.9 to 383.2 ps  356.4 to 390.7 ps  385.0 to 414.0 ps
core_clk mean insertion                      373.7 ps           371.1 ps           397.9 ps
core_clk spread over all register pins       17.2 ps            34.4 ps            29.0 ps
reg_clk insertion, min to max                382.1 to 383.9 ps  381.0 to 383.0 ps  399.7 to 403.2 ps
reg_clk minus core_clk, crossing registers   +9.7 ps            +16.3 ps           +6.4 ps
Tree buffers, of them hold cells             3,011, 103         3,011, 103         3,063, 117
Buffer levels behind the list reader's gate  6 to 8             6 to 8             8 to 10
============================================ ================== ================== ==================

The tree buffers of ``so_r10`` are counted on its tree stage. The tree of
release 1.1 is that of the same builder on a placement with the plain
input buffers; its list reader's branch is two levels shallower and its
mean insertion 26 ps lower, and it holds 103 hold cells (82 HB1xp67, 21
HB2xp67) on its lightest nets, in 14 masters.

8. Routing and finishing
========================

Global routing holds back a quarter of the tracks on M2 to M4, 15% on M5
and M7 and none on M6. The upper layers carry long runs with vias at their
ends only, M6 reaches no pin, and over the macros it has nothing below it
to reach. With 10% on M6 one gcell edge at the west side of bank 1's
register file column stayed one track over (runs ``pdn_r3`` to ``so_r7``),
and with none global routing ends with no overflow (run ``route_r8``). Hold and
setup are repaired again on the global routes, with the same hold margin.
The hold cells of that repair come after the stage's slew and load repair,
and one of them left a slew over the library's limit (run ``route_r2``), so
a hook then repairs slew and load once more, with slew held to 90% of the
limit, and hold after it. Extraction had put one scan input 1% over the
limit where the estimate met it (run ``route_r3``).
Detailed routing uses M2 to M7 for signals (M1 for pin access), and
antennas are checked after global and detailed routing. The platform gives
ASAP7 no antenna rules, and both checks found no violation.

Extraction makes the long wires into the SRAM inputs faster than the
estimate of global routing, and after one routing an SRAM data pin missed
hold by 1.8 ps (run ``route_r5``). The routing stage therefore runs twice.
``flow/hold_repair.tcl`` takes the first route, repairs hold on its
extracted wires at both corners with 6 ps in hand, repairs slew and load
after it with a 20% margin (one scan input ended 0.8% over the limit with
10%, run ``so_r9``), legalizes the new cells and routes the nets globally
again without their detailed wires. That slew repair runs with
``scan_mode`` free: the functional constraints hold it at 0, so the timer
gives its nets no slew, and an earlier repair had shrunk a buffer on its
tree until 18 clock-gate test enables broke the slew limit at sign-off
(run ``so_r11``). The second routing stage starts from
that database in a session of its own. A second routing in the same
session as the repair left an open at a pin that the repair had moved (run
``route_r6``), and a reroute of marked nets in the routing session turned
markers into opens (run ``route_r9``), so the flow reroutes nothing in a
routing session.

The first route serves only the hold repair's extraction, so a marker that
it leaves does not stop the flow (``flow/post_detail_route.tcl``). The
nets that its markers name are timed without their wires, which errs
toward more hold repair, and the cells within 1 um of each marker keep two
free sites on either side in the repair's legalization, because the
router asks for room there. In run ``hold_t3`` one M1 open on a
high-fanout net came back in the second route until that padding was
added. Where the second route still leaves a marker,
``flow/marker_repair.tcl`` pads the cells around it in the same way,
legalizes and routes the nets globally again, and the route runs once more
in a session of its own, for at most two rounds. The last route must end
with no marker; the flow check reads its report. In run ``hold_t7`` the
rounds moved a marker rather than removing it, before the clock rule left
the leaf nets; in run ``so_r13`` both routes closed and no round ran.

Each full route moves the clock wires behind the gates, and hold at the
macros' pins moved by up to 11 ps between the first and the last route
(-5.2 ps at a link file's write mask after the last, -8.8 ps at sign-off).
The hold repair therefore keeps 8 ps more at the macros' clock pins, on top
of the constraints' 8 ps of uncertainty (``ROUTE_MACRO_HOLD_MARGIN``).
After the last route, ``flow/limit_eco.tcl`` times the extracted wires
with the scan inputs free, as in shift mode, and gives each driver of a
pin over 300 ps of slew, or over its load limit, the smallest larger size
of its kind that meets the target and keeps 4 ps of hold at the cell.
Port and macro pins count through their drivers' own pins, as sign-off
judges them. Only the resized cells move, with every other cell locked,
and only their nets are routed again. The router may leave a marker where
it leads a changed net past others, so each of up to five variants, in a
session of its own, takes every cell one size further, and the first that
routes with no marker goes on; with none, the routed database goes on
unchanged. Then ``flow/vt_eco.tcl`` swaps cells between LVT and SLVT on
the extracted wires: cells on paths below 6 ps of hold go to LVT where
their setup slack stays above 30 ps; where a path has no such cell, a
buffer of the tree on the capture register's own branch goes to SLVT, or
one on the launch register's own branch to LVT, where the path gains, the
hold shortfall over all endpoints falls and the worst setup slack holds;
and the driver of a pin whose slew exceeds 270 ps goes to SLVT. The two
flavors share footprint and pins, so no cell moves and no wire changes.
Filler and decap cells then fill the rows.

The final report extracts the wires, writes ``6_final.def``, its netlist
and SPEF, and runs the drop analysis, for which ``flow/pre_final_report.tcl``
gives M8 and M9 the extraction rules' resistance. The merge writes each pin
on its layer's pin datatype alone (M4.PIN, 40/251 in the platform's layer
map), and ``scripts/gds_pins.py`` draws every pin on its metal where a wire
does not already cover it, for the DRC deck and the level above
(``amrum_ppf.gds``). Note that the merge of this platform uses datatype 251
for pins, not 16.

The flow's last netlist for equivalence is ``5_route.v``, written with the
routed database and without taps, fillers and decaps.

9. Checks
=========

9.1 Floorplan check
-------------------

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
                width (the window's own for its macros), each bank's RFs one
                slice channel +/- 0.5 um from its SRAM
rows            each row 0.65 to 1.0 of the width at its height
halos           no standard cell within 2 um of a macro
utilization     at most 63% at the floorplan and 70% placed in the frozen
                outline (61.95% for the frozen RTL)
pins            tri on the notch edges (up to 0.2 um inside), axi south, all
                others west, clocks within 5 um of the middle of the west edge
scan            16 chains from scan_in to scan_out, every scan flop in one,
                one clock per chain, lengths per clock within one flop,
                chains per clock within one of their share, no chain ending
                on a synchronizer's first stage, no flop without scan but
                those clocked straight from a gate tied off, scan_en reaching
                every flop in at most 8 levels with a fanout of at most 64,
                every clock gate's test enable on scan_mode
layers          signal pins and wires on M7 and below
=============== ===================================================================

The check was seen to fail on a copy of the run ``place_r3`` DEF with
``tri_data[5]`` moved to the west edge, on a copy of the settings with a
utilization of 70, on a run ``place_r2`` placement whose ``scan_en`` tree
the repair had built 26 levels deep, on a run ``place_r3`` trial whose
synthesized clock gates kept their test enable tied low, and on a run
``place_r4`` DEF in which one tied-off gate's enable was moved to a live
net.

9.2 Flow check
--------------

``make flow-check`` runs ``scripts/route_checks.tcl`` on the routed
database and ``scripts/check_flow.tcl`` on its figures, on the router's DRC
report and on ``signoff/pending``. The first reads the committed functional
constraints as sign-off reads them after the tree, extracts the wires and
times both corners. A failing check is printed as pending, and does not
fail the run, when ``signoff/pending`` has a row for its key (the first
column below) and the level, such as ``flow_drc-amrum_ppf``. The reason of
a ``flow_drc`` row starts with the listed count of router violations, and
a count above it fails. The reason of a ``flow_setup``, ``flow_hold`` or
``flow_root_enable`` row starts with the listed slack, such as ``-0.1 ps``,
and a slack below it fails. A missing report or figure, a line that it
cannot parse, or a row of these four keys without its count or slack fails
the run.
The command also fails when the sign-off sources no longer match the bump
list.

==================== ============================================================
Key                  Fails on
==================== ============================================================
flow_macros          a macro not fixed, not R0 or MY, outside the L or over
                     another macro
flow_placement       a placement fault of the legality check
flow_supply          a supply pin off VDD or VSS, or a grid net in more than
                     one part
flow_unrouted        a net of two pins or more without wire
flow_unconstrained   an endpoint without a check, other than pins held constant,
                     registers whose clock is held constant, inputs that reach
                     no cell and ends that a set_max_delay bounds
flow_setup           negative setup slack at either corner
flow_hold            negative hold slack at either corner
flow_root_enable     negative setup slack at the enable of a root clock gate
flow_constraints     a warning of the timer while it reads the constraints
flow_drc             a violation left by the detailed router
==================== ============================================================

The check was seen to fail on the run ``route_r1`` database, whose scan_en
buffers had no supply pins connected (1,162 pins) and whose hold slack on
extracted wires was -3.6 ps, on a copy of the constraints with
``tri_credit`` misspelt, on the router report of an earlier run with 17
violations, and on a figures file with a line added. A row for
``flow_hold`` in a copy of the pending list turned that failure into a
pending item. With a row ``flow_drc-amrum_ppf`` listing 17 violations, a
router report written with 1,700 entries failed at three banks, one with a
single entry failed at six banks, and a row without a count failed. On the
three-bank figures of commit ``b3b8717`` (hold -0.1 ps), a
``flow_hold-amrum_ppf`` row listing -0.1 ps gave a pending item, one
listing -0.05 ps failed, and one whose reason does not start with a slack
failed.

10. Results
===========

Run ``so_r13`` (release 1.1) gave the figures below, beside those of run
``so_r10`` (release 1.0). Timing is at the slow corner for setup and at
the fast corner for hold, with 5% derates and the constraints'
uncertainty; the flow check's figures are on the flow's own extraction and
the sign-off figures on the command's.

=================================== ================== ==================
Figure                              ``so_r10``         ``so_r13``
=================================== ================== ==================
Setup, flow check                   +9.8 ps (CI run)   +34.6 ps
Hold, flow check                    +6.4 ps (CI run)   +7.8 ps
Setup, sign-off                     +19.2 ps           +39.3 ps
Hold, sign-off                      +5.6 ps            +8.3 ps
Router markers, first and last      0 and 0            0 and 0
route
Standard cells, routed              119,530            95,555
Standard-cell area, routed          17,529.4 um²       16,026.8 um²
Hold cells (HB1xp67 to HB4xp67)     30,291             6,235
Hold cells on scan-stitch chains    24,153             382
Hold buffers added: tree, global    16,066, 8,949,     1,918, 2,078, 300
routes, routed wires                3,230
Tree buffers                        3,063              3,011
Signal wire, second route           987,436 um         1,024,388 um
=================================== ================== ==================

The scan-stitch chains are the hold-cell chains that end at scan inputs
alone or at scan inputs and logic (``make stitch-report``). The signal
wire grew by 3.7%, most of it the longer stitches: a walk of the tree
keeps consecutive flops on one leaf net, whose flops lie further apart
than neighbours on the placement's curve. The figures of each trial on the
way are in ``runs/stitch_r1.rst``.

11. Six-bank derivative
=======================

11.1 Outline and rows
---------------------

The derivative ``amrum_ppf6`` keeps the released rows, the tile, the
halos, the channels, the south band and the notch column of sections 1 to
6, with four tiles in the south strip and two with the window SRAMs in the
west arm. Its settings are in ``flow/amrum_ppf6.mk``. The outline is sized
by the method of section 1.1 at an aspect of 0.86, because the arm must
hold two tiles (123.6 um), the window SRAMs and the 16 um notch column.
At 0.90 the arm no longer held them (run ``place_r6``). The terms are
listed below.

================================ ===================================
Term                             Value
================================ ===================================
Synthesized cell area            17,266.0 um2
Scan twin growth, 29,709 flops   2,165.8 um2
Cell area at the outline         19,431.7 um2
Macro area, 28 macros            24,342.2 um2
Halo area                        4,434.1 um2
Area left free                   31,387.5 um2
Utilization of the free area     61.91%
L area                           60,163.8 um2
Bounding box                     288.090 x 247.860 um
Notch corner                     187.272, 136.350 um
================================ ===================================

The macro origins of the rows are listed below. The RFs of each tile stand
53.298 um east of its data SRAM.

=========== ============================================ ==================
Row         Macros and origin x (um)                     y (um)
=========== ============================================ ==================
South strip banks 0 to 3 at 226.314, 164.538, 102.762,   35.040
            40.986, link RFs at 10.044                    51.696, 85.392
West arm    banks 4 and 5 at 109.512, 47.736, window     163.680
            SRAMs at 26.730 (odd) and 0.000 (even)
=========== ============================================ ==================

The corridor under the notch is 15.1 um high above the halo of the strip
tiles, against 17.0 um in the released outline.

11.2 Pins
---------

The ports keep their edges and layers. Four of the six tiles stand in the
strip, and their read data hold the lanes under the notch, where release
1.1 has them in the notch column. Every net from the lanes to the vertical
notch edge then crosses the corridor under the notch. The derivative
therefore puts 70% of the triangle port on the horizontal edge
(``NOTCH_VERTICAL_SHARE = 0.30``), and the global route of the first
placement overflowed by 4 tracks, 2 of them within 40 um of the notch
corner, against 16 to 68 with other splits (run ``place_r6``). Release
1.1's placement gives 1 track at the corner in the same report. The
positions, from ``make pin-table LEVEL=amrum_ppf6`` on the routed layout
of run ``route_r10``, are listed below.

=============================================== ================= ================== ===== =====
Ports                                           Edge              Span (um)          Layer Pins
=============================================== ================= ================== ===== =====
``core_clk``, ``reg_clk``                       west              123.9 to 124.1     M4    2
``core_rst_n``, ``reg_rst_n``                   west              122.9 to 125.1     M4    2
``tile_*``                                      west              83.9 to 119.9      M4    66
``scan_*``                                      west              59.9 to 79.9       M4    34
``csr_*``                                       west              127.9 to 160.7     M4    106
``axi_*``                                       south             28.8 to 259.3      M5    328
slices 0 to 60 of ``tri_data``                  notch, vertical   139.4 to 217.2     M4    183
``tri_data[63:0]``, ``tri_valid``,              notch, vertical   217.6 to 245.9     M4    67
``tri_credit``, ``tri_credit_ready``
slices 61 to 255 of ``tri_data``                notch, horizontal 190.3 to 286.1     M5    585
=============================================== ================= ================== ===== =====

11.3 Power grid
---------------

The grid script, the straps and the bump array of section 4 are unchanged.
The bumps whose centres lie over the derivative's L feed 429 VDD and 572
VSS points (``signoff/amrum_ppf6.sources.toml``). The drop analysis takes
all 28 macros at the workload's access rates. Run ``so6_d2`` read 1.37%
(9.6 mV) on its first layout, with the data SRAMs' figure raised by the
0.9 mW of section 4.3, and the release run ``so6_r2`` read 1.33% (9.3 mV)
on VDD and 1.23% on VSS (map in ``runs/amrum_ppf6_ir.png``).

11.4 Flow
---------

The methods of release 1.1 carry over: the chains are stitched again along
the built tree, the hold margin of 6 ps is kept on the routed wires, the
input ports get plain buffers, and the netlist and layout are built at 12
threads. Four steps
were added, each behind a setting that the released level does not give or
a condition that its layout does not meet (runs ``route_r10`` and
``so6_r2``):

* The router gets three rounds of marker repair (``MARKER_ROUNDS``), and
  where markers remain, ``flow/route_eco.tcl`` mends them on the routed
  database (``ROUTE_MARKER_ECO``). It repairs slew with a 20% margin,
  setup with 10 ps and hold with 4 ps in hand on the extracted wires,
  legalizes only the new and resized cells, and routes again only their
  nets and the nets that the markers name. Port nets get no repair,
  because the router left opens at their first cells' pins when it routed
  them again on their own. The full routes of the rounds moved the markers between
  the notch corner and the AXI R pins (90, 65, 33 and 41 markers at
  commit ``b5c8c53``), and the ECO left none.
* Setup is repaired again on the extracted wires of the first detailed
  route, ahead of the hold repair there, with 10 ps in hand
  (``ROUTE_SETUP_MARGIN``). Without it the first route missed setup by
  16.0 ps on paths from the head to the bank slices.
* An output port that a register or gate drives, on a net that also feeds
  logic, gets a port buffer of its own before the second route. At six
  banks one chain end, ``scan_out[8]``, came to share its register's
  output with an inverter after the stitch along the tree.
* A chain whose first flop lies more than 50 um from its scan input cells
  after the stitch along the tree gets a BUFx4 after those cells
  (``SCAN_INPUT_REACH``). In run ``so6_r1`` the last hold cell of chain 2's
  input drove 90 um of wire over the slew limit at SS. At six banks 15 of
  the 16 chains get the buffer.

The layouts of run ``route_r10`` and of the release build (run
``so6_r2``, commit ``3da2859``) closed as listed below. The whole run's
figures are in ``runs/so6_r2.rst`` and ``runs/release_1_2.rst``.

=================================== ===================== =====================
Figure                              ``route_r10``         ``so6_r2``
=================================== ===================== =====================
Setup, flow check                   +0.8 ps               +5.9 ps
Hold, flow check                    +1.9 ps               +8.9 ps
Router markers, last route          0                     0
Standard cells, routed              138,822               139,479
Standard-cell area, routed          21,573.2 um2, 68.7%   21,627.6 um2, 68.9%
                                    of the free area      of the free area
SLVT share                          16.2%                 13.2%
=================================== ===================== =====================
