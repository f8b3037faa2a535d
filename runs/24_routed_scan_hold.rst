Run 24: hold in the scan modes on routed wires, at 5ef92bf
==========================================================

Run 23 left hold short by 0.085 ns (typical) on ``link0_data[1]`` into its capture flop in ``shift`` and ``capture``,
setup short by 0.038 ns on ``spi_mosi`` into the SPI shift register in ``func`` and ``bist``, and slew at 2.73 ns on
the four loads of one net in link 2's receiver. The routed-wire repair timed only ``func``, and the tester inputs
of the scan modes were last repaired on global-route wires.

Two repair stages were added after the fast-corner one, with ``shift.sdc`` and ``capture.sdc`` at the fast corner
and a 0.1 ns margin, since run 23's scan-mode hold read 0.009 ns worse at the typical corner than at the fast one.
The slow stage swapped the hold cells nearest an endpoint that still missed the setup margin for plain buffers,
and listed nets against the slew limit less 15%. The layout reused run 23's stages up to detailed routing by
content digest. Sign-off ran its ``timing``, ``clocks`` and ``electrical`` groups on the result::

  Trim: u_core/hold20757 (sg13g2_dlygate4sd3_1) to sg13g2_buf_1 for u_core/u_regs.u_slave.shift[0]$_DFF_PN0_/D at 0.019 ns
  fail setup/func/slow_1p08V_125C: -0.27748 ns (at least 0), link2_data[1] to u_core/g_link[3].u_rx/u_align/g_slot[7].held[2]$_DFF_P_/SCD; 7 of 13438 endpoints miss, by 0.5202 ns in all
  fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core/g_link[2].u_rx/_0888_/C 2.732 ns (at most 2.507)

Hold passed in every mode and the ``spi_mosi`` path met setup. The new stages padded the link inputs, whose
strings of hold cells serve both the capture flops and the chain heads, and that padding cost the functional setup
of four capture flops and one chain head (the worst, -0.277 ns). The slew net was in the stage's list, but the list
names pins with bare bus indices (``g_link[2]``), which a pin pattern reads as a character class, so the net was
never found. The ``spi_mosi`` fix and the new miss pointed to the order of the stages, which run 25 changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24
   * - Setup, ``func``, slow (ns)
     - -0.038
     - -0.277
   * - Hold, ``shift`` and ``capture``, worst corner (ns)
     - -0.085
     - +0.095
   * - Slew over the limit
     - 4 pins, 2.73 ns
     - 4 pins, 2.73 ns
   * - Port skew, ``shift``, slow (ns)
     - 2.71
     - 2.71

DRC, LVS and the other sign-off groups were not run on this layout.
