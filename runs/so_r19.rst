..
   ============================================================================
   so_r19.rst  Whole runs of both levels with the sizes and clock swaps
   ============================================================================

==========================================================================
Whole runs with the routing stage's sizes and clock swaps (so_r19, so6_r5)
==========================================================================

1. Runs
=======

The RTL is that of ``so_r18`` and ``so6_r4``, with the idle and status
repairs of commits ``3202184`` and ``b5c8c53``. Commit ``23284f7`` changes
the routing stage at both levels and the scan input drive at three banks
(floorplan document, section 8):

- ``flow/limit_eco.tcl`` sizes the drivers of pins over 300 ps of slew or
  over their load limit on the last route's extracted wires, port nets
  included, and routes only their nets again, in up to five variants that
  size one step further each, until one routes with no marker.
- ``flow/vt_eco.tcl`` gains hold by the clock where a hold path has no
  data cell to slow: a tree buffer on the capture register's own branch
  goes to SLVT, or one on the launch register's own branch to LVT.
- Three banks set ``SCAN_INPUT_REACH = 50``, as six banks do, so chain 6
  gets a driving buffer after its scan input cells.

Each level was laid out once at the fixed 12 build threads in the build
folder of this checkout. ``make signoff-level SIGNOFF_ARGS=--record`` ran
at six jobs on commit ``19063ed`` at three banks, and alone at five jobs on
commit ``c65ca29`` at six banks. The commits between them change only
documents and ``signoff/pending`` rows of the derivative.

2. Trials on the way
====================

The misses of ``so_r18`` and ``so6_r4`` were traced on their databases
(``r19a`` and ``r19b`` in ``runs/runs.csv``):

- The three-bank stitch ``ring_data[12][110]`` to ``[12][111]`` had two
  LVT hold cells and its capture leaf 55 ps late at FF. Two capture-side
  tree buffers at SLVT took the flow's reading from -0.2 to +6.1 ps with
  setup unchanged, and the clock swaps of ``vt_eco.tcl`` made the same
  choice with five more on four other paths (hold -0.2 to +6.1 ps).
- The scan input slew at three banks was on chain 6, whose last hold cell
  (HB4xp67) drove 17.4 fF to its first flop 100 um away. The functional
  constraints hold ``scan_in`` constant, so the flow's timing gave that net
  no slew at all.
- The derivative's ``output1652`` (HB1xp67) stood 18 um from its pin and
  the route led its net 122 um round the notch corner; the route ECO keeps
  port nets out of its repair, and the threshold swaps judge no port load.
- A router ECO of four nets on the three-bank database left 11 opens at
  port nets along the west edge, 20 after a second route. On the
  derivative, ``output1652`` as a BUFx2 left an open on ``scan_out[2]``'s
  net 88 um away in every trial, and as a BUFx3 none. Hence the variants
  of the size stage, and the scan input's buffer at three banks comes from
  the placement stage, not from an ECO.

3. Three banks (so_r19)
=======================

The layout: the size stage found nothing to size, the threshold swaps
changed two data cells (hold 3.3 to 8.7 ps on the flow's extraction), and
the flow check passed with setup +27.1 ps, hold +8.7 ps and no router
violation (``r19c``). ``--only slack,electrical`` read setup +18.3 ps and
hold +3.9 ps before the whole run. The command ended with ``SIGNOFF
PASS``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS amrum_ppf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants left 95 and 104, as before. The project's checks passed::

    check-slvt  PASS  SLVT 11.64% of 98332 standard cells, limit 32%
    check-scan  PASS  16 of 16 chains shift through, 24138 flops, 1856 cycles at 10 ns
    check-enables  PASS  0 macro clock edges without a request, 0 in the idle window, 16 macros
    check-power  PASS  idle 4.2% and quarter 37.9% of full-load standard-cell power, quarter 33.9% of full-load total power
    check-head  PASS  window head to tri_valid 5 cycles at most, limit 8
    check-clocks  PASS  core_clk insertion 423 ps mean, skew 33 ps, reg_clk insertion 419 ps mean, skew 3 ps, 27 macro clock pins
    check-xprop  PASS  80 triangles seen, 0 cycles with an unknown control output

The views check passed, within -4.5 and +18.6 ps (integration notes,
section 7.3)::

    VIEWS CHECK PASS (0 failures, tolerance +25 and -25 ps)

The worst paths are in ``runs/so_r19_timing.rst``.

4. Six banks (so6_r5)
=====================

The layout: the route and the route ECO replayed ``so6_r4``'s exactly. The
size stage found five drivers over the target on the last route's wires,
``output1652`` (the port buffer of ``tri_data[651]``), ``load_slew36946``
(before ``rebuffer5850``), the hold cells ``hold37539`` and ``hold37540``
and ``output1068``. Its variant 0 left a short at the notch corner and
variant 1 an open on ``scan_out[2]``'s net; variant 2 routed with no
marker, with ``output1652`` a BUFx4, its port net 21 um long in place of
122 um, ``load_slew36946`` a BUFx5 and the other three BUFx4 (``r19d``).
The threshold swaps changed 12 drivers for slew, and the flow check passed
with setup +3.5 ps and hold +8.6 ps. The command ended with ``SIGNOFF
PASS``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS amrum_ppf6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack was +11.6 ps and hold +8.5 ps. Mutants left 91, 98 and 110, as
before. The project's checks passed::

    check-slvt  PASS  SLVT 12.90% of 137516 standard cells, limit 32%
    check-scan  PASS  16 of 16 chains shift through, 29709 flops, 2228 cycles at 10 ns
    check-enables  PASS  0 macro clock edges without a request, 0 in the idle window, 28 macros
    check-power  PASS  idle 3.8% and quarter 35.6% of full-load standard-cell power, quarter 31.1% of full-load total power
    check-head  PASS  window head to tri_valid 5 cycles at most, limit 8
    check-clocks  PASS  core_clk insertion 443 ps mean, skew 50 ps, reg_clk insertion 436 ps mean, skew 5 ps, 48 macro clock pins
    check-xprop  PASS  80 triangles seen, 0 cycles with an unknown control output

The views check passed, within -14.7 and +18.0 ps::

    VIEWS CHECK PASS (0 failures, tolerance +25 and -25 ps)

The worst paths are in ``runs/so6_r5_timing.rst``.

5. Before and after
===================

Power is the project's power check at the typical corner on the final
netlist.

=================================== =========== =========== =========== ===========
Figure                              ``so_r18``  ``so_r19``  ``so6_r4``  ``so6_r5``
=================================== =========== =========== =========== ===========
Whole run                           FAIL        PASS        OPEN        PASS
Full load, standard cells, mW       31.51       31.61       45.12       45.13
Quarter load, standard cells, mW    11.96       11.99       16.06       16.06
Idle, standard cells, mW            1.33        1.33        1.73        1.73
``power_mw`` of the command         86.51       86.63       113.57      113.58
Standard-cell area, um2             16,224.3    16,247.7    21,541.0    21,541.2
Standard cells, routed              97,794      98,332      137,516     137,516
Setup slack, sign-off, ps           +7.7        +18.3       +11.6       +11.6
Hold slack, sign-off, ps            -2.5        +3.9        +8.5        +8.5
SLVT share                          11.04%      11.64%      12.90%      12.90%
Router violations                   0           0           0           0
Views check                         FAIL        PASS        FAIL        PASS
=================================== =========== =========== =========== ===========

The views check of ``so_r18`` and ``so6_r4`` ran with the bounds of that
time (+25/-50 ps, flat timing without the reconvergence pessimism).

6. Rebuild from a clean checkout
================================

A clean checkout of commit ``95b18b9``, which differs from the runs'
commits only in documents, run records and ``signoff/pending``, was built
on a replaced machine from an empty build folder. ``.ci/run`` passed at
both levels in 4,193 s. ``make signoff`` then finished both levels from
CI's build at the default jobs (12 and 6), with the lock beside the
checkout and without ``--record``, in 6,995 s.

=================================== =========== ===========
Figure                              ``so_r19``  ``so6_r5``
                                    rebuilt     rebuilt
=================================== =========== ===========
Whole run                           PASS        PASS
Checks passed (record among them)   29          29
``power_mw`` of the command         86.631      113.58
Standard-cell area, um2             16,248      21,541
Setup slack, sign-off, ps           +18.3       +11.6
Hold slack, sign-off, ps            +3.9        +8.5
Flow check, setup and hold, ps      +27.1, +8.7 +3.5, +8.6
Project checks, views check         pass        pass
=================================== =========== ===========

Every figure equals that of the first build, so the layouts rebuild
exactly at 12 threads. The record check, which compares a run's figures
with ``runs/signoff.csv``, passed here (61 of 61 at three banks) and was
not applicable in the first runs, which wrote those figures.

7. Not checked
==============

No release run (``--release``) was made. The clock swaps of
``vt_eco.tcl`` found nothing to do on either final layout (the three-bank
hold paths gained at the data cells), so their only run is the trial on
``so_r18``'s database in section 2. The router's opens on untouched port
nets in an ECO were not traced to their cause.
