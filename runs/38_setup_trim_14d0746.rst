Run 38: setup trim on extracted wires, layout of 14d0746
========================================================

``make layout`` and then ``make signoff SIGNOFF_FLAGS=--record`` on the pinned eight threads, for the RTL of runs
36 and 37. The build reused run 37's stage databases up to the second setup repair, whose inputs had not changed,
in a second working folder, and the sign-off ran in the working checkout at 14d0746 on that build.

Run 37 missed setup by 0.142 ns on one path, from link 0's committed-pointer synchronizer to the read channel's
``visible`` flop. The path carries six hold cells for the occupancy registers that share its start, and the second
setup repair read +0.15 ns on it with the nets that it had rerouted estimated. 14d0746 adds a trim stage
(``5_8_trim``) on that repair's extracted wires at the slow corner: on the worst path to each endpoint with less
than 0.1 ns of setup, the hold cell with the most hold slack through it becomes an ``sg13g2_buf_1``, up to three an
endpoint. The hold stage at single endpoints then lists its endpoints on the trim's wires, in every mode at the
corners of the repairs, so any hold that the swaps give up is mended at the endpoints' own pins.

A first form of the trim, inside the hold stage and held to each cell's listed hold slack less a bound on the
delay it gives up, stopped at -0.064 ns on the same endpoint, since every cell left on the path shared paths with
a cell already swapped; it was dropped for the separate stage. The stage's log::

  Trim: u_core/u_sched/g_link[0].u_channel/hold18764 (sg13g2_dlygate4sd3_1) to sg13g2_buf_1 for setup at u_core/u_sched/g_link[0].u_channel/visible$_DFF_PN0_/D, -0.142 ns; hold through it 1.984 ns
  Trim: u_core/u_sched/g_link[0].u_channel/hold18779 (sg13g2_dlygate4sd3_1) to sg13g2_buf_1 for setup at u_core/u_sched/g_link[0].u_channel/visible$_DFF_PN0_/D, -0.127 ns; hold through it 1.689 ns
  Trim: u_core/u_sched/g_link[0].u_channel/hold18804 (sg13g2_dlygate4sd3_1) to sg13g2_buf_1 for setup at u_core/u_sched/g_link[0].u_channel/visible$_DFF_PN0_/D, -0.064 ns; hold through it 1.577 ns
  Trim: 3 hold cells swapped for buffers at 1 endpoints short of setup, 0 left short

(hold slack at the slow corner, in the ``func`` mode of the stage). The lists that followed held 13 endpoints within
0.1 ns of their hold limit in ``func`` at the fast corner, 12 in ``shift`` and in ``capture``, 10 in ``bist`` and
none at the slow corner, and the last stage put 12 delay cells on 12 endpoints, two of them SRAM data pins, and left none
short. The router's DRC reports of both stages were empty.

Stage slack (worst / total, ns): placement -0.06 / -0.62, trees -1.32 / -26.12, global route -1.45 / -22.14 with
no overflow, the trim's extracted wires +0.16 / 0.00.

Sign-off::

  SIGNOFF PASS andover: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup +0.163 ns (``link3_data[2]`` into its capture flop, slow corner), worst hold +0.094 ns (``func``, fast
corner), ``spi_miso`` output setup +0.314 ns, ``link_clk`` port skew 0.39 ns (limit 0.6), shift and capture port
skew 1.00 ns (limit 1.5), clock slew 111.8 ps at the typical corner (limit 150), no pin over its slew, load or
fanout limit, DRC clean on 863 rules, LVS, equivalence, crossings and the gate simulation of all twelve bench runs
passed, and the IR drop read 0.12% on VDD and 0.10% on VSS. 41,511 logic cells, 52.3% utilization.

The project's own checks on the final netlist, SPEF and database::

  run             cells mW  of full   seq mW  comb mW  clock mW  macro mW   pad mW
  full_load         23.250   100.0%    8.910    2.940    11.400     0.783   92.900
  partial_load      14.250    61.3%    5.380    1.910     6.960     0.393   46.200
  idle               4.360    18.8%    1.840    0.790     1.730     0.005    0.064
  POWER CHECK FAIL

The ratios stay over the requirements' 18% and 60% and below release 1.0's listed 22.9% and 62.6%. Gating 98.4%
(6,207 of 6,308 flops), no SRAM enable at idle or on idle links, no control output unknown after reset,
utilization 52.3%, scan shift through all eight chains with no mismatch, and IR drop at 1.25 times full load of
0.58% on VDD and 0.35% on VSS (limit 2%) passed.

e443fcd, which makes the trim call the hold stage's own setup-slack procedure, was rebuilt from the trim stage on
the same thread count: the trim and hold databases came out with the same sha256 as run 38's, so its final
database and GDS are run 38's.
