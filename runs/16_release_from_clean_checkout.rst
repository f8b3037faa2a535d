Run 16: make signoff from a clean checkout
==========================================

A fresh clone of 37d8bac (RTL frozen at 097480d) ran ``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` with an
empty home and an empty build folder. It rebuilt the chip from synthesis to GDS in 35 minutes, ran sign-off in all
four modes at the slow, typical and fast corners in 39 minutes (DRC most of it), and then ran the project's checks on
the final netlist, database and SPEF. The whole run took 86 minutes. Sign-off's verdict::

  SIGNOFF FAIL andover (not signed off): 24 passed; failed: slack; open: mutants, drc, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, every mode and corner
     - pass, worst +0.225 ns
   * - Hold
     - one scan path (``bank_wake`` to a link 3 read address flop's scan input) short by 0.063 ns at the fast corner,
       in every mode
   * - Outputs' setup and hold, ``spi_miso``
     - pass
   * - Clock-pin slew, ``link_clk`` port skew
     - pass
   * - Port skew in ``shift`` and ``capture``
     - 2.48 ns at the slow corner, 1.54 ns typical (limit 1.5), listed
   * - Slew, capacitance
     - 2.62 ns on 11 pins, 337 fF (413 fF in ``shift``), listed
   * - DRC
     - only AFil.g and M1Fil.h to M4Fil.h, listed
   * - LVS, equivalence, RTL comparison, gate simulation of all ten runs, crossings, grid, routing, antennas
     - pass
   * - Sign-off IR drop and power
     - pass, 49.8 mW with the pads
   * - Mutants
     - 24 of 30, listed

The project's checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through the eight chains
     - pass, latency 768 or 769 cycles on every chain, no mismatch
   * - IR drop per rail, 1.25 times full load
     - VDD 10.1 mV (0.84%), VSS 5.8 mV (0.48%), pass
   * - IR drop per rail, BIST workload
     - VDD 6.4 mV (0.53%), VSS 5.9 mV (0.49%), pass
   * - Power ratios, routed netlist with SPEF
     - idle 24.1%, partial load 63.1% of 25.13 mW, fail (listed)
   * - Flops behind a clock gate
     - 98.4%, pass
   * - SRAM enables at idle and on idle links
     - none, pass
   * - Control outputs after reset (Icarus)
     - none unknown, pass
   * - Utilization of cells and macros over the core
     - 52.7%, pass
   * - Each check on its bad input
     - fails, as it must

The hold miss lies on a path that the fast-corner repair at global route left with 0.12 ns. Routing and the
repair on routed wires at the slow corner moved it by 0.19 ns. Run 17 adds a hold repair at the fast corner on the
routed wires and the flow's own Activ and metal fill for the density rules.
