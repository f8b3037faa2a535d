Run 18: ungated flops beside the clock roots
============================================

The first layout of the clocking for idle power (6b2b93e, ``make layout`` on eight threads from synthesis). Before the
trees were built, every root gate and every ungated flop of a tree was moved beside its root: 14 gates and 63 flops
beside the ``core_clk`` pad, 4 gates and 38 flops beside the ``link_clk`` test mux at the southwest corner. The tree
builder ran with ``-delay_buffer_derate 0.0 -dont_use_dummy_load``. The same commit also put a strap from every core
supply pad into the ring, a 1,000 um wire limit into every ``repair_design``, and a 0.3 ns setup margin into the
global-route repair.

Run 17's own report of idle clock power per tree (``scripts/power/clock_power.tcl`` on its final database, typical
corner, idle window) had shown what the change was aimed at::

  tree       part     kind      cells        mW
  core_clk   ungated  buffer       65    1.0303
  core_clk   ungated  sink         63    0.2711
  link_clk   gated    buffer     1827    1.7958
  link_clk   gated    sink       4360    1.4804
  link_clk   ungated  buffer       55    0.4267

The ungated ``core_clk`` net took 65 buffers in nine levels for 77 sinks, most of them delay buffers that balanced
the 63 flops against the gates' branches.

The tree stage worked as planned. The ungated ``core_clk`` flops arrived at 0.68 to 0.72 ns and the ``link_clk``
ones at 2.1 ns, against gated branches up to 3.5 and 5.5 ns, and hold repair put 1,115 buffers on the paths from
them and on the link inputs. But the moved flops took their nets and their scan hops (the chains were stitched by
location before the move) across the core: the legalized wire length rose by 0.99 m at the tree stage, against
0.37 m in run 17, and global routing did not converge::

  [INFO GRT-0018] Total wirelength: 5758912 um
  Total          3899015        612782           15.72%            11 /  8 / 6590
  [ERROR GRT-0116] Global routing finished with congestion.

Run 17 routed 3.19 m with no overflow after 14 extra iterations. The 6,590 overflows lay between the ``core_clk`` pad
and the scheduler, over the column S SRAMs (x 1,400 to 2,200 um, y 1,600 to 2,400 um), where the nets of the moved
flops pass the macros on Metal5 only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - Legalized wire length after the trees (m)
     - 2.77
     - 3.39
   * - Global route wire length (m)
     - 3.19
     - 5.76
   * - Global route overflow
     - 0
     - 6,590
   * - Hold buffers at the tree stage
     - not recorded
     - 1,115

The run stopped at global routing, so no power, timing or sign-off figure comes from it. Run 19 leaves the ungated
flops where placement put them and keeps the rest.
