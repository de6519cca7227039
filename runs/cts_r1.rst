..
   ============================================================================
   cts_r1.rst  First clock trees, reg_clk balance and hold margin
   ============================================================================

===============================================
First clock trees (cts_r1)
===============================================

1. Runs
=======

The first clock trees were built on the placement of run ``place_r5``
(80,929 cells), with the root gates moved to the centre of the bounding box
and the tree step's own repair skipped. After the tree the constraints were
read again with ``clock_tree_built`` set, and setup and hold were repaired
at both corners. The figures below come from the tree step's log and from
``scripts/clock_report.tcl`` on placement estimates.

2. reg_clk balance
==================

Built alone, the two trees ended far apart:

::

    [INFO CTS-0901]  Latency 314.9 - 331.1 ps, skew 16.2 ps, largest slew at a register 33.5 ps
    [INFO CTS-0901]  Latency 138.7 - 139.7 ps, skew 1.0 ps, largest slew at a register 29.9 ps
    balance  reg_clk minus core_clk at the registers that cross: -190.2 ps

The register block and the core read each other's registers directly, so
190 ps would have gone to the setup of core-to-register paths and to the
hold of register-to-core paths. The tree builder does not balance one tree
against another, so a chain of BUFx4 at the ``reg_clk`` root now delays
that tree to the core tree's mean arrival at the 370 registers that cross.
A fixed count of eight buffers overshot by 14.5 ps, because the first
buffer, which drives the tree's root, is slower than the rest. The chain
is now measured after four buffers, lengthened, and trimmed to end within
half a buffer of the core tree (-5.4 ps in run ``route_r2``).

3. Hold margin
==============

Hold repair after the tree at a margin of 15 ps found 16,606 endpoints,
most of them scan inputs fed straight from the previous flop, and stopped
at its buffer limit:

::

    [INFO RSZ-0046] Found 16606 endpoints with hold violations.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 19405 buffers

At 5 ps it found 4,094 endpoints and inserted 7,681 buffers, and the
repair after global routing added 2,682 more, most of them on the write
data of the SRAMs. Run ``route_r1`` later raised the margin to 10 ps, for
the reason recorded there.

4. Buffer list
==============

A tree restricted to four LVT buffers (BUFx4 to BUFx12), meant to keep the
freed hold buffers off it, was worse than the builder's own choice, so the
restriction was dropped. The builder picked no HB cell for the tree in any
later run.

=============================== ================== ==================
Figure                          Builder's cells    BUFx4 to BUFx12
=============================== ================== ==================
core_clk insertion              311.6 to 328.2 ps  419.0 to 444.7 ps
core_clk skew                   16.6 ps            25.8 ps
Clock buffers                   2,980              2,760
=============================== ================== ==================

Nothing of this run was routed in detail. Its netlist differs from that of
run ``route_r2``, whose RTL changed in between.
