Run 30: layout and full sign-off of 1f96421
============================================

``make layout`` in the working checkout at aff3fc9, whose flow and constraints 1f96421 keeps, on the pinned eight
threads: the stages up to detailed routing were reused by content digest from run 27's build (4dba53e, the same
inputs), and the repairs on routed wires ran in run 28's order. The result matched run 28 stage for stage, as the
pinned thread count promises (the second slow stage again started from -0.13 ns and ended at +0.17 ns). Sign-off
then ran every group on 1f96421, whose pending file lists the one hold path, and the project's checks and the views
ran beside it, as ``make signoff`` runs them. Sign-off's verdict::

  SIGNOFF OPEN andover (not signed off): 28 passed; open: slack

Setup is met in every mode at every corner (worst +0.090 ns), and slew, capacitance and port skew pass::

  port_skew/shift/slow_1p08V_125C/core_clk pass 1.1654 ns (at most 1.5), u_core/g_link[1].u_rx/u_capture.fall_data[0]$_DFF_N_/CLK at 6.151, mean 4.986; 0 of 54 port registers over

The one miss is run 28's hold path, open in ``signoff/pending``::

  fail hold/shift/slow_1p08V_125C: -0.076553 ns (at least 0), link2_data[3] to u_core/g_link[2].u_rx/u_capture.rise_data[3]$_DFF_P_/D; 1 of 13330 endpoints miss

The project's checks: ``scan-check`` passes through all eight chains (769 flops each, 17 lockup latches),
``gating-check`` (98.4%), ``sram-idle-check``, ``reset-x-check``, ``ir-check`` and the views pass. ``power-check``
fails as before (idle 23.0%, partial load 62.7% of 25.20 mW), and ``utilization`` fails at 53.01% (pending rows for
both). The IR check's worst VDD drop at 1.25 times full load rose to 0.88% from run 23's 0.48%, at one ``core_clk``
tree buffer near (2096, 1444) um, while the average drop stayed at 1.75 mV; the limit is 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 30
   * - Sign-off groups passed
     - 25
     - 28 (slack open)
   * - Setup, worst (ns)
     - -0.038
     - +0.090
   * - Hold, worst (ns)
     - -0.085
     - -0.077
   * - Slew over the limit
     - 4 pins, 2.73 ns
     - none
   * - Port skew in ``shift`` and ``capture``, slow / typical / fast (ns)
     - 2.71 / 1.65 / 1.08
     - 1.17 / 0.87 / 0.70
   * - Mutants
     - 25 of 30
     - 26 of 30
   * - Idle, partial load of full load
     - 23.0%, 62.7%
     - 23.0%, 62.7%
   * - IR drop at 1.25 times full load, VDD and VSS
     - 0.48%, 0.43%
     - 0.88%, 0.40%
   * - Utilization
     - 52.95%
     - 53.01%

This run is not a release from a clean checkout: it reused earlier stages by their digests, which the pinned
threads make exact, but no clone of 1f96421 was built from nothing.
