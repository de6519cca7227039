   ============================================================================
   so_r13.rst  Whole sign-off run of release 1.1
   ============================================================================

=============================================
Whole sign-off run of release 1.1 (so_r13)
=============================================

1. Run
======

``make signoff`` rebuilt commit ``6f8ce2a`` from an empty build folder in a
clean checkout with the lock beside it, at 12 threads: synthesis, the flow
to GDS (4 minutes), the sign-off command whole with ``--record``
(23 minutes), the project's own checks, the views and the check of
the timing models. The target ended with exit status 0 after 34
minutes. The command's verdict was::

    SIGNOFF PASS amrum_ppf: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The lock item passed (3 of 3, the bench among them), and so did the
die-area goal (``goals``, 48,581.3 um² against at most 48,581.3). The
command wrote its figures to ``runs/signoff.csv``, which is that file as
committed. The pictures ``amrum_ppf_route.png``, ``amrum_ppf_place.png`` and
``amrum_ppf_ir.png`` come from this run, and ``runs/so_r13_timing.rst`` is
the excerpt of its timing reports. The layout is the one of runs
``hold_t8`` and ``so_r12``: the final netlist and DEF of ``so_r12`` and of
this run have the same SHA-256.

2. Project checks
=================

Every project check passed. Their lines are listed below::

    check-slvt     PASS  SLVT 9.90% of 95555 standard cells, limit 32%
    check-scan     PASS  16 of 16 chains shift through, 24138 flops, 1856 cycles at 10 ns
    check-enables  PASS  0 macro clock edges without a request, 0 in the idle window, 16 macros
    check-power    PASS  idle 3.9% and quarter 37.3% of full-load standard-cell power,
                         quarter 33.8% of full-load total power
    check-head     PASS  window head to tri_valid 5 cycles at most, limit 8
    check-clocks   PASS  core_clk insertion 371 ps mean, skew 34 ps, reg_clk insertion
                         382 ps mean, skew 2 ps, 27 macro clock pins
    check-xprop    PASS  80 triangles seen, 0 cycles with an unknown control output
    VIEWS CHECK PASS (0 failures, tolerance +25 and -50 ps)

The power check's windows, the same as in release 1.0, gave the figures
below, in mW, at the typical corner.

=========== =========== =========== ========= =========
Run         Cells       Macros      Total     Cycles
=========== =========== =========== ========= =========
Workload    34.347      41.132      75.479    12,284
Quarter     12.811      12.681      25.492    41,275
Idle        1.325       0.000       1.325     2,003
=========== =========== =========== ========= =========

3. Figures
==========

The main figures are listed below against run ``so_r10`` (release 1.0).
The hold cells come from ``make stitch-report`` on this run's fast-corner
parasitics.

=================================== ============== ==============
Figure                              ``so_r10``     ``so_r13``
=================================== ============== ==============
Setup slack, sign-off               +19.2 ps       +39.3 ps
Hold slack, sign-off                +5.6 ps        +8.3 ps
Synthesized cells                   78,660         78,660
Standard cells routed               119,530        95,555
Cell area                           17,529 um²     16,027 um²
Hold cells, all                     30,291         6,235
Hold cells on scan-stitch chains    24,153         382
Worst scan-stitch hold, shift, FF   +8.9 ps        +8.4 ps
Signal wire                         987,436 um     1,024,388 um
Power, command's workload run       89.6 mW        89.3 mW
Cell power, full and quarter load   34.65, 12.89   34.35, 12.81
                                    mW             mW
Cell leakage, full load (typical)   0.242 mW       0.242 mW
Static drop, VDD and VSS            1.75%, 1.79%   1.75%, 1.79%
Quarter / full load, cells          37.2%          37.3%
Quarter / full load, total          33.7%          33.8%
Idle / full load, cells             3.9%           3.9%
Mutants, all and control            30/30, 18/20   30/30, 18/20
Timing models against flat timing   -32.6 ps       -33.4 ps
=================================== ============== ==============

Of the 6,235 hold cells, 934 are the output port buffers (HB1xp67), 3,400
stand in chains into D pins (1,139 behind input ports, 1,990 between flops
whose clock paths part in the tree, 269 between the two clocks and 2 with
no hold path, in functional mode), 583 before
macro pins and 382 on scan stitches. The worst stitch, on one leaf net,
holds +8.4 ps in shift mode at FF.

4. Not checked
==============

The DRC deck ran on 104 of the die's 520 windows, as the command draws
them. Macro power rests on the kit's placeholder SRAM views and the
specification's per-access figures, so power and drop are estimates. The
mutant check left survivors 95 and 104 in control logic (verification
document, section 6.2).
