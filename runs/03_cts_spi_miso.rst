Run 03: spi_miso after the tree
===============================

With the tree built, ``spi_miso`` missed by 0.90 ns at the slow corner::

     1.10   51.10 v u_pad_spi_sclk/p2c (sg13g2_IOPadIn)
     0.60   51.70 v u_core/u_spi_clock_mux.u_cell/X (sg13g2_mux2_2)
     ...     four tree buffers after the frame gate
     0.00   52.83 ^ u_core/u_regs.u_slave.spi_miso$_DFF_NN0_/CLK (sg13g2_sdfrbpq_2)
     0.40   53.24 ^ u_core/u_regs.u_slave.spi_miso$_DFF_NN0_/Q (sg13g2_sdfrbpq_2)
     4.51   57.90 ^ u_pad_spi_miso/pad (sg13g2_IOPadOut30mA)
            57.00   data required time

The budget of 7 ns from the falling edge holds the input pad (1.10 ns), the test mux (0.60 ns), the frame gate,
the flop and the output pad (4.51 ns), so nothing is left for a balanced tree. The stage now takes the flop and its
clock inverter out of the tree and places both beside the frame gate, which sits beside the mux at the ``spi_sclk``
pad. The inverter takes the gate's output straight. The flop then clocks about 0.9 ns before the rest of the SPI
slave, which costs nothing, since it captures on the falling edge from flops that launch on the rising one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``spi_miso`` setup slack (ns)
     - -0.90
     - -0.57 (worst of the chip, at the placement estimate)
   * - Setup TNS (ns)
     - -2.42
     - -2.09

The path is still short of its budget by about half a nanosecond at the slow corner, and the stage's estimate mixes
the corners for the outputs. If routing does not bring it in, the frame gate ahead of the flop is the part that the
layout cannot remove.
