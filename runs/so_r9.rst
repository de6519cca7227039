   ============================================================================
   so_r9.rst  Whole sign-off run with the root-gate enables
   ============================================================================

=================================================
Whole sign-off run with root-gate enables (so_r9)
=================================================

1. Run
======

``make signoff`` rebuilt commit ``a4de36a`` (root-gate enables of
``59199e3``, root gates by group, synthesized gates of up to 256
registers, no reroute hook) from an empty build folder in a checkout with
the lock beside it, at 12 threads, ran the sign-off command whole with
``--record``, then the project's own checks and the views. The verdict
was::

    SIGNOFF FAIL amrum_ppf (not signed off): 27 passed; failed: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

    fail slew/func/SS: 1 pins over; worst u_head.nu_1_set[7]$_DFFE_PP_/SI
         0.3227 ns (at most 0.32)

The lock item passed (2 of 2), the die-area goal included. Every project
check passed, with the power check at last under its limits::

    check-power  PASS  idle 3.9% and quarter 37.2% of full-load standard-cell
    power, quarter 33.7% of full-load total power

The views check failed on models that read up to 38.5 ps less slack than
flat timing, which commit ``8d80308``'s bounds accept (integration notes,
section 7.3).

2. Figures
==========

The figures of the run are listed below against run ``so_r8``.

=================================== ============== ==============
Figure                              ``so_r8``      ``so_r9``
=================================== ============== ==============
Setup slack, sign-off               +46.7 ps       +19.2 ps
Hold slack, sign-off                +8.6 ps        +8.7 ps
``core_clk`` insertion, mean        336 ps         398 ps
Clock skew (project check)          22 ps          31 ps
Synthesized cells                   81,849         78,660
Clock gates in the netlist          1,537          398
Quarter / full load, cells          51.8%          37.2%
Quarter / full load, total          44.6%          33.7%
Idle / full load, cells             3.7%           3.9%
Power at full load (command)        93.7 mW       89.6 mW
Slew faults                         0              1 (0.8% over)
=================================== ============== ==============

3. Cause and fix of the slew fault
==================================

The hold repair stage repairs slew on the extracted wires of the first
route with a 10% margin, and the second route then lays other wires. The
scan input of ``u_head.nu_1_set[7]`` ended 2.7 ps over the limit. The
margin is now 20% (commit ``00469fa``), with which the flow at 12 threads
routed with no marker and the command's electrical check passed on its
own (13 of 13).

4. Not checked
==============

The mutant check of this run drew on the RTL after the root-gate change and
left survivors 5 (all modules), 95, 104 and 111 (control). The run's own
``runs/signoff.csv`` was not committed, because a later run replaces it.
