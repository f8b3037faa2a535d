Run 34: release 1.0, make signoff from a clean checkout of 0193b08
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 0193b08, with an empty home and an empty build folder,
on the pinned eight threads, then ``signoff run signoff/andover.toml --release -j 4 --out build/signoff_release`` on
the same build, started once its GDS was written. The commits since run 32 changed the bench (the ``start_resets``
case), comments in the flow and constraint scripts, the power scripts' shared opening and the GDS writer's
timestamps. Synthesis to GDS took 209 minutes of wall time on this machine, against 40 in run 32, most of the
difference in detailed routing (59 minutes against 11) and in the kit's fill script (16 minutes).

Every database, the final DEF and the netlist came out byte for byte as run 32's (sha256)::

  3_scan.odb          8f9d3595ac3f89ddf08d13d553597633cb32d1f4460656a508f704fe8b6c8bea
  4_cts.odb           b0e0c58962e6eade88a725fa256d26e7db7b7acf131ac8f969fa59903a038001
  5_8_ends.odb        604ea2d141d8f15ef4b63af5206734e66b6537240bcac86f9f5daf5289997ca8
  andover_chip.def    d35e70cd...
  andover_chip.v      c6eb7b52...
  andover_chip.gds    f598ea82f184174d...

A build of the same commit in the working checkout wrote the same GDS file, now that the stream carries no
timestamps. ``make signoff``'s own sign-off run, whose DRC took about 110 minutes beside the release run, gave::

  SIGNOFF PASS andover: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release bars, run on the same build beside it, gave::

  SIGNOFF PASS andover: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs read the same figures as run 32: setup +0.182 ns, hold +0.073 ns (``shift`` at the fast corner, from
``link3_data[1]``), port skew 1.15 ns in ``shift`` at the slow corner, sign-off's IR drop 0.16%, 55,074 placed cells
and 910,814 um2 of cells. In the release run ``record`` compared 17 figures with ``runs/signoff.csv`` and passed.
In both runs DRC, LVS (25 items), equivalence, the crossings and the gate simulation of all bench runs on both
netlists pass. Mutants: 26 of 30 in both runs, with mutant 4's proof undecided each time, and 17 of 20 in control logic; mutants 8
and 105 fail the ``start_resets`` part of the ``stopped_resets`` run. Coverage is 99.2% of lines and 98.3% of
branches. The release run took 77 minutes at four jobs, beside the other run's sign-off.

The project's checks and the hand-off views follow the sign-off run in ``make signoff``. They had just started when
this record was written, and it gives no output of theirs.

The power and IR checks ran with the release's scripts on the same final netlist, database and SPEF (the SPEF differs
from run 34's in its ``*DATE`` line only), in the working checkout, during this run. Their output is byte for byte
that of the scripts before the shared opening, and the figures are run 32's::

  run             cells mW  of full   seq mW  comb mW  clock mW  macro mW   pad mW
  full_load         25.290   100.0%    8.920    2.970    13.400     0.783   92.900
  partial_load      15.840    62.6%    5.390    1.920     8.530     0.393   46.200
  idle               5.800    22.9%    1.840    0.820     3.140     0.005    0.070
  POWER CHECK FAIL

  full_load x1.25       VDD       32.650     10.65      0.89%        1.75  clkbuf_4_2_0_core_clk_core_regs
  full_load x1.25       VSS       32.650      5.01      0.42%        1.71  clkbuf_4_1_0_core_clk_core_regs
  mbist x1              VDD       24.412      7.28      0.61%        1.22  clkbuf_4_2_0_core_clk_core_regs
  mbist x1              VSS       24.412      5.85      0.49%        1.20  clkbuf_4_0_0_root_gate_driver_6_out_regs
  IR CHECK PASS

The power ratios remain the one open item, in ``signoff/pending`` with three attempts (runs 18 to 20).
