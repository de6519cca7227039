..
   ============================================================================
   place_r5.rst  Global route overflow at the notch corner and over macros
   ============================================================================

======================================================
Overflow at the notch corner and over macros (place_r5)
======================================================

1. Starting point
=================

The placement of run ``place_r4`` overflowed global routing by 921 tracks
in 566 gcells. Each trial below placed the same netlist (80,929 cells) in a
scratch folder and routed it globally with timing, so that the trials
differ in one setting each. The overflow is that of the last round of
global routing, and the worst slack is at the slow corner with ideal
clocks on global-route wires.

2. Diagnosis
============

The congestion map put the worst gcell at the inner corner of the notch
(114% of what detailed routing can fill) and a column of horizontal
overflow over the data SRAM of bank 1, near its pin edge. The nets in the
corner gcells showed the cause of the first: the lanes sat on both sides
of the corner, and many nets ran from the notch column round the corner
into the corridor under the notch.

The crossbar is a bit slice. Bit i of the three corners is taken from bit
i of every bank, so one slice reads three banks and drives three output
pins. The old pin order put corners 0 and 1 on the vertical notch edge and
corner 2 on the horizontal one, so every one of the 256 slices straddled
the corner and every bank bit crossed it.

The overflow over the SRAMs was on M6, the only horizontal layer over a
macro, where most gcells had a capacity of 6 tracks and those under a
supply strap 1 or 3. The core grid ran its M6 straps, two of 0.288 um every
5 um, across every macro, although the macros take their supply from M4
through the M5 straps alone. The slice logic of banks 0 and 1 was placed a
median of 60 to 100 um west of its tile, so all pin nets of a tile crossed
its data SRAM on M6.

3. Changes and trials
=====================

The trials are listed below, one change after another. Margins are the
capacity held back per layer (M2 to M7 0.25 unless named).

===== ================================================ ========== ======== ========
Trial Change                                           Margins    Overflow WNS (ps)
===== ================================================ ========== ======== ========
base  run ``place_r4``                                 0.25       970      --
pA    slices of the triangle port side by side         0.25       938      --
pC    pA, slice channel 16 um                          0.25       458      --
pB    pA, slice channel 20 um                          0.25       932      --
pD    pA, macro grid with M6 straps every 20 um        0.25       40       --
pE    pD, slice channel 16 um                          0.25       32       --
pD    same placement                                   M6 0.15    21       --
pD2   pD placed again                                  M6 0.15    27       +11.0
pE    same placement                                   M6 0.15    14       --
pF    pD, slice channel 20 um                          M6 0.15    6        +41.1
pH    pF, notch pins 6 um from the corner              M6 0.15    7        +24.3
===== ================================================ ========== ======== ========

The slice interleave moved the worst gcell from the corner (114%) to the
horizontal notch edge (106%), with no gcell of the die above 100%, but left
the sum of overflow alone, because that was then almost all M6 over the
macros. The macro grid that replaces the core M6 straps over every macro by
one pair every 20 um removed 95% of it. A 20 um channel gave the slice
logic room beside its macros, and both the overflow and the slack gained
over 10 um. The pair pD and pD2 shows that a run decides little below
about 10 tracks.

Lowering the margin on all layers was tried on pD and pF at 0.20 with M6
at 0.10. It cut the overflow to 2 and 1 tracks but raised the tightest
gcell to 120 to 122% of what detailed routing can fill, so it moved the
problem to the router and was not kept at placement.

4. Kept
=======

The slice pin order, the M6 straps of the macro grid and the 20 um slice
channel were kept, with the window's channel staying at 10 um so that the
window SRAMs fit in the arm. Run ``route_r1`` then took the M6 straps off
the macros altogether and lowered the placement density. The placement of
run ``route_r2``, with the margins of the flow, gave:

::

    timing  setup worst 60.0 ps (WNS 0.0 ps), TNS 0.0 ps, hold worst 13.7 ps
    congestion  1 crowded gcells, overflow 1 tracks

The last track lies in the south band, in the list reader. The flow's own
global routing after the tree is covered in ``runs/route_r1.rst``. The
scratch trials are not rebuilt by the Makefile.
