..
   ============================================================================
   route_r2.rst  Routed layout to GDS and sign-off's timing checks
   ============================================================================

==============================================
Routed layout and sign-off timing (route_r2)
==============================================

1. Run
======

The netlist of commit 0507e5d (80,653 cells, after the fetch unit's ID
table had lost its unwritten entries) went from synthesis to GDS with the
settings of run ``route_r1``: hold margin 10 ps, placement density 0.10
above the utilization, the notch keep-out and the macro grid without M6.
The flow's own checks gave:

::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    (first global route; 0 after the repairs)
    [INFO DRT-0199]   Number of violations = 0.
    PASS     flow_setup           worst setup slack 49.9 ps, TNS 0.0 ps
    PASS     flow_hold            worst hold slack 2.4 ps, TNS 0.0 ps
    FLOW CHECK PASS (9 checks)
    CHECK PASS (9 checks)                                    (floorplan check)
    SIGNOFF PARTIAL amrum_ppf (not signed off): 5 passed     (early run)

The merged GDS had its pins on datatype 251, the pin datatype of the
platform's layer map, and not on 16. ``scripts/gds_pins.py`` first looked
for datatype 16 and stopped with an error, as meant. It now draws every pin
on its metal from the layer map, which added one piece of M5 under one pin.

2. Sign-off timing
==================

``signoff run --only slack,electrical,clocks`` on this layout failed two of
its three groups:

::

    FAIL  electrical   10 of 13 items passed, 629 s
          fail slew/func/SS: 1 pins over; worst hold24236/Y 0.3769 ns (at most 0.32)
          fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], ...
    FAIL  slack        33 of 36 items passed, 631 s
          fail hold/shift/SS: -0.049531 ns (at least 0), scan_in[10] to u_reg_reset_sync.first_stage$_DFF_P_/SI; 15 of 51063 endpoints miss
          fail hold/shift/FF: -0.036371 ns (at least 0), scan_in[0] to u_window.has_next[866]$_DFFE_PP_/SI; 12 of 51063 endpoints miss

The worst slacks of its reports are listed below.

============ ============== ============== ==============
Mode         Corner         Setup          Hold
============ ============== ============== ==============
func         SS             +55.5 ps       +5.9 ps
func         TT             +176.3 ps      +4.5 ps
func         FF             +218.8 ps      +4.2 ps
shift        SS             +874.0 ps      -49.1 ps
shift        FF             +914.5 ps      -36.4 ps
============ ============== ============== ==============

The clocks group was stopped after 22 minutes on a loaded machine, when the
next run superseded this layout, and gave no verdict.

3. Diagnosis
============

The scan inputs drove the first flop of each chain directly. The
functional constraints hold ``scan_in`` constant, so neither the flow's
port buffering nor its hold repair saw these paths, while the shift
constraints give them no minimum input delay against the mean clock
arrival. The first flop of a chain, 15 to 30 ps later than that mean, then
missed hold by up to 50 ps, and the ports had no buffer.

The slew fault was a hold cell that the repair on the global routes had put
at the end of a long wire after the slew and load repair of that stage.

4. Fixes
========

The scan stitch now puts a BUFx4 at each scan input and two HB4xp67 behind
it (about 29 ps each at FF and 52 ps at SS), kept from the repairs. A hook
after global routing repairs slew and load once more and then hold again.
Run ``route_r3`` records the result.
