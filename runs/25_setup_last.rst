Run 25: setup last in the routed-wire repair
=============================================

From run 24's routed database, the repairs on routed wires ran in a new order: hold at the fast corner in
``func``, ``shift`` and ``capture``, then slew, capacitance and setup at the slow corner. The slow stage now reads
wires whose capacitance is scaled by 1.12, as sign-off's slow corner has them, and the slew list escapes bus
indices before it looks the pins up. The layout reused run 23's stages up to detailed routing. Sign-off's
``timing``, ``clocks`` and ``electrical`` groups gave::

  fail pending/setup/func/*: nothing fails under the pending row andover:slack:setup/func/*: remove the row
  fail pending/hold/shift/*: nothing fails under the pending row andover:slack:hold/shift/*: remove the row
  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core/g_link[3].u_fifo.g_macro[1].u_sram/u_macro/A_DIN[20] 0.6033 ns (at most 0.5952)
  fail port_skew/shift/slow_1p08V_125C/core_clk: 2.7074 ns (at most 1.5)

Setup and hold were met in every mode at every corner: setup +0.151 ns (``func``, slow), hold +0.007 ns
(``shift``, typical). The slow stage started from -0.61 ns on the scaled wires and reached +0.159 ns by sizing 18
cells; the trim had nothing left to swap. The link 2 net now got its buffer. Two write-data pins of link 3's SRAMs
came out 8 ps over the SRAM's own input limit of 0.595 ns, which the slew list did not cover, because the SDC limit
that it lowers applies only above the cells' default. Run 26 added the SRAM inputs to the list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - Setup, worst (ns)
     - -0.277
     - +0.151
   * - Hold, worst (ns)
     - +0.095
     - +0.007
   * - Slew over the limit
     - 4 pins, 2.73 ns
     - 2 pins, 0.603 ns against 0.595
   * - Port skew, ``shift``, slow (ns)
     - 2.71
     - 2.71

The run was made from the working tree between 5ef92bf and 4dba53e; its flow changes are in 4dba53e. DRC, LVS and
the other sign-off groups were not run on it.
