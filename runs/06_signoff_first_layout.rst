Run 06: whole sign-off run on the first layout
==============================================

``signoff run signoff/andover.toml -j 4`` on the layout of run 05 took 96 minutes, most of it in the DRC deck with
its extra rules::

  SIGNOFF FAIL andover (not signed off): 21 passed; failed: gatesim, rtl, routing, antenna, drc, slack, clocks,
  electrical, record; not applicable: frozen, rebuilt, levels, faults

Structure, crossings, equivalence with the synthesized netlist (with ``scan_en`` and ``test_mode`` held low),
placement, macros, grid, IR drop (0.21%), power (55.0 mW, 39.3 mW of it in the pads), LVS, the constraint checks
and the goals passed. The failures, with their causes:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - gatesim, rtl
     - ``resets`` fails at ``held_pins``, and 4 registers differ
     - the RTL changed during the run (link capture ignores pins held under reset)
   * - routing
     - 49 ports above Metal5
     - the ports were pinned on the bond pads' TopMetal2
   * - antenna
     - 9 nets, worst ratio 694
     - no antenna repair after detailed routing
   * - drc
     - AFil.g, M1Fil.h to M4Fil.h
     - no Activ fill, and the metal fill leaves the east band under 25%
   * - slack, setup
     - -0.91 ns, slow
     - a read-side root gate (``sg13g2_slgcp_1``) took 1.5 ns into its long wire
   * - slack, hold
     - -0.54 ns at the slow corner, -2.17 ns in shift and capture
     - 0.05 ns margin at the placement estimate and no repair in the scan modes
   * - slack, output hold
     - -0.36 ns, fast
     - the output pads fall 0.55 ns faster than they rise
   * - slack, removal in shift and capture
     - -2.58 ns, 780 flops
     - ``rst_n`` bypasses the synchronizers in test mode, and the link tree runs 2.5 ns behind its mux
   * - clocks
     - slew 358 ps at typical, port skew 0.71 ns (link) and 2.43 ns (test modes)
     - weak root gates and the link tree's lateness in test mode
   * - electrical
     - 3.24 ns slew, 455 fF
     - long nets repaired only at the placement estimate
   * - record
     - no row
     - nothing recorded yet

Every failure is listed in the pending list. The fixes that followed are in run 07: a buffer behind each root gate,
hold repair with a 0.15 ns margin and in both scan modes, slew, capacitance, setup and hold repair on the
global-route wires, two delay cells ahead of each output data pad, antenna repair after detailed routing, and the
ports pinned on Metal5. The test-mode removal of ``rst_n``, the port skew in the test modes and the fill density
are still open.
