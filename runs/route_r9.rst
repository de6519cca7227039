   ============================================================================
   route_r9.rst  Router markers after the root-gate change
   ============================================================================

=================================================
Router markers after the root-gate change (route_r9)
=================================================

1. Cause
========

After the root-gate enables of commit ``59199e3`` each trial placement
ended detailed routing with one to five markers, each at a different
place, and the flow stopped on unrouted nets. The markers of the main
routing call were spacing faults and dead ends (``more nets than tracks``,
``pins or wires hemmed in by obstructions or supply wires``): at the inner
notch corner where the M9 straps end above the M5 strap pair, on an M2
track 0.03 um above the top edge of bank 1's data SRAM, and twice on
scan-enable leaf nets (``scan_en_0_152``, ``scan_en_0_168``). The opens
came only from the reroute of marked nets in ``post_detail_route.tcl``,
a second routing call in the same session: after it the router reported
opens at port pins (``tile_desc[7:9]``, ``axi_rid[0:2]``, ``core_rst_n``)
and at a slew buffer on a ``tri_data`` port that no marker had named. The
reroute therefore turned spacing markers into opens.

The router's help states that pin access is found as it is needed, so a
second call in one session starts from the first call's access. Each
scan-enable leaf net drove 48 flops along the scan curve and spanned up
to 40 um, through the densest channels.

2. Trials
=========

Each trial ran the flow from synthesis to detailed routing in a scratch
build. The figures of the first routing call (before hold repair) and of
the last are listed below.

===================================================== ======= ================== ================== ====
Trial                                                 Threads First route        Last route         Kept
===================================================== ======= ================== ================== ====
Flow of ``8c27bf3``, RTL of ``59199e3`` draft         6       2 markers, then an stopped             no
                                                              open after reroute
The same with 256-register synthesized gates          6       3 markers, then    stopped            no
                                                              4 opens
RTL of ``59199e3``                                    6       1 spacing (SRAM    stopped            no
                                                              edge), then 5 opens
The same, reroute hook removed                        12      1 spacing          1 spacing          no
The same, with keep-out strips on M2 to M4 along      12      8 spacing to the   8 spacing          no
every macro edge                                              strips
Keep-out strips on M2 only                            12      2 dead ends on     2 dead ends, 1     no
                                                              ``scan_en_0_168``  open
No reroute, scan-enable leaf runs of 24, root gates   12      0                  0                  yes
by group, 256-register gates
===================================================== ======= ================== ================== ====

The keep-out strips moved the markers rather than removing them: the
router kept wires within a spacing of the strips' ends. They were not kept.

3. Fix
======

The reroute hook is removed, so a marker of the main routing call is never
turned into an open, and the scan-enable leaf buffers drive runs of 24
flops. The flow of commit ``a4de36a`` routed from an empty build at 12
threads with no marker in either routing stage, and its flow check gave
setup +9.7 ps, hold +8.8 ps and a worst root gate enable slack of
+39.6 ps (``u_head_gate``). Hold repair still runs in a session of its own
between the two routing stages (``route_r5``).

4. Not checked
==============

The fix was seen at 12 threads, the pinned count of CI and sign-off, on
one netlist. Other thread counts and later netlists can still leave a
marker, which the flow check then reports as ``flow_drc`` or
``flow_unrouted``.
