Run 32: release, make signoff from a clean checkout of ddbda2b
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ddbda2b, with an empty home and an empty build folder,
on the pinned eight threads: synthesis to GDS in 40 minutes of wall time (39 minutes of stages, detailed routing
11 of them), then sign-off in all four modes at three corners, the project's checks on the final netlist, SPEF
and database, and the hand-off views. Every stage log matched run 31's line for line but for times and folder
paths; the tree stage's log could not be compared, since run 31's copy was cut short when its needless rebuild was
stopped, but its database, like those of placement, scan and the scan-mode hold stages, was identical byte for byte.
Sign-off's verdict::

  SIGNOFF PASS andover: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because this run wrote the figures (``runs/signoff.csv``) rather than comparing them.
The figures that changed from run 30::

  cell_area_um2     930691    -> 910814
  hold_slack_ns     -0.076553 -> 0.073151
  setup_slack_ns    0.08999   -> 0.182158
  timed_endpoints   49005     -> 49007
  power_mw          49.6626   -> 49.6778
  wire_length_um    3.43366e+06 -> 3.42696e+06

The worst paths and the scan modes' port skew::

  hold/shift/fast_1p32V_m40C pass 0.073151 ns (at least 0), link3_data[1] to u_core/g_link[3].u_rx/u_capture.rise_data[1]$_DFF_P_/D
  hold/capture/slow_1p08V_125C pass 0.18939 ns (at least 0), link2_data[3] to u_core/g_link[2].u_rx/u_capture.rise_data[3]$_DFF_P_/D
  port_skew/shift/slow_1p08V_125C/core_clk pass 1.1547 ns (at most 1.5), u_core/g_link[1].u_rx/u_capture.fall_ctl$_DFF_N_/CLK at 6.05, mean 4.896; 0 of 54 port registers over
  port_skew/shift/typ_1p20V_25C/core_clk pass 0.86803 ns (at most 1.5)
  port_skew/shift/fast_1p32V_m40C/core_clk pass 0.70041 ns (at most 1.5)

DRC ran the kit's 863 rules and the density checks with no marker outside the kit's black boxes; LVS (25 items),
equivalence, the crossings, the gate simulation of all bench runs on the synthesized and final netlists, the grid,
routing, antennas, power and sign-off's IR check (VDD 0.158%, VSS 0.120% against 1.6%) pass. Mutants: 26 of 30
(86.7%), control 16 of 20; coverage 99.2% of lines and 98.3% of branches.

The project's checks, in the same run::

  run             cells mW  of full   seq mW  comb mW  clock mW  macro mW   pad mW
  full_load         25.290   100.0%    8.920    2.970    13.400     0.783   92.900
  partial_load      15.840    62.6%    5.390    1.920     8.530     0.393   46.200
  idle               5.800    22.9%    1.840    0.820     3.140     0.005    0.070
  idle/full 22.9% (limit 18%), partial/full 62.6% (limit 60%)
  POWER CHECK FAIL

  Utilization: 52.7%, plan 52%          (910,814 um2 of cells and 2,113,338 um2 of macros, 52.66%)
  UTILIZATION PASS
  Flops: 6152, behind 115 clock gates: 6051 (98.4%), target 90%
  GATING CHECK PASS
  SRAM ENABLE CHECK PASS (idle, and links 2 and 3 idle under partial load)
  RESET X CHECK PASS
  SCAN SHIFT PASS (8 chains of 769 flops, 17 lockup latches, no mismatch)

  workload                rail    power mW  worst mV  of supply  average mV
  full_load x1.25         VDD       32.650     10.65      0.89%        1.75
  full_load x1.25         VSS       32.650      5.01      0.42%        1.71
  mbist x1                VDD       24.412      7.28      0.61%        1.22
  mbist x1                VSS       24.412      5.85      0.49%        1.20
  IR CHECK PASS

The hand-off views were written and read back, and each read-back failed on its bad input as it must. The power
ratios remain the one open item, in ``signoff/pending`` with three attempts (runs 18 to 20); the clock trees' share
of idle power is unchanged (3.14 of 5.80 mW), since neither change of this run touched them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 32
   * - Sign-off verdict
     - OPEN, 28 passed (slack open)
     - PASS, 29 passed
   * - Setup, worst (ns)
     - +0.090
     - +0.182
   * - Hold, worst (ns)
     - -0.077
     - +0.073
   * - Port skew in ``shift`` and ``capture``, slow / typical / fast (ns)
     - 1.17 / 0.87 / 0.70
     - 1.15 / 0.87 / 0.70
   * - Idle, partial load of full load
     - 23.0%, 62.7%
     - 22.9%, 62.6%
   * - IR drop at 1.25 times full load, VDD and VSS
     - 0.88%, 0.40%
     - 0.89%, 0.42%
   * - Utilization
     - 53.01%
     - 52.66%
   * - Standard cells
     - 57,808
     - 55,074
