..
   ============================================================================
   so_r14.rst  Release 1.2 whole run of the released level
   ============================================================================

======================================================
Whole run of amrum_ppf at release 1.2 (so_r14)
======================================================

``make signoff-level LEVEL=amrum_ppf SIGNOFF_ARGS=--record THREADS=6`` ran
from a clean checkout of commit ``52881f0`` with the lock beside it and an
empty build folder, beside the derivative's run ``so6_r1``. It took 55
minutes, 43 of them in the command at six jobs.

The flow rebuilt every stage. The synthesized netlist, the routed DEF and
its netlist equal those of release 1.1 (run ``so_r13``), and the GDS
differs only in its time stamps, so the released block did not move with
the derivative's changes to the shared scripts. The command ended with
SIGNOFF PASS and 28 checks passed, and its 52 figures, written to
``runs/signoff.csv``, equal those of ``so_r13``. The project's checks and
the views check passed, as listed below.

::

    check-slvt  PASS  SLVT 9.90% of 95555 standard cells, limit 32%
    check-scan  PASS  16 of 16 chains shift through, 24138 flops, 1856 cycles at 10 ns
    check-enables  PASS  0 macro clock edges without a request, 0 in the idle window, 16 macros
    check-power  PASS  idle 3.9% and quarter 37.3% of full-load standard-cell power, quarter 33.8% of full-load total power
    check-head  PASS  window head to tri_valid 5 cycles at most, limit 8
    check-clocks  PASS  core_clk insertion 371 ps mean, skew 34 ps, reg_clk insertion 382 ps mean, skew 2 ps, 27 macro clock pins
    check-xprop  PASS  80 triangles seen, 0 cycles with an unknown control output
    VIEWS CHECK PASS (0 failures, tolerance +25 and -50 ps)

Setup +39.3 ps, hold +8.3 ps, static drop 1.79%, power 89.3 mW, mutants 30
of 30 and 18 of 20, as in ``so_r13`` (``runs/so_r13_timing.rst`` holds the
timing excerpt of the same layout).
