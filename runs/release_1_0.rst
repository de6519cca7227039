   ============================================================================
   release_1_0.rst  Release 1.0 of amrum_ppf
   ============================================================================

==========================
Release 1.0 (release_1_0)
==========================

1. Runs
=======

Release 1.0 rests on two runs of one build of commit ``11a57e8``, made in a
clean checkout with the lock beside it and an empty build folder, at 12
threads.

- ``make signoff`` (run ``so_r10``, ``runs/so_r10.rst``) built the flow to
  GDS, ran the sign-off command whole with ``--record``, the project's own
  checks, the views and the check of the timing models. It ended with exit
  status 0 and the verdict ``SIGNOFF PASS amrum_ppf: 28 passed``.
- ``signoff run signoff/amrum_ppf.toml -j 12 --release`` then ran the
  command again on the same build, without ``--record``, so that its
  record check compared the run with the ``runs/signoff.csv`` that
  ``so_r10`` wrote, which is the committed file. It took 31 minutes.

The release run's verdict was::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1350 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       54 of 54 items passed, 0 s
    SIGNOFF PASS amrum_ppf: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

``signoff/pending`` was empty, as the release bars require. The project's
own checks and the views check of ``so_r10`` all passed (``runs/so_r10.rst``,
section 2). The layout picture is that of this build.

.. image:: amrum_ppf_route.png
   :width: 240

2. Figures
==========

The release's figures are those of run ``so_r10``. The main ones are
listed below.

=================================== =======================================
Figure                              Release 1.0
=================================== =======================================
Setup and hold slack, sign-off      +19.2 ps, +5.6 ps
Die area (bounding box)             48,581.3 um² (goal at most 48,581.3)
Standard cells placed               119,530 (78,660 synthesized)
Static drop at full-load power      1.75% VDD, 1.79% VSS (limit 2.4%)
Quarter / full load                 37.2% cells, 33.7% total (limit 40%)
Idle / full load                    3.9% cells (limit 15%)
Mutants, default draw               30 of 30 all, 18 of 20 control
Timing models against flat timing   -32.6 ps at most (bounds +25 / -50 ps)
=================================== =======================================

3. Not checked
==============

The mutant check left survivors 95 and 104 in control logic, which the
verification document, section 6.2, explains. The DRC deck ran on a fifth
of the die's windows in each of the two runs. Power and drop rest on the
kit's placeholder SRAM views. The CI run of the release commit is the
dry run named in the README.
