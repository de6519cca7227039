..
   ============================================================================
   place_r2.rst  Setup repair, slice regions, outline shape and scan_en
   ============================================================================

======================================================
Placement trials at six banks (place_r2)
======================================================

1. Runs
=======

Two netlists at ``NUM_BANKS = 6`` were placed with one change at a time.
Trials A to K used a frozen copy of the netlist of 113,935 cells, and
trials L to N the netlist of 112,799 cells that followed it. Every trial
was timed at the slow corner with ideal clocks and routed globally by
``make place-report``.

2. Setup repair and slice regions
=================================

Trial B added setup repair on the placed wires after the slew and load
repair. Setup went from a WNS of -133.9 ps to a worst slack of +53.7 ps,
at no cost in overflow. Trial C then held each bank's registers to an
inclusive region over its tile and half the corridor. Global placement
crowded the rest of the cells out of those regions, and the result was
unusable:

::

    timing  setup WNS -1095.8 ps, TNS -1426829.1 ps
    congestion  20000 crowded gcells, overflow 533430 tracks

The regions were dropped. The slices stay free to move, and their distance
from the tiles is watched instead.

3. Outline shape and notch column
=================================

With the repair in place, the shape of the outline and the width of the
column between the arm and the notch were varied. The overflow is
concentrated at the notch corner, where the lanes meet the data of all
banks, and it fell as the corridor under the notch grew.

===== ====== ====== ====== ================== =================
Trial H/W    Column Band   Worst slack (ps)   Overflow (tracks)
===== ====== ====== ====== ================== =================
A     0.92   10     35     -133.9, no repair  9,669
B     0.92   10     35     +53.7              9,699
D     0.92   10     25     +43.9              12,708
G     1.00   10     35     +55.9              5,904
H     1.10   10     35     +57.2              4,736
I     1.00   16     35     +54.1              4,618
J     1.10   16     35     +55.3              3,896
K     1.05   16     35     +64.1              6,217
===== ====== ====== ====== ================== =================

A lower south band (D) made it worse. Trial J was kept: H/W = 1.1 and a
notch column of 16 um. The spread between neighbouring trials shows that
one run decides little below about 1,500 tracks.

4. scan_en and the notch corner
===============================

On the next netlist the floorplan check failed on the J placement:

::

    FAIL  scan  1 faults, first: scan_en reaches 28974 of 28974 flops, 26 levels deep, fanout up to 68

The slew repair had buffered ``scan_en`` as a chain of 26 levels. The scan
script now builds its own tree after stitching and keeps it from the
repairs, which gave 8 levels from the port and a fanout of at most 48. The
buffers that placement had put on ``scan_en`` are removed as dead logic.

A density limit around the notch corner during global placement was tried
last. A limit kept through legalization failed it, because the taps under
it could not be checked legal, so the limit is now removed after global
placement.

======================= ================ =================
Trial                   Worst slack (ps) Overflow (tracks)
======================= ================ =================
J, own scan_en tree     +41.0            7,216
M, 50% within 30 um     +53.2            6,360
N, 40% within 40 um     +54.1            4,008
======================= ================ =================

Trial N was kept. Hold was not repaired and no detailed routing was run.
