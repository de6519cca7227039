..
   ============================================================================
   release_1_2.rst  Release 1.2: the released block and the six-bank derivative
   ============================================================================

======================================================
Release 1.2
======================================================

1. Runs
=======

Release 1.2 is the build of commit ``3da2859``. Each level was built from
a clean checkout of that commit with the lock beside it and an empty build
folder, at the fixed 12 build threads, and the two checkouts ran side by
side. Each level's release run then ran on its own build, without
``--record``. The runs are listed below.

=================================== ======================================== ========================
Run                                 Command                                  Result
=================================== ======================================== ========================
``so6_r2``, ``amrum_ppf6``          ``make signoff-level LEVEL=amrum_ppf6    SIGNOFF PASS, 28 checks;
                                    SIGNOFF_ARGS=--record``                  every project check and
                                                                             the views check pass,
                                                                             in 86 min
``rel12_ppf6``, ``amrum_ppf6``      ``signoff run signoff/amrum_ppf6.toml    SIGNOFF PASS, 29 checks;
                                    -j 6 --release``                         record 54 of 54, lock
                                                                             2 of 2, in 64 min
``so_r16``, ``amrum_ppf``           ``make signoff-level LEVEL=amrum_ppf     SIGNOFF PASS, 28 checks;
                                    SIGNOFF_ARGS=--record THREADS=4``        every project check and
                                                                             the views check pass,
                                                                             in 78 min
``rel12_ppf``, ``amrum_ppf``        ``signoff run signoff/amrum_ppf.toml     SIGNOFF PASS, 29 checks;
                                    -j 4 --release``                         record 54 of 54, lock
                                                                             2 of 2, in 60 min
=================================== ======================================== ========================

The runs were made per level rather than by one ``make signoff``, which
runs the same target for both levels one after the other, so that both
fitted in this revision's time. The released level ran at four jobs to
leave memory for the derivative's run beside it.

The first release build, commit ``52881f0`` (runs ``so_r14``, ``so6_r1``
and the released level's release run ``release_1_2`` in
``runs/runs.csv``), signed off the released level, but the derivative
failed the slew limit at SS on chain 2's scan input net. Commit
``2fd20ad`` added the driving buffer of ``runs/so6_r2.rst``, and its runs
``so_r15`` (released level, SIGNOFF PASS, and a release run with SIGNOFF
PASS, record 54 of 54) and ``so6_r2a`` (derivative, stopped after it
showed the slew rows empty) led to the release commit.

2. The released level
=====================

The released block did not move. Its netlist and routed DEF equal release
1.1's, and its 52 recorded figures equal those of ``so_r13``
(``runs/so_r15.rst``).

3. The derivative beside release 1.1
====================================

The derivative's figures from run ``so6_r2`` stand beside release 1.1's
(run ``so_r13``) below.

=================================== ========================== ==========================
Figure                              Release 1.1 (``so_r13``)   ``amrum_ppf6`` (``so6_r2``)
=================================== ========================== ==========================
Banks, macros, staged blocks        3, 16, 768                 6, 28, 1,536
Bounding box                        193.266 x 251.370 um       288.090 x 247.860 um
L area                              40,926.7 um2               60,163.8 um2
Synthesized cells                   78,660                     113,907
Standard cells, routed              95,555                     139,479
Utilization of the free area        63.3% placed, 66.4% routed 61.9% at the floorplan,
                                                               68.9% routed
Hold cells, all and on stitches     6,235, 382                 9,376, 557
Setup and hold slack, sign-off      +39.3 ps, +8.3 ps          +9.8 ps, +8.6 ps
Worst slew at SS                    met                        0.271 ns
Static drop, worst rail             1.79%                      1.33%
Full-load power, cells and total    34.35, 75.48 mW            44.95, 93.19 mW
Quarter / full load, cells and all  37.3%, 33.8%               35.5%, 31.1%
Idle / full load, cells             3.9%                       4.0%
SLVT share                          9.90%                      13.18%
Sustained rate, per 1,000 cycles    802                        939
Head to ``tri_valid``               5 cycles                   5 cycles
Mutants, all and control            30 of 30, 18 of 20         30 of 30, 17 of 20
=================================== ========================== ==========================

Power figures are at the typical corner on each final netlist, after the
warm-up that each run discards (1,536 fetches at three banks and 3,072 at
six), and rest on estimated macro figures.

4. Open
=======

The derivative's outline is held by its layout settings and the floorplan
check, and is not yet in the locked limits. Survivor 91 of the six-bank
mutant draw has no test and no proof (verification document, section
6.2).
