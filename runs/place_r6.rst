..
   ============================================================================
   place_r6.rst  Outline and pin split of the six-bank derivative
   ============================================================================

======================================================
Outline of amrum_ppf6 (place_r6)
======================================================

1. Runs
=======

The six-bank netlist (113,935 cells, 29,709 registers, ``NUM_BANKS = 6``)
was placed in scratch folders with the layout settings of release 1.1 and
one change at a time. Each trial ran the flow to placement at 4 or 7
threads and then ``make place-report``, which routes the placement globally
and counts the overflow on the whole die and within 40 um of the notch
corner. The outline was derived from the cell area at 62% of the free area,
so its size follows the tile width and the aspect. Release 1.1's placement
gives 1 track of overflow, at the corner, in the same report.

2. Rows and outline
===================

A tile with the released 20 um slice channel is 61.776 um wide. The arm
must hold two tiles, the window SRAMs and the 16 um notch column, so the
aspect H/W can rise only to about 0.86 (W = 288.1 um). At 0.90 the
floorplan script stopped because a bank tile and a window SRAM overlapped.
A 16 um channel gave a narrower tile and a taller outline, with a corridor
of 23.9 um under the notch against 17.1 um.

The table below lists the trials. The worst slack is at the slow corner
with ideal clocks on placement wires, before the clock tree and any hold
repair.

===== ======= ====== ================================ ============ ========== ==========
Trial Channel H/W    Change                           Worst slack  Overflow   At corner
===== ======= ====== ================================ ============ ========== ==========
a     16      0.95   released rows                    +29.0 ps     49         43
b     20      0.86   released rows                    +8.8 ps      20         16
c     20      0.86   64% of the port on the vertical  -10.4 ps     72         68
                     edge, as release 1.1
d     20      0.90   released rows                    stopped, overlap
e     20      0.86   one strip tile at the east edge, -13.5 ps     196        196
                     three after the link RFs
f     20      0.86   lane registers held within 20 um -4.5 ps      99         89
                     of the notch edges
g     20      0.86   30% of the port on the vertical  -38.6 ps     4          2
                     edge
===== ======= ====== ================================ ============ ========== ==========

3. Diagnosis
============

In every trial the overflow sat in gcell columns at the M5 straps just west
and east of the notch corner (x = 183.5 and 188.7 um in trial b), from the
top of the strip tiles (121 um) to the notch edge (136.4 um). The strap
stacks take horizontal tracks there, so these are the first gcells to fill
when many nets cross the corner.

The lane registers of trial b lay under the notch, between x = 150 and
264 um and mostly below y = 139 um, where release 1.1 keeps them in the
notch column (median at x = 120 um, y = 180 um). Four of the six tiles
stand in the south strip and their read data pull the lanes south. Every
net from the lanes to the vertical notch edge then runs west through the
corridor and north again. Trial c put more of the port on the vertical edge
and overflowed more, trial g put 70% of it on the horizontal edge, above
the lanes, and the overflow fell to 4 tracks.

Trial e moved three strip tiles west to open the rows under the corner. The
lanes then gathered in that opening, and the read data of five tiles
crossed the notch line, which overflowed by 196 tracks. Trial f held the
lane registers to a band along the notch edges, and the crossbar logic
between them and the tiles overflowed by 99 tracks. Both were dropped.

4. Result
=========

Trial g was kept. ``flow/amrum_ppf6.mk`` fixes its outline, 288.090 x
247.860 um with the notch corner at 187.272, 136.350 um (L area
60,163.8 um2, 61.91% of the free area), and sets ``NOTCH_VERTICAL_SHARE``
to 0.30. Its overflow at the corner, 2 tracks in two gcells, is within one
track of release 1.1's at the same stage. Its setup misses of up to
38.6 ps, on the head's staged flags and the lookahead's entry state, are
left to the repair after the clock tree, as in the released flow.
