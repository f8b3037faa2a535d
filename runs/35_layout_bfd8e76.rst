Run 35: layout of the mended data path, bfd8e76
===============================================

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout, clean at bfd8e76, on the pinned eight threads. The RTL
since release 1.0 changes the serializer's gap marks, the flush handshake and the expected word count, which adds 160
flops (6,312 in all). The floorplan sizes the core from the netlist, so the core grew from 2396.52 to 2404.08 um.

The first pass stopped in the grid stage::

  Error: pdn.tcl, 310 Pad straps: no place for a strap at u_pad_vss_east_1 beside the ring's stubs

The ring's north-east corner rose by 3.8 um, and the VSS stub to that pad then crossed the top of the room left for
its strap. A strap may now end on the edge of such a stub (abf6b82). The layout then ran to GDS in 95 minutes, and
sign-off found one DRC error, ``TM1.b`` at (2480.62, 343.76): the strap of ``u_pad_vss_south_0`` stopped 1.45 um from
the end of a VSS TopMetal1 stripe that only just reaches the ring. The final stage now fills such gaps between
same-net top-metal shapes (bfd8e76), here one of 1.45 x 4.0 um. Only the final stage and the GDS were rebuilt, and
sign-off then gave::

  SIGNOFF PASS andover: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A build of 75d8299 from a clean clone was started beside the first pass and stopped at the DRC error. Its databases
up to the trees had the same sha256 as the working checkout's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32 (release 1.0 layout)
     - Run 35
   * - Setup, worst
     - +0.182 ns
     - +0.167 ns (``func``, slow, ``link1_data[2]``)
   * - Hold, worst
     - +0.073 ns
     - +0.090 ns (``shift`` and ``capture``, typical)
   * - Port skew, ``shift``, slow
     - 1.15 ns
     - 1.11 ns
   * - Core
     - 2396.5 um
     - 2404.08 um, 5.779 mm2
   * - Cells, utilization
     - 910,814 um2, 52.66%
     - 930,604 um2 (56,696 cells), 52.67%
   * - Logic cells (sign-off count)
     - 42,901
     - 41,666
   * - Sign-off IR drop, VDD / VSS
     - 0.16% / 0.12%
     - 0.12% / 0.11%
   * - Mutants, all / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 16 of 20
   * - Coverage, lines / branches
     - 99.2% / 98.3%
     - 99.0% / 98.0%

Stage slack (worst / total, ns): placement -0.06 / -0.69, trees -1.50 / -38.23, global route -1.52 / -30.24, last ECO
stage +0.17 / 0. Global routing had no overflow. The bench now has twelve runs, the new ``valid_falls`` with its
``early_clears`` and ``embedded_data`` parts among them, and all pass on the RTL and in the gate simulation of both
netlists. Mutant 105 (``drain_due`` stuck at 1) now survives, because a flush ends with both pointers cleared.

The project's checks on the final netlist, SPEF and database::

  run             cells mW  of full   seq mW  comb mW  clock mW  macro mW   pad mW
  full_load         24.930   100.0%    8.940    2.990    13.000     0.783   92.900
  partial_load      15.850    63.6%    5.400    1.940     8.510     0.393   46.200
  idle               5.900    23.7%    1.860    0.800     3.240     0.005    0.076
  POWER CHECK FAIL

  full_load x1.25       VDD       32.255     10.40      0.87%
  full_load x1.25       VSS       32.255      4.81      0.40%
  mbist x1              VDD       24.467      4.74      0.40%
  mbist x1              VSS       24.467      5.15      0.43%
  IR CHECK PASS

  Flops: 6312, behind 119 clock gates: 6211 (98.4%), target 90%
  Utilization: 52.7%, plan 52%

Gating, SRAM enables, reset X, utilization, scan shift (eight chains of 789 flops), IR and the views passed, and every
check failed on its bad input. The power ratios, 23.7% and 63.6%, stay open in ``signoff/pending``; they are 0.8 and
1.0 points above run 32's, with four gap gates and 160 more flops. No clean-clone build or ``--release`` run was made of
this layout.
