..
   ============================================================================
   place_r3.rst  Placement at three banks
   ============================================================================

===================================
Placement at three banks (place_r3)
===================================

1. Run
======

Synthesis moved to ``NUM_BANKS = 3`` (``runs/syn_trial.rst``), and the
netlist of 79,616 cells and 23,772 registers (commit 5d4308e, RTL and flow
uncommitted) went through ``make place``. The row plan now puts one bank in
three in the west arm, so the strip holds banks 0 and 1 and the arm bank 2,
and the link RFs moved to the west end of the strip, facing a channel along
the west edge. The run was timed at the slow corner with ideal clocks and
routed globally by ``make place-report``.

2. Outline shape
================

At H/W = 1.1, kept from ``place_r2``, the corridor under the notch shrank to
7 um, because the smaller outline left 0.55 H barely above the south band
and the strip. The overflow returned to the notch corner. Three shapes were
placed.

===== =================== ================ =================
H/W   Corridor under the  Worst slack (ps) Overflow (tracks)
      notch (um)
===== =================== ================ =================
1.1   7.0                 +64.2            4,371
1.2   12.7                +66.6            1,578
1.3   18.1                +71.1            1,133
===== =================== ================ =================

H/W = 1.3 was kept. Both rows still lie within 0.65 to 1.0 of their width
(0.948 and 0.764).

3. Clock gate test enables
==========================

Sign-off's early run on that placement failed:

::

    FAIL  constrained  17 of 19 items passed, 434 s
          fail endpoints/shift: 21 endpoints are unconstrained: u_fetch.id_bank[27]$_DFFE_PP_/SI, ...

Synthesis had added 1,460 clock gates with their test enable tied low.
In shift mode their registers are clocked only while the functional enable
is high, and for these 21 registers the case analysis held it low. The
scan swap now connects the test enable of every tied gate to
``scan_mode``, as the wrappers' gates have it, and removes the ties. The
floorplan check traces every gate's test enable to ``scan_mode`` and failed
on the earlier placement.

::

    FAIL  scan  1 faults, first: 1460 of 1496 clock gates take no test enable from scan_mode, first clockgate$_1

4. Result
=========

The placement after the fix gave these lines.

::

    outline  box 191.538 x 249.210 um, notch corner 124.524 137.160, L area 40224.3 um2
    outline  utilization 61.87 % of the free area
    scan  23772 flops swapped, 0 with an output inverter, 1460 clock gates on scan_mode
    scan  scan_en tree of 567 buffers in 4 levels
    timing  setup worst 51.3 ps (WNS 0.0 ps), TNS 0.0 ps, hold worst 11.9 ps
    cells  93409 placed instances: 86592 standard cells (23772 scan flops, 4146 buffers), 6801 taps
    congestion  670 crowded gcells, overflow 1168 tracks
    CHECK PASS (9 checks)

=============================== ================ ================
Figure                          H/W 1.3, before  H/W 1.3, gates
                                the gate fix     on scan_mode
=============================== ================ ================
Worst setup slack               +71.1 ps         +51.3 ps
Global route overflow           1,133 tracks     1,168 tracks
Standard cells                  88,085           86,592
Standard cell area              15,307.9 um2     15,267.7 um2
SLVT share                      7.7%             4.1%
Floorplan check                 fails (scan)     passes
=============================== ================ ================

The worst setup paths end in the slice of bank 1. The registers of banks 0
and 1 lie a median of 91 and 47 um west of their tiles. The check failed as
meant on a copy of this DEF with ``tri_data[5]`` moved to the west edge
(``FAIL pins 1 pins off their edge, first: tri_data[5] at 0.000 50.004,
not on the notch edge``) and on a copy of the settings with a utilization
of 70.

Hold was not repaired, no detailed routing was run, and no IR drop was
analysed. Sign-off's early run on this DEF is recorded in section 5.

5. Sign-off early run
=====================

``signoff run signoff/amrum_ppf.toml --early`` on the final DEF passed
lock, placement (taps), exceptions and sdc, and failed constrained:

::

    FAIL  constrained  17 of 19 items passed, 435 s
          fail endpoints/shift: 18 endpoints are unconstrained: u_fetch.id_bank[75]$_DFFE_PP_/SI, u_fetch.id_bank[84]$_DFFE_PP_/SI, u_fetch.id_set[117]$_DFFE_PP_/SI, ...
    SIGNOFF FAIL amrum_ppf (not signed off): 4 passed; failed: constrained

The gate fix took the count from 21 to 18 but did not clear it. Both the
launching and the capturing register of each such hop sit behind a clock
gate that synthesis added, with its test enable now on ``scan_mode``, and
a timer session with the shift constraints reports the launching pin as an
internal startpoint with no clock. The cause is not found yet, and the
item stays open.
