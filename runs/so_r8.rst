..
   ============================================================================
   so_r8.rst  Whole sign-off run with no M6 reserve in global routing
   ============================================================================

=========================================================
Whole sign-off run with no M6 reserve in routing (so_r8)
=========================================================

1. Run
======

``make signoff`` rebuilt commit ``49fd273`` (RTL frozen at ``c8e0114``,
hold repair stage of run ``route_r7``, no M6 tracks held back in global
routing as in run ``route_r8``) from an empty build folder to GDS at 12
threads, ran the sign-off command whole with ``--record`` at 12 threads,
then the project's own checks, ``make views`` and ``make power-split``. The
command took 28 minutes. Its verdict was::

    SIGNOFF PASS amrum_ppf: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

The lock item was not applicable because the run's checkout had no lock
folder beside it. The command wrote its figures to ``runs/signoff.csv``,
which is that file as committed. The layout picture ``amrum_ppf_route.png``
and the drop map ``amrum_ppf_ir.png`` in ``runs/`` are those of this run.

2. Results
==========

Global routing ended with no overflow in any round, where every run since
``pdn_r3`` had kept one track over at the west side of bank 1's register
file column. The first routing stage closed with no marker, and the second
left one, which one reroute of the marked net cleared. The figures of the
run are listed below, beside those of run ``so_r7``.

============================== ========================= =========================
Figure                         ``so_r7``                 ``so_r8``
============================== ========================= =========================
Setup slack (func, SS)         +35.1 ps                  +46.7 ps
Hold slack (FF)                +9.2 ps                   +8.6 ps
Clock latency, skew            331 ps, 21.8 ps           328 ps, 24.3 ps
Port skew (core_clk, SS)       12.7 ps                   12.2 ps
Placed cells                   108,615                   107,911
Hold cells of the repair       1,038                     959
Global-route overflow          1 track                   0
Router violations              0                         0
Static drop, VDD               1.80% (12.6 mV)           1.80% (12.6 mV)
Static drop, VSS               1.89% (13.2 mV)           1.89% (13.2 mV)
DRC outside the stock rules    0                         0
Power, workload                93.3 mW                   93.7 mW
Lines, branches                99.7%, 99.2%              99.7%, 99.2%
Mutants, all and control       29 of 30, 17 of 20        29 of 30, 17 of 20
============================== ========================= =========================

3. Project checks
=================

The project's own checks on the same routed netlist and database are listed
below.

======================== ============================================= =======
Check                    Figure                                        Verdict
======================== ============================================= =======
``check-slvt``           SLVT 3.88% of 107,911 standard cells          pass
``check-scan``           16 of 16 chains, 24,138 flops, 1,856 cycles   pass
``check-enables``        0 macro clock edges without a request         pass
``check-power``, ratios  idle 3.7%, quarter 51.8% (cells), 44.6% (all) miss
``check-power``, macros  every macro's access-rate power is seen       pass
``check-head``           5 cycles at most, limit 8                     pass
``check-clocks``         core_clk 336 ps, skew 22 ps, reg_clk 350 ps   pass
``check-xprop``          80 triangles, 0 cycles with an unknown output pass
======================== ============================================= =======

The quarter-load clock group rose from 8.7 to 9.1 mW with the new
placement's tree, so both ratios are about half a point above those of run
``so_r7``. They stay in ``signoff/pending`` with these figures. ``make
views`` wrote every view, and the drop map's summary gave 12.61 mV worst on
VDD and 13.23 mV on VSS over 196,512 supply pins of each rail.
