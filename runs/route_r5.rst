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

3. Result
=========

``flow/post_detail_route.tcl`` extracts the routed wires, repairs hold at
both corners with a 5 ps margin (``ROUTE_HOLD_MARGIN``), legalizes the new
cells, updates the global routes and routes every signal net again before
the reroute of marked nets. The flow check then gave:

::

    PASS     flow_setup           worst setup slack 24.6 ps, TNS 0.0 ps
    PASS     flow_hold            worst hold slack 7.0 ps, TNS 0.0 ps
    PASS     flow_drc             0 violations left by the router
    FLOW CHECK PASS (9 checks)

Setup is 5.6 ps lower than before, since every wire was routed again. The
sign-off run of this layout is recorded separately. The row ``flow_hold``
leaves ``signoff/pending``.
