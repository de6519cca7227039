===========================================
Amrum-PPF design checks
===========================================

Amrum-PPF is signed off by the sign-off command together with seven short
checks of the project's own, which measure the targets that the command does
not. Four of them work on the routed netlist and the routed database of the
layout flow, one on the layout's clock report and one on the sign-off run of
the bench. Each check is a make target that exits non-zero on a miss and
whenever it cannot run. A missing input, a line that a script cannot read, a
simulation that does not reach its end and a run that fails the bench all
count as misses. The scripts are in ``scripts/checks/``, and the command
lines that start the simulator and the timer are in ``tools/checks.mk``.

The block is one flat level, so the sign-off command's own timing is already
flat, and no script of the project times across a hierarchy. The four-state
X check of the routed netlist after reset (``check-xprop``) runs the
testbench's X check (``make xcheck-netlist``, described in the verification
document) on the final netlist. It was seen to fail on a copy of a routed
netlist of the frozen RTL whose buffer on ``core_rst_n`` took an unknown
input: no triangle was sent and 11,858 cycles had an unknown control
output. On the netlist itself it passed with 80 triangles and no unknown
cycle.

1. Targets
==========

The table below lists each target, its limit in the specification and the
check that holds it.

=============================== ======================== ================== ===============================
Target                          Limit                    Make target        Input
=============================== ======================== ================== ===============================
SLVT share of standard cells    at most 32%              ``check-slvt``     Routed netlist, else placed DEF
Scan shift through every chain  16 chains, each exactly  ``check-scan``     Routed netlist, scan report of
                                its length                                  the layout
Macro clock edges without a     0                        ``check-enables``  Routed netlist, runs
read or write                                                               ``workload``, ``quarter``,
                                                                            ``idle``
Macro clock edges while idle    0                        ``check-enables``  Routed netlist, run ``idle``
Idle standard-cell power        at most 15% of full load ``check-power``    Routed netlist and database,
                                                                            runs ``idle``, ``workload``
Quarter-load power, standard    at most 40% of full load ``check-power``    Routed netlist and database,
cells and total                                                             runs ``quarter``, ``workload``
Window head to ``tri_valid``    at most 8 cycles         ``check-head``     Sign-off bench run ``peak``
Clock insertion delay and skew  none (reported)          ``check-clocks``   Layout clock report
No control output unknown       0 cycles                 ``check-xprop``    Routed netlist, four-state
after reset                                                                 X check
=============================== ======================== ================== ===============================

2. Running the checks
=====================

``make checks`` runs all six checks in turn, goes on after a miss, and ends
non-zero if any check missed. Each check can also be run alone by its make
target. The variables below select the inputs, and their defaults are the
layout flow's final files.

==================== ============================================ ================================================
Variable             Default                                      Use
==================== ============================================ ================================================
``CHECKS_NETLIST``   ``FINAL_NETLIST``                            Netlist that is simulated and counted
``CHECKS_DB``        database of ``ROUTED_DEF``                   Database for parasitics and power
``CHECKS_LOGS``      log folder of the layout run                 Where the scan stitching report is read
``CHECKS_CLOCKS``    ``clock_route.rpt`` of the layout reports    Clock report of the routed design
``CHECKS_DIR``       ``build/checks``                             Output folder
``CHECKS_THREADS``   2                                            Threads of each simulation and timer run
==================== ============================================ ================================================

Every check prints its report and writes it to ``CHECKS_DIR/NAME.txt``,
with a one-line figure in ``CHECKS_DIR/figures/NAME.txt``. After the last
check, ``make checks`` writes ``CHECKS_DIR/pending_rows.txt``, which holds
one row for each missed limit and for each check that did not reach a
verdict, in the form of ``signoff/pending``. The power check also writes the
macro power for the IR analysis as ``CHECKS_DIR/macro_mw.toml``, a
``[power]`` table in the form of the sign-off configuration.

The gate-level runs use the testbench of the verification document as it is,
with the kit's cell models and the project's macro and clock-gate models, and
no delays. A harness (``scripts/checks/harness.py``, written into the build
folder) binds a monitor to each macro model and adds a module that stops a
run at a given time. Nothing in the harness reaches into the design. One
gate-level run of the workload takes about one minute with two threads.

3. Checks
=========

Each check was seen to fail on a bad input. The bad inputs were copies of the
routed netlist of the layout run that ended at 04:21 on 22 December 2026
(SHA-256 ``00a44be576e6``), or of the logs and reports made from it, kept in
the build folder. The scan and enable checks make their bad netlists
themselves (``check_scan.py cut`` and ``check_enables.py open-gate``).

3.1 SLVT share
--------------

``check_slvt.py`` counts the instances of the routed netlist by threshold
flavour, from the kit's cell name suffix (``_SL``, ``_L``, ``_R``,
``_SRAM``). Macros and the cells without logic (tap, filler and decap cells)
are left out, so the share is that of the logic cells. While no routed
netlist exists, the placed DEF is counted instead, from its components. The
check fails above 32% SLVT, on a cell of no known flavour and when no cell is
read.

It was seen to fail on a copy of the routed netlist in which every AO, OA and
INV cell had been changed from LVT to SLVT (48.46% SLVT).

3.2 Scan shift
--------------

The chain lengths are read from the scan stitching report in the newest
layout log that holds one (lines ``scan  chain N CLOCK LENGTH flops``). Each
of the 16 chains is also traced through the netlist, from ``scan_in[i]``
along the scan inputs (``SI``) and through buffers and inverters, to
``scan_out[i]``. The trace gives the chain's length and its polarity. The
kit's scan flops have a QN output only, so every flop inverts, and a chain
of odd length gives its pattern back inverted. The trace must reach exactly
one scan input or output at every step, and the chains must hold every scan
flop of the netlist.

``check_scan.py`` then writes a bench (``check_scan_tb.sv`` in the build
folder) that holds ``scan_mode`` and ``scan_en`` at 1 and both resets
inactive, and clocks ``core_clk`` and ``reg_clk`` in phase at 100 MHz. It
shifts a random pattern of the longest chain's length plus 256 bits into
every chain at once, and samples ``scan_out`` 1 ns before each falling edge.
A chain passes when its output repeats its pattern, with the chain's
polarity, from exactly the reported number of edges on and to the end of the
run, and when the trace agrees with the report. For each chain the report
also gives the smallest delay at which the pattern arrives, so that a short
chain shows its real length.

It was seen to fail on two copies of the routed netlist. With the scan input
of the 801st flop of chain 5 tied low, the trace stopped after 800 flops and
the pattern never arrived. With the same scan input tied to ``scan_in[5]``,
the pattern arrived after 788 edges where 1,588 were reported.

3.3 Macro enables
-----------------

A monitor is bound to each clock pin of the four macro models. At every
rising edge it takes the request pin as it stood before the edge's time step,
because in a netlist without delays the gated clock and the enable settle in
the same time step, in either order. The request pin is ``ce_in`` for the
SRAMs, ``ren_in`` for the read clock of a register file and ``wen_in`` for
its write clock. Each monitor counts edges with the request high, edges with
the request low, and edges or requests at X. The monitors print their counts
when the run ends.

The ``workload``, ``quarter`` and ``idle`` runs of the bench are simulated on
the routed netlist as whole runs, and each must end with ``BENCH PASS``. The
limit is zero edges with the request low, on every clock pin of every macro
in each run. Edges through X that come from the netlist's unknown start are
left out when they lie before both reset pins are first released (three per
clock pin, all within the first 2.4 ns, against a release at 10.5 ns). Any
later one fails the check.

The idle window is the one that the ``idle`` run prints (``idle_start_ns``
to ``idle_end_ns``). The bench reads ``STATUS.IDLE`` as 1 at both ends of it,
and the raster returns credits inside it. The ``idle`` run is simulated a
second time, stopped at ``idle_end_ns`` and counting from ``idle_start_ns``,
and the limit is zero clock edges on every macro in that window.

It was seen to fail on two copies of the routed netlist. With the enable of
the clock gate of the bank 0 data SRAM tied high, it counted 58,589 edges
without a request over the three runs and none in the idle window, because
the bank's root gate still stopped the clock there. With the bank's root gate
tied open as well, it also counted 2,072 edges in the idle window.

3.4 Power ratios
----------------

Each of the ``workload``, ``quarter`` and ``idle`` runs is simulated a
second time after its whole run, stopped at the end of its window and with
the simulator's activity written from the start of the window. The windows
are read from the figures that the whole run prints.

=============== ========================== ============================
Run             Window start               Window end
=============== ========================== ============================
``workload``    ``warm_end_ns``            ``steady_end_ns``
``quarter``     ``quarter_warm_end_ns``    ``quarter_steady_end_ns``
``idle``        ``idle_start_ns``          ``idle_end_ns``
=============== ========================== ============================

The activity before each window is discarded. A sequential circuit's
transition counts are biased by its start state until its state
probabilities settle, and the reference document "Estimation of Sequential
Circuit Activity Considering Spatio-Temporal Correlations", section 5.2
(Problem of Initial Transient), counts transitions only after a warm-up
period for that reason. In the ``workload`` and ``quarter`` runs the warm-up
ends once staging has taken its first 1,536 fetches and the window its first
512 triangles, which is the bench's definition of steady state. The
discarded warm-up of each run is printed by the check and given in section 4.

The simulator's activity file holds one entry per net and none for a kit
cell, and the timer takes activity by pin. ``saif_pins.py`` therefore gives
every cell pin the activity of its net and keeps the macro and clock-gate
scopes as the simulator wrote them. The parasitics are extracted once from
the routed database with the kit's RC rules (``spef.tcl``), and
``power.tcl`` reports power at the typical corner (TT libraries of the LVT
and SLVT cells, the RVT port drivers and the macros' own typical views) with
the functional constraints and propagated clocks. The timer must find
activity for all but 1% of the pins.

Standard-cell power is the sum of the sequential, combinational and clock
groups. Macro power follows the specification's figures at one access per
cycle, scaled by each macro's accesses per cycle in the run's window: 5 mW for
a 256x256 SRAM, 2.5 mW for a 256x128 SRAM and 2 mW for a two-port register
file, where a read and a write in one cycle count as two accesses. Total power
is standard-cell power plus macro power. The macro group that the timer
derives from the kit's macro views is printed for comparison only, because
those views are typical-only placeholders. Every macro figure is therefore an
estimate.

=============================== ===================================== =======
Ratio                           Runs                                  Limit
=============================== ===================================== =======
Idle, standard cells            ``idle`` against ``workload``         15%
Quarter load, standard cells    ``quarter`` against ``workload``      40%
Quarter load, total             ``quarter`` against ``workload``      40%
=============================== ===================================== =======

``macro_mw.toml`` holds the macro power of the ``workload`` window at the
measured access rates, one figure per macro type, taken from its busiest
instance. The figure of every instance is listed in its comments. The file
is not read by the sign-off command, which adds a ``macro_mw`` figure to
the power that the macro's timing view gives. The configuration adds only
the excess of this figure over the timing view's, which is 0.9 mW for the
data SRAMs and none for the other types in run ``so_r3`` (floorplan and
layout document, section 4.3). The check compares every macro's figure at
its access rate with the power that the sign-off command's drop analysis
takes for it, the timing view's figure from the command's power check
(``power/instances.tsv`` of the sign-off run) plus the configuration's
``macro_mw`` for its type. It fails (``check_power_macro_mw``) when any
macro falls short by more than 0.5 uW, and when the command's power check
has not run. In run ``so_r5`` the data SRAMs needed 0.733 to 0.850 mW of
the 0.9 mW added. It was seen to fail on a copy of the configuration
without the ``macro_mw`` line, with the three data SRAMs short by 0.754 to
0.883 mW.

It was seen to fail on a copy of the reports in which the idle report had
been replaced by the workload's (idle at 100.0% of full load), and on an idle
report made from the simulator's activity file without the pin scopes, in
which 414,780 pins had no activity. The quarter-load ratios also fail on the
real design (section 4).

3.5 Window head to ``tri_valid``
--------------------------------

An assertion in the RTL holds the bound, and the bench's ``peak`` run
measures it with single credits while staged triangles wait at the head
(``FIGURE head_to_valid_cycles``). ``check_head.py`` takes the newest
sign-off run under ``build/`` whose recorded input hashes equal those of the
current RTL, bench and model files, and reads the figure from its ``peak``
log. It fails above 8 cycles, when the figure is missing and when no
sign-off run of the current sources exists.

It was seen to fail on a copy of a ``peak`` log with the figure set to 9, on
a copy without the figure, and on a folder whose only sign-off run had been
made on earlier sources, which it refused as stale.

3.6 Clock trees
---------------

``check_clocks.py`` reads the layout's clock report (``make clock-report``,
from ``scripts/clock_report.tcl``), which gives the rising arrival at every
register and macro clock pin at the slow corner on extracted wires, by clock
and unit. The report is made again when it is older than the routed
database. The check reads every line, and fails when the report does not
rest on extracted wires, is older than the routed database, has no row for
all sinks of either clock, or holds another number of macro clock pins than
the netlist (27, one on each of the 5 SRAMs and two on each of the 11
register files).
The specification sets no limit on insertion delay or skew, so the figures
are reported. The sign-off command judges the skew at the port registers.
The report's sections on the tree's buffers by master and on the buffer
levels behind each root gate are read to their known forms and printed,
not judged.

It was seen to fail on copies of the report without the macro rows (0 of 27
macro clock pins), with one row garbled, and with a time stamp older than the
database. It failed on the whole run ``so_r12`` with the report's tree
sections new and not yet read (``unread line``), and after it learnt them,
on a copy of that report with one more line that begins as a tree line.

4. Results
==========

The figures below come from the pass of ``make checks`` in the release run
``so_r13`` (``runs/so_r13.rst``, release 1.1), on the routed netlist and
database of commit ``6f8ce2a`` (95,555 standard cells, 16 macros), with that
run's scan report and clock report. The head-to-valid figure comes from the
same run's bench.

================================= ================================================ ========== =======
Check                             Figure                                           Limit      Verdict
================================= ================================================ ========== =======
``check-slvt``                    9.90% SLVT of 95,555 cells                       32%        pass
``check-scan``                    16 of 16 chains shift through, 24,138 flops      16 chains  pass
``check-enables``, no request     0 edges in ``workload``, ``quarter``, ``idle``   0          pass
``check-enables``, idle           0 edges from 218 to 2,125 ns                     0          pass
``check-power``, idle             3.9% of full-load standard-cell power            15%        pass
``check-power``, quarter          37.3% of full-load standard-cell power           40%        pass
``check-power``, quarter total    33.8% of full-load total power                   40%        pass
``check-head``                    5 cycles                                         8          pass
``check-clocks``                  core_clk 371 ps mean, skew 34 ps, reg_clk 382 ps none       pass
``check-xprop``                   80 triangles, 0 cycles with an unknown output    0 cycles   pass
================================= ================================================ ========== =======

The power of each run in its window is given below, in mW at the typical
corner. The macro column is the specification's per-access model, and the
last column is the timer's macro group from the kit's macro views.

========== ================ ======= ====== ====== ====== ====== ======= ====== ==========
Run        Window (ns)      Cycles  Seq.   Comb.  Clock  Cells  Macros  Total  Kit views
========== ================ ======= ====== ====== ====== ====== ======= ====== ==========
workload   2,705 to 14,399  12,284  13.225 12.735 8.386  34.347 41.132  75.479 53.108
quarter    5,707 to 45,001  41,275  4.767  4.333  3.711  12.811 12.681  25.492 17.863
idle       218 to 2,125     2,003   0.489  0.177  0.659  1.325  0.000   1.325  2.062
========== ================ ======= ====== ====== ====== ====== ======= ====== ==========

The warm-up discarded was 2,705 ns (2,841 cycles) of the ``workload`` run,
5,707 ns (5,995 cycles) of the ``quarter`` run and 218 ns (229 cycles) of the
``idle`` run. The windows are those of release 1.0 (run ``so_r10``), whose
cells drew 34.654 mW at full load (13.117 sequential, 13.216 combinational,
8.321 clock) and 12.889 mW at quarter load. The 24,000 fewer hold cells of
release 1.1 took 0.48 mW off the combinational group at full load, and the
longer scan stitches, which each flop's output drives in functional mode
too, added 0.11 mW to the sequential group. Cell leakage is 0.242 mW at
the typical corner in both releases. The clock group fell from 9.1 mW at
quarter load in run ``so_r8`` to 3.7 mW, because each root gate now closes
while its unit only waits and one synthesized gate takes up to 256
registers (``runs/power_r4.rst``).

The macro power at the measured access rates, from the ``workload`` window
of run ``so_r10`` (release 1.0), is listed below for the busiest instance of
each type. Release 1.1 did not enter this table again.

=========================== ======================== ============= ==========
Macro type                  Busiest instance         Access rate   Power (mW)
=========================== ======================== ============= ==========
``fakeram7_256x256``        bank 0 data              0.567         2.835
``fakeram_256x128``         even window slots        0.805         2.012
``fakeregfile_64x64``       bank 0 last-seen         1.642         3.285
``fakeregfile_128x64``      even links               0.914         1.827
=========================== ======================== ============= ==========

5. Not checked
==============

The following is not checked, or is checked only in part, for the reasons
given.

- The gate-level runs have no delays, so glitches are not simulated and
  their power is not counted.
- The second run of each power window is taken to repeat the whole run cycle
  for cycle, because it has the same netlist, bench, seed and simulator. The
  check compares only the window's start and end.
- The ``workload`` and ``quarter`` windows end at the last triangle
  (``steady_end_ns``), so the drain at the end of each run is not counted.
- Macro power is the specification's per-access model. The macros' leakage
  and their power between accesses are not counted.
- The enable check covers the ``workload``, ``quarter`` and ``idle`` runs. The
  BIST, reset, error and frame runs are not simulated on the netlist here.
- The scan check shifts only. Capture is not simulated, and flops that the
  layout left out of the chains (behind clock gates whose enable is tied low)
  are not shifted.
- The head-to-valid figure comes from the RTL bench run, not from the
  netlist.
