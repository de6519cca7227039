..
   ============================================================================
   route_r10.rst  First routes of the six-bank derivative
   ============================================================================

======================================================
First routes of amrum_ppf6 (route_r10)
======================================================

1. Runs
=======

The six-bank netlist was taken through the whole flow to GDS in a scratch
build folder at the fixed thread count of 12, with the outline and pin
split of run ``place_r6`` (trial g) and release 1.1's flow otherwise. The
flow check timed the routed database on extracted wires at both corners.
A second route with the outline of trial b, at 8 threads, served the early
sign-off run ``so6_d2``, and its flow check was not run.

2. First route
==============

The route closed with no marker and hold at +9.0 ps, but missed setup:

::

    FAIL     flow_setup           worst setup slack -16.0 ps, TNS -30.3 ps
    PASS     flow_hold            worst hold slack 9.0 ps, TNS 0.0 ps

The worst path runs from the head's staged word (``u_head.i_word[1]``) to
``gen_bank[3].u_bank.read_request``, from the arm to the south strip. Its
launch clock passes the head's root gate and a second gate and arrives
55 ps after the capture clock. Global routing had met setup within 1.2 ps
on the root gate enable, so the 15 ps came from the detailed wires. The
hold repair on the first route's wires found 35 setup ends below zero
there, the worst at -20.1 ps, and left them as they were.

3. Fix
======

A level whose settings give ``ROUTE_SETUP_MARGIN`` now repairs setup on
the extracted wires of the first detailed route, ahead of the hold repair
(``flow/hold_repair.tcl``). The derivative sets 10 ps. The repair resized
53 cells (9 up, 39 down, 5 to another threshold) and reached +10.0 ps on
those wires. The released settings give no margin, so release 1.1's
routing stage is unchanged.

The table below compares the two routes. Cells are standard cells without
taps and fillers, from the routed database.

=============================== ============== ==============
Figure                          First route    With the fix
=============================== ============== ==============
Setup, SS                       -16.0 ps       +6.6 ps
Setup TNS                       -30.3 ps       0.0 ps
Hold, FF                        +9.0 ps        +8.9 ps
Root gate enable slack          +29.9 ps       +19.8 ps
Router markers                  0              0
Standard cells                  not counted    138,822
Hold cells                      not counted    8,996
Cell area                       not counted    21,573.2 um2
SLVT share                      not counted    16.2%
=============================== ============== ==============

The cell area is 68.7% of the area left free in the outline (31,387.5 um2).

4. Port buffer
==============

The early whole run ``so6_d2`` failed the electrical check on one scan
output whose port shared a register's output net with logic. The same
route showed it on ``scan_out[8]``: the chains are stitched again after the
tree, and the later repairs had buffered every other chain end. The
hold-repair stage now gives such a port an HB1xp67 of its own before the
second route. It added one buffer, on ``scan_out[8]``, and the route was
taken again from the floorplan with the same netlist and settings:

::

    hold repair  port scan_out[8] shared its net with 1 loads and gets port_buffer_scan_out_8_
    PASS     flow_setup           worst setup slack 0.8 ps, TNS 0.0 ps
    PASS     flow_hold            worst hold slack 1.9 ps, TNS 0.0 ps
    PASS     flow_drc             0 violations left by the router

The stage up to the second route was the same as before, with the same
setup and hold repair tables, so the 5.8 ps of setup and 7.0 ps of hold
that this route lost come from the second detailed route alone. The worst
hold path now runs inside the head (``u_head.queue_word``), and the worst
setup path at the finish report from ``axi_rdata[174]`` to the read
master's slot data. The released level was built again from the same
commit: its DEF and netlist equal release 1.1's, since its ports are all
driven by buffers.
