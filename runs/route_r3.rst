..
   ============================================================================
   route_r3.rst  Scan input cells, slew repair after hold, sign-off timing
   ============================================================================

====================================================
Scan input cells and sign-off timing (route_r3)
====================================================

1. Run
======

The netlist of run ``route_r2`` went through the flow again with the two
fixes of that run: a BUFx4 and two HB4xp67 between each scan input and its
chain, and a slew, load and hold repair after the repair on the global
routes. The flow's checks gave:

::

    [INFO RSZ-0034] Found 2 slew violations.                 (hook after global routing)
    [INFO RSZ-0032] Inserted 551 hold buffers.
    (no overflow in any round of global routing)
    [INFO DRT-0199]   Number of violations = 0.
    PASS     flow_setup           worst setup slack 34.0 ps, TNS 0.0 ps
    PASS     flow_hold            worst hold slack 4.4 ps, TNS 0.0 ps
    FLOW CHECK PASS (9 checks)
    SIGNOFF PARTIAL amrum_ppf (not signed off): 5 passed     (early run)

2. Sign-off
===========

``signoff run --only slack,electrical,clocks`` now passed the slack group,
in both modes at all three corners, and failed one item of the electrical
group:

::

    FAIL  electrical   11 of 13 items passed, 592 s
          fail slew/func/SS: 1 pins over; worst u_list_reader.ring_data[16][64]$_DFFE_PP_/SI 0.324 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 594 s

The scan inputs now have their port buffers, and the hold cell's slew of
run ``route_r2`` is gone. The last fault is a scan input 4 ps over the
library's limit on extracted wires, on a net that the estimate of the
global routes put just under it. The flow now repairs slew to 90% of the
limit, and run ``route_r4`` records the result.

The layout group (``--only placement,macros,grid,routing,antenna``) passed:

::

    PASS  placement    4 of 4 items passed, 25 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  routing      6 of 6 items passed, 419 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  macros       19 of 19 items passed, 424 s
    N/A   antenna      the kit has no antenna rules
    figures: die_area_um2=48289 core_area_um2=48289 cell_area_um2=16741 wire_length_um=8.9861e+05

3. Figures
==========

The figures of runs ``route_r2`` and ``route_r3`` are listed below.

=================================== ================== ==================
Figure                              route_r2           route_r3
=================================== ================== ==================
Flow check, setup, extracted        +49.9 ps           +34.0 ps
Flow check, hold, extracted         +2.4 ps            +4.4 ps
Sign-off hold, shift, SS            -49.5 ps           meets
Sign-off slack group                fails 3 items      passes
Sign-off slew faults                1 (hold cell)      1 (scan input)
Ports without a buffer              16                 0
Standard cells, routed              102,732            104,546
=================================== ================== ==================
