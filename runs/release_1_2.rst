..
   ============================================================================
   release_1_2.rst  Release 1.2: the released block and the six-bank derivative
   ============================================================================

======================================================
Release 1.2
======================================================

1. Runs
=======

Release 1.2 is the build of commit ``52881f0``. Each level was built from
a clean checkout of that commit with the lock beside it and an empty build
folder, at the fixed 12 build threads, and the two checkouts ran side by
side. The runs are listed below.

=================================== ======================================== ========================
Run                                 Command                                  Result
=================================== ======================================== ========================
``so_r14``, ``amrum_ppf``           ``make signoff-level LEVEL=amrum_ppf     SIGNOFF PASS, 28 checks;
                                    SIGNOFF_ARGS=--record THREADS=6``        every project check and
                                                                             the views check pass
``release_1_2``, ``amrum_ppf``      ``signoff run signoff/amrum_ppf.toml     SIGNOFF PASS, 29 checks;
                                    -j 6 --release``                         record 54 of 54, lock
                                                                             2 of 2, in 46 min
``so6_r1``, ``amrum_ppf6``          ``make signoff-level LEVEL=amrum_ppf6    SIGNOFF FAIL, 27 checks
                                    SIGNOFF_ARGS=--record``                  passed, electrical
                                                                             failed; every project
                                                                             check and the views
                                                                             check pass
``amrum_ppf6`` release run          not made                                 the electrical item is
                                                                             open
=================================== ======================================== ========================

The runs were made per level rather than by one ``make signoff``, which
runs the same target for both levels one after the other, so that both
fitted in this revision's time.

2. The released level
=====================

The released block did not move. Its netlist, routed DEF and GDS (time
stamps aside) equal release 1.1's, and its 52 recorded figures equal those
of ``so_r13`` (``runs/so_r14.rst``).

3. The derivative beside release 1.1
====================================

The derivative's figures from run ``so6_r1`` stand beside release 1.1's
(run ``so_r13``) below.

=================================== ========================== ==========================
Figure                              Release 1.1 (``so_r13``)   ``amrum_ppf6`` (``so6_r1``)
=================================== ========================== ==========================
Banks, macros, staged blocks        3, 16, 768                 6, 28, 1,536
Bounding box                        193.266 x 251.370 um       288.090 x 247.860 um
L area                              40,926.7 um2               60,163.8 um2
Synthesized cells                   78,660                     113,907
Standard cells, routed              95,555                     138,823
Utilization of the free area        63.3% placed, 66.4% routed 61.9% at the floorplan,
                                                               68.7% routed
Hold cells, all and on stitches     6,235, 382                 8,997, 515
Setup and hold slack, sign-off      +39.3 ps, +8.3 ps          +6.1 ps, +3.6 ps
Slew limit at SS                    met                        2 pins over, 0.334 ns
Static drop, worst rail             1.79%                      1.33%
Full-load power, cells and total    34.35, 75.48 mW            44.90, 93.14 mW
Quarter / full load, cells and all  37.3%, 33.8%               35.6%, 31.1%
Idle / full load, cells             3.9%                       4.1%
SLVT share                          9.90%                      16.16%
Sustained rate, per 1,000 cycles    802                        939
Head to ``tri_valid``               5 cycles                   5 cycles
Mutants, all and control            30 of 30, 18 of 20         30 of 30, 17 of 20
=================================== ========================== ==========================

Power figures are at the typical corner on each final netlist, after the
warm-up that each run discards (1,536 fetches at three banks and 3,072 at
six), and rest on estimated macro figures.

4. Open
=======

The derivative's slew item (``signoff/pending``, ``runs/so6_r1.rst``) keeps
it from sign-off, and its release run was not made. Its outline is held by
its layout settings and the floorplan check, and is not yet in the locked
limits.
