Run 23: make signoff from a clean checkout of 2631e02
=====================================================

This build failed sign-off, so it is not a release.

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 2631e02, with an empty home and an empty build folder,
on the pinned eight threads: synthesis to GDS in 41 minutes, then sign-off in all four modes at three corners, the
project's checks on the final netlist, SPEF and database, and the hand-off views. The pad straps were the only change
from run 22, and the final netlist came out the same as run 22's. Sign-off's verdict::

  SIGNOFF FAIL andover (not signed off): 25 passed; failed: slack; open: mutants, clocks, electrical

DRC is clean: the 28 um straps cleared run 21's ``Slt.c``, ``TM2.b`` and ``TM2.bR`` markers. LVS, equivalence, the
crossings, the gate simulation of all eleven bench runs on the synthesized and final netlists (``mbist`` included),
the grid, routing, antennas, power and sign-off's IR check pass. ``slack`` counts as failed because this commit had
no pending row for its two misses, which the next commit adds::

  fail setup/func/slow_1p08V_125C: -0.038042 ns (at least 0), spi_mosi to u_core/u_regs.u_slave.shift[0]$_DFF_PN0_/D
  fail hold/shift/typ_1p20V_25C: -0.084643 ns (at least 0), link0_data[1] to u_core/g_link[0].u_rx/u_capture.rise_data[1]$_DFF_P_/D

Each grid pad's own supply pin, as the grid stage queried it::

  Pad pin u_pad_vdd_north_0/vdd on VDD: TopMetal2 28.0 um of wiring, 0 vias
  Pad pin u_pad_vss_east_0/vss on VSS: TopMetal1 0.0 um of wiring, 46 vias
  Pad pin u_pad_vss_south_0/vss on VSS: TopMetal1 28.0 um of wiring, 0 vias

The project's checks, run on a copy of the final folder while the release's own pass followed sign-off, gave::

  run             cells mW  of full   seq mW  comb mW  clock mW  macro mW   pad mW
  full_load         25.120   100.0%    8.890    2.930    13.300     0.783   92.900
  partial_load      15.750    62.7%    5.380    1.890     8.480     0.393   46.200
  idle               5.789    23.0%    1.840    0.809     3.140     0.005    0.076

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 23
   * - Setup, worst (ns)
     - +0.225
     - -0.038 (``spi_mosi``)
   * - Hold, worst (ns)
     - +0.018
     - -0.085 (scan modes)
   * - Slew over the limit
     - 11 pins, 2.62 ns
     - 4 pins, 2.73 ns
   * - Capacitance over the limit
     - 2 to 3 pins, 413 fF
     - none
   * - Port skew in ``shift`` and ``capture``, slow (ns)
     - 2.48
     - 2.71
   * - Idle, partial load of full load
     - 24.1%, 63.1%
     - 23.0%, 62.7%
   * - IR drop at 1.25 times full load, VDD and VSS
     - 0.84%, 0.48%
     - VDD 0.48%, VSS 0.43%
   * - Utilization
     - 52.7%
     - 53.0%
   * - Logic cells (sign-off count)
     - 43,130
     - 42,901
   * - Mutants caught
     - 24 of 30
     - 25 of 30

Gating stays at 98.4%, no SRAM is enabled at idle or on idle links, no control output is unknown after reset, and
the scan shift passes on all eight chains of 769 flops. ``signoff run signoff/andover.toml --release`` followed on the
same build folder::

  SIGNOFF FAIL andover (not signed off): 26 passed; failed: mutants, slack, clocks, electrical
