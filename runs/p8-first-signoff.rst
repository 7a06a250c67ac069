First whole sign-off run (p8)
=============================

The sign-off command ran whole on run p8's routed layout (commit 4ccb04d),
in both modes at every corner, with four jobs. It took 69.5 minutes, most of
it in the gate-level bench runs, the IR analysis and the layout checks.

::

   SIGNOFF FAIL l2pf (not signed off): 25 passed; failed: structure, ir, slack, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

What passed: lock, design, bench, coverage, mutants, gatesim (every run on
the synthesized and the final netlist, from four starts), size, equiv, rtl,
crossings, placement, macros, grid, routing, drc, lvs, power, corners,
parasitics, clocks, electrical, sdc, constrained, exceptions and goals.
Hold is met in both modes at both corners (worst +9.5 ps), and the shift
mode meets setup.

The four failures:

``structure``
   34 unread inputs, all bits of ``cfg_in_data``: write data bits 4 to 7 and
   12 to 31, and the ignored fields [47:44] and [61:56]. The interface
   specification has writes ignore those bits, so they are listed under
   ``[[allow]]`` with that reason. ``--only structure`` then passes.

``slack``
   ::

      fail setup/func/SS: -0.005383 ns (at least 0), train_paddr[18] to
      u_ingress.g_lane[0].paddr[18]$_DFF_P_/D; 18 of 29337 endpoints miss, by 0.04408 ns in all

   Every failing endpoint is a T0 flop behind a training input. The worst
   path holds the input buffer and five HB delay cells, 327 ps at the slow
   corner. Hold repair put the delay cells there for the fast corner, where
   these inputs missed hold by up to 44 ps before repair, counted from the
   mean clock arrival that the input delays refer to. The setup budget of
   these paths is 402 ps. Listed in
   ``signoff/pending``.

``ir``
   ::

      fail drop/VDD: 5.3077 % (at most 2), 37.2 mV at g_bank[7].u_bank.g_single.u_log.g_32x46.u_macro
      fail drop/VSS: 5.3054 % (at most 2), 37.1 mV at g_bank[15].u_bank.g_single.u_log.g_32x46.u_macro

   Binned over 20 um squares, the drop is 4 to 6 mV in the middle band and
   30 to 37 mV in the macro rows, with 23 to 24 mV beside the filter and
   queue macros. The grid feeds the channels between macros too weakly, at
   279.5 mW of workload power. Listed in ``signoff/pending``.

``record``
   ``runs/signoff.csv`` had no row yet.

A second whole run on the same layout (commit c4c163a, 70.7 minutes), with
the ``[[allow]]`` above, the pending list and ``--record``, wrote the main
figures to ``runs/signoff.csv``::

   SIGNOFF OPEN l2pf (not signed off): 26 passed; open: ir, slack; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Its slack and drop figures equal the first run's.

The project's own checks on the same layout all pass: scan shift through
all 16 chains, equivalence, floorplan and wiring, layout figures
(utilization 67.3 %, SLVT 12.8 %, hold buffers 2.81 % of cell area) and the
insertion report (332.8 to 377.9 ps and 45.1 ps of skew at the slow
corner). The route check passes with the flow's -5.5 ps listed in
``signoff/pending``.

Not run: the port check against the neighbors' 380 ps (review finding S2).
The DRC deck ran on 65 of the die's 325 windows, as the command chose.
