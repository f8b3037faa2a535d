Run 02: hold repair against the forwarded clocks
================================================

The first clock tree stage repaired hold with setup misses allowed, and ended far worse than it started::

  [INFO RSZ-0046] Found 1683 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -4.087 | -391.274 | out1_valid
  [INFO RSZ-0032] Inserted 1356 hold buffers.
  worst slack max -11.51
  tns max -200.94

The hold misses at ``out0_*`` and ``out1_*`` are not real. ``out0_clk`` and ``out1_clk`` are generated clocks
on the output ports, and with the slow and fast corners in one session their latency came from the slow corner
while their data was timed fast, so hold repair put about 4 ns of delay cells on every output and setup failed
by 11.5 ns. The clock pads also hung on the gates' outputs beside the ``core_clk`` pad, a long way from the
builders.

Each ``outM_clk`` pad now takes its clock from the tree leaf that clocks the builder's ``out_valid`` register,
so clock and data leave the tree together and only clock-to-output, the scan mux and the pad stand between
them. The outputs' hold is left out of the flow's repair with a ``set_false_path -hold`` in the stage script
only, and judged at sign-off, one corner at a time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS after repair (ns)
     - -11.51
     - -0.90
   * - Setup TNS (ns)
     - -200.94
     - -2.42
   * - Hold buffers
     - 1,356
     - 1,048

The remaining setup miss is ``spi_miso`` (run 03).
