..
   ============================================================================
   place_r1.rst  First placement of the synthesized netlist
   ============================================================================

===================================
First placement (place_r1)
===================================

1. Run
======

The first netlist of the whole RTL (111,207 cells, 29,403 registers,
``NUM_BANKS = 6``, commit 7fa8969 with the RTL then in progress) went
through ``make place`` with the stock placement steps: timing and
routability driven global placement, slew and load repair and legalization,
with no setup repair. The outline had H/W = 0.92 and a notch column of
10 um. ``make place-report`` timed it at the slow corner with ideal clocks
and routed it globally.

2. Findings
===========

The report gave these lines.

::

    outline  box 277.560 x 255.420 um, notch corner 180.414 140.400, L area 59720.6 um2
    timing  setup WNS -72.5 ps, TNS -1089.6 ps, hold worst 12.0 ps
    cells  135318 placed instances: 125910 standard cells (29403 scan flops, 6321 buffers)
    u_csr.fetch_count[31]$_SDFF_PP0_/D                  -72.53 (VIOLATED)
    gen_bank[0].u_bank.update_1_distance[12]$_DFF_P_/D  -64.35 (VIOLATED)
    gen_bank[5].u_bank.u_data.u_macro/wd_in[42]         -40.66 (VIOLATED)

Setup missed because nothing repaired it after global placement. The
slice registers of the banks in the south strip were placed far from their
tiles: bank 0, whose tile spans x = 226 to 278 um, had the median of its
registers at x = 133 um, near the lookahead and the head. Global routing
overflowed by 5,229 tracks, most of it within 20 um of the notch corner at
(180, 140) and in a column over banks 1 and 2 down to the south band.

3. Decisions
============

Setup is to be repaired after the slew and load repair, and the outline
and the notch corner are to be tried for routability (``place_r2``).

============================= ==============
Figure                        place_r1
============================= ==============
Setup WNS                     -72.5 ps
Setup TNS                     -1,089.6 ps
Global route overflow         5,229 tracks
Standard cells                125,910
Standard cell area            20,453.4 um2
============================= ==============

Hold was not repaired, since the clock tree is not built. No detailed
routing was run.
