   ============================================================================
   so_r10.rst  Whole sign-off run of the release commit
   ============================================================================

=============================================
Whole sign-off run of the release (so_r10)
=============================================

1. Run
======

``make signoff`` rebuilt commit ``11a57e8`` from an empty build folder in a
clean checkout with the lock beside it, at 12 threads: synthesis, the flow
to GDS (3 minutes), the sign-off command whole with ``--record`` (31
minutes), the project's own checks, the views and the check of the timing
models. The target ended with exit status 0. The command's verdict was::

    SIGNOFF PASS amrum_ppf: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The lock item passed (2 of 2), and so did the die-area goal (``goals``,
48,581.3 um² against at most 48,581.3). The command wrote its figures to
``runs/signoff.csv``, which is that file as committed. The pictures
``amrum_ppf_route.png``, ``amrum_ppf_place.png`` and ``amrum_ppf_ir.png``
come from this run.

2. Project checks
=================

Every project check passed. Their lines are listed below::

    check-slvt     PASS  SLVT 7.61% of 119530 standard cells, limit 32%
    check-scan     PASS  16 of 16 chains shift through, 24138 flops, 1856 cycles at 10 ns
    check-enables  PASS  0 macro clock edges without a request, 0 in the idle window, 16 macros
    check-power    PASS  idle 3.9% and quarter 37.2% of full-load standard-cell power,
                         quarter 33.7% of full-load total power
    check-head     PASS  window head to tri_valid 5 cycles at most, limit 8
    check-clocks   PASS  core_clk insertion 398 ps mean, skew 29 ps, reg_clk insertion
                         402 ps mean, skew 4 ps, 27 macro clock pins
    check-xprop    PASS  80 triangles seen, 0 cycles with an unknown control output
    VIEWS CHECK PASS (0 failures, tolerance +25 and -50 ps)

The power check's windows gave the figures below, in mW, at the typical
corner.

=========== =========== =========== ========= =========
Run         Cells       Macros      Total     Cycles
=========== =========== =========== ========= =========
Workload    34.654      41.132      75.786    12,284
Quarter     12.889      12.681      25.571    41,275
Idle        1.335       0.000       1.335     2,003
=========== =========== =========== ========= =========

3. Figures
==========

The main figures are listed below against run ``so_r8``.

=================================== ============== ==============
Figure                              ``so_r8``      ``so_r10``
=================================== ============== ==============
Setup slack, sign-off               +46.7 ps       +19.2 ps
Hold slack, sign-off                +8.6 ps        +5.6 ps
Synthesized cells                   81,849         78,660
Standard cells placed               107,911        119,530
Cell area                           17,003 um²     17,529 um²
Power, command's workload run       93.7 mW        89.6 mW
Static drop, VDD and VSS            1.80%, 1.89%   1.75%, 1.79%
Quarter / full load, cells          51.8%          37.2%
Quarter / full load, total          44.6%          33.7%
Idle / full load, cells             3.7%           3.9%
Mutants, all and control            29/30, 17/20   30/30, 18/20
=================================== ============== ==============

Setup slack fell with the root gates placed by their groups, because the
core tree's insertion rose from 336 to 398 ps and the lookahead's issue
path gained the wait of a far failed lookup. The placed cells grew with
the hold repair's 20% slew margin and the scan-enable leaf runs of 24.

4. Not checked
==============

The DRC deck ran on 104 of the die's 520 windows, as the command draws
them. Macro power rests on the kit's placeholder SRAM views and the
specification's per-access figures, so power and drop are estimates. The
mutant check left survivors 95 and 104 in control logic (verification
document, section 6.2).
