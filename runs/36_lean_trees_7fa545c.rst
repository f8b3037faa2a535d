Run 36: lean always-running trees, layout of 7fa545c
====================================================

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout on the pinned eight threads, for the RTL that takes
the parser's rule 5 within one data type, opens the gap gate at a block only with marks to move, and drops the flush
drain. The power ratios had to come back to release 1.0's 22.9% and 62.6%, and the clock report of run 35 showed
where the always-running power went:

- a scan lockup latch on the ungated ``link_clk`` net was left in the east region, so the tree builder spanned a
  54-buffer H-tree from the southwest corner over the core for 39 registers (0.43 mW);
- each link root gate's register tree was stretched by the register port's request synchronizer and the FIFO wake
  flop, placed up to 1.3 mm away by their partners;
- the builder ends every net in clusters of about four and puts a buffer every 100 um, so the 63 ungated
  ``core_clk`` registers took 54 buffers (0.85 mW).

The tree stage now moves the latch, those flops and the ungated ``core_clk`` registers with ample slack beside the
rest, places a buffer every 200 um, and rebuilds the register and gate subtrees of every always-running net on
leaves of at most eight found by halving. Each idea was judged at the tree stage with placement parasitics and the
bench's power windows:

.. list-table::
   :header-rows: 1

   * - Tree stage (placement parasitics)
     - Idle
     - Partial load
   * - run 35's tree
     - 23.6%
     - 63.4%
   * - latch and far flops moved
     - 22.0%
     - 63.6%
   * - and a buffer every 200 um
     - 22.2%
     - 63.0%
   * - and lean trees on the always-running nets (run 36)
     - 19.7%
     - 61.9%

A cluster diameter of 150 um changed nothing, and a buffer every 400 um was worse (22.5%, 63.3%).

Two stages stopped on the way. The first pass added a delay cell wherever a rebuilt tree came 0.15 ns early,
which made the link capture flops, and the SPI flops balanced against them in test mode, later; the shift stage's
setup repair then found ``spi_mosi`` 0.667 ns short and its hold-cell trim stopped with STA-2204 on a pin that named
two cells (ed479e2 keeps arrivals up to 0.3 ns early and takes each cell alone). The next pass stopped in the shift
stage with GRT-0116 after 21 hold buffers, and then with DRT-0352 after the antenna repair rerouted two nets
(b2c8525, 7fa545c let both reroutes go on past congestion; the router's DRC report of every ECO stage was empty).

Stage slack (worst / total, ns): placement -0.06 / -0.62, trees -1.40 / -23.74, global route -1.49 / -24.05 with no
overflow, last ECO stage -0.00 / -0.00. The project's power check on the final netlist and parasitics::

  run             cells mW  of full   seq mW  comb mW  clock mW  macro mW   pad mW
  full_load         23.290   100.0%    8.900    3.090    11.300     0.783   92.900
  partial_load      14.280    61.3%    5.380    1.980     6.920     0.393   46.100
  idle               4.386    18.8%    1.840    0.816     1.730     0.005    0.059
  POWER CHECK FAIL

Sign-off of this layout fails three groups (read while its DRC was still running)::

  FAIL  electrical   15 of 37 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_u_core/g_link[3].u_fifo.write_clk/A 3.079 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/g_link[3].u_fifo.u_write/u_write_gate.u_cell/GCLK 477.2 fF (at most 300)
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_core/g_link[2].u_rx/parser_clk/X 32 (at most 8)
  FAIL  slack        70 of 72 items passed
        fail output_setup/func/slow_1p08V_125C: -0.001929 ns (at least 0), u_core/u_regs.u_slave.spi_miso$_DFF_NN0_/Q to spi_miso
  FAIL  clocks       28 of 29 items passed
        fail port_skew/func/slow_1p08V_125C/link_clk: 0.78167 ns (at most 0.6), u_core/g_link[3].u_rx/u_capture.rise_data[0]$_DFF_P_/CLK at 2.641, mean 3.423

LVS, equivalence, crossings, the gate simulation of all twelve bench runs, routing, antennas, the grid, IR,
coverage and mutants passed, and the finished report, read later, gave DRC a pass. The project's other checks and
the views of this layout were not read. The causes of the three failures, read on this layout's final database,
are in run 37's record. Run 35's layout stays the last that passes sign-off; it holds the RTL before these changes.
