Run 01: scan chains by location
===============================

The first stitching of the placed chip found the flops of the three trees as the plan expects::

  Scan: core_clk tree, 1731 flops, 0 on the falling edge
  Scan: link_clk tree, 5710 flops, 20 on the falling edge
  Scan: spi_sclk tree, 95 flops, 1 on the falling edge
  Scan: 8 chains of 942 to 942 flops, 10 lockup latches

Chain 4 started on ``g_link[1].u_rx/u_capture.fall_data[2]``, a link 1 flop in a chain that enters on
``link2_data``. The link number was read from the instance name, and the database escapes its brackets
(``g_link\[1\]``), so no name matched and every link flop was grouped by its distance from the pads. The pattern
now allows the escape, and each chain takes its own links' flops.

In the same run chain 0 began with the SPI flop ``spi_miso`` (falling edge), fed from ``link0_data[0]``. In the
``func`` mode that made a timed path from an input clocked by ``link_clk`` to a ``spi_sclk`` flop, a crossing that
the constraints do not bound. The SPI flops now sit between two halves of chain 0's ``core_clk`` flops, so every
scan path between trees is a ``core_clk`` crossing with its 10 ns bound. A rising-edge flop that feeds a
falling-edge one in another tree gets no lockup latch, since the half period already holds the bit and a latch
there would race the capture.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Chains, length
     - 8, 942
     - 8, 942
   * - Lockup latches
     - 10
     - 9
   * - Chains starting outside their links
     - 1
     - 0
