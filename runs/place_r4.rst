..
   ============================================================================
   place_r4.rst  Unconstrained scan inputs behind tied-off clock gates
   ============================================================================

=====================================================
Scan inputs behind tied-off clock gates (place_r4)
=====================================================

1. Failure
==========

Sign-off's early run on the run ``place_r3`` DEF failed the constrained
check in both modes, with the same 18 endpoints in each:

::

    FAIL  constrained  17 of 19 items passed, 569 s
          fail endpoints/func: 18 endpoints are unconstrained: u_fetch.id_bank[75]$_DFFE_PP_/SI, ...
          fail endpoints/shift: 18 endpoints are unconstrained: u_fetch.id_bank[75]$_DFFE_PP_/SI, ...

The run was repeated on the placement of the current netlist (80,929 cells,
commit 35dd657 with the RTL then in the work tree) and gave the same 18
endpoints: 15 in the fetch unit, two in the list reader and one in the
lookahead.

2. Diagnosis
============

A timer session with the shift constraints and ideal clocks, as the early
run reads them, traced the scan input of ``u_fetch.id_bank[75]`` to the QN
output of ``u_fetch.id_bank[90]``, whose clock pin the timer held at a
constant 0. That flop sits behind ``clockgate$_743``, one of three clock
gates that synthesis made with their functional enable tied low:

::

    clockgate$_743/ENA sim=0 <- clockgate$_743_1196/L TIELOx1_ASAP7_75t_L
    clockgate$_743/SE  sim=1 <- rebuffer2949/Y BUFx12f_ASAP7_75t_L
    clockgate$_743/GCLK sim=0

The three gates clock the 33 bits of ``id_bank``, ``id_set`` and ``id_way``
of the fetch IDs 29 to 31. Those IDs serve the demand reads, whose entries
the fetch unit never writes, so their registers are never loaded. In
functional mode the gate never opens. In shift mode its test enable opens
it, but the timer derives the gated clock from the functional enable alone
and still holds it at 0. Either way the flop launches no clocked path, and
the next flop of its chain gets a scan input that no mode times. The
18 endpoints are exactly the chain successors of these 33 flops outside
their own group.

3. Fix
======

The scan swap now leaves every flop behind a clock gate whose functional
enable is driven by a tie-low cell as a plain flop, outside the chains.
Such a flop is never clocked in functional mode and carries no function.
The floorplan check accepts a plain flop only when its clock comes straight
from such a gate. Putting the flops at the end of a chain was tried in a
timer session first and does not help, because ``scan_out`` then becomes an
unconstrained output in functional mode.

The dead registers themselves belong to the RTL (``ppf_fetch``, ID table
sized for 32 entries where 29 are written) and are reported to its owner.
Once they are gone the swap leaves no flop plain.

4. Result
=========

The figures before and after the fix are listed below.

=================================== ================== ==================
Figure                              Before             After
=================================== ================== ==================
Scan flops                          23,988             23,955
Plain flops behind tied-off gates   0                  33
Early run, constrained              fails, 18 and 18   passes, 19 of 19
Early run, verdict                  SIGNOFF FAIL       SIGNOFF PARTIAL
Floorplan check                     passes             passes
=================================== ================== ==================

The early run after the fix printed:

::

    PASS  constrained  19 of 19 items passed, 545 s
    PASS  sdc          21 of 21 items passed, 546 s
    SIGNOFF PARTIAL amrum_ppf (not signed off): 5 passed; not run: ...

The floorplan check was seen to fail on a copy of the fixed DEF in which
the functional enable of ``clockgate$_743`` was moved from its tie cell to
a live net:

::

    FAIL  scan         1 faults, first: 11 flops without scan, first u_fetch.id_bank\[90\]$_DFFE_PP_
