..
   ============================================================================
   so_r18.rst  Whole runs of both levels with the idle and status repairs
   ============================================================================

================================================================
Whole runs with the idle and status repairs (so_r18, so6_r4)
================================================================

1. Runs
=======

Both levels hold the repairs of commits ``3202184`` (head busy for
triangles committed to the window, ``STATUS.DIR_INIT`` from the flush
count) and ``b5c8c53`` (the BIST request held at the tile queue from the
``START`` rise, the evicted-in-use table busy while a bank lacks a
reservation). Each level was laid out once with the repairs at the fixed
12 build threads, in the build folder of this checkout, and ``make
signoff-level SIGNOFF_ARGS=--record`` then ran at six jobs for each level,
side by side, on commit ``b3b8717``. The commits after ``9d9b6c0``, whose
flow built both layouts, change only the bench, its documents and a unit
bench, which do not enter the layout.

2. Layouts on the way
=====================

The first layouts with the repair of ``3202184`` alone routed clean at
both levels, but the derivative's sign-off setup slack was -11.9 ps at a
data SRAM's write data (``r18a`` in ``runs/runs.csv``). With ``b5c8c53``
the netlists changed again, and each full route after the first one moved
timing against the first route's hold repair:

- At three banks (``r18b``) the last route left a link file's write mask
  at -5.2 ps of hold on the flow's extraction and -8.8 ps at sign-off. The
  window's gates put the link files' clock behind two gating levels, and
  the second route routes those clock nets anew.
- At six banks (``r18c``) the marker rounds went from 90 to 65 to 33
  markers, 30 of them opens at the AXI R pins, where the hold cells of the
  read data stand in the first rows. The final report stopped on the
  opens. A third round, in a scratch copy, left 41 markers near the notch
  corner.

Route ECO trials on the three-bank layout in a scratch copy (``r18e``)
repaired hold on the routed database and routed only the changed nets
again. Every trial left opens, 4 to 47, at the first cells of port nets
that the repair had not touched, along the west and south edges, which
the router had ripped up and not led back to their pins. The same ECO on
the derivative's third round (``r18d``) left no marker. The flow
therefore:

- keeps 8 ps more hold in hand at the macros' clock pins in the hold
  repair at three banks (``ROUTE_MACRO_HOLD_MARGIN``),
- gives the derivative a third marker round and then the route ECO
  (``flow/route_eco.tcl``), with no repair on port nets,
- swaps cells between LVT and SLVT after the last route at both levels
  (``flow/vt_eco.tcl``), which moves no cell and changes no wire.

The derivative's build replayed the scratch runs exactly: round 3 left 41
markers and the ECO none. Its threshold swaps changed 13 drivers for slew.
At three banks the route closed after two marker rounds (33 and 18) and
the threshold swaps found nothing to do: the worst hold path, a scan
stitch with 68 ps of clock skew between two ring flops, has only LVT hold
cells.

3. Three banks (so_r18)
=======================

The command ended with ``SIGNOFF FAIL``: 25 checks passed, and slack,
electrical and routing failed::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_list_reader.ring_data[25][82]$_DFFE_PP_/SI 0.3236 ns (at most 0.32), scan_in_delay_1_6/Y 0.3209 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.002506 ns (at least 0), u_list_reader.ring_data[12][110]$_DFFE_PP_/QN to u_list_reader.ring_data[12][111]$_DFFE_PP_/SI; 1 of 51205 endpoints miss
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row amrum_ppf:routing: remove the row
    SIGNOFF FAIL amrum_ppf (not signed off): 25 passed; failed: routing, slack, electrical

The routing check's own items passed. Its failure is the row of release
1.3's earlier build, which the command read at its start; the row was
taken out of ``signoff/pending`` while the run went on. The hold miss is
the same in both modes, on one scan stitch whose two ring flops see
68 ps of clock skew, with two LVT hold cells between them. The flow's
extraction read it at -0.1 ps, and the threshold swaps had no SLVT cell to
slow. The slew misses are at the input of scan chain 6, which the flow's
extraction reads under 270 ps. The views check failed on the triangle
port at the slow corner: 12 setup comparisons (the largest
``tri_data[434]``, -52.3 ps) and 133 hold comparisons (-60.9 ps), against
+25/-50 ps. It had failed on 20 comparisons in run ``so_r17`` as well.

Mutants left 95 and 104, as before. The bench passed its 12 runs (16
items), with ``lone`` at 4,171 cycles from the triangle to ``tile_ready``
(bound 4,166) and 604 ``STATUS`` reads, ``dir_init`` at 483 and 471
cycles, and ``bist_offer`` with 21 trials. The project's checks passed:

::

    check-slvt  PASS  SLVT 11.04% of 97794 standard cells, limit 32%
    check-scan  PASS  16 of 16 chains shift through, 24138 flops, 1856 cycles at 10 ns
    check-enables  PASS  0 macro clock edges without a request, 0 in the idle window, 16 macros
    check-power  PASS  idle 4.2% and quarter 37.9% of full-load standard-cell power, quarter 33.9% of full-load total power
    check-head  PASS  window head to tri_valid 5 cycles at most, limit 8
    check-clocks  PASS  core_clk insertion 425 ps mean, skew 41 ps, reg_clk insertion 419 ps mean, skew 3 ps, 27 macro clock pins
    check-xprop  PASS  80 triangles seen, 0 cycles with an unknown control output

4. Six banks (so6_r4)
=====================

The command, run alone at five jobs after a first run beside the
three-bank run had been killed by the out-of-memory handler (after its
bench check), ended with ``SIGNOFF OPEN``: 27 checks passed and the
electrical check stands open under its pending rows::

    OPEN  electrical   3 of 13 items passed
            fail slew/func/SS: 4 pins over; worst output1652/Y 0.5155 ns (at most 0.32), rebuffer5850/A 0.3576 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst output1652/Y 27.41 fF (at most 23.04)
    SIGNOFF OPEN amrum_ppf6 (not signed off): 27 passed; open: electrical

``output1652`` is the HB1xp67 port buffer of ``tri_data[651]``, 18 um from
its pin, and the router leads the net 122 um round the notch corner. The
route ECO gives port nets no repair, and the threshold swaps act only on
pins of cells. Setup slack was +11.6 ps and hold +8.5 ps, and mutants left
91, 98 and 110, as before. The views check failed on that port alone
(setup +38.4 ps, hold -51.5 ps against +25/-50 ps). The project's checks
passed::

    check-slvt  PASS  SLVT 12.90% of 137516 standard cells, limit 32%
    check-scan  PASS  16 of 16 chains shift through, 29709 flops, 2228 cycles at 10 ns
    check-enables  PASS  0 macro clock edges without a request, 0 in the idle window, 28 macros
    check-power  PASS  idle 3.8% and quarter 35.6% of full-load standard-cell power, quarter 31.1% of full-load total power
    check-head  PASS  window head to tri_valid 5 cycles at most, limit 8
    check-clocks  PASS  core_clk insertion 443 ps mean, skew 50 ps, reg_clk insertion 436 ps mean, skew 6 ps, 48 macro clock pins
    check-xprop  PASS  80 triangles seen, 0 cycles with an unknown control output

5. Before and after
===================

The figures of ``so_r17`` and ``so6_r3`` (commit ``58027a5``) and of this
commit are listed below. Power is the project's power check at the
typical corner on the final netlist.

=================================== =========== =========== =========== ===========
Figure                              ``so_r17``  ``so_r18``  ``so6_r3``  ``so6_r4``
=================================== =========== =========== =========== ===========
Full load, standard cells, mW       31.72       31.51       45.07       45.12
Quarter load, standard cells, mW    12.12       11.96       16.01       16.06
Idle, standard cells, mW            1.47        1.33        1.82        1.73
``power_mw`` of the command         86.64       86.51       113.34      113.57
Standard-cell area, um2             16,200.4    16,224.3    21,662.1    21,541.0
Synthesized cells                   79,857      81,151      113,907     114,387
Standard cells, routed              97,935      97,794      140,064     137,516
Setup slack, sign-off, ps           +21.3       +7.7        +14.3       +11.6
Hold slack, sign-off, ps            +3.7        -2.5        +1.3        +8.5
SLVT share                          8.93%       11.04%      not kept    12.90%
Router violations                   17          0           0           0
=================================== =========== =========== =========== ===========

6. Not checked
==============

No release run (``--release``) was made. The equivalence with release
1.2 (``make equiv-release``) was not run at this commit, only at
``58027a5``. CI as a whole was not run here; the flow check was run on
both builds and passes with the pending rows. The route ECO is used at
six banks only, and its opens at port nets at three banks were not traced
to their cause in the router.
