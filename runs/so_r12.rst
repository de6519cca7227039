   ============================================================================
   so_r12.rst  Whole run of the 1.1 flow, stopped by the clock check's reader
   ============================================================================

==================================================================
Whole run of the 1.1 flow, stopped by the clock check's reader (so_r12)
==================================================================

``make signoff`` with ``--record`` ran commit ``d4d854b`` in a clean
checkout with the lock beside it and an empty build folder, at 12 threads.
The flow repeated run ``hold_t8`` exactly (both routes without a marker,
95,555 standard cells). The sign-off command ended with::

    SIGNOFF PASS amrum_ppf: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with setup +39.3 ps, hold +8.3 ps and the electrical item 13 of 13. Six of
the seven project checks passed and so did the views check, but
``check-clocks`` failed::

    check-clocks  FAIL  build/pnr/reports/asap7/amrum_ppf/base/clock_route.rpt:
    unread line: tree  buffers and inverters on the clock nets, by master

The clock report had gained its sections on the tree's buffers and levels
(commit ``9b3087b``), which the check did not yet read, so the target ended
non-zero. Commit ``6f8ce2a`` taught the check those sections, and the
release was built again from a clean checkout of that commit as run
``so_r13``, which gave the same layout and figures. The ``runs/signoff.csv``
that this run wrote was not committed.
