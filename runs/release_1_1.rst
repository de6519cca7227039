   ============================================================================
   release_1_1.rst  Release 1.1 of amrum_ppf
   ============================================================================

==========================
Release 1.1 (release_1_1)
==========================

1. Runs
=======

Release 1.1 rests on two runs of one build of commit ``6f8ce2a``, made in a
clean checkout with the lock beside it and an empty build folder, at 12
threads. It keeps the RTL, the bench and the frozen outline of release 1.0
(commit ``11a57e8``, runs ``so_r10`` and ``release_1_0``), which stays
buildable from its commit.

- ``make signoff`` (run ``so_r13``, ``runs/so_r13.rst``) built the flow to
  GDS, ran the sign-off command whole with ``--record``, the project's own
  checks, the views and the check of the timing models. It ended with exit
  status 0 and the verdict ``SIGNOFF PASS amrum_ppf: 28 passed``.
- ``signoff run signoff/amrum_ppf.toml -j 12 --release`` then ran the
  command again on the same build, without ``--record``, so that its
  record check compared the run with the ``runs/signoff.csv`` that
  ``so_r13`` wrote, which is the committed file. It took 27 minutes.

The release run's verdict was::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1418 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       54 of 54 items passed, 0 s
    SIGNOFF PASS amrum_ppf: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

``signoff/pending`` was empty, as the release bars require. The project's
own checks and the views check of ``so_r13`` all passed (``runs/so_r13.rst``,
section 2). The layout picture is that of this build.

.. image:: amrum_ppf_route.png
   :width: 240

2. What changed
===============

Release 1.1 changes the layout flow only (``runs/stitch_r1.rst``, floorplan
document, sections 5 to 8):

- The scan chains are stitched again along a walk of the built clock tree,
  so that consecutive flops share their leaf net (22,012 of 24,122 stitches
  between flops).
- The hold margin of 6 ps is kept on the extracted wires of the routing
  stage alone; the tree and global-route repairs keep none of their own.
- Input port buffers are BUFx2; output port buffers stay HB1xp67.
- The hold repair stage repairs the slew of the ``scan_mode`` nets, the
  clock routing rule covers the trunk nets alone, and a route that leaves a
  marker gets up to two marker repairs.
- The netlist and the layout are built at 12 threads whatever ``THREADS``
  says.

3. Figures
==========

=================================== ======================= =======================
Figure                              Release 1.0             Release 1.1
=================================== ======================= =======================
Hold cells, all                     30,291                  6,235
Hold cells on scan-stitch chains    24,153                  382
Standard cells routed               119,530                 95,555
Standard-cell area, routed          17,529.4 um²            16,026.8 um²
Setup and hold slack, sign-off      +19.2 ps, +5.6 ps       +39.3 ps, +8.3 ps
Die area (bounding box)             48,581.3 um²            48,581.3 um²
Utilization of the free area,       63.4%, 72.6%            63.3%, 66.4%
placed and routed
Cell power, full and quarter load   34.65, 12.89 mW         34.35, 12.81 mW
Cell leakage, full load             0.242 mW                0.242 mW
Quarter / full load                 37.2% cells, 33.7%      37.3% cells, 33.8%
Idle / full load                    3.9% cells              3.9% cells
Static drop at full-load power      1.75% VDD, 1.79% VSS    1.75% VDD, 1.79% VSS
Mutants, default draw               30 of 30, 18 of 20      30 of 30, 18 of 20
Timing models against flat timing   -32.6 ps at most        -33.4 ps at most
=================================== ======================= =======================

The aims of this release were at most 2,500 hold cells on scan-stitch
chains, at most 9,000 hold cells in all, at most 98,000 placed standard
cells, and setup and hold at least those of release 1.0; each is met. Cell
power fell by 0.9% at full load and 0.6% at quarter load, and cell leakage
at the typical corner did not change at the figure's precision: the hold
cells that left were small cells at the ends of short stitches, and the
longer stitches of the tree's order load the flops' outputs a little more.

4. Not checked
==============

The mutant check left survivors 95 and 104 in control logic, which the
verification document, section 6.2, explains. The DRC deck ran on a fifth
of the die's windows in each of the two runs. Power and drop rest on the
kit's placeholder SRAM views. The tree builder keeps 103 hold cells on its
lightest clock nets (``runs/stitch_r1.rst``, section 3). The CI run of commit ``c0b30a7``
from a clean clone passed all six steps in 19 min 19 s, while the release
run shared the machine (flow check: setup +34.6 ps, hold +7.8 ps, no router
marker).
