..
   ============================================================================
   power_r1.rst  Quarter-load power and a trial of per-group root gates
   ============================================================================

=====================================================
Quarter-load power and per-group root gates (power_r1)
=====================================================

1. Measurement
==============

``make check-power`` (``doc/checks.rst``) ran the bench's workload, quarter
and idle runs on the routed netlist of the 05:02 layout run (netlist hash
661e2fa9868c, routed parasitics, typical corner). Each run's warm-up was
discarded, 6,137 ns for the workload, 6,400 ns for quarter load and 334 ns
for idle. The figures are listed below, in mW. Macro power uses the
specification's per-access figures, so it is an estimate.

========== ======== ======== ========
Run        Cells    Macros   Total
========== ======== ======== ========
workload   26.7     19.8     46.5
quarter    24.8     16.3     41.0
idle       1.31     0        1.31
========== ======== ======== ========

Idle cell power is 4.9% of full load, within the 15% limit. Quarter load is
92.6% of full-load cell power and 88.2% of total power, against a limit of
40%, so the target is missed.

2. Diagnosis
============

Two causes stand out. The workload ran at only 326 triangles per 1,000
cycles against 248 at quarter load, because the bench's L2 answered in 20 to
200 cycles and 29 bank fetch IDs cap the rate near 330 at that latency.
Full load was therefore barely heavier than quarter load. Second, the root
gates all had the enable ``~idle``, so the clock tree and every register's
clock pin toggled in every cycle of both runs. Clock and sequential power
were 21.2 mW at full load and 20.1 mW at quarter load.

3. Trial of per-group gates
===========================

A trial gave each unit group's root gate its own enable: the group's busy
state or a hand-off arriving at the next edge. The bench passed every run,
with peak 1,000 and quarter load 249. The share of cycles in which each
enable was high is listed below (L2 at 20 to 200 cycles).

============== ========== ============
Gate           Workload   Quarter load
============== ========== ============
List reader    100.0%     100.0%
Lookahead      94.2%      100.0%
Slices 0 to 2  98.3-98.5% 93.0-94.8%
Fetch          100.0%     45.4%
Window         79.2%      46.1%
Head           100.0%     100.0%
Lanes          65.5%      99.7%
============== ========== ============

At quarter load most groups hold work that waits on the next group, so
their busy state stays on. The list reader holds an entry until pacing lets
it into the lookahead, the head holds a staged triangle until a credit
arrives, and one lookup keeps a slice busy for about seven cycles, which at
one triangle in four cycles covers nearly every cycle. The trial would close
only the fetch and window gates about half the time, while its enable paths
were not yet timed and its mutants not yet run, so it was not kept.

4. Next steps
=============

The power workloads move to an L2 latency of 20 to 60 cycles, the latency
that 32 outstanding fetches are sized for, which lifts the full-load rate.
The gates then need enables that also close while a group only waits on
back-pressure (the head without a credit, the list reader held by pacing),
and a slice busy state narrower than its whole pipeline. The quarter-load
ratio stays open in ``signoff/pending`` until then.
