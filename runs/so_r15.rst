..
   ============================================================================
   so_r15.rst  Whole runs of the released level at release 1.2
   ============================================================================

=======================================================
Whole runs of amrum_ppf at release 1.2 (so_r15, so_r16)
=======================================================

The commit that gives the derivative's far chain starts a driving buffer
(``2fd20ad``) changes ``flow/scan.tcl``, which the released level's tree
stage reads too, and the tree stage now hashes it. The released level sets
no ``SCAN_INPUT_REACH``, so its layout must not move. Two whole runs of
the released level were made, each from a clean checkout with the lock
beside it and an empty build folder, at the fixed 12 build threads:

=========== =========== ===== ================================================
Run         Commit      Jobs  Command
=========== =========== ===== ================================================
``so_r15``  ``2fd20ad`` 12    ``make signoff-level LEVEL=amrum_ppf
                              SIGNOFF_ARGS=--record``, then ``signoff run
                              signoff/amrum_ppf.toml -j 6 --release``
``so_r16``  ``3da2859`` 4     ``make signoff-level LEVEL=amrum_ppf
                              SIGNOFF_ARGS=--record THREADS=4``, then
                              ``signoff run signoff/amrum_ppf.toml -j 4
                              --release``
=========== =========== ===== ================================================

``3da2859`` differs from ``2fd20ad`` only in documents and in the
derivative's rows of ``signoff/pending``. ``so_r16`` is the release build
of the released level; it ran beside the derivative's runs ``so6_r2`` and
its release run, at four jobs to leave memory for them.

Results:

- Both builds rebuilt every stage. The synthesized netlist, the routed DEF
  (SHA-256 ``c8fa0972...``) and the routed netlist (``23790429...``) equal
  those of release 1.1. The two GDS files of this revision are equal with
  their time stamps set aside; they were not compared with release 1.1's
  GDS in this revision.
- ``so_r15``: SIGNOFF PASS with 28 checks passed, in 52 minutes for the
  whole target. Its release run ended with SIGNOFF PASS, 29 checks passed,
  the record check 54 of 54 and the lock 2 of 2, in 50 minutes.
- ``so_r16``: SIGNOFF PASS with 28 checks passed, in 78 minutes for the
  whole target at four jobs. Its release run is in ``runs/release_1_2.rst``.
- Both runs wrote the 52 figures of ``so_r13`` and ``so_r14`` unchanged to
  ``runs/signoff.csv``. The project's checks and the views check passed in
  both, with the same lines:

::

    check-slvt  PASS  SLVT 9.90% of 95555 standard cells, limit 32%
    check-scan  PASS  16 of 16 chains shift through, 24138 flops, 1856 cycles at 10 ns
    check-enables  PASS  0 macro clock edges without a request, 0 in the idle window, 16 macros
    check-power  PASS  idle 3.9% and quarter 37.3% of full-load standard-cell power, quarter 33.8% of full-load total power
    check-head  PASS  window head to tri_valid 5 cycles at most, limit 8
    check-clocks  PASS  core_clk insertion 371 ps mean, skew 34 ps, reg_clk insertion 382 ps mean, skew 2 ps, 27 macro clock pins
    check-xprop  PASS  80 triangles seen, 0 cycles with an unknown control output
    outline PASS: 6 points, box 193.266 x 251.370 um, notch corner 125.604 138.240 um, 1375 pins, 10 of 10 routing layers blocked
    VIEWS CHECK PASS (0 failures, tolerance +25 and -50 ps)

Setup +39.3 ps, hold +8.3 ps, static drop 1.79%, power 89.3 mW, mutants 30
of 30 and 18 of 20, as in ``so_r13`` (``runs/so_r13_timing.rst`` holds the
timing excerpt of the same layout).
