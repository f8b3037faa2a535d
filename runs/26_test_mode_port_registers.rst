Run 26: port registers of the scan modes on the link trees
===========================================================

Port skew in ``shift`` and ``capture`` was 2.71 ns at the slow corner against 1.5 ns (run 23). In test mode
``core_clk`` reaches the ``link_clk`` trees through the test mux about 3 ns after its own flops, and the port
registers were of both kinds: the link capture flops and the chains' heads on the link trees, and on the
``core_clk`` tree the chains' last flops and the builders' flops that drive the ten output pads that carry no
chain. Sign-off's worst was a chain's last flop::

  fail port_skew/shift/slow_1p08V_125C/core_clk: 2.7074 ns (at most 1.5), u_core/u_sched/g_link[2].u_channel/u_commit_sync.g_bit[9].u_sync.q$_DFF_PN0_/CLK at 2.247, mean 4.954; 18 of 64 port registers over

The fix puts every port register of the test modes near the link capture flops. Each chain now ends on one more
receiver flop after its ``core_clk`` flops, through a second lockup latch, and starts on one. The ten other output
pads get a mux that ``test_mode`` switches to a tie-low cell, as the scan outputs get one to the chain. The SPI
slave's flops on ``spi_mosi``, ``spi_cs_n`` and ``spi_miso`` stay port registers, and its test clock, which leaves the
test gate for the north side, reached them 1.6 ns before the capture flops at the slow corner, so delay cells on the
``spi_sclk`` mux's test input close most of that gap. A first version with eighteen chains, one for each output
pad, was dropped at the scan stage, because the requirements fix eight chains.

The layout was built in a second checkout from run 23's placement, with the scan, tree and repair scripts of this
change and five delay cells (within 0.4 ns). At the tree stage a probe of the test-mode arrivals on placement
wires gave 1.26 ns. The chains' ends were first left to the curve order, which put three heads on the FIFO write
side, 1 ns later than the capture flops, and one end on an ungated flop beside the mux, 2 ns earlier (2.18 ns), so
they are now chosen among the receiver flops. Sign-off's ``timing``, ``clocks`` and ``electrical`` groups on the
routed layout::

  port_skew/shift/slow_1p08V_125C/core_clk pass 1.1789 ns (at most 1.5), u_core/g_link[1].u_rx/u_capture.fall_data[0]$_DFF_N_/CLK at 6.091, mean 4.912; 0 of 54 port registers over
  fail setup/func/slow_1p08V_125C: -0.28924 ns (at least 0), u_core/u_sched/g_link[0].u_channel/u_commit_sync.g_bit[11].u_sync.q$_DFF_PN0_/Q to u_core/u_sched/g_link[0].u_channel/clocked$_DFF_PN0_/D; 6 of 13449 endpoints miss
  fail hold/shift/fast_1p32V_m40C: -0.28567 ns (at least 0), spi_mosi to u_core/u_regs.u_slave.req_addr[0]$_DFFE_PN0P_/D

Port skew and slew passed at every corner. The setup miss comes from this build's slow repair, which still read
nominal wires (the checkout had run 24's stage list). The hold miss is the price of the SPI delay: ``spi_mosi`` needs
as much hold delay as the slave's test clock arrives late, and the slow setup repair then sized four of the hold
cells on the shared string into buffers to meet setup into the shift register, which took 0.29 ns of hold from the
request address flop behind the same string. 4dba53e therefore stops the SPI delay within 0.7 ns (three cells), and
the setup repair leaves hold cells alone, which the trim then swaps one at a time nearest the failing endpoint.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - Port skew, ``shift``, slow / typical / fast (ns)
     - 2.71 / 1.65 / 1.08
     - 1.18 / 0.89 / 0.71
   * - Port registers in the scan modes
     - 64
     - 54
   * - Lockup latches
     - 9
     - 17
   * - Setup, worst (ns)
     - +0.151
     - -0.289
   * - Hold, worst (ns)
     - +0.007
     - -0.423
   * - Slew over the limit
     - 2 pins
     - none

DRC, LVS and the other sign-off groups were not run on this layout.
