..
   ============================================================================
   power_r3.rst  Quarter-load cell power by clock domain
   ============================================================================

==================================================
Quarter-load cell power by clock domain (power_r3)
==================================================

1. Split
========

``make power-split`` (``scripts/checks/power_split.tcl`` and
``power_split.py``) walks the clock tree from each clock port, starts a
domain at each root gate of the RTL, and sums the typical-corner power of
every instance of the ``quarter`` and ``workload`` windows by domain and
class. On the netlist of run ``so_r7`` the classes add up as listed below,
in mW.

========================================== ======= ========= ========== =======
Class                                      Cells   Quarter   Full load  Ratio
========================================== ======= ========= ========== =======
Clock buffers between root and gates       550     4.985     4.985      1.00
Clock buffers from the ports to the roots  197     0.777     0.777      1.00
Registers on a root gate, without a gate   924     1.239     1.295      0.96
Synthesized clock gates                    1,528   1.042     1.403      0.74
Clock buffers behind the gates             2,092   1.881     4.601      0.41
Registers behind the gates                 23,214  4.485     11.733     0.38
Logic                                      169,216 4.694     12.519     0.37
Standard cells                                     19.130    37.342     0.51
========================================== ======= ========= ========== =======

The quarter window carries 249 triangles per 1,000 cycles against 805 in
the full-load window, a ratio of 0.31. The logic, the registers behind the
synthesized gates and their clock buffers follow the work at 0.37 to 0.41.
The first four rows, 8.0 mW, run in every cycle that is not idle: each
root gate stays open while its unit holds work, and the tree below it
reaches 1,528 synthesized gates, because synthesis split every enable into
gates of at most 16 registers (1,445 of them hold 9 to 16).

2. Trial: wider synthesized gates
=================================

With ``-max_bits 256`` on synthesis's clock gating, 395 gates remained, and
the tree builder buffered behind each gate. In a scratch build at 3 and 4
threads, with the hold repair stage of run ``route_r7``, the power runs gave
the figures below.

=============================== ============== ==============
Figure                          ``so_r7``      ``-max_bits 256``
=============================== ============== ==============
Clock gates in the netlist      1,537          395
Cells, full load                37.34 mW       34.20 mW
Cells, quarter load             19.13 mW       15.71 mW
Quarter / full load, cells      51.2%          45.9%
Quarter / full load, total      44.3%          41.6%
Idle / full load, cells         3.8%           3.4%
Flow setup slack                +28.4 ps       +12.9 ps
=============================== ============== ==============

The fixed rows of the split fell from 8.0 to 4.6 mW. The change was not
kept. In that build the sign-off command's electrical group failed on the
scan-enable tree (0.44 ns of slew at a second-level buffer, limit 0.32 ns),
and with BUFx16f on the tree's upper levels the placement moved and the
first routing stage ended on an open at a buffer pin that two reroutes did
not clear. The total figure takes the macros' access-rate power of the
``so_r7`` windows, which synthesis does not change.

3. What the limit needs
=======================

If every root gate closed in each cycle in which no register of its unit
changes, the fixed rows would follow the work too. At the 0.38 of the
registers behind gates they would give about 38.3% of full-load cell power
with the gates as they are and 37.8% with the wider gates, so either stays
under the 40% limit by less than 2.2 points. Reaching it therefore needs
root-gate enables that track each unit's register updates, a change of the
frozen RTL in every unit behind a root gate, and the wider gates only add
margin. The quarter-load rows stay in ``signoff/pending`` with the figures
of run ``so_r7``.
