..
   ============================================================================
   so_r17.rst  Whole runs of both levels with the power changes
   ============================================================================

=====================================================
Whole runs with the power changes (so_r17, so6_r3)
=====================================================

1. Runs
=======

Both levels were built from clean checkouts of commit ``58027a5`` with the
lock beside them and empty build folders, at the fixed 12 build threads,
side by side, with ``make signoff-level SIGNOFF_ARGS=--record`` (four jobs
for ``amrum_ppf``, six for ``amrum_ppf6``). At three banks the RTL holds the
power changes of ``runs/power_r6.rst``; at six banks ``POWER_GATES`` is off,
and the synthesized netlist equals release 1.2's but for the names of the
six flag gates. The commits after ``58027a5`` change the equivalence target
with release 1.2, documents and run records, none of which enters the
build.

The first six-bank run was stopped when the machine ran out of memory
(the sign-off command's process was killed with 10.7 GB resident, while
the equivalence runs with release 1.2 ran beside both levels). Its layout
had routed with no violation, and ``so6_r3`` ran the command again on it.

2. Three banks (so_r17)
=======================

The command ended with ``SIGNOFF FAIL``: 27 checks passed and the routing
check failed, on 17 violations that the router left at 114.6 to 115.2,
76.4 to 83.0 um::

    FAIL  routing      5 of 13 items passed, 3362 s
            fail rules/Lef58CutSpacingTable/V3: 3 in build/signoff/amrum_ppf/routing/violations.txt
            fail rules/Lef58EolKeepOut/M2: 6 ...
    SIGNOFF FAIL amrum_ppf (not signed off): 27 passed; failed: routing

The router's last pass reached 0 violations and then wrote the double
spacing of 21 clock trunk nets, which it could not keep beside some pins,
as taper, which left them. The marker repair rounds took the count from 1
to 4 to 14 and the last route to 17, and a third round, run by hand on the
build after the whole run had started, left 15. The build of commit
``fe1914e`` (``so_r17a``), whose RTL differs only in names at three banks,
left the same 17 after the same rounds, and trial ``x3b``, with the fetch
unit's data gated too and without the covered-flag change, routed with no
violation. The views check then failed on 20 of its
comparisons (the AXI4 R channel and the triangle port, up to -76.4 ps at
``axi_rready`` against -50 ps). The views were written after the hand-run
marker round had rewritten the routing stage's database, so that failure
is not settled. Both stand in ``signoff/pending``.

The other checks passed. Mutants left 95 and 104, the survivors of release
1.2. The project's checks passed:

::

    check-slvt  PASS  SLVT 8.93% of 97935 standard cells, limit 32%
    check-scan  PASS  16 of 16 chains shift through, 24138 flops, 1856 cycles at 10 ns
    check-enables  PASS  0 macro clock edges without a request, 0 in the idle window, 16 macros
    check-power  PASS  idle 4.6% and quarter 38.2% of full-load standard-cell power, quarter 34.0% of full-load total power
    check-head  PASS  window head to tri_valid 5 cycles at most, limit 8
    check-clocks  PASS  core_clk insertion 411 ps mean, skew 101 ps, reg_clk insertion 403 ps mean, skew 4 ps, 27 macro clock pins
    check-xprop  PASS  80 triangles seen, 0 cycles with an unknown control output

3. Before and after
===================

The figures of release 1.2 (``so_r16``) and of ``so_r17`` are listed below.
Power is the project's power check at the typical corner on the final
netlist, and ``power_mw`` the command's own figure for the workload.

=================================== ================== ==================
Figure                              ``so_r16`` (1.2)   ``so_r17``
=================================== ================== ==================
Full load, standard cells           34.35 mW           31.72 mW (92.4%)
Quarter load, standard cells        12.81 mW           12.12 mW
Idle, standard cells                1.33 mW            1.47 mW
Quarter / full load, cells          37.3%              38.2%
Idle / full load, cells             3.9%               4.6%
Sequential, combinational, clock    13.23, 12.74, 8.39 11.19, 12.02, 8.51
``power_mw`` of the command         89.29 mW           86.64 mW
Standard-cell area                  16,026.8 um2       16,200.4 um2
Synthesized cells                   78,660             79,857
Standard cells, routed              95,555             97,935
Setup slack, sign-off               +39.3 ps           +21.3 ps
Hold slack, sign-off                +8.3 ps            +3.7 ps
SLVT share                          9.90%              8.93%
Router violations                   0                  17
=================================== ================== ==================

The full-load target of 30.91 mW (90% of release 1.2) is missed by
0.81 mW, and the area is 173.6 um2 over release 1.2's. The recovery moved
setup slack by -18.0 ps and hold slack by -4.6 ps.

4. Six banks (so6_r3)
=====================

The command, run again on the layout of the killed run at six jobs, ended
with ``SIGNOFF PASS`` (28 checks) in 61 minutes. Every project check and
the views check passed, and mutants left 91, 98 and 110, the survivors of
release 1.2. The layout is not release 1.2's: the names of the six flag
gates moved it a little, and its route was clean after the first pass
where release 1.2's left 8 markers there. Its figures against release
1.2's (``so6_r2``) are listed below.

=================================== ================== ==================
Figure                              ``so6_r2`` (1.2)   ``so6_r3``
=================================== ================== ==================
Full load, standard cells           44.95 mW           45.07 mW
Quarter load, standard cells        15.98 mW           16.01 mW (35.5%)
Idle, standard cells                1.82 mW            1.82 mW (4.0%)
``power_mw`` of the command         113.25 mW          113.34 mW
Standard-cell area                  21,627.6 um2       21,662.1 um2
Setup slack, sign-off               +9.8 ps            +14.3 ps
Hold slack, sign-off                +8.6 ps            +1.3 ps
Router violations                   0                  0
=================================== ================== ==================

The full-load target of 40.45 mW and the area of release 1.2 are missed,
since the derivative is built without the changes.

5. Not checked
==============

The release run (``--release``) was not made for either build, and
``runs/signoff.csv`` keeps release 1.2's figures, because ``so_r17`` did
not pass. The whole of CI was not run on these commits here; its steps
after the bench (the flow check with the pending rows, the early check,
the floorplan check and the equivalence of the flow's netlist) were run
on both builds and passed.
