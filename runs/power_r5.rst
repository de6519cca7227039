..
   ============================================================================
   power_r5.rst  Full-load power split of release 1.2 at both levels
   ============================================================================

=====================================================
Full-load power split of release 1.2 (power_r5)
=====================================================

1. Run
======

``make power-split`` ran on the routed netlists of release 1.2 (commit
``3da2859``, runs ``so_r16`` and ``so6_r2``) with the split scripts of
commit ``ce3651b``, on the activity of the project's power check after each
run's warm-up (2,841 cycles at three banks, as in ``check-power``). The
power script and the activity are those of the release, so the standard
cells add up to the release figures of 34.347 and 44.954 mW. Logic cells
keep no unit in the flat netlist, so each is given the unit of the nearest
register, macro or output port that it feeds. The stitch row is an
estimate: the share of each stitch net's switching that its scan inputs
and the added wire (its spanning tree with and without them) take.

2. Split by class
=================

The cell power of each class in mW, quarter load against full load, is
listed below. The walk of the tree now passes clock inverters (CKINVDC), so
at six banks bank 3's gated registers count as registers, not as logic.

=============================================== =============== ===============
Class                                           ``amrum_ppf``   ``amrum_ppf6``
=============================================== =============== ===============
Clock tree from the ports to the root gates     0.65 / 0.66     0.91 / 0.92
Clock buffers between root and synthesized      1.28 / 2.28     2.00 / 3.52
gates
Synthesized clock gates                         0.16 / 0.35     0.21 / 0.47
Registers on a root gate without a gate         0.47 / 0.89     0.62 / 1.12
Clock buffers behind the synthesized gates      1.52 / 4.81     1.68 / 5.94
Registers behind the synthesized gates          3.64 / 11.19    3.85 / 13.00
Free-running registers, gates and buffers       0.76 / 1.42     0.86 / 1.56
Hold cells on functional paths                  0.17 / 0.55     0.18 / 0.66
Hold cells on scan stitches                     0.00 / 0.01     0.00 / 0.01
Output port buffers                             0.13 / 0.43     0.15 / 0.56
Input port buffers                              0.02 / 0.07     0.02 / 0.08
Timing repair buffers                           1.86 / 5.69     2.82 / 9.20
Logic                                           2.15 / 5.99     2.68 / 7.91
Standard cells                                  12.81 / 34.35   15.98 / 44.95
Scan stitch switching (estimate, inside the     0.01 / 0.02     0.02 / 0.06
register and hold rows)
=============================================== =============== ===============

The stitch spans 80 mm at three banks and 84 mm at six (spanning trees of
the stitch nets), with 15 and 16 pF of wire and 15 and 18 pF of scan
inputs, but the registers' outputs toggle in about 0.4% of cycles, so the
stitch costs 0.02 and 0.06 mW. There are 3,975 and 6,146 hold cells on
functional paths, and 335 and 391 on stitches.

3. Split by unit
================

The full-load power of each unit's registers, logic and repair buffers in
mW, with the unit's quarter-load total, is listed below for the larger
units. The clock tree, gates and port buffers are not in these rows.

================== ========================================= =========================================
Unit               ``amrum_ppf`` reg / logic / buffers (qtr) ``amrum_ppf6`` reg / logic / buffers (qtr)
================== ========================================= =========================================
List reader        2.21 / 0.25 / 1.02 (1.12)                 2.34 / 0.32 / 0.93 (1.07)
Lanes              1.67 / 0.85 / 0.95 (1.19)                 2.01 / 1.16 / 1.03 (1.26)
Each bank          1.61 / 0.81 to 1.41 / 0.40 to 0.66        0.97 to 1.01 / 0.42 to 1.04 / 0.17 to 1.23
Fetch unit         0.65 / 0.26 / 1.22 (0.67)                 0.71 / 0.25 / 1.00 (0.56)
Lookahead          1.10 / 0.51 / 0.28 (0.59)                 1.29 / 0.66 / 0.46 (0.77)
Window             0.62 / 0.76 / 0.29 (0.58)                 0.76 / 0.96 / 0.57 (0.73)
Head               1.09 / 0.32 / 0.19 (0.76)                 1.22 / 0.41 / 0.49 (0.87)
Read master        0.67 / 0.21 / 0.01 (0.34)                 0.68 / 0.27 / 0.02 (0.33)
Output ports       0 / 0.60 / 0.01 (0.19)                    0 / 1.36 / 0.54 (0.51)
================== ========================================= =========================================

4. Largest causes
=================

Registers are 13.2 and 15.4 mW, 10.3 of them internal power at three banks.
A register's clock events and output toggles, counted from the activity
files, show where clocking or input toggles do no work:

- The list reader's reorder ring (8,192 registers) is clocked in 0.6% of
  cycles, yet takes 1.93 and 2.03 mW, because the D pins of all 32 slots
  toggle 0.39 times a cycle. The read master hands the list reader and the
  fetch unit the same 256-bit beat, so every parameter beat (about 0.55 a
  cycle) moves the ring's inputs as well as every list beat (about 0.2).
  The cells between the read master's beat registers and their loads take
  another 2.41 and 1.92 mW.
- The fill bus from the fetch unit's fill buffers to the banks' data SRAMs
  is shared by all banks. At six banks bank 0's write-data pins toggle
  2,255 times in 7,508 cycles for 633 writes. The cells of the bus take
  1.63 and 3.04 mW.
- Each slice's 256 pending and 256 error flags sit behind one clock gate,
  opened for every fill and allocation of the bank (33% and 17% of cycles)
  while the flags change in under 0.1% of them: 0.67 and 0.70 mW.
- The banks' lookup pipeline is clocked in 82% and 50% of cycles, which is
  the lookup rate of a bank, so these registers do work.

5. Fixes planned
================

The candidates of the plan and what the split says of each are listed
below, with the gain expected at full load at three and six banks before
any trial.

========================================== ============================================ ===============
Candidate                                  Split                                        Expected gain
========================================== ============================================ ===============
Data that toggles without a transfer:      ring inputs and beat fan-out 4.3 / 4.0 mW    about 2.4 / 2.2
list and parameter beats apart (RTL, A)
Data that toggles without a transfer:      fill bus 1.6 / 3.0 mW                        about 0.9 / 2.2
fill data to the filled bank only (RTL, D)
Flags clocked by group of eight sets       pending and error flags 0.67 / 0.70 mW       about 0.5 / 0.5
(RTL, E)
Scan stitch ordered by placement within    0.02 / 0.06 mW                               none, rejected
each leaf net
Hold cells on functional paths             0.55 / 0.66 mW in all                        under 0.2, not
                                                                                        taken
Fewer buffer levels behind the gates       4.81 / 5.94 mW, of which the buffers' own    not taken
                                           internal power 1.76 at three banks
========================================== ============================================ ===============

The three RTL fixes add up to about 3.8 and 4.9 mW against the 3.44 and
4.50 mW that the targets need. Their trials (``runs/power_r6.rst``) replaced
D by D2, gating at each data SRAM, because D's six buses overflowed global
routing at six banks, and added C, the covered flags clocked only for a set
not yet covered (0.20 and 0.25 mW in the split, clocked in 82% and 50% of
cycles while they change in under 0.1%).
