..
   ============================================================================
   route_r1.rst  First detailed routes, notch markers and the last overflow
   ============================================================================

=======================================================
First detailed routes (route_r1)
=======================================================

1. Runs
=======

Eleven runs went from the floorplan to detailed routing after the changes
of runs ``place_r5`` and ``cts_r1``, each in 3 to 4.5 minutes at 4
threads. The RTL changed twice in between (80,929, then 81,287 and 80,925
synthesized cells), so counts of one or two tracks or violations compare
only within a run.

2. Router markers
=================

2.1 Pins under a window SRAM
----------------------------

With a 20 um slice channel the even window SRAM stands flush with the west
edge, and the register and scan pins above 166.5 um lay under its M4
blockage:

::

    Same Net | net:csr_wdata[17] | (0.0000, 166.5120) on Layer M4       (55 such markers)

The register pins now end a halo below the lowest macro of the row plan that
stands at the west edge, and the scan pins moved below the tile pins.

2.2 Notch pins
--------------

The next route left 854 markers, 835 of them shorts on M4 and M5, one for
each triangle port pin:

::

    Short | net:tri_data[64] obstruction: | (125.2260, 140.6880) - (125.2680, 140.7120) on Layer M4

The pins were centred on the notch edge, so half of each lay in the notch,
which the router takes for an obstruction. The router's check alone was run
on the global-route database with the pins moved:

================================= =====================================
Pin position                      Markers between pins and the notch
================================= =====================================
Centred on the edge               835 shorts
Inside, touching the edge         1,670 (a short and an end-of-line fault each)
0.048 um back from the edge       835 spacing faults
0.072 um back from the edge       0
================================= =====================================

The router counts the notch as wide metal, whose spacing on M4 and M5 is
0.072 um. The pins now lie inside the die, 0.072 um back from the notch.

2.3 Macro blockages
-------------------

The route after that left 17 markers. Fifteen were spacing faults between
the blockages of neighbouring macros: stacked RFs 0.032 um apart, and the
RF stack of bank 1 0.01 um from the data SRAM of bank 0. Neighbouring
macros now keep 0.072 um between their blockages, with the origins still on
the M4 pitch.

2.4 Wires at the notch
----------------------

One marker remained in two runs, each time an M4 pad of a via on the last
M5 track before the vertical notch edge:

::

    Metal Spacing | net:net14148 obstruction: | (125.2670, 151.2480) - (125.3340, 151.2720) on Layer M4

Stopping the rows 0.5 um short of the notch did not remove it. A strip of
routing blockage 0.1 um wide along each notch edge, on the layers across
the edge, did: the next route ended with no violation.

3. Last global-route overflow
=============================

Once the markers were gone, global routing after the tree still ended with
single tracks over in a few scattered gcells, each with free tracks left.
The runs are listed below, one change each.

=========== =============================================== ============ ========
Run         Change                                          Overflow     Router
=========== =============================================== ============ ========
route 6     strips at the notch                             36           0
route 7     M6 margin 0.10                                  1            0
route 8     M5 and M7 margin 0.15                           7            0
route 9     M6 straps taken off the macros                  13           0
trial t3    target density 0.10 above utilization          1            --
trial t6    density 0.15, hold margin 2 ps                  8            --
trial t5    density 0.10, hold margin 2 ps                  1            --
trial t7    density 0.10, hold margin 10 ps after the tree  5            --
route 10    density 0.10, hold margin 5 ps                  0            0
=========== =============================================== ============ ========

The remaining excess moved between the slice channels, the pin edges of
the data SRAMs and the south band from run to run, and the repair of hold
on the global routes (3,000 to 3,600 buffers, mostly on SRAM write data)
added it back after a clean first route. The lower placement density
spread the channels and the band, and was kept with the other changes.

4. Flow check
=============

The first flow check, on the route 10 database, failed twice:

::

    FAIL     flow_supply          1162 unconnected supply pins or grid nets, unconnected_supply_pins first scan_en_0_buffer_0/VDD
    FAIL     flow_hold            worst hold slack -3.6 ps, TNS -3.6 ps

The scan_en tree and the ``reg_clk`` delay chain are built by script after
the grid's global connection, so their supply pins were open until the final
report connected them. Both scripts now connect them at once. The hold miss
was a single SRAM write input of bank 0 at the fast corner, whose long
fill-data wire the global-route estimate had put 8.6 ps faster than
extraction did. The hold margin went from 5 to 10 ps. Route 11 then gave:

::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    (first route only; 0 after the repairs)
    [INFO DRT-0199]   Number of violations = 0.
    PASS     flow_setup           worst setup slack 17.8 ps, TNS 0.0 ps
    PASS     flow_hold            worst hold slack 2.0 ps, TNS 0.0 ps
    FLOW CHECK PASS (9 checks)

5. Figures
==========

The figures of the first route and of route 11 are listed below.

=================================== ================== ==================
Figure                              First route        Route 11
=================================== ================== ==================
Global route overflow, final        23 tracks          0
Router violations                   854                0
Setup, extracted                    not timed          +17.8 ps
Hold, extracted, both corners       not timed          +2.0 ps
Flow check                          not run            passes
=================================== ================== ==================

The GDS was not written in these runs, and sign-off's checks were not run
on them.
