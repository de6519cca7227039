   ============================================================================
   stitch_r1.rst  Scan-stitch hold cells: cause, trials and the kept flow
   ============================================================================

===================================================================
Scan-stitch hold cells of release 1.0: cause and trials (stitch_r1)
===================================================================

1. Release 1.0
==============

``scripts/stitch_report.tcl`` read the final database of run ``so_r10``
(commit ``11a57e8``) with that run's fast-corner parasitics, in shift mode
(run ``hold_t0``). It counts hold cells (HB1xp67 to HB4xp67) by the pins at
the end of their chains, following each chain from its first cell through
hold cells and plain buffers, and it classes every scan input by the last
cell that the clock paths of its launching and capturing flops share.

================================= ==========
Hold-cell chains end at           Hold cells
================================= ==========
scan inputs (SI) only             23,753
functional D pins                 3,407
output ports (the port buffers)   899
logic gates                       832
macro pins                        658
SI and logic                      400
other                             65
all hold cells                    30,291
================================= ==========

Of the D-pin chains, 1,498 cells start at an input port and 1,909 behind
other logic. The 899 cells on output ports are the output port buffers
themselves, which the placement had taken as the smallest buffer of the
kit; 382 input port buffers were hold cells too.

The same report in functional mode classes each D-pin chain by the worst
hold path to its first D pin. Where the logic runs flop to flop the cause is that of the stitches,
and behind the input ports it is their budgets; the logic fixes the order
of both:

=================================== ====== ==========
Worst hold path to the D pin        Chains Hold cells
=================================== ====== ==========
from an input port                  389    1,517
clock paths part above root gates   484    721
clock paths part below a root gate  899    1,029
between the two clocks              82     195
on one leaf net                     3      4
no hold path                        2      2
=================================== ====== ==========

The stitches were taken again before any hold repair, on the tree of the
same flow rebuilt from the same placement (``4_1_cts_tree.odb``, placement
estimates, fast corner, shift mode):

=============================== ======== ====== ====== ======= =======
Last common cell                Stitches < 0 ps < 5 ps < 10 ps Worst
=============================== ======== ====== ====== ======= =======
buffer above the root gates     2,582    1,455  1,748  2,297   -27.2
buffer below a root gate        13,851   2,645  8,004  11,499  -18.4
same leaf net                   7,087    0      0      3       +9.0
buffer below another clock gate 576      0      4      27      +2.8
other start or the scan port    42       2      6      8       -3.2
=============================== ======== ====== ====== ======= =======

The cause is the one suspected: a stitch between flops on one leaf net has
at least 9 ps of hold before repair, while two flops whose clock paths part
higher in the tree see the derates and the skew of the uncommon part. The
worst stitch, from ``gen_bank[1].u_bank.c_way_tag[33]`` to the scan input
of ``u_list_reader.ring_data[23][130]``, parts at the first trunk buffer
``clkbuf_leaf_1_core_clk``: the launching clock reaches its flop through
the bank 1 root gate and two synthesized gates at 198.7 ps, the capturing
clock reaches its flop through the list reader's root gate, nine buffers
and one synthesized gate at 247.3 ps, and the 5.3 ps of reconvergence
pessimism removed leave -27.2 ps. The Hilbert order of the placement had
put consecutive flops on different leaf nets in 17,009 of 24,096 stitches
between flops. With 10 ps of hold in hand the repair after the tree padded
15,966 endpoints.

2. Trials
=========

Every trial started from the synthesized netlist of commit ``11a57e8``,
which the RTL of this release keeps. Figures are at the fast corner for
hold and the slow corner for setup; the flow check's are on the extracted
wires of the routed database. Hold cells and standard cells are counted
on the routed database (standard cells without taps, fillers and macros).

======= ================================================ ======================================================
Run     Change                                           Result
======= ================================================ ======================================================
hold_t1 Chains cut from a walk of the built tree, the     Stitch wire 147,125 um against 20,686 um in Hilbert
        subtrees at each net in Hilbert order of their    order: within a leaf the Hilbert order jumps between
        centres (placement estimates)                     quadrants
hold_t2 The walk takes the nearest flop or subtree next   92,969 um of stitch wire; 22,021 stitches on one leaf
        (placement estimates)                             net; 151 stitches under 10 ps, 7 under 0 ps (worst
                                                          -5.6 ps), against 13,834 and 4,102 in ``hold_t0``
hold_t3 ``hold_t2`` in the flow, 6 ps of hold margin at   The first route left one M1 open on ``net6058`` (a
        every stage, every port buffer a BUFx2            high-fanout net, at 122.07, 18.51 um) and stopped;
                                                          extraction refused the open net; after the flow
                                                          timed the marked nets without wires, the second route
                                                          left the same open; with the cells near the marker
                                                          padded by two sites it routed clean. 8,218 hold
                                                          cells, 349 on stitch chains but 2,946 ahead of the
                                                          output port buffers; setup +30.0 ps, hold +8.4 ps
hold_t4 Input port buffers added at their ports after     The first route left a short between two nets, which
        global placement                                  the extraction refused; the flow then named shorts
                                                          too. The trial was not carried on: the next one
                                                          keeps the placement's own places for the buffers
hold_t5 Every port buffered with HB1xp67 by the           Routed clean; 6,419 hold cells (377 on stitch chains,
        placement, input buffers then swapped to BUFx2    929 on output ports, 3,515 into D pins), 95,841
        in place                                          standard cells (16,055 um2); setup +31.4 ps, hold
                                                          +8.4 ps
hold_t6 ``hold_t5`` with no flow margin at the tree and   6,310 hold cells (386 on stitch chains), 95,618
        global routes, 6 ps at routing                    standard cells (16,029 um2); setup +33.4 ps, hold
                                                          +8.5 ps; the routing stage added 310 cells
hold_t7 ``hold_t6`` with the slew repair of the           The first route left three spacing markers; the
        ``scan_mode`` nets on routed wires, after run     second a dead end on a clock leaf net; two rounds of
        ``so_r11`` failed on them; marker repair rounds   marker repair moved it (another leaf dead end, then
                                                          two M6 shorts and a leaf dead end); flow check failed
                                                          on the router's report. The slew item passed in
                                                          ``hold_t8``
hold_t8 ``hold_t7`` with the clock routing rule on the    Both routes closed with no marker; 6,235 hold cells
        1,301 trunk nets alone                            (382 on stitch chains), 95,555 standard cells
                                                          (16,027 um2); setup +34.6 ps, hold +7.8 ps; the
                                                          command's electrical item passed 13 of 13
hold_t9 ``hold_t7`` with no clock routing rule            Both routes closed; 5,174 hold cells (364 on stitch
                                                          chains), 94,428 standard cells; setup +28.7 ps, hold
                                                          +8.5 ps. Not kept: the rule guards the trunk against
                                                          crosstalk beside the long buses
======= ================================================ ======================================================

``hold_t6`` is the flow of commit ``6bc55d0`` (run ``so_r11``), and
``hold_t8`` that of commit ``d4d854b``, release 1.1 (run ``so_r12``), which
repeated it exactly. With the chains along the
tree the repair after the tree found 1,718 (``hold_t3``), 1,794
(``hold_t5``) and 1,397 (``hold_t6``, no margin) endpoints with hold
misses, against 15,966, and on the routed database of ``hold_t6`` the
worst stitch held +8.5 ps on one leaf net.

The output ports need the hold cell. Their budgets give no minimum delay
against the mean clock arrival, and a flop launched early in the tree
reaches its port ahead of that arrival plus the 8 ps of uncertainty
unless the path has some 20 ps of its own. The HB1xp67 port buffer gives
that delay; with a BUFx2 in its place (``hold_t3``) the repair put 2,946
hold cells ahead of the 899 output buffers. The input buffers drive the
block's nets into logic and flops, and the BUFx2 gives them a sharp edge:
with it the input chains into D pins held 1,111 hold cells in ``hold_t5``
against 1,498 with HB1xp67 in ``hold_t0``.

3. Tree trials
==============

Each trial rebuilt only the tree of ``hold_t3``'s placement with a list of
buffers for the tree builder (``-buf_list``), and repaired it as the flow
does. The figures are at the slow corner on placement estimates; power is
the timer's estimate with its default activities on the repaired tree
stage, at the slow corner, for comparison between the trials only.

============================================= ====== ======== ======= ========== ======= ============
Buffers allowed                               Cells  Area um2 Masters Insertion  Spread  Clock power
============================================= ====== ======== ======= ========== ======= ============
The builder's own choice (``tree_t0``)        2,950  441.4    15      394.9 ps   16.9 ps 6.77 mW
BUFx4, 6f, 8, 12f, 16f (``tree_t1``)          3,230  535.8    5       392.8 ps   18.7 ps 8.12 mW
BUFx2, 4f, 6f, 8, 12f, 16f (``tree_t2``)      3,270  510.1    7       386.5 ps   17.1 ps not measured
The twelve BUFx masters, no hold cell         3,205  455.1    12      393.5 ps   16.3 ps 7.64 mW
(``tree_t3``)
============================================= ====== ======== ======= ========== ======= ============

The builder's own choice used 91 hold cells (72 HB1xp67, 13 HB2xp67, 6
HB3xp67) on its lightest nets. Every list that left them out gave a larger
tree: 255 to 320 more buffers, up to 21% more area and 13 to 20% more clock
power at this estimate. The list reader's root gate drives 7 to 9 buffer
levels in ``tree_t0`` and in ``tree_t3`` alike, against 8 to 10 in the
tree of ``so_r10``. The flow keeps the
builder's own choice; the hold cells in the tree stay listed as open in the
README. A run of ``tree_t0`` at 3 threads gave the same tree as at 12.
