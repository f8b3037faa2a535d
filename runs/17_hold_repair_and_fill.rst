Run 17: hold repair on routed wires and density fill
====================================================

The checkout of run 16 was brought to af9ae8f and ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` was run again
in it. The stages up to detailed routing and its extraction kept their inputs, so make started at the repair on
routed wires, whose script had changed. It added the hold repair at the fast corner on the extracted wires of that
repair and the flow's own Activ and metal fill, then ran sign-off and the project's checks.

The slow-corner repair found setup at -0.85 ns on the nominal extraction and left +0.16 ns, with 8 nets given a
driver buffer and 131 nets routed again. The fast-corner repair then mended the scan path that missed hold in run 16
and routed 63 nets again::

  5_3_eco: 439.08 s    5_4_hold: 152.78 s    6_density: 112.03 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - Setup WNS, every mode (ns)
     - +0.225
     - +0.225
   * - Hold WNS, every mode (ns)
     - -0.063
     - +0.018
   * - Slew and capacitance, slow
     - 2.62 ns on 11 pins, 337 fF
     - 2.62 ns on 11 pins, 315 fF (413 fF in ``shift``)
   * - Port skew in ``shift`` and ``capture``, slow (ns)
     - 2.48
     - 2.48
   * - DRC
     - AFil.g, M1Fil.h to M4Fil.h
     - clean

Sign-off's verdict was::

  SIGNOFF FAIL andover (not signed off): 25 passed; failed: drc; open: mutants, clocks, electrical

DRC failed only on its two pending rows for the density rules, under which nothing fails any more, and those rows
are now removed. Every mode meets setup and hold at every corner, and LVS, equivalence, the gate simulation of all
ten bench runs, crossings, the grid, routing, antennas, power and sign-off's IR check pass. What stays open is the
port skew in the scan modes (2.48 ns), 11 slew pins and 2 to 3 capacitance pins, and the mutant score.

The project's checks gave the same figures as in run 16. The scan shift passes on all eight chains, and the IR drop
per rail is at most 0.84% at 1.25 times full load and 0.53% under BIST. Gating is 98.4%, no SRAM is enabled at idle
or on idle links, no control output is unknown after reset, and utilization is 52.7%. Each check fails on its bad
input, the fill check included. The power ratios fail, with idle at 24.1% and partial load at 63.1% of 25.13 mW.

A probe of the scan modes on the layout of run 16 held ``rst_n`` high by case analysis in ``shift``, as the shift
procedure needs anyway, since a low ``rst_n`` clears the chains. The port registers of ``shift`` then fell from 4,000
to 64 and the port skew from 2.48 to 1.79 ns at the slow corner, still over the 1.5 ns limit, because the SPI slave's
flops on the ``spi_sclk`` tree arrive at 2.2 ns and the link capture flops behind the ``link_clk`` test mux at up to
4.5 ns. That constraint changes the scan-mode repair and so needs a new layout. It has not been taken into the flow.
