Run 00: trial netlist through placement
=======================================

The first synthesis of the whole RTL went through the floorplan, pad ring, macro placement, power grid and
timing-driven global placement (``make flow-ci``). Placed timing at the slow corner, with scan flops, clock gates, 5%
derates and the specification's uncertainties, clocks still ideal::

  Clock      Paths       WNS (ns)   TNS (ns)  Failing Endpoints
  core_clk   internal      -0.223     -0.573        4
  link_clk   internal       5.218      0.000        0
  -0.223  u_core/g_link[2].u_fifo.g_macro[0].u_sram/u_macro/B_DOUT  ->  u_core/g_link[2].u_fifo.u_collar/bist_mismatch[0]

Every failing path ran from an SRAM's ``B_DOUT`` through the BIST collar's 32-bit compare. The macro alone takes 7.8 ns
there, so the compare could not share that cycle. The collar now compares the word already held in the read-side
capture flops, and the sequencer takes the mismatch a cycle later. The BIST reads now also run on ``B_CLK``, because
the macro's Liberty times ``B_DOUT`` from ``B_CLK`` only, which also made the path visible to sign-off at all. After the
change (commit 2445616, run at d60549f)::

  core_clk   internal       0.626      0.000        0
  link_clk   internal       5.849      0.000        0
  out0_clk   outputs       -0.048     -0.210        5
  out1_clk   outputs       -0.056     -0.289        6
  Design area 2990071 um^2 51% utilization.

The worst internal path is now the BIST phase into the read pointers, with 0.63 ns to spare. The output figures are
pessimistic until the trees are built, since the forwarded clocks still lack their pad delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - core_clk WNS
     - -0.223 ns
     - +0.626 ns
   * - core_clk TNS
     - -0.573 ns
     - 0
   * - utilization
     - 50.6%
     - 51%

Nothing was routed in this run, so congestion was not judged.
