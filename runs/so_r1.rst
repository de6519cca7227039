..
   ============================================================================
   so_r1.rst  First whole run of the sign-off command
   ============================================================================

==========================================
First whole sign-off run (so_r1)
==========================================

1. Run
======

The sign-off command ran whole, at 4 threads, on a copy of the routed
design of 05:45 (synthesized netlist, final DEF and GDS), with the
configuration of ``signoff/amrum_ppf.toml`` pointed at the copies. It was
stopped after 35 minutes, while the DRC deck was still running, because
the layout had moved on. The items that had finished are listed below.

===================== ========== ===================================================
Check                 Verdict    Note
===================== ========== ===================================================
lock, design          pass
bench, coverage       pass       16 of 16 and 3 of 3
size                  pass
placement             pass       4 of 4
grid                  pass       7 of 7
routing               pass       6 of 6
macros                pass       19 of 19
corners               pass       11 of 11
lvs                   pass       7 of 7
gatesim               error      synthesized netlist 12 of 12 runs pass, final netlist
                                 not built
slack                 fail       hold in shift mode, scan inputs, worst -49.5 ps
electrical            fail       one hold cell's slew, 16 scan inputs without buffer
parasitics            fail       8 nets of the reg_clk delay chain
rtl, structure,       error      final netlist not read
crossings, equiv,
power, ir
drc, clocks, sdc,     not run    stopped
constrained,
exceptions
===================== ========== ===================================================

2. Causes and fixes
===================

The reg_clk delay chain that ``flow/post_cts.tcl`` builds at the clock's
root named each buffer and its output net alike. The netlist reader refuses
a cell and a wire of one name:

::

    ERROR: Cannot add cell `\reg_clk_delay_0' because a signal with the same
    name was already created

so every check that reads the final netlist stopped, and extraction left
the chain's nets without parasitics. The nets are now named
``reg_clk_delay_net_N``.

The scan inputs drove their first flops directly, with no port buffer and
no hold margin at the fast corner:

::

    fail hold/shift/SS: -0.049531 ns (at least 0), scan_in[10] to
         u_reg_reset_sync.first_stage$_DFF_P_/SI; 15 of 51063 endpoints miss

Each scan input now has a port buffer and two hold cells, and slack passes
in both modes at all corners on the next layout (``runs/route_r3.rst``).

3. Not checked
==============

DRC, clocks, the constraint checks, power and IR have no verdict from a
whole run yet. The next whole run on the current layout gives them.
