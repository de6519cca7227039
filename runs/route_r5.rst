..
   ============================================================================
   route_r5.rst  Hold repair on extracted wires after detailed routing
   ============================================================================

==========================================================
Hold repair on extracted wires after routing (route_r5)
==========================================================

1. Cause
========

The flow check of the CI run of commit ``e2f7fd8`` timed hold at -1.8 ps on
``gen_bank[2].u_bank.u_data.u_macro/wd_in[129]`` at the fast corner, where
sign-off timed the same layout at +6.6 ps. Hold repair had met its 10 ps
margin on the global-route estimates. The path is a register, an
``OA331x1`` and an inverter driving a long wire to the SRAM's west edge,
and the extracted wire delay is 6 ps shorter than sign-off's on that net.

The flow check reads one extraction for both corners. Reading it with
``read_spef -corner`` for each corner, and timing the fast corner alone in
a session of its own, both gave -1.8 ps again, and so did setting the cut
layers' resistance from the kit's RC settings before extraction. The
difference lies in the extraction itself, and the flow has to leave margin
on its own extracted wires.

2. Trials
=========

Each trial ran the flow from the clock tree to detailed routing in a
scratch build of the placement of run ``so_r5``, at 12 threads, and then
the flow check. The figures are listed below.

=============================================== ========== ========= ======= ========== =========
Change                                          Hold cells Hold, ps  Setup,  Router     Kept
                                                added                ps      markers
=============================================== ========== ========= ======= ========== =========
None (layout of ``so_r5``)                      0          -1.8      30.2    0
23 ps of hold uncertainty at the macro clock    about 960  -2.3      29.1    0          no
pins for the repairs after the tree and on
global routes
Repair on extracted wires, 5 ps margin, nets    1,040      +9.9      30.2    0          no
of new or moved cells routed again
The same with a 2 ps margin                     274        unrouted  ..      370, then  no
                                                                             23
Repair on extracted wires, 5 ps margin, every   1,040      +7.0      24.6    0          yes
signal net routed again on its guides
=============================================== ========== ========= ======= ========== =========

The macro margin moved the worst pin from ``wd_in[129]`` to ``wd_in[177]``
of the same SRAM at -2.3 ps, because the estimate's error on these wires
exceeds 15 ps. The repair on extracted wires fixes the seven ends under
0 ps with 33 cells. The rest of the 1,040 cells pad shift paths into scan
inputs (``SI``) that stood under 10 ps, because the repair aims past its
margin. With the 2 ps margin the router left 370 markers on port nets
after rerouting only the changed nets, and two rounds of the marked-net
reroute left 23, so the stage stopped on unrouted nets. Routing every
signal net again on its guides took the detailed-routing stage from 23 s
to 70 s and closed with no marker.

3. Result and withdrawal
========================

Commit ``3bf976b`` put the repair into ``flow/post_detail_route.tcl``: it
extracts the routed wires, repairs hold at both corners with a 5 ps margin
(``ROUTE_HOLD_MARGIN``), legalizes the new cells, updates the global routes
and routes every signal net again before the reroute of marked nets. In the
scratch build the flow check then gave:

::

    PASS     flow_setup           worst setup slack 24.6 ps, TNS 0.0 ps
    PASS     flow_hold            worst hold slack 7.0 ps, TNS 0.0 ps
    PASS     flow_drc             0 violations left by the router
    FLOW CHECK PASS (9 checks)

The whole sign-off run of that commit (run ``so_r6``) failed on the slew of
one of the new hold buffers. Commit ``70f449a`` added a slew repair after
the hold repair, a reroute of marked nets before the extraction and
stronger upper levels of the scan-enable tree. Its build from empty at 12
threads (run ``route_r6``) then stopped in the routing stage:

::

    hold eco  1034 cells added
    reroute  round 1: 1 marked nets, clknet_0__026053_
    reroute  round 2: 1 marked nets, _013044_
    Error: detail_route.tcl, 79 Design has unrouted nets.

The first routing had closed with no marker. The routing after the repair
ran 9 rounds where the first had run its full count, and left an open at
the output pin of the buffer that drives ``scan_out[5]``, among read-master
and list-ring registers and 20 hold buffers within 1 um by the south pins.
Taking up every wire within 2, 4 and 8 um of the markers in further rounds
raised them to 12. The repair is therefore taken out of the flow again, and
``flow_hold`` is back in ``signoff/pending`` with this reason. A repair that
ends in a routing stage of its own, with the router's full rounds, is the
next step.

4. Repair as a stage of its own (route_r7)
==========================================

``flow/hold_repair.tcl`` now runs between two routing stages. It reads the
first route, extracts its wires, repairs hold at both corners with a 5 ps
margin and then slew and load with the 10% margin, legalizes the new cells,
removes the detailed wires, routes globally again and writes the database
that the second routing stage reads in a fresh session. On the placement
of run ``so_r5``, from the tree onwards at 4 threads in a scratch build,
both routing stages closed with no marker and the flow check gave:

::

    hold repair  1038 cells added
    PASS     flow_setup           worst setup slack 28.4 ps, TNS 0.0 ps
    PASS     flow_hold            worst hold slack 9.6 ps, TNS 0.0 ps
    PASS     flow_drc             0 violations left by the router
    FLOW CHECK PASS (9 checks)

The row ``flow_hold`` leaves ``signoff/pending``. The sign-off runs of this
flow are recorded separately.
