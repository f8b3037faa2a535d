Run 19: tree builder settings for idle power
============================================

``make layout`` on eight threads at 42e899e, followed by ``make power-check clock-power`` on the final netlist. The
ungated flops stayed where placement put them (run 18 overflowed global routing when they moved). The rest of run
18's clocking stayed: root gates beside each root, a gate on the test branch of ``core_clk``, ``link_clk`` as the
lowest west pad, no dummy loads and ``-delay_buffer_derate 0.0``. The link branches were compared at their capture
flops after the trees were built, and the header ECC and parser clean-ups of the same commit came in too.

Global routing converged as in run 17 (14 extra iterations, no overflow). The idle ratio did not move::

  run             cells mW  of full   seq mW  comb mW  clock mW  macro mW   pad mW
  full_load         25.830   100.0%    8.870    2.960    14.000     0.783   92.900
  partial_load      16.530    64.0%    5.370    1.920     9.240     0.393   46.200
  idle               6.256    24.2%    1.830    0.816     3.610     0.005    0.076

``make clock-power`` showed why. The ungated ``core_clk`` net took 73 buffers (1.23 mW at idle) for its 78 sinks:
29 of them pass the clock to a single load and 27 to two, because the 63 ungated flops lie scattered over a 0.9 by
1.0 mm part of the east region and each H-tree leaf gathers one or two of them. The tree builder logged no delay
buffer for balancing, in this run or in run 17 (``CTS-0036 inserted 0 delay buffers``), so the derate setting
changed nothing. The ``link_clk`` capture flops arrived 1.5 ns later than in run 18, at 4.8 to 5.4 ns: with the
38 ungated ``link_clk`` flops left beside the FIFO channels, the root net spread over the core, and the tree builder
cloned the ``link_clk`` test mux (``clone_1_u_core/u_link_clock_mux.u_cell``) into the middle of the core, 1.6 mm
from the pad.

Timing also moved the wrong way. Detailed routing left setup at -0.94 ns (TNS -11.17 ns, 41 endpoints), mostly on
the SPI slave's shift register and on ``spi_miso``, and the repair on routed wires ended at -0.03 ns on
``spi_miso``. Its flop stood beside the SPI frame gate, 800 um from its pad, and reached the pad through two
buffers that repair had added.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 19
   * - Idle of full load
     - 24.1%
     - 24.2%
   * - Partial load of full load
     - 63.1%
     - 64.0%
   * - Ungated ``core_clk`` buffers at idle
     - 65, 1.03 mW
     - 73, 1.23 mW
   * - Link capture flop arrival, slow (ns)
     - not recorded
     - 4.8 to 5.4
   * - Setup after detailed routing (ns)
     - -0.85 (TNS -2.57)
     - -0.94 (TNS -11.17)

Run 20 puts the ungated ``link_clk`` flops beside the test mux and moves ``spi_sclk`` next to ``spi_miso``. Sign-off
was not run on this layout.
