Run 22: make signoff from a clean checkout of aa95802
=====================================================

The second release attempt, with run 21's fixes for slack, slew and the crossing entries. It was stopped during
DRC, which would have repeated run 21's top-metal markers on the unchanged pad straps, once run 23 had started with
the straps mended. The items that had finished:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 21
     - Run 22
   * - Setup after detailed routing, then after repair (ns)
     - -1.68, then +0.03
     - -0.55 (TNS -1.52), then +0.02
   * - Sign-off setup, worst (ns)
     - -0.391 (flush drain), -0.022 (``spi_miso``)
     - -0.038 (``spi_mosi`` to the SPI shift register)
   * - Sign-off hold in ``shift`` and ``capture`` (ns)
     - met
     - -0.085 typical, ``link0_data[1]`` to its rising-edge capture flop
   * - Slew, slow
     - 18 pins, 3.10 ns (scan enable)
     - 4 pins, 2.73 ns (link 2 receiver)
   * - Crossings
     - 2 entries matched nothing
     - pass
   * - Port skew in ``shift`` and ``capture``, slow and typical (ns)
     - 3.04, 1.93
     - 2.71, 1.65

The hold miss is a scan-mode path. The repair on routed wires times only ``func`` at the fast corner, and the
tester's input delay of 0 ns in the scan modes is tighter than the link's 1.0 ns, so such a path is repaired only
on global-route wires, before detailed routing moved it.
