Run 12: the current RTL through placement
=========================================

The RTL with four contexts and the first round of idle-power changes (f89df2d) went through ``make flow-ci``. The
floorplan sized the core at 2,396.5 um on a side for 52.0% planned utilization, and placement ended at 50%. Placed
timing at the slow corner, with scan flops, clock gates, 5% derates and the specification's uncertainties, clocks
still ideal::

  Clock      Paths       WNS (ns)   TNS (ns)  Failing Endpoints
  -          inputs         7.556      0.000        0         2
  core_clk   inputs         7.015      0.000        0         2
  core_clk   internal       1.530      0.000        0      4786
  link_clk   inputs         3.379      0.000        0        42
  link_clk   internal       6.176      0.000        0     12431
  out0_clk   outputs       -0.052     -0.144        3         9
  out1_clk   outputs       -0.042     -0.236        6         9
  spi_sclk   inputs         3.192      0.000        0       142
  spi_sclk   internal       8.424      0.000        0       220
  spi_sclk   outputs        0.953      0.000        0         1
  

  Worst internal paths
  Slack     Startpoint                                                       Endpoint                                                         Clocks
  1.530     u_core/g_link[0].u_fifo.g_macro[0].u_sram/u_macro/B_DOUT[1]      u_core/g_link[0].u_fifo.capture[0][1]$_DFF_P_/D                  core_clk -> core_clk
  1.538     u_core/g_link[0].u_fifo.g_macro[0].u_sram/u_macro/B_DOUT[0]      u_core/g_link[0].u_fifo.capture[0][0]$_DFF_P_/D                  core_clk -> core_clk
  1.541     u_core/g_link[0].u_fifo.g_macro[1].u_sram/u_macro/B_DOUT[0]      u_core/g_link[0].u_fifo.capture[0][32]$_DFF_P_/D                 core_clk -> core_clk
  1.545     u_core/g_link[3].u_fifo.g_macro[1].u_sram/u_macro/B_DOUT[30]     u_core/g_link[3].u_fifo.capture[0][62]$_DFF_P_/D                 core_clk -> core_clk
  1.545     u_core/g_link[3].u_fifo.g_macro[1].u_sram/u_macro/B_DOUT[0]      u_core/g_link[3].u_fifo.capture[0][32]$_DFF_P_/D                 core_clk -> core_clk

Every internal path now meets its period with more than 1.5 ns to spare, and the worst ones are the SRAM read
captures, which the budget expects. The outputs' -0.05 ns lacks the forwarded clocks' pad delay and is judged after
the trees are built. Sign-off's early check of the four modes' constraints passed on this database (sdc 40, constrained
33, exceptions 3).

.. image:: ../doc/images/andover_placed.png
   :width: 320
