   ============================================================================
   so_r11.rst  Whole run of the first 1.1 flow, stopped on a slew failure
   ============================================================================

==================================================================
Whole run of the first 1.1 flow, stopped on a slew failure (so_r11)
==================================================================

1. Run
======

``make signoff`` with ``--record`` started on commit ``6bc55d0`` in a clean
checkout with the lock beside it and an empty build folder, at 12 threads.
The flow reached GDS in 4 minutes and repeated run ``hold_t6`` exactly
(``runs/stitch_r1.rst``): 95,618 standard cells, the first route with
three markers and the second with none, flow check setup +33.4 ps and hold
+8.5 ps. The clock report of this build is the one given in the floorplan
document, section 7.4, for release 1.0's comparison.

The command's items up to ``rtl`` passed, the lock among them (3 of 3
items), and ``electrical`` failed::

    FAIL  electrical   11 of 13 items passed, 365 s
        fail slew/func/SS: 18 pins over; worst rebuffer1816/A 0.3605 ns (at most 0.32), rebuffer1817/A 0.3572 ns (at most 0.32)
        fail slew/shift/SS: 18 pins over; worst rebuffer1816/A 0.3605 ns (at most 0.32), rebuffer1817/A 0.3572 ns (at most 0.32)

The run was stopped during the constraint audit, since the build had to be
made again; it wrote no figures to ``runs/signoff.csv``.

2. Cause
========

The 18 pins are the test enables of clock gates and four buffers on one
net of the ``scan_mode`` tree. Its buffer ``rebuffer1813``, at the west
edge, drives that net over 84 um. Placement had made it a BUFx12f, and the
repair on the global routes turned it into a BUFx2. The functional
constraints hold ``scan_mode`` at 0, so the flow's timer gives its nets no
slew, and a repair that makes room or saves area sees no cost in shrinking
their buffers. Sign-off judges slew on those nets in both modes. Release
1.0 kept the BUFx12f by chance.

The hold repair stage now runs its slew and load repair with
``scan_mode`` free (``flow/hold_repair.tcl``). In run ``hold_t7`` it
buffered the net and sized the driver, and the command's ``electrical``
item passed on run ``hold_t8``. That trial also showed the router's dead
ends on clock leaf nets, which the flow answers by giving the clock
routing rule to the trunk nets alone (floorplan document, section 7.3).
