..
   ============================================================================
   so6_r2.rst  Release 1.2 whole run of the six-bank derivative
   ============================================================================

======================================================
Whole run of amrum_ppf6 at release 1.2 (so6_r2)
======================================================

1. Change
=========

Run ``so6_r1`` failed the slew limit at SS on one net: after the stitch
along the clock tree, scan chain 2 started 211 um from its scan input cells
on the west edge, and the last of those cells, an HB4xp67 hold cell, drove
90 um of wire to the first repair buffer (``runs/so6_r1.rst``). Commit
``2fd20ad`` puts a BUFx4 after the scan input cells of each chain whose
first flop lies more than ``SCAN_INPUT_REACH`` um from them, at the stitch
along the tree (``flow/scan.tcl``, ``scan_input_drive``). The derivative
sets 50 um (``flow/amrum_ppf6.mk``), the released level sets nothing. The
tree stage now also hashes ``flow/scan.tcl``, which its hook sources. At
six banks 15 of the 16 chains got the buffer, with first flops 91 to
262 um away; chain 8, on ``reg_clk``, did not.

2. Run
======

``make signoff-level LEVEL=amrum_ppf6 SIGNOFF_ARGS=--record`` ran from a
clean checkout of commit ``3da2859`` with the lock beside it and an empty
build folder, at the fixed 12 build threads and 6 sign-off jobs. It took
86 minutes with synthesis, layout, the command's whole run, the project's
checks, the views and the views check, beside the released level's run in
a checkout of its own. The verdict was::

    SIGNOFF PASS amrum_ppf6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical check passed all 13 items. The worst slew at SS in both
modes is 0.271 ns, at a clock gate's test enable on the scan-enable tree,
against the limit of 0.32 ns. A first run at commit ``2fd20ad``, whose build
inputs equal those of ``3da2859``, reported
that nothing failed under the two pending slew rows, and was then stopped
without a verdict (``so6_r2a`` in ``runs/runs.csv``); commit ``3da2859``
cleared the rows.

3. Before and after
===================

Timing is at SS for setup and FF for hold, with the command's extraction
and 5% derates. Both runs are whole runs at six jobs from a clean checkout.

=================================== ================== ==================
Figure                              ``so6_r1``         ``so6_r2``
=================================== ================== ==================
Verdict                             FAIL (electrical)  PASS
Worst slew at SS                    0.334 ns, 2 over   0.271 ns, 0 over
Synthesized cells                   113,907            113,907
Standard cells, routed              138,823            139,479
Standard-cell area, routed          21,573.2 um2       21,627.6 um2
Setup slack                         +6.1 ps            +9.8 ps
Hold slack                          +3.6 ps            +8.6 ps
Static drop, worst rail             1.33% (9.3 mV)     1.33% (9.3 mV)
Power, sign-off's workload window   113.2 mW           113.3 mW
Signal wire                         1,588,977 um       1,587,805 um
Mutants, all and control            30 of 30, 17 of 20 30 of 30, 17 of 20
Sustained rate, per 1,000 cycles    939                939
SLVT share                          16.16%             13.18%
Hold cells, all and on stitches     8,997, 515         9,376, 557
=================================== ================== ==================

The new buffers change the scan nets at the tree stage, and the repairs
after them take other choices, so the routed layouts differ beyond the 15
buffers. The worst setup path runs from ``axi_rdata[207]`` through its
input buffer and five hold cells to the read master's slot data, and the
worst hold path, in both modes, joins two lane registers of
``tri_data`` (``runs/so6_r2_timing.rst``). The mutant survivors are 91,
98 and 110 of the six-bank draw, as in ``so6_r1`` (verification document,
section 6.2).

4. Project checks
=================

::

    check-slvt  PASS  SLVT 13.18% of 139479 standard cells, limit 32%
    check-scan  PASS  16 of 16 chains shift through, 29709 flops, 2228 cycles at 10 ns
    check-enables  PASS  0 macro clock edges without a request, 0 in the idle window, 28 macros
    check-power  PASS  idle 4.0% and quarter 35.5% of full-load standard-cell power, quarter 31.1% of full-load total power
    check-head  PASS  window head to tri_valid 5 cycles at most, limit 8
    check-clocks  PASS  core_clk insertion 454 ps mean, skew 37 ps, reg_clk insertion 453 ps mean, skew 5 ps, 48 macro clock pins
    check-xprop  PASS  80 triangles seen, 0 cycles with an unknown control output
    outline PASS: 6 points, box 288.090 x 247.860 um, notch corner 187.272 136.350 um, 1375 pins, 10 of 10 routing layers blocked
    VIEWS CHECK PASS (0 failures, tolerance +25 and -50 ps)

The flow's own check on the same build (``make flow-check
LEVEL=amrum_ppf6``) passed its 10 checks, with setup +5.9 ps and hold
+8.9 ps.

Power at the typical corner on the final netlist, after each run's
warm-up, is listed below in mW. The full-load run discards 5,398 ns (5,670
cycles, 3,072 fetches), the quarter-load run 17,466 ns (18,347 cycles).
Macro power follows the specification's figures at the measured access
rates and is an estimate.

============ ============== ============== ============== ===================
Load         Standard cells Macros         Total          Share of full load
============ ============== ============== ============== ===================
Full         44.95          48.24          93.19          100%
Quarter      15.98          13.01          28.99          35.5% cells, 31.1%
Idle         1.82           0.00           1.82           4.0% cells
============ ============== ============== ============== ===================

5. Drop
=======

The command's static analysis at full-load power, fed at the 429 VDD and
572 VSS points of ``signoff/amrum_ppf6.sources.toml``, read 9.32 mV (1.33%)
on VDD and 8.58 mV (1.23%) on VSS at the worst pin. The map is
``runs/amrum_ppf6_ir.png`` (``make runs/amrum_ppf6_ir.png
LEVEL=amrum_ppf6``), VDD on the left and VSS on the right. The highest drop
on VDD lies at the north end of the arm beside the notch and at the east
end of the strip under the notch.

6. Hold cells by class
======================

The stitch report (``make stitch-report LEVEL=amrum_ppf6``) on the run's
parasitics counts 9,376 hold cells. By what their chains drive: 4,074 into
D pins alone, 2,034 into logic, 1,046 into macros, 939 at output ports, 421
into scan inputs alone and 136 into scan inputs and logic, 83 into D pins
and logic, and 20 elsewhere. The 557 hold cells on scan-stitch chains
compare with 515 in ``so6_r1`` and 382 at three banks. Of the 29,709
stitches, 27,246 join flops on one leaf net. The worst stitch has 8.6 ps
of hold.
