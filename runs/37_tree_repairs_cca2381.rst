Run 37: run 36's tree misses mended, layout of cca2381
======================================================

``make layout`` and then ``make signoff SIGNOFF_FLAGS=--record`` in the working checkout on the pinned eight
threads, for the RTL of run 36. The build started at be0630c and stopped in the hold stage at single endpoints,
which listed two SRAM data pins (``A_DIN[17]`` of link 3's pair) and could not find them, because it escaped the
bus index with the instance name. With that mended (cca2381) the build went on from that stage.

Run 36's three failures were read on its final database:

- ``electrical``: link 3's FIFO write gate (an ``sg13g2_slgcp_1``) drove the root buffer of its branch, which the
  tree builder had placed at the middle of the branch's sinks 600 um away (477 fF, 3.08 ns of slew); and link 2's
  parser clock had one buffer driving 32 leaf buffers, because the builder leaves out the inner levels of an
  H-tree that spans less than the distance between buffers. Both were already in the tree stage's database.
- ``slack``: the ``spi_miso`` flop's output also fed a scan load about 1 mm away, and the repair put a buffer
  there, so the pad's net went 500 um out and back (-0.002 ns).
- ``clocks``: the platform estimates clock wires at 2.49 ohm/um, near Metal2's figure, while routed clock nets
  over 300 um long ran 11% on Metal2, 26% on Metal3, 37% on Metal4 and 25% on Metal5 (1.08 ohm/um and 0.149
  fF/um on that mix). The links' branches were lined up on the platform's estimate, and after routing link 3's
  capture flops came about 0.4 ns early. Timed with the new figures on run 36's tree database, the routed pattern
  came out again.

be0630c therefore estimates clock wires at 1.08 ohm/um and 0.149 fF/um once the trees are built, puts an
``sg13g2_buf_16`` beside every clock gate with a load more than 300 um away (eight gates here: four FIFO write
gates, two register port gates, two occupancy gates), splits any clock net over eight loads into groups of at most
eight (one net, link 2's parser clock), and hangs the ``spi_miso`` flop's scan load on an ``sg13g2_buf_2`` beside
the flop, with the cells between flop and pad beside the pad.

Stage slack (worst / total, ns): placement -0.06 / -0.62, trees -1.32 / -26.12, global route -1.45 / -22.14 with
no overflow, the second setup repair -0.14 / -0.14 on its own extracted wires. The tree stage lined up the four
links' capture flops with five delay cells, and on the extracted wires after detailed routing their mean arrivals
read 4.93, 4.97, 4.95 and 4.90 ns at the slow corner, with no clock net over its slew or load limit.

Sign-off of this layout::

  FAIL  slack        70 of 74 items passed
        fail setup/func/slow_1p08V_125C: -0.14208 ns (at least 0), u_core/u_sched/g_link[0].u_channel/u_commit_sync.g_bit[11].u_sync.q$_DFF_PN0_/Q to u_core/u_sched/g_link[0].u_channel/visible$_DFF_PN0_/D; 1 of 13765 endpoints miss, by 0.1421 ns in all
        fail setup/bist/slow_1p08V_125C: the same path and figure
        fail pending/output_setup/func/*: nothing fails under the pending row andover:slack:output_setup/func/*: remove the row
        fail pending/output_setup/bist/*: nothing fails under the pending row andover:slack:output_setup/bist/*: remove the row
  FAIL  clocks       29 of 30 items passed
        fail pending/port_skew/func/*: nothing fails under the pending row andover:clocks:port_skew/func/*: remove the row
  FAIL  electrical   37 of 38 items passed
        fail pending/*: nothing fails under the pending row andover:electrical:*: remove the row
  SIGNOFF FAIL andover (not signed off): 26 passed; failed: slack, clocks, electrical

Run 36's three misses are gone: no pin is over its slew, load or fanout limit, ``link_clk`` port skew is 0.39 ns
(limit 0.6), and ``spi_miso`` keeps 0.314 ns of output setup. DRC, LVS, equivalence, crossings, the gate
simulation, routing, antennas, the grid, IR, coverage and mutants passed. The project's own checks were stopped
before they ran, since the next layout replaced this one.

The one miss lies on the path from link 0's committed-pointer synchronizer to the read channel's ``visible`` flop,
which carries six hold cells, put there for the occupancy registers that share its start and are clocked about
0.86 ns later at the fast corner (behind two gate levels). The second setup repair read +0.15 ns on it with the
nets it had touched estimated, and on their extracted wires it came to -0.142 ns. Run 38 adds a trim stage on
those extracted wires.
