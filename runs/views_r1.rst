..
   ============================================================================
   views_r1.rst  Timing models against flat timing, outline view
   ============================================================================

=============================================================
Timing models against flat timing and outline view (views_r1)
=============================================================

1. Run
======

``make views`` and ``make views-check`` ran at commit ``3bc57d5`` on a build
folder that held the routed database and views of run ``so_r8`` (commit
``49fd273``). The layout's inputs are the same at both commits, so only the
views were made again. ``make views`` rebuilt the LEF, the outline DEF, the
three timing models and both SDC files in 63 s. The LEF, models and SDC
files came out byte for byte equal to those of ``so_r8``. ``make
views-check`` then ran its six sessions of the router (flat and model at
three corners) and the comparison in 15 s.

2. Timing models
================

Each model was timed in a top with one instance of the block, with every
port delay of the functional constraints moved by the model's insertion
delay, and each port's slack was compared with flat timing of the netlist
and SPEF views. The check passed::

    slow     model insertion of core_clk: early 287.7 ps, late 325.8 ps
    slow     model insertion of reg_clk: early 317.6 ps, late 329.5 ps
    AXI4-Lite registers          typical setup        csr_rdata[25]  block    921.3  model    901.4
    not judged: reset ports, bounded by a maximum delay without clock latency, which a model cannot carry
      reset slow setup: reg_rst_n block 870.6, model 1152.9
    VIEWS CHECK PASS (0 failures, tolerance 25 ps)

The largest difference of each interface is listed below, in ps, as the
model's slack minus the flat slack.

=========================== ======= ======= ======= ======= ======= =======
Interface                   Slow            Fast            Typical
--------------------------- --------------- --------------- ---------------
\                           Setup   Hold    Setup   Hold    Setup   Hold
=========================== ======= ======= ======= ======= ======= =======
Tile descriptors            -2.6    +5.7    -10.5   -6.3    -11.1   -10.3
AXI4 AR channel             -2.5    +5.6    -10.8   -6.4    -11.3   -10.4
AXI4 R channel              +2.4    +5.7    -10.5   -6.2    -11.0   -10.4
Triangle port and credits   -2.6    +5.7    -10.8   -6.4    -11.2   -10.3
AXI4-Lite registers         +16.1   +14.7   +8.9    +8.5    -19.9   -18.8
=========================== ======= ======= ======= ======= ======= =======

The figures of each interface are nearly the same for every port, so they
come from the reference of the budgets and not from the model's arcs. Flat
timing counts each budget from the register nearest the mean clock arrival.
Its early and late arrivals, read in sessions of their own, are compared
with the model's insertion delays below, in ps.

=========== ========= =========================== ===========================
Corner      Clock     Reference register          Model
=========== ========= =========================== ===========================
Slow        core_clk  281.99 / 328.22             287.7 / 325.8
Slow        reg_clk   302.93 / 345.54             317.6 / 329.5
Fast        core_clk  172.56 / 200.25             169.4 / 199.2
Fast        reg_clk   178.58 / 202.38             187.1 / 193.5
Typical     core_clk  211.98 / 246.50             214.7 / 242.9
Typical     reg_clk   225.16 / 255.03             235.4 / 243.8
=========== ========= =========================== ===========================

On inputs the differences equal these offsets to 0.1 ps (for example, +16.1
ps of setup at the register port is 345.54 - 329.49 ps). On outputs flat
timing also removes clock reconvergence pessimism between the launching
register and the reference register, which the model cannot. At
``csr_rdata[25]`` at the typical corner that removal is 29.8 ps, and with
the offset of +10.3 ps it leaves the -19.9 ps of the table to within 0.4 ps.
At ``tile_ready`` at the fast corner it is 7.2 ps, beside an offset of
-3.2 ps. The models' arcs therefore agree with flat timing to within 1 ps,
and the tolerance of 25 ps leaves 5 ps above the largest difference.

The reset pins are not judged. The block bounds them by one ``core_clk``
period from the pin without clock latency, and the model gives them setup
arcs against the clock, which read 282.3 ps (slow), 174.6 ps (fast) and
214.0 ps (typical) more slack at ``reg_rst_n``.

3. Failing models
=================

Two bad slow models were put in place of the good one, and ``make
views-check`` failed on each with exit code 2. The first was written by the
views script with its ``read_spef`` line taken out, in a scratch copy
outside the project. The second was the fast model copied over the slow
one. The lines of the first run include::

    FAIL slow setup: tile_desc[17] differs by +110.6 ps (block 208.7, model 319.3)
    FAIL slow hold: tri_valid differs by -124.6 ps (block 189.0, model 64.3)
    FAIL slow setup: csr_araddr[8] differs by +130.0 ps (block 476.3, model 606.3)
    VIEWS CHECK FAIL (10 failures, tolerance 25 ps)
    make: *** [Makefile:227: views-check] Error 1

and of the second::

    FAIL slow setup: tile_desc[63] differs by +198.0 ps (block 72.5, model 270.5)
    FAIL slow setup: csr_araddr[9] differs by +254.2 ps (block 476.2, model 730.5)
    VIEWS CHECK FAIL (10 failures, tolerance 25 ps)

The largest slow-corner difference of each interface, setup and hold, is
listed below for the good model and both bad ones, in ps.

=========================== =============== =============== ===============
Interface                   Good model      No parasitics   Fast as slow
=========================== =============== =============== ===============
Tile descriptors            -2.6 / +5.7     +110.6 / -104.2 +198.0 / -86.0
AXI4 AR channel             -2.5 / +5.6     +59.6 / -70.2   +153.2 / -62.0
AXI4 R channel              +2.4 / +5.7     +123.5 / -73.8  +158.8 / -89.3
Triangle port and credits   -2.6 / +5.7     +102.6 / -124.6 +134.4 / -95.7
AXI4-Lite registers         +16.1 / +14.7   +130.0 / -38.9  +254.2 / -73.0
=========================== =============== =============== ===============

Both bad models read more setup slack than the block has. After the bad
file was removed, ``make views`` wrote the slow model again, equal to that
of ``so_r8``, and ``make views-check`` passed with the figures of section 2.

4. Outline view
===============

``make views`` wrote ``amrum_ppf_outline.def`` from the routed database and
read it back in a fresh session with the kit's LEFs::

    outline PASS: 6 points, box 193.266 x 251.370 um, notch corner 125.604 138.240 um, 1375 pins, 10 of 10 routing layers blocked

The same check was run on two spoiled copies of the DEF. With the die area
replaced by the bounding box it stopped at the polygon, and with the
BLOCKAGES section taken out it listed every missing blockage::

    outline check: the die polygon has 4 points, not the 6 of an L
    outline fault: the DEF has no BLOCKAGES section
    outline FAIL: 6 points, box 193.266 x 251.370 um, notch corner 125.604 138.240 um, 1375 pins, 0 of 10 routing layers blocked

Both the router and OpenROAD add blockages of their own outside a polygon
die when they read the DEF, so the check reads the DEF's blockages as text
too. OpenROAD returned the polygon with the first point repeated at the
end (7 points), which the check does not count.

5. Not checked
==============

* The models were timed in a top with ideal clocks at the block's pins,
  not under a top's clock tree, and with no driving cells.
* The shift mode has no model, and the reset pins are not judged.
* The outline view was read back by the router and OpenROAD only. No top
  floorplan was built from it.
* The GDS, netlist, SPEF, power reports and drop map were those of run
  ``so_r8`` and were not made again.
