Run 28: each repair on its corner's wires, and setup twice
===========================================================

Run 27's three misses each came from a step that no repair saw. From its routed database (stages up to detailed
routing reused by digest, in a second checkout of 4dba53e with the changed stage list), the repairs on routed wires
became: hold in ``func`` and ``shift`` at the fast corner on wires with 0.88 times the extracted capacitance, hold in
``capture`` at the slow corner, and the slow setup stage twice on 1.12-times wires, the second on the routed result
of the first. The first attempt stopped in the first slow stage (``ODB-0440``), because the earlier slow hold stage
had already created a strong buffer of the same name, so the buffers are now named after their stage. Sign-off's
``timing``, ``clocks`` and ``electrical`` groups on the result::

  5_7_eco: worst slack max -0.13 ... Trim: 1 delay cells swapped for buffers ... worst slack max 0.17
  PASS  electrical   37 of 37 items passed
  PASS  clocks       29 of 29 items passed
  fail hold/shift/slow_1p08V_125C: -0.076553 ns (at least 0), link2_data[3] to u_core/g_link[2].u_rx/u_capture.rise_data[3]$_DFF_P_/D; 1 of 13330 endpoints miss

The second setup stage found the 0.13 ns that the first one's routing lost and met it, so setup passes in every
mode. Slew passes. The one hold miss is the same as run 27's, and the path shows why: the first setup stage's trim
swapped ``hold18139``, a delay cell after which ``link2_data[3]`` branches to the capture flop's data and to chain
7's head, to meet functional setup into the chain head's scan input (0.135 ns at the time, short of the 0.15 ns
margin). The capture flop lost that delay. Run 29 tried the two remedies that this suggests, and both were
withdrawn.

``utilization`` read 53.01% again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 28
   * - Setup, worst (ns)
     - -0.146
     - +0.090
   * - Hold, worst (ns)
     - -0.077
     - -0.077
   * - Slew over the limit
     - 2 SRAM pins
     - none
   * - Port skew in ``shift``, slow (ns)
     - 1.17
     - 1.17

DRC, LVS and the other sign-off groups were not run on this layout.
