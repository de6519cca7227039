   ============================================================================
   power_r4.rst  Quarter-load power with root-gate enables
   ============================================================================

=====================================================
Quarter-load power with root-gate enables (power_r4)
=====================================================

1. Cause and change
===================

At quarter load the block is never idle, so the root gates, which all took
``~idle``, never closed, and the tree from them to the synthesized gates ran
in every cycle (``runs/power_r3.rst``). Each root gate now takes an enable
formed in its unit that is high only when a register or macro behind it
can change (specification, section 5.1). Two causes of activity without
work came to light on the way:

- At quarter load 43% of the lookups failed, all farther than 64 positions
  from the head with only ways in use, and were looked up again in every
  round (0.42 lookups per bank and cycle for 0.25 triangles per cycle). A
  failed far corner now waits until its triangle is within 64 positions
  of the head, and lookups fell to 0.24 per bank and cycle.
- Each slice's scrub sweep counted in every cycle on the bank's clock,
  which alone would have held every bank gate open. It now counts on the
  free-running clock in the cycles that are not idle, as before.

The share of quarter-load cycles in which each gate is open, from the RTL
quarter run, is listed below. The head spends four cycles on each
triangle in different stages, so at one triangle in four cycles its gate
stays open.

=================== ============= =============
Gate                Quarter load  Full load
=================== ============= =============
List reader         26%           84%
Lookahead           30%           92%
Banks 0 to 2        66%           100%
Fetch unit          31%           97%
Window              46%           97%
Head and table      100%          100%
Lanes               75%           87%
=================== ============= =============

2. Results
==========

``make power-split`` ran on three routed netlists: that of run ``so_r8``,
a trial of the RTL of commit ``59199e3`` with the root gates still at the
centre, and the flow of commit ``a4de36a`` (root gates by group, synthesized
gates of up to 256 registers, scan-enable runs of 24), both routed at 12
threads. The cell power of each class in mW, quarter load against full
load, is listed below.

=============================================== =============== =============== ===============
Class                                           ``so_r8``       ``59199e3``     ``a4de36a``
=============================================== =============== =============== ===============
Clock tree from the ports to the root gates     0.67 / 0.67     0.73 / 0.73     0.57 / 0.57
Clock buffers between root and synthesized      5.46 / 5.46     2.59 / 4.89     1.26 / 2.28
gates
Synthesized clock gates                         0.96 / 1.29     0.57 / 1.23     0.16 / 0.36
Registers on a root gate without a gate         0.87 / 0.91     0.45 / 0.86     0.47 / 0.88
Clock buffers behind the synthesized gates      1.84 / 4.46     1.39 / 4.39     1.49 / 4.73
Registers behind the synthesized gates          4.30 / 11.13    3.55 / 10.94    3.62 / 11.10
Logic                                           4.68 / 12.50    4.40 / 12.78    4.48 / 13.21
Free-running registers, gates and buffers       0.77 / 1.33     0.89 / 1.54     0.85 / 1.53
Standard cells                                  19.55 / 37.75   14.57 / 37.36   12.89 / 34.64
Quarter / full load, cells                      51.8%           39.0%           37.2%
=============================================== =============== =============== ===============

The second column's build also had keep-out strips along the macro edges,
which changed no cell (``route_r9``). The synthesized gates of up to 256
registers left 398 clock gates in the netlist, against about 1,530, and
took the tree between the root gates and them from 2.59 to 1.26 mW at
quarter load. The logic and the registers behind gates follow the work at
0.33 to 0.34, against a triangle ratio of 0.31.

3. Not checked
==============

The totals with macro power come from the project's power check in the
whole sign-off run, which this record does not repeat. The split was run
on trial builds, not on the release netlist.
