..
   ============================================================================
   syn_trial.rst  Trial synthesis and the choice of NUM_BANKS
   ============================================================================

===========================
Trial synthesis (syn_trial)
===========================

1. Run
======

The first RTL that elaborated as a whole (commit c7c7fcf with the RTL not yet
committed, content hash 63cde5539699 over ``rtl/*.sv``) was synthesized by
``make synth`` at the default ``NUM_BANKS`` of 6. The same script then ran on
a scratch copy of that RTL with the default changed to 5, 4 and 3, and
``make synth-units`` gave the count by unit at 6 banks. Every run mapped at
the slow corner (SS) onto LVT cells with SLVT allowed, against the
functional constraints, with the register policy ``keep``, registers of the
same polarity as the RTL and inferred clock gates. The tool's settings are
listed in the tools README.

2. Size against bank count
==========================

The requirements ask for the ``NUM_BANKS`` value between 3 and 6 whose
layout comes nearest to 88,000 placed instances. Synthesis gave the figures
below. The placed count is projected from the first trial netlist, which
the layout flow placed with 125,910 standard cells for 111,207 synthesized
ones, a growth of 13% from port buffers, tie cells and repair. Taps
(9,380 at 6 banks) come on top and shrink with the outline.

========= ========= ========= ============ ========= ======== =========== ================
Banks     Cells     Registers Std cell     SLVT      Macros   Slack by    Placed standard
                              area (um2)   share              estimate    cells, projected
========= ========= ========= ============ ========= ======== =========== ================
6         113,935   28,974    17,326       9.2%      28       -29 ps      about 129,000
5         102,822   27,229    15,870       8.9%      24       -23 ps      about 116,400
4         89,810    25,445    14,244       7.4%      20       -24 ps      about 101,700
3         78,754    23,739    12,783       8.4%      16       -19 ps      about 89,200
========= ========= ========= ============ ========= ======== =========== ================

Three banks come nearest to 88,000, and four banks lie about 13,700 above
it. The design's planned size is therefore met at ``NUM_BANKS = 3``, with
768 staged blocks and the lower sustained rate that the requirements
foresee. One bank costs about 11,700 cells, of which 9,500 are the slice
itself and the rest its share of the lanes, lookahead and evicted-in-use
table.

3. Cells by unit
================

The run that keeps each module's hierarchy gave 112,077 cells at 6 banks,
1.6% fewer than the flat build. Each unit's count below includes its
wrappers and macros.

=================== ========= ========= ============
Unit                Cells     Registers Clock gates
=================== ========= ========= ============
ppf_dir_slice, each 9,445 to  1,741     95
                    9,624
ppf_list_reader     14,513    8,874     624
ppf_window          12,655    2,324     73
ppf_lanes           6,582     1,711     121
ppf_lookahead       5,754     1,633     104
ppf_evict_table     4,776     574       54
ppf_head            3,763     843       59
ppf_fetch           2,561     1,035     70
ppf_read_master     1,932     716       44
ppf_csr             1,246     271       17
ppf_tile_queue      952       487       35
ppf_mbist           270       70        0
=================== ========= ========= ============

The list reader's reorder ring (4 bursts of 8 beats of 256 bits) is the
largest single array and needs the synthesis memory limit raised to keep it
in flip-flops. Across the design 23,370 cells (21%) are inverters, because
every flip-flop of the kit's scan family has only an inverted output and
each register must store the RTL's value.

4. Timing at the slow corner
============================

Synthesis estimates the layout and misses the 952 ps clock by 29 ps at 6
banks and 19 ps at 3 banks. The worst lines of the estimate at 6 banks are
quoted below. ::

   Path from u_core_reset_sync.q$_DFF_P_/QN to axi_rready: ... slack -28.504
   Path from u_core_reset_sync.q$_DFF_P_/QN to tile_ready: ... slack -8.137
   Path from u_head.i_mode[4]$_DFFE_PP_/QN to u_head.i_staged[2]$_DFF_P_/D: ... slack -8.065
   Path from u_head.head_pos[3]$_SDFFE_PP0P_/QN to clockgate$_1048/ENA: ... slack 1.310

The two worst paths run from the core reset synchronizer through one gate
to an output. Synthesis counts output delays from the clock source and so
takes the estimated tree depth (161 ps) off their budget. Once the tree is
built the constraints measure port budgets from the mean clock arrival at
the registers, which gives that time back, so these misses are taken as
pessimism of the estimate. The internal misses lie in the head's staging
check and are within the 3% by which layouts part from the estimate. The
plain timing without buffering of the 270 high-fan-out nets that synthesis
leaves to layout gives a worst slack of -232 ps and a total of
-56,681 ps, and is not a figure of the design.

SLVT stays under 10% of the cells at every bank count, against the
specification's limit of 32%.

5. Equivalence
==============

``make equiv`` proved the 6-bank netlist equal to the RTL in 49 s, with scan
held in functional mode. The reference holds x where the RTL reads a vector
past its end (the SV-276 warnings in ``ppf_read_master``, ``ppf_fetch``,
``ppf_head`` and ``ppf_lookahead``), so the job reads it with ``golden_x:
dont_care``. A first run with ``golden_x: free`` ended undecided after
5 minutes 45 seconds.

6. Not checked
==============

Hold is not timed by synthesis. The 3-, 4- and 5-bank netlists were not
proved equal to their RTL. The placed count is a projection from one
placement at 6 banks, because the floorplan scripts place exactly six bank
tiles and stopped in macro placement on the 3-bank netlist. All timing here
is the synthesis estimate, not a layout.
