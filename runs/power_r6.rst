..
   ============================================================================
   power_r6.rst  Trial layouts of the power changes
   ============================================================================

=====================================================
Trial layouts of the power changes (power_r6)
=====================================================

1. Runs
=======

The changes planned from the split of release 1.2 (``runs/power_r5.rst``)
were laid out in scratch checkouts with the RTL changed in place, through
the flow at the fixed 12 threads and, where the layout routed, the
project's power check (``make route check-power power-split``). Each trial
is named below by the changes and settings that it held.

============ ======================================================================
Trial        RTL and settings
============ ======================================================================
``x3a``      A with both buses as plain logic, D, E; three banks
``x6d``      the same at six banks
``x3b``      A with both buses kept, D2, E; three banks
``x6a``      A as plain logic, D2, E; six banks
``x6b``      A with both buses kept, D2, E; six banks
``so6_r3a``  commit ``fe1914e`` (A with the list reader's bus kept, D2, E, C),
             the whole run of six banks, stopped by its routing
``x6c``      the same RTL, the notch corner's placement density 30% (40%)
``x6e``      D2, E, C without A; six banks
``x6f``      ``fe1914e`` with the ring held in a region under the bank tiles
``x6g``      ``x6e`` with the same region
``x6h``      ``fe1914e`` with the corner's density limit reaching 60 um (40 um)
``x6i``      ``x6h`` with a density of 30%, and a third marker repair round
============ ======================================================================

A is the read data gated by beat type in the read master, D the fill data
given to each bank apart at the fetch unit, D2 the data SRAM's write data
held at zero without a write, E the pending and error flags clocked by
groups of eight sets, and C the covered flags clocked only for a set not yet
covered. ``x3b`` also held a power recovery (``repair_timing
-recover_power``) on the global routes, which resized no cell (its worst
setup slack there was 14 ps against a margin of 10 ps) and was dropped.

2. Findings
===========

- Synthesis dropped A's gating wherever it was plain logic. The ring and
  the fill buffers load only with their own valid, which implies the beat's
  type, so the gate is redundant for every register. In ``x3a`` a ring
  input still toggled 4,740 times in the full-load run, as in release 1.2,
  and the ring took 1.93 mW. Kept nets hold the gate, and in ``x3b`` the
  ring took 0.70 mW and the list reader's repair buffers 0.49 mW against
  1.02 mW.
- D at six banks (``x6d``) gave six 256-bit buses from the fetch unit
  where release 1.2 has one. Global routing took 45.8% of the resources
  against 40.5%, with 1,280 overflow, and detailed routing began with
  160,152 violations against 18,341. The run was stopped. D2 keeps the
  shared bus.
- At six banks only ``x6a`` routed clean. In every other trial placement
  moved the ring from the south edge (centre at 201, 16 um in release
  1.2) up to 70 um north and the lanes from 208, 64 to 85 um up into the
  notch corner at 187, 136 um, and routing there overflowed, as listed
  below. The corner's density limit holds in global placement only. The
  same trend came with the RTL of ``x6e``, which has no kept net, so no one
  change is the cause: the placement of the derivative is sensitive to any
  change of its netlist near the corner. The derivative is built without
  the changes from commit ``d22889c`` on, and its synthesized netlist then
  equals release 1.2's but for the names of the six flag gates.

=========== ===================== ================================================
Trial       Global route usage    Detailed routing, last violations
=========== ===================== ================================================
1.2         40.5%, 279 overflow   0
``x6a``     (not kept)            0
``x6b``     (not kept)            1,001, 15% of the die over capacity
``so6_r3a`` 43.3%, 513            567, 9% of the die over capacity
``x6c``     42.9%, 322            97
``x6e``     44.5%, 803            not run, 16% of the die over capacity
``x6f``     57.4%, 116,531        not run
``x6g``     57.5%, 101,417        not run
``x6h``     42.7%, 1,079          25
``x6i``     42.2%, 1,091          8, also after a third marker round
=========== ===================== ================================================

- E opened 21 more clock gates at three banks, and the tree between the
  root gates and the synthesized gates grew by 66 to 168 buffers, which
  took back 0.1 to 0.3 mW of its gain.

3. Before and after
===================

The standard-cell power of the project's power check at the typical corner
in mW, and the standard-cell area, are listed below. Release 1.2 is runs
``so_r16`` and ``so6_r2``.

======================================= =========== =========== =========== =========== ===========
Figure                                  1.2, 3 bk   ``x3a``     ``x3b``     1.2, 6 bk   ``x6a``
======================================= =========== =========== =========== =========== ===========
Full load, cells                        34.347      32.629      31.270      44.954      43.650
Quarter load, cells                     12.811      12.341      11.880      15.979      15.742
Idle, cells                             1.325       1.309       1.333       1.817       1.852
Registers behind synthesized gates      11.193      10.476      9.279       13.002      12.259
Clock buffers behind synthesized gates  4.812       4.411       4.451       5.944       5.860
Clock buffers, root to synthesized      2.283       2.551       2.404       3.516       3.676
gates
Timing repair buffers                   5.686       4.749       4.357       9.200       8.128
Logic                                   5.988       6.061       6.380       7.914       8.385
Hold cells on functional paths          3,975       4,931       3,798       6,146       5,085
Standard-cell area, um2                 16,022      not kept    16,222      21,628      about 21,629
======================================= =========== =========== =========== =========== ===========

Areas are sums over the routed database's standard cells (``x6a`` from the
flow's design area, which differs from release 1.2's by 1 um2). At three
banks ``x3b`` is 91.0% of release 1.2's full-load cell power against the
target of 90%, and 200 um2 larger. The keep on two 256-bit buses and D2's
and-or terms at the SRAMs add about 100 um2 of logic, E about 60 um2 of
clock buffers and gates, and repair about 30 um2.

4. Not checked
==============

No trial ran the sign-off command, the bench on the trial netlists beyond
the power runs, or a timing check beyond the flow's own reports. Only
``x3a``, ``x3b`` and ``x6a`` were taken to the power check. The whole run
of three banks at commit ``fe1914e`` (``so_r17a``) was stopped after 23
checks had passed, to give the machine to the runs of the final commit.
