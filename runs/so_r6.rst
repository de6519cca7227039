..
   ============================================================================
   so_r6.rst  Whole sign-off run with hold repair on extracted wires
   ============================================================================

==========================================================
Whole sign-off run with hold repair after routing (so_r6)
==========================================================

1. Run
======

``make signoff`` rebuilt commit ``cc19da4`` (hold repair on extracted wires
of run ``route_r5``, hand-off views) from an empty build folder to GDS at
12 threads and ran the sign-off command whole with ``--record`` at 12
threads, then the project's own checks and ``make views``. The command took
31 minutes. Its verdict was::

    SIGNOFF FAIL amrum_ppf (not signed off): 26 passed; failed: electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one failing item was a slew at the slow corner in both modes::

    fail slew/func/SS: 1 pins over; worst hold31479/Y 0.3925 ns (at most 0.32)

``hold31479`` is an ``HB1xp67`` that the hold repair after routing put at
the end of a long wire. That repair had no slew repair after it. Commit
``70f449a`` added one, and its build then stopped in routing (run
``route_r6`` in ``runs/route_r5.rst``), so the repair was taken out of the
flow again. The command's record of this run was not committed, because
the run failed.

2. Results
==========

The figures of the run are listed below, beside those of run ``so_r5``.

============================== ========================= =========================
Figure                         ``so_r5``                 ``so_r6``
============================== ========================= =========================
Setup slack (func, SS)         +35.2 ps                  +28.5 ps
Hold slack (func, FF)          +6.6 ps                   +7.2 ps
Clock latency, skew            331 ps, 22.9 ps           331 ps, 35.6 ps
Port skew                      12.7 ps                   23.4 ps
Placed cells                   107,577                   108,617
Global-route overflow          1 track                   1 track
Router violations              0                         0
Static drop, VSS               1.89% (13.2 mV)           1.90% (13.3 mV)
DRC outside the stock rules    0                         0
Power, workload                93.2 mW                   93.7 mW
Slew items                     pass                      1 pin over, SS
============================== ========================= =========================

The project's checks gave the same verdicts as run ``so_r5``: SLVT 3.94%,
16 of 16 chains, no macro enable without a request, head to ``tri_valid``
5 cycles, core_clk skew 38 ps at the register pins, no unknown control
output, and the power check's quarter-load ratios missed at 51.2% of
full-load cell power and 44.3% of total power. ``make views`` built every
hand-off view, and the drop map gave 12.66 mV on VDD and 13.27 mV on VSS.
