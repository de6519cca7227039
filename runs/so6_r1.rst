..
   ============================================================================
   so6_r1.rst  Release 1.2 whole run of the six-bank derivative
   ============================================================================

======================================================
Whole run of amrum_ppf6 at release 1.2 (so6_r1)
======================================================

1. Run
======

``make signoff-level LEVEL=amrum_ppf6 SIGNOFF_ARGS=--record`` ran from a
clean checkout of commit ``52881f0`` with the lock beside it and an empty
build folder, at the fixed 12 build threads and 6 sign-off jobs, beside the
released level's run ``so_r14`` in a checkout of its own. The flow rebuilt
every stage from synthesis, and its routed DEF equals that of the last
route of run ``route_r10``. The command wrote the level's 52 figures to
``runs/signoff.csv``.

2. Verdict
==========

The command's verdict was SIGNOFF FAIL with 27 checks passed and one
failed:

::

    FAIL  electrical   11 of 13 items passed, 1440 s
            fail slew/func/SS: 2 pins over; worst max_cap32756/A 0.334 ns (at most 0.32),
                 scan_in_delay_1_2/Y 0.3318 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst max_cap32756/A 0.334 ns (at most 0.32),
                 scan_in_delay_1_2/Y 0.3318 ns (at most 0.32)

Both pins lie on one net. After the chains are stitched again along the
clock tree, chain 2 starts at ``u_list_reader.ring_data[25][14]``, 140 um
east and 71 um south of its scan input cells on the west edge. The second
HB4xp67 of those cells (``scan_in_delay_1_2``) drives 90 um of wire to the
BUFx3 that the global-route repair put on the way (``max_cap32756``). The
slew repair of the routing stage, with a 20% margin on the first route's
wires, left the net as it was. The two rows stand in ``signoff/pending``. A fix needs a driving
buffer after the scan input cells of a chain that starts far from them, or
a larger slew margin on those nets, and then another whole run, which did
not fit in this revision.

3. Figures
==========

The main figures are listed below beside those of the released level's run
``so_r14``. Timing is at SS for setup and FF for hold, with the command's
extraction and 5% derates.

=================================== ================== ==================
Figure                              ``so_r14``         ``so6_r1``
=================================== ================== ==================
Synthesized cells                   78,660             113,907
Standard cells, routed              95,555             138,823
Standard-cell area, routed          16,026.8 um2       21,573.2 um2
Bounding box                        48,581.3 um2       71,406.0 um2
Setup slack                         +39.3 ps           +6.1 ps
Hold slack                          +8.3 ps            +3.6 ps
Static drop, worst rail             1.79%              1.33% (9.3 mV)
Power, sign-off's workload window   89.3 mW            113.2 mW
Signal wire                         1,024,389 um       1,588,977 um
Mutants, all and control            30 of 30, 18 of 20 30 of 30, 17 of 20
Sustained rate, per 1,000 cycles    802                939
SLVT share                          9.90%              16.16%
=================================== ================== ==================

The worst setup path runs from ``axi_rdata[239]`` through its input buffer
and five hold cells to the read master's slot data, and the worst hold
path lies inside the head (``runs/so6_r1_timing.rst``). The mutant
survivors are 91, 98 and 110 of the six-bank draw.

The project's checks on the final netlist all passed:

::

    check-slvt  PASS  SLVT 16.16% of 138823 standard cells, limit 32%
    check-scan  PASS  16 of 16 chains shift through, 29709 flops, 2228 cycles at 10 ns
    check-enables  PASS  0 macro clock edges without a request, 0 in the idle window, 28 macros
    check-power  PASS  idle 4.1% and quarter 35.6% of full-load standard-cell power, quarter 31.1% of full-load total power
    check-head  PASS  window head to tri_valid 5 cycles at most, limit 8
    check-clocks  PASS  core_clk insertion 460 ps mean, skew 40 ps, reg_clk insertion 452 ps mean, skew 5 ps, 48 macro clock pins
    check-xprop  PASS  80 triangles seen, 0 cycles with an unknown control output
    VIEWS CHECK PASS (0 failures, tolerance +25 and -50 ps)

Power at the typical corner on the final netlist, after each run's
warm-up, is listed below in mW. The full-load run discards 5,398 ns (5,670
cycles, 3,072 fetches), the quarter-load run 17,466 ns (18,347 cycles).
Macro power follows the specification's figures at the measured access
rates and is an estimate.

============ ============== ============== ============== ===================
Load         Standard cells Macros         Total          Share of full load
============ ============== ============== ============== ===================
Full         44.90          48.24          93.14          100%
Quarter      15.97          13.01          28.98          35.6% cells, 31.1%
Idle         1.86           0.00           1.86           4.1% cells
============ ============== ============== ============== ===================

4. Hold cells by class
======================

The stitch report (``make stitch-report LEVEL=amrum_ppf6``) on the run's
parasitics counts 8,997 hold cells, against 6,235 in release 1.1. By what
their chains drive: 3,931 into D pins alone, 1,960 into logic, 1,015 into
macros, 833 at output ports, 426 into scan inputs alone and 89 into scan
inputs and logic, 82 into D pins and logic, and 19 elsewhere. The
515 hold cells on scan-stitch chains compare with 382 at three banks. Of
the 29,709 stitches, 27,252 join flops on one leaf net. The worst stitch
has 8.7 ps of hold.
