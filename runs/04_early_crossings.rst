Run 04: crossings and structure on the clock tree database
==========================================================

While the first route ran, sign-off's ``structure`` and ``crossings`` checks were run on the database after
the clock trees, to list the crossings early. Both stopped in Yosys::

  ERROR: Cannot add cell `\scan_lockup_0_0' because a signal with the same name was already created

The scan stage gave each lockup latch and its output net the same name, and the tie cell and its net too, which
the netlist that sign-off writes cannot hold. The nets are now named ``scan_lockup_C_N_q`` and
``scan_lockup_C_N_high``. For this run the nets were renamed in a scratch copy of the database, and the first
layout carries the same rename (run 05).

With the names mended, ``structure`` passed (nine latches, all listed) and ``crossings`` found 7,113 crossings in
``func`` and 4,243 in ``bist`` with no entry. They were listed by scheme: Gray pointers, toggle handshakes and the
link reset and write hold levels as synchronizers, the held SPI request, read data and binding writes as qualified
data, and ``rst_n`` as a reset in ``func`` and ``bist`` with entries of its own for the test modes and for the SPI
slave. One group does not fit a scheme that sign-off can verify::

  u_core.g_link[0].u_rx.u_contexts.bind_enable[0] takes u_core.u_regs.u_slave.req_addr with no select, enable
  or clock gate that follows from a listed synchroniser out of spi_sclk

The SPI request flops feed the link ports' binding registers through the register bank, and the link side loads
them on ``link_req``, a ``core_clk`` toggle. The request is then two handshakes old, so this is safe, but it is
listed as ``other`` and not verified. A copy of the request in ``core_clk`` flops, taken when ``req_toggle``
arrives, would make it a checked crossing.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - structure
     - error (duplicate names)
     - pass, 7 of 7
   * - crossings
     - 11,356 unlisted
     - pass, 17 of 17 (three entries taken on their reason)
