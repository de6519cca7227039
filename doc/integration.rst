===========================================
Amrum-PPF integration notes
===========================================

Amrum-PPF is placed four times in the GPU, once per raster pipe. Each copy is
an L-shaped hard block whose north-east notch holds the raster setup of its
pipe. It takes tile descriptors from the tile scheduler on its west edge,
reads the L2 through an AXI4 read master on its south edge, and sends
triangles to raster setup across the two inner edges of the notch. These
notes give what the GPU top must provide and keep for the block to work as
specified. Ports and registers are given in the interface specification, and
the design in the specification.

1. Placement and ports
======================

The block is built with ``NUM_BANKS`` set to 3. Its outline is frozen with
the RTL (specification, section 8.4) and is listed below, with the cell
count of the last whole sign-off run.

================================ ======================================
Item                             Value
================================ ======================================
Bounding box                     193.266 x 251.370 um
Notch (north-east corner)        67.662 x 113.130 um, from (125.604,
                                 138.240) um
Bounding box area                48,581.27 um² (``die_area_um2``)
L area                           40,926.7 um²
SRAM macros                      16
Placed instances                 107,911 (run ``so_r8``)
================================ ======================================

The pin edges and the delay that the top may spend outside each port group
are given in the specification, section 8.3. The triangle port has the
tightest budget (340 ps both ways), because raster setup sits in the notch
next to the lanes. Both clock pins are at the middle of the west edge. Over
the block, M8 and M9 belong to the block's power grid, which the bumps of
section 6.1 feed directly.

2. Clocks
=========

2.1 Clock sources
-----------------

``core_clk`` runs at 1.05 GHz. ``reg_clk`` runs at 525 MHz and is divided by
2 from the source of ``core_clk`` outside the block. Its rising edges must
coincide with every second rising edge of ``core_clk`` at the block's pins.
Both clocks must keep running while either reset is held, because the reset
synchronizers are clocked. ``core_clk`` must also keep running while the
block is idle. The block gates its internal clocks and counts credits on the
free-running clock.

In scan shift both clock pins run at 100 MHz in phase, with ``scan_mode``
and ``scan_en`` at 1. In functional operation both must be 0. Each chain
runs from ``scan_in[i]`` to ``scan_out[i]``: one of the 139 ``reg_clk``
flops and fifteen of 1,599 or 1,600 ``core_clk`` flops. The order of the
flops in each chain is the layout's, taken along the clock tree, and it
changed from release 1.0 to 1.1 (floorplan document, section 5), so test
patterns take it from the final netlist of the release at hand.

2.2 Skew between the clock pins
-------------------------------

The skew between the ``core_clk`` and ``reg_clk`` pins of the block must stay
within 20 ps, in either direction, at each corner. The block's constraints
add these 20 ps to the uncertainty of all paths between the two clocks
(50 ps for setup, 28 ps for hold), and its timing holds only within that
budget (specification, section 3.2).

This is a checked requirement of the top. The top's timing run must report
the difference between the arrivals at the two pins of each copy, at the
slow and at the fast corner, and fail above 20 ps.

3. Resets
=========

3.1 Rules
---------

The top must keep the following rules.

* Each reset is held low for at least 4 cycles of its clock, with that
  clock running.
* A block reset holds ``core_rst_n`` and ``reg_rst_n`` low together for at
  least 4 ``core_clk`` cycles. A shorter overlap is outside the
  specification, and may act as a block reset or as two separate resets.
* At a block reset the L2 port must be idle, with no read outstanding, or
  the L2 must be reset together with the block. The block forgets its
  outstanding IDs at a block reset, and would take an old beat for the
  answer to a new read with the same ID.
* Raster setup's input buffer is reset by ``core_rst_n``, the same reset as
  the block's credit counter, so that both start with no credit granted.
* The AXI4-Lite master that drives the ``csr_`` port is reset with
  ``reg_rst_n``, because a register transaction in flight at that reset gets
  no response.

Each reset passes a two-flip-flop synchronizer inside the block, so it acts
at the ports a few cycles after the pin changes. The interface specification,
section 3.1, gives the exact latency.

3.2 Effect of each reset
------------------------

A core reset alone drops all accepted tiles and their triangles, clears the
held credits and the counters, and initializes the directory again (64
cycles), with ``tile_ready`` low until that is done. The GPU must therefore
send the dropped tiles again if their triangles are still needed. The
registers keep their values. Reads outstanding at the reset turn stale, and
their beats are accepted and discarded after it, so the L2 need not be reset.
A read address already offered on the AR channel stays offered with the same
payload until the L2 accepts it, because AXI4 forbids withdrawing it, and its
data is discarded too.

A register reset alone returns the registers to their reset values and
clears ``ERROR``. ``CTRL.ENABLE`` resets to 0, so ``tile_ready`` falls, but
the tiles already accepted are completed with the configuration captured when
each was accepted. Software must write the registers again before it enables
the block.

A block reset does both and also clears the read master's record of
outstanding reads, which is why the L2 rule above applies. A beat whose ID
is not outstanding, because a block reset forgot it or because the block
never issues it (IDs 36 to 63), is accepted and dropped. The state of each
port and register after each kind of reset is listed in the interface
specification, section 3.2.

4. Triangle port and credits
============================

The triangle port has no ready signal. Raster setup grants one credit per
entry of its input buffer, by holding ``tri_credit`` high for one
``core_clk`` cycle per credit, and must accept each triangle for which
``tri_valid`` is high. Credits are counted only while ``tri_credit_ready`` is
high. A pulse while it is low is ignored and the credit is lost, so raster
setup must grant only while ``tri_credit_ready`` is high.

After a core reset the block holds no credit. Once ``tri_credit_ready``
rises (interface specification, section 1.5), raster setup grants its whole
buffer depth. The block can hold up to 255 credits.

Raster setup's buffer depth bounds the rate. For one triangle per cycle
its credits must cover the whole loop: the cycles from the head's use of a
credit to ``tri_valid`` (at most 8, specification section 2.5), raster
setup's cycles to free the entry, and the block's ``tri_credit`` input
register.

The sustained rate also depends on the L2 latency, because 29 fetch IDs
serve the banks. With latencies of 20 to 60 cycles the bench measures 805
triangles per 1,000 cycles on the sustained workload (specification,
section 2.8). On the current RTL other latencies have not been measured.

5. Tile descriptors and parameter buffers
=========================================

The tile scheduler must set the last-tile flag on the last tile of each
frame. After a tile with that flag, and before a tile whose parameter-buffer
base differs from the previous tile's, the block drains its window and
fetches and then writes its whole directory in 64 cycles, with ``tile_ready``
low throughout. A block staged from one parameter buffer is therefore never
delivered for a tile of another, even when a buffer is rewritten in place at
the same base.

The base and ``LOOKAHEAD`` are captured when each tile is accepted, and a
new value applies from the next tile accepted. A change of ``PB_BASE_HI``,
or of ``PB_BASE_LO`` in more than one access, is made with ``CTRL.ENABLE``
at 0, after the write of ``ENABLE`` has been answered, because each half
applies as soon as it is written and a tile accepted between the two writes
would fetch from an address that belongs to neither buffer (a base moved
from 0x00_FFF0_0000 to 0x01_0000_0000 with ``PB_BASE_LO`` written first
fetches from 0x00_0000_0000 for such a tile). Software may write
``LOOKAHEAD``, and change ``PB_BASE_LO`` in one access, at any time. A parameter buffer must not change in memory until the last
triangle of all tiles that read it has left the block, because a block can
be fetched at any time up to then.

Each change of parameter buffer stalls the pipe for the drain and the 64
cycles of directory writes, because the next tile is taken only after both.
``tile_ready`` rises 68 cycles after the last triangle where nothing else
is left, and up to 328 cycles after it where the slices are still
scrubbing (interface specification, section 4.2).
A base change in the first tile after a last-tile flag costs no second
initialization.

6. Power
========

6.1 Bump map
------------

Supply comes from a bump array of 50 um pitch over the whole outline. Bump
(i, j) has its centre at (25 + 50i, 25 + 50j) um from the lower-left corner
of the block's bounding box, and is VDD where i + j is even and VSS where it
is odd. The block's M9 straps run under each bump, so the top must place
the block with its bounding box on this grid, in an orientation that keeps
each VDD strap under a VDD bump. The floorplan chapter lists the bumps that
feed the block.

6.2 IR drop share
-----------------

Static IR drop must stay within 3% per rail at 1.25 times full-load power,
which is 16.8 mV at full-load power (specification, section 6.2). The limit
holds for the block's own drop and the top's together. The block's drop is
measured from ideal sources on the M9 straps under each bump's 16 um landing
pad. The top's drop up to those pads, in the bumps, the package and any grid
of the top, adds to it.

Static drop scales with current, so the 3% at 1.25 times full-load power
is met by 3% / 1.25 = 2.4% (16.8 mV) at full-load power, which the block
and the top share. The block is signed off against the whole 2.4%, so the
top's share is what the block's measured drop leaves. The release run
``so_r13`` (release 1.1) gave 12.27 mV on VDD and 12.54 mV on VSS at the
worst pin, which leaves the top 4.5 mV of VDD drop and 4.3 mV of VSS drop
up to the pads at full-load power. The drop map of the hand-off (``amrum_ppf_ir.png``) shows
where the drop falls, and its summary (``amrum_ppf_ir.txt``) states the
limit and both shares.

6.3 Power figures
-----------------

Full-load, quarter-load and idle power are given in the power reports of the
hand-off, at the typical corner on the final routed netlist, with activity
from gate-level runs of the testbench after the warm-up that the
specification, section 6.1, states. Transitions before the warm-up's end
are not counted, as "Estimation of Sequential Circuit Activity Considering
Spatio-Temporal Correlations", section 5.2 (Problem of Initial Transient),
does. The release run ``so_r13`` (release 1.1) gave the figures below, in
mW. Macro power follows the specification's figures at the measured access
rates and is an estimate.

============ ============== ============== ============== ===================
Load         Standard cells Macros         Total          Share of full load
============ ============== ============== ============== ===================
Full         34.35          41.13          75.48          100%
Quarter      12.81          12.68          25.49          37.3% cells, 33.8%
Idle         1.33           0.00           1.33           3.9% cells
============ ============== ============== ============== ===================

All three meet the specification's limits (design checks, section 4). The
sign-off command's own power check gave 89.3 mW for the whole workload
run, with the macros' kit views in place of the per-access figures.
Release 1.0 (run ``so_r10``) gave 34.65 mW of cell power at full load and
12.89 mW at quarter load. The
macro enable check on the final netlist is part of the release run.

7. Hand-off views
=================

7.1 Views
---------

``make views`` builds the views below in ``build/views/`` from the routed
block, and ``make signoff`` ends with it. The drop map is drawn from the
voltage lists of the whole sign-off run, so it needs that run first.

======================================= ===================================================== ==================
File                                    Content                                               Corners and modes
======================================= ===================================================== ==================
``amrum_ppf.gds``                       Merged layout of the routed block
``amrum_ppf.lef``                       Abstract with pins, obstructions and the M9 supply
                                        straps
``amrum_ppf_outline.def``               L outline, pins and blockages over the notch
``amrum_ppf_slow.lib`` and others       Timing model of the ports                             Slow, fast, typical
``amrum_ppf.v``                         Final netlist with the scan chains
``amrum_ppf.spef``                      Parasitics of the routed block
``amrum_ppf_func.sdc``, ``_shift.sdc``  Constraints of the block, as the timer read them      func, shift
``amrum_ppf_*_power.rpt``               Full-load, quarter-load and idle power                Typical
``amrum_ppf_ir.png``, ``_ir.txt``       Static drop of each rail at full-load power           Typical
======================================= ===================================================== ==================

Each corner's timing model is written in a session that loads that corner
alone, in functional mode and from constraints without driving cells, so
that the top's drivers are not counted twice. The macros have a typical
view only, so the timing inside the models rests on derated estimates for
the macro paths.

7.2 Outline view
----------------

The kit's technology LEF has no overlap layer, so the abstract gives the
bounding box as the block's size and cannot mark the notch as outside the
block. Its obstructions follow the drawn shapes, and the notch holds no
shape apart from the pins on its edges. ``amrum_ppf_outline.def`` carries
the L instead. It contains the die area as a polygon of six points, all
1,375 pins of the routed block (the supply pins included), one placement
blockage and one routing blockage on each of the ten routing layers (M1 to
M9 and Pad), each covering exactly the notch of section 1. It holds no
cells and no wires. The top's floorplan takes the block's footprint from
the polygon and places raster setup in the notch.

The polygon is read from the routed database, whose outline is the frozen
``OUTLINE_BOX`` and ``OUTLINE_NOTCH`` of the layout settings. ``make views``
reads the DEF back in a fresh session of the router with the kit's LEFs,
and fails unless the following hold.

* The die polygon has six points, and its box and notch corner equal the
  frozen outline to 0.5 nm.
* The DEF's blockages cover exactly the notch, once for placement and on
  every routing layer.
* No pin shape lies inside the notch, and the pin count equals that of the
  routed block.

Note that OpenROAD's DEF reader adds blockages of its own outside a polygon
die, so the DEF's own blockages matter only to tools that do not. In run
``views_r1`` the check passed with six points, a box of 193.266 x
251.370 um, the notch corner at (125.604, 138.240) um, 1,375 pins and 10 of
10 routing layers blocked.

7.3 Timing models against flat timing
-------------------------------------

``make views-check`` times each corner's model in a top that holds one
instance of the block, and compares the setup and hold slack of every port
with flat timing of the netlist and SPEF views at the same corner. Both
sides read the block's functional constraints without driving cells, one
corner per session. The functional constraints count the port budgets of
the specification, section 8.3, from the mean clock arrival at the block's
registers, which lies inside the model. The top therefore moves each port
delay by the model's insertion delay of its clock: inputs by the late
insertion for setup and the early one for hold, outputs by the other. A top
that times the block from its models must apply the budgets in the same
way. The insertion delays of the models are listed below, in ps (run
``so_r19``, commit ``19063ed``).

=========== =========================== ===========================
Corner      ``core_clk``, early / late  ``reg_clk``, early / late
=========== =========================== ===========================
Slow        368.4 / 416.2               381.5 / 394.7
Fast        210.4 / 252.3               222.9 / 230.9
Typical     267.9 / 310.4               281.7 / 291.5
=========== =========================== ===========================

Flat timing keeps the clock reconvergence pessimism, as the top must: a
port path shares no clock wire inside the block with the top's registers,
and the model carries none. Removed, it gave the outputs of the registers
on the tree leaf of the budgets' reference register up to 54 ps more slack
than any model can show (run ``so_r18``). The ports are grouped by
interface. The check fails when a port's slack in the model is more than
25 ps above its flat slack, which the top would spend, or more than 25 ps
below it, when a port is timed on one side only, or when a group has no
timed path at a corner. The model's one insertion delay for every register
is what is left between the two sides. Its largest differences in run
``so_r19`` are listed below, in ps, as the model's slack minus the flat
slack; the derivative's (run ``so6_r5``) lie between -14.7 and +18.0 ps.

=========================== ======= ======= ======= ======= ======= =======
Interface                   Slow            Fast            Typical
--------------------------- --------------- --------------- ---------------
\                           Setup   Hold    Setup   Hold    Setup   Hold
=========================== ======= ======= ======= ======= ======= =======
Tile descriptors            7.0     7.8     -4.3    -4.2    1.1     2.1
AXI4 AR channel             8.1     7.8     -4.3    -4.5    2.5     2.1
AXI4 R channel              7.1     7.8     -4.2    -4.2    1.3     2.1
Triangle port and credits   7.8     7.8     -4.3    -4.5    2.3     2.1
AXI4-Lite registers         18.6    18.4    10.0    9.9     13.3    13.2
=========================== ======= ======= ======= ======= ======= =======

A positive figure means that the model reads more slack than the block
has, so the top must keep that margin on those ports: up to 18.6 ps on the
register port, whose budgets count from ``reg_clk``'s reference register.

The bounds fail a bad model in every interface. In run ``views_r1`` the
largest difference of each interface was 70.2 to 130.0 ps for a slow model
written without the parasitics. On the views of run ``so_r18``, the fast
model read as the slow one differed by +122.7 to +239.8 ps of setup and
-52.0 to -101.9 ps of hold, and failed in every interface.

The reset pins are not judged. The block bounds them by a maximum delay of
one ``core_clk`` period from the pin, without clock latency, while the
model gives them setup arcs against the clock, which read 175 to 282 ps
more slack. The top treats both resets as asynchronous inputs and bounds
their wires itself. The scan ports are held or cut in functional mode, and
the models are written in functional mode only.

8. Six-bank derivative
======================

The derivative ``amrum_ppf6`` (specification, section 10) fits the same
socket: the same ports and names, pin edges, budgets, clocks, modes, resets,
register map and 16 scan chains, and the same bump grid of section 6.1. Its
outline, macros and views differ, as listed below. It is signed off in
release 1.2 (README, section 1, and ``runs/release_1_2.rst``).

================================ ======================================
Item                             Value
================================ ======================================
Bounding box                     288.090 x 247.860 um
Notch (north-east corner)        100.818 x 111.510 um, from (187.272,
                                 136.350) um
L area                           60,163.8 um²
SRAM macros                      28
Standard cells, routed           139,479 (run ``so6_r2``)
Pin positions                    floorplan document, section 11.2
================================ ======================================

The triangle port has 70% of its pins on the horizontal notch edge, where
the released block has 37%, so raster setup sees most slices on its south
side. The budgets of the specification, section 8.3, hold unchanged.

``make views LEVEL=amrum_ppf6`` builds the views of section 7.1 in
``build/amrum_ppf6/views/``, named ``amrum_ppf6`` in place of
``amrum_ppf``. The cell name inside them is ``amrum_ppf`` at both levels,
so a top instantiates either under the same module name. The outline
view is held to the derivative's outline of its layout settings as in
section 7.2.

The bump grid feeds the derivative's L at 429 VDD and 572 VSS points. The
whole run ``so6_r2`` (``runs/so6_r2.rst``) read a static drop of 1.33%
(9.3 mV) at the worst pin, which leaves the top 7.5 mV on VDD and 8.2 mV on
VSS up to the pads at full-load power (``make views LEVEL=amrum_ppf6``
writes the map and these figures to ``amrum_ppf6_ir.png`` and
``amrum_ppf6_ir.txt``). Its power at the typical corner on the final netlist is
listed below in mW, with macro power as an estimate.

============ ============== ============== ============== ===================
Load         Standard cells Macros         Total          Share of full load
============ ============== ============== ============== ===================
Full         44.95          48.24          93.19          100%
Quarter      15.98          13.01          28.99          35.5% cells, 31.1%
Idle         1.82           0.00           1.82           4.0% cells
============ ============== ============== ============== ===================

The views check of the same run passed at all three corners.

9. What is not checked
======================

The block's sign-off leaves the following unchecked.

* The 20 ps skew and the phase of ``reg_clk`` at the pins are assumed by the
  block and checked only in the top's timing run.
* The L2 is assumed to follow AXI4 and to return all beats of each read it
  accepts, including reads whose ID went stale at a core reset. An L2 that
  drops such reads leaves their IDs stale and the block never idle.
* Raster setup must not grant more than 255 credits. An overflow is
  outside the specification and is not checked.
* Static IR drop is checked at the typical corner only. Dynamic drop and
  current density are not checked.
* Macro timing and power come from the kit's abstract SRAM models with a
  typical view only, so each figure that rests on them is an estimate.
* ASAP7 has no antenna rules, so antennas are not checked. The kit has no
  DRC deck beyond the flow's, so DRC is held to the classes of error that a
  stock block of the kit shows. The flow's LVS target fails as installed,
  so LVS is the sign-off command's alone.
* Scan is simulated in shift only. No capture patterns or fault coverage are
  produced.
* Timing across the boundary is closed by the top against the delays of the
  specification, section 8.3, and is not checked flat from the block. The
  models are compared with flat timing in a one-instance top only
  (section 7.3).
* The scan shift mode has no timing model, and the reset pins' timing is
  not carried by the models.
