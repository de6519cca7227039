..
   ============================================================================
   so6_d2.rst  Early whole run of the six-bank derivative
   ============================================================================

======================================================
Whole sign-off run on the first six-bank layout (so6_d2)
======================================================

1. Purpose
==========

At 113,935 synthesized cells the six-bank netlist lies above the size that
one level is known to fit on this machine (about 110,000). Before any
closure work, the command ran whole on the first routed six-bank layout,
with ``patience = 4``, four jobs and a folder of its own, to see whether
every check finishes. Had it not, the derivative would have been built at
five banks.

The layout was the trial-b outline of run ``place_r6`` with the pin split
by edge length, routed at 8 threads in a scratch folder from commit
``986a6ac`` (run ``route_r10``, section 1). The bench files were changing
while the run read them, so its bench results count for nothing here.

2. Result
=========

Every check finished. The run took 78 min 31 s of wall time, and its own
process peaked at 14.1 GB, with at most 23 GB in use on the machine
alongside a layout run. The longest checks are listed below.

=============== ============ ==========================================
Check           Finished at  Result
=============== ============ ==========================================
lvs             562 s        7 of 7
slack           1,248 s      36 of 36, setup +24.0 ps, hold +4.8 ps
ir              2,084 s      2 of 2, 1.37% (9.6 mV)
gatesim         3,639 s      24 of 24
drc             4,296 s      3 of 3, 145 of 725 windows
mutants         4,697 s      29 of 30 (96.7%), 17 of 20 control (85.0%)
=============== ============ ==========================================

The verdict was SIGNOFF FAIL, with four checks failed:

::

    fail run/test=bist,...: BENCH FAIL bist: 1 errors, after: ERROR cycle 34491 (32835432):
        bist fault: tile_ready low for 7282 cycles, expected 7238 to 7246
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[9]
    error run: runs/signoff.csv has no row for amrum_ppf6: run once with --record, and commit it

Coverage failed on the same bist run. The bist run fails on the bench's
three-bank BIST window (design review, D1). The port of ``scan_out[9]``
shared its net with register logic after the chains were stitched again
along the tree, which the hold-repair stage now mends (``route_r10``).

3. Decision
===========

The derivative is built at six banks with all 28 macros, and the
configuration keeps ``patience = 4``. A whole run takes about 80 minutes
at four jobs, against 23 minutes for release 1.1 at twelve.

The mutant draw at six banks is not that of three banks. Its survivors are
29 (``gen_bank[1].u_bank.lock_valid[1]`` stuck at 0), 91 (the head's
``corner_demand_taken`` bank compare stuck at 1), 98 and 110 (the
directory slices' ``init_active`` terms in ``covered_write`` and
``result_valid``).
