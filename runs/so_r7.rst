..
   ============================================================================
   so_r7.rst  Whole sign-off run with the hold repair stage
   ============================================================================

=====================================================
Whole sign-off run with the hold repair stage (so_r7)
=====================================================

1. Run
======

``make signoff`` rebuilt commit ``1b6b962`` (RTL frozen at ``c8e0114``,
hold repair between two routing stages of run ``route_r7``) from an empty
build folder to GDS at 12 threads, ran the sign-off command whole with
``--record`` at 12 threads, then the project's own checks and
``make views``, and ``make power-split`` after them. The command took 31
minutes. Its verdict was::

    SIGNOFF PASS amrum_ppf: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

The lock item was not applicable because the run's checkout had no lock
folder beside it. The command wrote its figures to ``runs/signoff.csv``,
which is that file as committed. The layout picture ``amrum_ppf_route.png``
and the drop map ``amrum_ppf_ir.png`` (drawn by ``scripts/ir_map.py``, left
panel VDD, right panel VSS) in ``runs/`` are those of this run.

2. Results
==========

The figures of the run are listed below, beside those of run ``so_r5``.

============================== ========================= =========================
Figure                         ``so_r5``                 ``so_r7``
============================== ========================= =========================
Setup slack (func, SS)         +35.2 ps                  +35.1 ps
Hold slack (func and shift,    +6.6 ps                   +9.2 ps
FF)
Clock latency, skew            331 ps, 22.9 ps           331 ps, 21.8 ps
Port skew (core_clk, SS)       12.7 ps                   12.7 ps
``die_area_um2``               48,581.27                 48,581.27
Placed cells                   107,577                   108,615
Hold cells of the repair       none                      1,038
Global-route overflow          1 track                   1 track
Router violations              0                         0
Static drop, VDD               1.80% (12.6 mV)           1.80% (12.6 mV)
Static drop, VSS               1.89% (13.2 mV)           1.89% (13.2 mV)
DRC outside the stock rules    0                         0
Power, workload                93.2 mW                   93.3 mW
Lines, branches                99.7%, 99.2%              99.7%, 99.2%
Mutants, all and control       29 of 30, 17 of 20        29 of 30, 17 of 20
============================== ========================= =========================

The flow check of the same flow gave +9.6 ps of hold on the placement of
this run (``runs/route_r5.rst``, section 4), and every slew, capacitance
and port buffer item of the command passed.

3. Project checks
=================

The project's own checks on the same routed netlist and database are listed
below.

======================== ============================================= =======
Check                    Figure                                        Verdict
======================== ============================================= =======
``check-slvt``           SLVT 3.94% of 108,615 standard cells          pass
``check-scan``           16 of 16 chains, 24,138 flops, 1,856 cycles   pass
``check-enables``        0 macro clock edges without a request         pass
``check-power``, ratios  idle 3.8%, quarter 51.2% (cells), 44.3% (all) miss
``check-power``, macros  every macro's access-rate power is seen       pass
``check-head``           5 cycles at most, limit 8                     pass
``check-clocks``         core_clk 339 ps, skew 27 ps, reg_clk 353 ps   pass
``check-xprop``          80 triangles, 0 cycles with an unknown output pass
======================== ============================================= =======

The quarter-load ratios stay in ``signoff/pending``. Their split by clock
domain is recorded in ``runs/power_r3.rst``.

4. Hand-off views
=================

``make views`` wrote every view of the integration notes, section 7. The
drop map's summary gave 12.62 mV worst on VDD and 13.24 mV on VSS, over
197,746 supply pins of each rail.
