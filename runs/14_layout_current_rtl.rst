Run 14: first whole sign-off on a layout of the frozen RTL
==========================================================

``make layout`` rebuilt the chip from the RTL of 097480d (commit 6c33f46 of the flow, with the final netlist and
SPEF written beside the database) in 22 minutes on eight threads. Global routing took 4 minutes, detailed routing 10
and the GDS fill 3. Sign-off then ran on it in 26 minutes with six jobs::

  SIGNOFF FAIL andover (not signed off): 19 passed; failed: gatesim, rtl, crossings, grid, ir, slack, clocks;
  open: mutants, drc, electrical, record

The gate simulation and the RTL comparison failed only on their pending rows, which are stale now that the layout
matches the RTL. Setup (+0.25 ns) and the outputs' hold pass in every mode. LVS, equivalence, routing, antennas,
power and coverage pass. What failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - grid, ir
     - 72 supply pins on no net
     - ``global_connect`` passes over the 36 output delay cells, which the clock stage marks ``dont_touch``
   * - crossings
     - 8 unlisted
     - the read pointer's top bit (one flop for the binary and Gray count) and the write side's wake level
   * - slack
     - hold -0.049 ns at the slow corner, one scan path
     - hold repaired with both corners loaded
   * - clocks, slew
     - 438 ps at the typical corner, 245 pins
     - leaf buffers left far from their sinks, up to 1.4 mm of leaf wire
   * - clocks, port skew
     - 1.01 ns on ``link_clk`` (limit 0.6), 2.40 ns in ``shift`` and ``capture`` (limit 1.5)
     - the pad's slow falling edge (below), and the test-mode trees
   * - electrical
     - capacitance to 431 fF, slew to 3.8 ns, SRAM BIST pins to 1.0 ns (limit 0.6)
     - repair with both corners loaded does not mend them, but one corner alone does
   * - drc
     - AFil.g, M1Fil.h to M4Fil.h
     - no Activ fill, thin metal fill over the east side

A path through a link capture flop shows why the link port registers spread. The ``link_clk`` pad passes a rising
edge in 0.20 ns and a falling one in 0.95 ns at the slow corner::

  0.204   20.204 ^ u_pad_link_clk/p2c (sg13g2_IOPadIn)
  0.954   10.954 v u_pad_link_clk/p2c (sg13g2_IOPadIn)

The 20 falling-edge capture flops therefore clock 0.8 ns after the 20 rising-edge ones, and the rising-edge flops
of link 0 sit 1.0 ns before the mean of the 42 port registers. In test mode every flop with an asynchronous reset is
a port register, since the tester drives ``rst_n`` past the synchronizers. The port skew there is then the skew of
all 6,157 clock pins across the three trees. The ``core_clk`` flops arrive from 1.53 ns, and the ``link_clk`` flops
behind their test mux up to 6.35 ns. The same path shows the price of that in the data path. Each link input carries
ten hold delay cells (6.3 ns), which the ``shift`` and ``capture`` hold repair adds because the capture flops clock
so late in test mode.

The project's power check was not run on this netlist, and run 15 has it. Mutants were 24 of 30, as before.
