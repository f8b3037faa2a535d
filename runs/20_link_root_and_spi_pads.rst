Run 20: ungated link flops at the link root, SPI clock beside its output
=====================================================================

``make layout`` on eight threads in ``build/d``: a first pass at 89a45b8, which stopped in the repair on routed wires,
and a second at e12cd2c from the trees on. Against run 19 it put the 38 ungated ``link_clk`` flops beside the test mux at the southwest corner,
moved ``spi_sclk`` next to ``spi_miso`` on the north side, and built the read side's fix for a flush with
``link_clk`` stopped (6ee15a5).

The link root net no longer spread over the core, the tree builder cloned nothing, and the link capture flops
came back to 3.2 to 3.7 ns at the slow corner before balancing. Balancing at the capture flops then added seven delay
cells ahead of the link root-gate drivers::

  CTS: link capture arrivals 0 3.456 1 3.164 2 3.167 3 3.730
  CTS: link capture arrivals 0 3.656 1 3.799 2 3.777 3 3.730
  CTS: 7 delay cells ahead of the link root-gate drivers

The first repair on routed wires stopped in ``repair_design``::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_core/u_sched/g_link\[3\].u_channel/_0741_/Y'
  and net 'u_core/u_sched/g_link\[3\].u_channel/_0189_' at grid (2214000, 1782000): found route to 1 pins, expected 2

The repair builds its buffer trees from the global routes, and this net's guides no longer reached both pins after
the earlier repairs. From e12cd2c a repair that stops this way runs again on estimated wires and reads the
extracted wires back afterwards. The second pass, which also has the ``spi_miso`` flop beside its pad (be4ee66), did
not need the fallback.

Detailed routing left setup at -1.68 ns (TNS -28.4 ns over 55 endpoints), worst on the read pointer of link 2's
read side, where the flush drain of 6ee15a5 now joins the loop from occupancy to the next read address. The repair on
routed wires took it to +0.026 ns, the worst path then being ``spi_miso``.

The power ratios moved little::

  run             cells mW  of full   seq mW  comb mW  clock mW  macro mW   pad mW
  full_load         24.900   100.0%    8.890    2.910    13.100     0.783   92.900
  partial_load      16.100    64.7%    5.390    1.890     8.820     0.393   46.200
  idle               5.945    23.9%    1.840    0.805     3.300     0.005    0.070

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - Idle of full load
     - 24.2%
     - 23.9%
   * - Partial load of full load
     - 64.0%
     - 64.7%
   * - Ungated ``link_clk`` buffers at idle
     - 50, 0.42 mW
     - 32, 0.24 mW
   * - Ungated ``core_clk`` buffers at idle
     - 73, 1.23 mW
     - 64, 1.06 mW
   * - Link capture arrival, slow (ns)
     - 4.8 to 5.4
     - 3.6 to 3.8 after balancing
   * - Setup after detailed routing, then after repair (ns)
     - -0.94, then -0.03
     - -1.68, then +0.026

At idle the clock trees still draw 3.3 of the 5.9 mW: 1.06 mW in the ungated ``core_clk`` net, whose 64 buffers
serve 63 flops scattered over the east region, and 1.84 mW in the link branches, which stay open at idle because the
receivers hold lock. Both are common to every workload, which is why the ratios hardly move. Gathering the ungated
``core_clk`` flops (run 18) overflowed routing, and a separate tree with sparser buffers for the always-on nets could
not be built: a second ``clock_tree_synthesis`` call in one session stops with ``CTS-0065`` (normalized values
outside the lookup table), and a second session crashed. A probe of each on run 19's placement, not a layout.

The release run 21 rebuilt this layout from a clean checkout of e12cd2c bit for bit (the final netlist and DEF have
the same checksums), so its sign-off and checks stand for this run too.
