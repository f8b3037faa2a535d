Run 27: layout and full sign-off of 4dba53e
============================================

``make layout`` in the working checkout at 4dba53e, on the pinned eight threads, reused run 23's stages up to
placement by their content digests and rebuilt the scan stage and everything after it. Sign-off then ran every
group, and the project's checks ran on the final netlist, SPEF and database. Sign-off's verdict::

  SIGNOFF FAIL andover (not signed off): 27 passed; failed: slack, electrical

DRC, LVS, equivalence, crossings, the gate simulation of all eleven bench runs, the grid, routing, antennas, IR
drop and mutants (26 of 30) pass, and so do the clocks, with the scan modes' port skew met at every corner::

  port_skew/shift/slow_1p08V_125C/core_clk pass 1.1658 ns (at most 1.5), u_core/g_link[1].u_rx/u_capture.fall_data[0]$_DFF_N_/CLK at 6.151, mean 4.986; 0 of 54 port registers over

Three misses remained, each on one or two endpoints::

  fail setup/func/slow_1p08V_125C: -0.14568 ns (at least 0), u_core/u_sched/g_link[0].u_channel/u_commit_sync.g_bit[11].u_sync.q$_DFF_PN0_/Q to u_core/u_sched/g_link[0].u_channel/clocked$_DFF_PN0_/D; 1 of 13445 endpoints miss
  fail hold/shift/slow_1p08V_125C: -0.076514 ns (at least 0), link2_data[3] to u_core/g_link[2].u_rx/u_capture.rise_data[3]$_DFF_P_/D; 1 of 13330 endpoints miss
  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core/g_link[3].u_fifo.g_macro[0].u_sram/u_macro/A_DIN[22] 0.9274 ns (at most 0.5952)

The slow repair stage met setup at +0.16 ns on its 1.12-times wires, but its own buffers and moved cells were
then routed, and the scheduler path lost 0.3 ns on its new wires, which no stage saw. The hold miss is at the slow
corner, where no scan-mode stage repaired (fast, -0.014 ns, was nearly met). The slew is a ``sg13g2_buf_1`` that the
slow stage's ``repair_design`` put ahead of two SRAM write-data pins, judged on estimated wires before routing. The
next run therefore repairs hold in ``capture`` at the slow corner, repeats the slow setup stage on the routed wires
of the first, and reads wires scaled to each corner (0.88 at the fast one).

The project's checks passed except two. ``power-check`` is unchanged (idle 23.0%, partial load 62.7% of 25.20 mW).
``utilization`` failed for the first time, at 53.01% against the plan's 52% plus one point: the chains' second
lockup latches, the ten output muxes with their tie cells and the SPI delay cells added about 600 um2 to run 23's
52.95%. ``scan-check`` passed through all eight chains (769 flops each, 17 lockup latches), and the views were
written and read back.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 27
   * - Sign-off groups passed
     - 25
     - 27
   * - Setup, worst (ns)
     - -0.038
     - -0.146
   * - Hold, worst (ns)
     - -0.085
     - -0.077
   * - Slew over the limit
     - 4 pins, 2.73 ns
     - 2 SRAM pins, 0.93 ns against 0.60
   * - Port skew in ``shift`` and ``capture``, slow / typical / fast (ns)
     - 2.71 / 1.65 / 1.08
     - 1.17 / 0.87 / 0.70
   * - Mutants
     - 25 of 30
     - 26 of 30
   * - Utilization
     - 52.95%
     - 53.01%
