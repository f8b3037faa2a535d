Run 05: first layout, placement to GDS
======================================

The first pass ran every stage once: scan, the trees with their repair, global route with antenna repair and fill
cells, detailed route, the final database and the GDS with seal ring and metal fill. The scan-mode hold stages and
the SRAM antenna diodes came after it (run 07).

Global routing ended without overflow, 4.53 m of wire with 65% of Metal2, 50% of Metal3 and 15% of the layers above
held back. The router's antenna repair needed three diodes. 212,768 fill cells went in before detailed routing,
which took 22 minutes on six threads::

  [INFO DRT-0267] cpu time = 01:43:43, elapsed time = 00:18:35, memory = 3351.16 (MB), peak = 3622.12 (MB)
      Completing 100% with 0 violations.
  [INFO ANT-0002] Found 9 net violations.

The lockup latches' nets were renamed in the routed database before the final stage (run 04). Timing on extracted
wires, both corners in one session::

  max  slow     0.474 u_core/u_regs.u_slave.spi_miso$_DFF_NN0_/Q     spi_miso
  min  fast    -3.883 u_core/g_output[1].u_tx/out_valid$_DFF_PN0_/Q  out1_valid
  min  fast    -0.239 u_core/u_link_reset.u_sync.q$_DFF_PN0_/Q       u_core/g_link[0].u_rx/u_reg_port.served$_DFF_PN0_/RESET_B

``spi_miso`` now meets setup with 0.47 ns. The outputs' hold figures come from the mixed corners (run 02) and are
left to sign-off. Removal of the link reset and hold into the SRAMs' ``A_DIN`` lost up to 0.24 ns between the
placement estimate and extraction, which says that the hold margin of 0.05 ns is too small for these long nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Global route
     - 4.8 min
     - no overflow, 4.53 m
   * - Detailed route
     - 22 min
     - 0 violations, 9 antenna nets
   * - Final, extraction
     - 1 min
     - setup WNS 0.47 ns, TNS 0
   * - GDS, seal ring, fill
     - 7 min
     - 144 MB

Nothing was checked by sign-off in this run itself. The whole sign-off run on this layout is run 06.
