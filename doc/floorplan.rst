Andover-DES floorplan
=====================

The chip is a 3.1 mm square die with its pads in a ring and the eight line FIFO SRAMs in the middle of the core. Data
enters on the west and south sides, is buffered in the SRAMs, and leaves on the east side, so the core is laid out
along that path: receivers next to their link pads, the FIFO macros in two columns, the scheduler and the output
builders between the macros and the output pads, and the slow register and BIST logic in the remaining band on the
north side. Coordinates below are in micrometres from the lower-left corner of the core unless they say otherwise.

Die and core
------------

From the die edge inwards there are 70 um of seal ring, the 70 um bond pads, and the 180 um deep pad cells, so the
pads end 320 um inside the die edge. That leaves a square of 3100 - 2 x 320 = 2460 um for the core and its power
ring. The ring takes 12 um per side (2 um from the core, two 4 um rings 2 um apart), and we keep another 2 um of
margin, so the core can be at most 2432 um wide.

The core side follows from 52% utilization of cells and macros together. The flow computes it at the floorplan
from the synthesized netlist, and with the current RTL the numbers are:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - Eight SRAMs, 685.49 x 385.37 um each
     - 2.113
   * - Synthesized cells (ABC buffers removed, 6,312 flops)
     - 0.653
   * - Scan swap, each flop at its scan flop's size (49.0 to 63.5 um2)
     - 0.092
   * - Clock trees, hold buffers and repair, one fifth of the cells
     - 0.149
   * - Total at routing
     - 3.007

At 52% the core needs 3.007 / 0.52 = 5.783 mm2, a side of 2404.8 um, which the flow rounds down to whole rows:
2404.08 um, with its origin on the site grid at (348.00, 347.76) in die coordinates. The pad ring, seal ring and core
ring leave 14.0 um to spare on each side of the 3100 um die. The routed chip of run 38 reads 52.3%.

The netlist clean-up gives every tied pin a tie cell of its own, about 3,900 in all: the reset pins of the flops
without a reset (every scan flop of the kit has one) and the SRAMs' mask and delay pins hold most of them. Once
global placement has put the cells down, the tied pins in each 30 um square share one tie cell, up to the Liberty
fanout limit of 8, and the pads keep their own. This removed 2,782 tie cells (about 20,000 um2) in runs 31 and 32 and took the
routed utilization from 53.01% (run 30) to 52.66% (run 32), within the plan's 52% and its one point of room. The sharing
comes after the placement stage's last timing command, since the timing graph does not follow these edits.

Pad ring
--------

Each side's pads are spread evenly, each in the middle of an equal share of the 2460 um side, so every pad has I/O
fill on both sides. This matters for the supply pads, some of which break the kit's rules when they abut another pad.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
     - Pitch (um)
     - Fill between pads (um)
   * - West
     - ``link0_*``, ``link1_*``, ``link_clk`` (11)
     - 1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
     - 164.0
     - 84.0
   * - South
     - ``link2_*``, ``link3_*`` (10)
     - 1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
     - 175.7
     - 95.7
   * - East
     - ``out0_*``, ``out1_*`` (20)
     - 2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS
     - 87.9
     - 7.9
   * - North
     - ``core_clk``, ``rst_n``, ``spi_*``, ``test_mode``, ``scan_en`` (8)
     - 1 VDD, 1 VSS
     - 246.0
     - 166.0

On the west side ``link1_*`` lies in the lower half and ``link0_*`` in the upper half, with the core supply pads
between them. ``link_clk`` is the lowest signal pad of the side, next to the southwest corner, where its trunk to the
two west receivers and the two south receivers is shortest. On the east side ``out1_*`` lies in the lower half and ``out0_*`` in
the upper half, each output's clock pad in the middle of its eight data pads, and an I/O supply pair inside each
group of ten output drivers. ``core_clk`` sits in the middle of the north side between the core supply pads, and
``spi_sclk`` stands next to ``spi_miso`` at the east end of the side. The
north side has no I/O supplies of its own, since the ring's I/O rails join all four sides by abutment.

SRAM columns
------------

The SRAMs carry all their signal pins on one long edge (the bottom edge in R0). Each link's two macros form a pair
stacked around a 110 um channel, the upper one in R0 and the lower one in MX, so both pin rows face the channel. The
channel holds the FIFO's write register and its read capture registers, right at the pins.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Upper pair
     - Lower pair
   * - W
     - 300 to 985.5
     - link 0, y 1259 to 2140
     - link 1, y 300 to 1181
   * - S
     - 1045 to 1730.5
     - link 3, y 1259 to 2140
     - link 2, y 300 to 1181

Within a pair the lower macro spans 385.4 um, then the channel of 110 um, then the upper macro, 880.7 um in all. Two
pairs in the 1840 um between y = 300 and y = 2140 leave 78.5 um between the backs of the pairs, and the columns stand
59.5 um apart. The flow snaps each macro to the rows, which moves the channel to 109.8 um. The macros are found by
their master, and a pair's link by the number that tells the four line FIFO instance paths apart.

Rows stop 10 um short of every macro. The gap between the columns and the gap between the backs of the pairs are too
narrow for useful logic and carry the wires that cross the macro block, so they get soft placement blockages, as do
the first and last 40 um of each pin channel, which the routes into the channel need. Metal1 to Metal3 are blocked
over the macros. Metal4 is free between their supply stripes and Metal5 everywhere except our supply straps, so
signals can cross the macros on Metal5.

Around the macros the core has four bands:

.. list-table::
   :header-rows: 1

   * - Band
     - Extent (um)
     - Intended contents
   * - West
     - x below 300
     - receivers 0 and 1, next to their pads
   * - South
     - y below 300
     - receivers 2 and 3
   * - East
     - x above 1730, about 700 wide
     - scheduler in the middle, builder 0 above it near ``out0_*``, builder 1 below near ``out1_*``
   * - North
     - y above 2140, about 290 high
     - SPI slave, register bank and BIST

The placer is not fenced into these bands. With timing-driven placement it keeps receivers 0 to 2 in their bands
and the scheduler and both builders in the east band, builder 0 above builder 1. It pulls receiver 3 to the east
side of its pair in column S, next to the pair's channel, and the register bank and BIST towards the middle, next to
what they drive, which leaves the north band nearly empty. Timing is met without region guides (run 12).

Clocking
--------

The three clocks enter on different sides, and each tree serves its own part of the data path:

- ``link_clk`` enters at the bottom of the west side. After the test mux and a root gate per link it clocks the
  receivers in the west and south bands and the FIFO write sides in the pin channels (the SRAMs' A ports).
- ``core_clk`` enters in the middle of the north side. It clocks the FIFO read sides in the channels (B ports and
  BIST ports), the scheduler, the builders, the register bank and the BIST, each behind its own root gate.
- ``spi_sclk`` enters on the north side and clocks only the small SPI slave, after the test mux.
- ``out0_clk`` and ``out1_clk`` are the builders' gated ``core_clk``, forwarded through an output pad in the middle
  of each output's data pads, so the board sees clock and data from neighbouring drivers.

In test mode the muxes at the roots of the ``link_clk`` and ``spi_sclk`` trees select ``core_clk``, so every flop
shifts on the one test clock. The test branch of ``core_clk`` leaves the root through a gate that only ``test_mode``
opens, so its run to the two muxes is quiet in operation.

Each tree's root gates are moved beside the root before the trees are built: the ``core_clk`` ones beside its pad,
the ``link_clk`` ones beside the test mux at the southwest corner, together with the ungated ``link_clk`` flops and
the scan lockup latches on that net. The tree builder does not balance gates and macros against the flops of the
same net and adds no dummy loads, so no delay buffer sits on an always-on net. The ungated flops take an early
clock, and hold repair pads their paths into the gated branches. Most ungated ``core_clk`` flops stay where
placement put them, beside the logic they serve: moved beside the root in run 18, their nets and scan hops added
0.6 m of wire and overflowed global routing between the ``core_clk`` pad and the scheduler. Only those with more
than 6 ns of setup slack on both sides at placement (synchronizers, BIST and gate enables) move beside the median of
the rest, and only from more than 300 um away. On each link root gate's own net, the register port's request
synchronizer and the FIFO write side's wake flop move beside the receiver, since their partners at the register
bank and the FIFO had placed them up to 1.3 mm away.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - Metal1
     - rails along the cell rows
     - 0.44
     - 7.56 per net
   * - TopMetal1, TopMetal2
     - straps over the whole core
     - 3.0
     - 75.6
   * - Metal5
     - straps over each SRAM, down to its Metal4 supply pins and up to TopMetal1
     - 3.0
     - 40
   * - TopMetal1, TopMetal2
     - core ring, VDD outside and VSS inside
     - 4.0
     - 6 between the rings

The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins run upright on Metal4, which the core grid never touches, so
the Metal5 straps cross them. All pads share the core and I/O supply rails by abutment, and the ring's own pad
connection joins it to those rails with narrow stubs at some of the pads. Each of the five VDD and five VSS pads also
has a strap of its own from its inner pin straight into its ring, 15 to 55 um wide, on TopMetal2 from the VDD pins
and on the top layer that crosses the other net's ring from the VSS pins, with TopVia2 arrays where it changes layer.
A query of each pad's supply pin in the grid stage reports the wiring and vias that land on it and stops the flow if
a pad has none. IOVDD and IOVSS exist only in the pad ring.

Scan chains
-----------

The flops are swapped to scan flops at the floorplan and stitched after placement, by location, into eight
chains of equal length. The final netlist has 6,308 flops, so each chain holds 788 or 789 (run 38).

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan input
     - Scan output
     - Contents
   * - 0 to 3
     - ``link0_data[3:0]``
     - ``out0_data[3:0]``
     - receivers 0 and 1 and their FIFO write sides, then ``core_clk`` flops of the upper half of the core
   * - 4 to 7
     - ``link2_data[3:0]``
     - ``out1_data[3:0]``
     - receivers 2 and 3 and their FIFO write sides, then ``core_clk`` flops of the lower half

Each chain starts with the falling-edge capture flops of its receivers, runs through its ``link_clk`` flops in the
order of a Hilbert curve over the core, then through its share of the ``core_clk`` flops, ordered the same way,
and ends on one more receiver flop. Chain 0 also carries the SPI slave, between two halves of its ``core_clk``
flops, so that in operation every scan path between trees is a bounded ``core_clk`` crossing. The scan input is
the input pad's core-side net, and the scan output reaches its pad through an ``sg13g2_mux2_1`` that ``test_mode``
selects. The other ten output pads get the same mux with a tie-low cell on its test input. The shift enable at
every flop is the ``scan_en AND test_mode`` gate that the floorplan stage adds.

The first and last flop of a chain are port registers in ``shift`` and ``capture``, as are the link capture flops
and the SPI slave's flops on ``spi_mosi``, ``spi_cs_n`` and ``spi_miso``. In test mode ``core_clk`` reaches the
``link_clk`` trees through the test mux about 3 ns after its own flops at the slow corner, so a chain that ended
on a ``core_clk`` flop, or an output pad driven by a builder's flop, put a port register that far from the mean
(2.71 ns, run 23). The ends are therefore receiver flops, which share the capture flops' branch of the tree, and
not the FIFO write side or the ungated flops beside the mux, which sit 1 ns later and 2 ns earlier.

Where a chain passes from one tree to another on the same edge, it goes through an ``sg13g2_dllrq_1`` lockup latch
with ``RESET_B`` tied high and ``GATE_N`` on the launching flop's clock. The latch holds the old bit until the
launching clock falls, so the later tree still captures it. A rising-edge flop that feeds a falling-edge flop in
another tree needs no latch, since the half period gives the same margin, and a latch there would race the
capture. The chains have 17 latches: one from ``link_clk`` to ``core_clk`` and one back in every chain, and one
from ``spi_sclk`` to ``core_clk`` in chain 0. No chain and no tree's part of a chain ends on the first stage of a
synchronizer. The stage writes the order of every chain, scan input first, to ``scan_chains.rpt`` in the build's
reports.

Clock trees
-----------

Before the trees are built, the ``link_clk`` and ``spi_sclk`` test muxes are moved beside their pads, and every
root gate (a ``clock_gate`` whose clock is the tree's root) beside its root: the ``core_clk`` pad or the mux. The
gate cell is weak and its branch can lie 2 mm away, so each root gate drives its branch through an
``sg13g2_buf_16`` beside it. Without that buffer a read-side gate took 1.5 ns into its long wire. The trees use
``sg13g2_buf_16`` at the root and ``sg13g2_buf_2`` to ``_8`` below it, with leaf clusters of at most eight sinks,
because Liberty's fanout limit of 8 binds clock nets too, and a buffer every 200 um on long runs. The builder roots
each gated branch at the middle of its sinks, which for the FIFO write gates, two register port gates and the
occupancy gates lies 350 to 750 um from the gate, so after the tree every gate with a load more than 300 um away
also gets an ``sg13g2_buf_16`` beside it. Where a branch spans less than the distance between buffers, the builder
leaves out its inner levels and one buffer can drive all the leaves (32 on link 2's parser clock in run 36), so any
clock net with more than eight loads has them halved along the longer side of their box into groups of at most
eight, each behind a buffer at its middle.

Once the trees are built, the estimates that line them up take clock wires at 1.08 ohm and 0.149 fF a micron rather
than the platform's 2.49 ohm, which lies near Metal2's. Routed clock nets over 300 um long run mostly on Metal3 to
Metal5 (in run 36: 11% Metal2, 26% Metal3, 37% Metal4, 25% Metal5), and on the platform's figure the long runs to
the east receivers read up to 0.4 ns slower than after routing.

The tree builder spans an H-tree over the box of a net's sinks and ends it in clusters of about four. That suits a
gated branch, which runs only with traffic, but on a net that runs in every workload each buffer costs idle and
partial-load power. So the sinks of these nets are taken off the builder's tree below its first buffer and hung
on leaves of at most eight, found by halving the group along its longer side, with a branch buffer for every four
leaves where there are more than eight. Where the sinks' mean arrival then comes more than 0.3 ns before the
builder's, delay cells ahead of that first buffer bring it back. The nets are the ungated ``core_clk`` and
``link_clk`` nets (registers, and the ``core_clk`` root gates), each link root gate's own net (registers and
second-level gates), the aligner's window gate nets (registers and slot gates), and the receivers' block and status
gate nets.

The forwarded clocks do not leave from the builders' gates. Each ``outM_clk`` pad takes its clock from the tree leaf
that clocks the builder's ``out_valid`` register, so clock and data share the whole tree and differ only by the
register, the scan mux and the wire to their pads. The output pads switch faster falling than rising, so falling
data can still overtake the clock's rising edge, by up to 0.36 ns at the fast corner. Two ``sg13g2_dlygate4sd3_1``
ahead of each data and valid pad give hold its margin, since setup at the pins has almost 4 ns to spare.

The tree builder places some leaf buffers far from their sinks: where a branch point falls on a macro, the buffer
lands in the nearest free row, and its leaf net then runs up to 1.4 mm to its flops. On the layout of 097480d that
gave clock-pin slews up to 0.72 ns at the typical corner, against a limit of 150 ps. After the tree, every leaf net
whose registers or macro pins lie more than 200 um from its driver gets an ``sg13g2_buf_8`` at each group of far
sinks (groups 150 um across), and repeaters every 400 um on the way there, along whichever L-shaped path crosses
fewer macros. Trunk nets are left as built, so the branches keep their balance. About 290 repeaters on 160 nets
take every clock pin under 110 ps. Each forwarded clock pad also gets its own ``sg13g2_buf_8`` beside the
``out_valid`` register, since the pad lies up to 0.8 mm from that leaf.

The ``link_clk`` input pad passes a falling edge about 0.8 ns later than a rising one at the slow corner (0.6 ns
typical, 0.5 ns fast). The falling-edge capture flops therefore clock that much after the rising-edge ones, and the
40 link port registers spread over 1.35 ns at the slow corner against a limit of 0.6 ns from their mean. An
``sg13g2_dlygate4sd3_1`` ahead of the clock pin of each of the 20 rising-edge capture flops brings the two halves
together at every corner.

``spi_miso`` has 7 ns from the falling edge of ``spi_sclk`` for the input pad (1.1 ns at the slow corner), the
test mux (0.6 ns), the frame gate, the flop and the 30 mA output pad (4.5 ns), which leaves nothing for a
balanced tree. The ``spi_sclk`` pad is the neighbour of the ``spi_miso`` pad, so the test mux and the frame gate
stand about 250 um from it. The flop and its clock inverter are placed beside the ``spi_miso`` pad, and the inverter
takes the gate's output straight. The flop therefore clocks about 0.9 ns before the rest of the SPI slave, which is
harmless, since it captures on the falling edge. The cells between the flop and the pad go beside the pad too, and
the flop's scan path, whose next flop lies about 1 mm away, hangs on an ``sg13g2_buf_2`` beside the flop, so that
the pad's net stays short. In run 20, with the flop beside the gate and the pads three apart,
a buffer between flop and pad cost 0.29 ns of setup.

After the trees the constraints are read again with ``clock_tree_built`` set, the clocks are propagated, and setup
and hold are repaired at the slow and fast corners together. The hold margin is 0.15 ns, because extraction took up
to 0.24 ns from the placement estimate on the long nets into the SRAMs. The outputs' hold is left out of that
repair, because in a session with both corners a forwarded clock takes the slow corner's latency against fast data.
Sign-off times them one corner at a time. Hold is then repaired again in the ``shift`` and ``capture`` modes, each
in a session of its own with a margin of 0.1 ns. In test mode the ``link_clk`` and ``spi_sclk`` trees hang behind
their muxes and clock up to 2.5 ns after the ``core_clk`` flops, so this pass pads the scan paths into them and the
inputs that the tester drives. ``clock_tree.rpt`` in the build's reports gives the
insertion delay and skew of every tree and every gated branch (until run 33 it filed the branches behind the link
root gates' delay cells under an ``unknown`` tree).

The ``spi_sclk`` test mux takes ``core_clk`` from the same gate as the ``link_clk`` one, but it stands on the north
side beside its pad, so the SPI slave clocks about 1.6 ns before the link capture flops in test mode at the slow
corner. Its flops on ``spi_mosi``, ``spi_cs_n`` and ``spi_miso`` are port registers there, beside the link capture
flops and the chains' ends. Delay cells on the mux's test input, which operation never uses, bring the slave's mean
arrival within 0.7 ns of the capture flops'. Closer would cost setup on ``spi_mosi``: the tester may change it at
the clock edge, so its hold delay grows with the slave's test arrival, and in operation the same path has 8 ns
after a 40 ns input delay.

Routing and fill
----------------

Signals route on Metal2 to Metal5, with Metal1 only for cell pins. The tracks on Metal1 to Metal5 follow the cells'
grid, 0.48 um across and 0.42 um up. Global routing reduces the capacity of Metal2 by 65%, Metal3 by 50% and the
layers above by 15%, which keeps pin access on Metal2 free.

The SRAMs' LEF has no antenna values, so neither the router nor the antenna check can judge a net that crosses a
macro's edge. Before global routing each driven SRAM input therefore gets an ``sg13g2_antennanp`` diode beside its
pin, and each gate that an SRAM output drives gets one beside it, 1,168 in all (inputs held by tie cells need
none). The router's own antenna repair adds diodes after global routing where a net breaks the ratio with a margin
of 20%. The wires found by global routing run longer than the placement estimate, so slew and capacitance are
repaired again on them with a margin of 20%, then setup and hold, and only the moved cells are rerouted. Plain fill
cells follow before detailed routing, since the kit's decap cells break the Metal1 spacing rule M1.b. A net that
still breaks an antenna rule after detailed routing gets a diode in room taken from the fill cells, and is routed
again.

With both corners loaded in one session, that repair on global-route wires left slew and capacitance misses of
up to 70% on long BIST and register-bank nets, and hold short by up to 0.12 ns on scan paths. Two more sessions
follow global routing, each with only one corner's views: slew, capacitance, setup (margin 0.3 ns) and hold
(margin 0.05 ns) at the slow corner, then hold at the fast one. Every ``repair_design`` also buffers any wire longer
than 1,000 um, which at the estimate's 0.17 fF/um and eight pins comes to about 215 fF against the Liberty limit
of 300 fF. After detailed routing the database is extracted in a session of its own, since extraction rewrites the
router's patches. Five repairs follow, each on the extracted wires of the one before and each in a session of its
own: hold in ``func`` and ``shift`` at the fast corner and in ``capture`` at the slow one, then slew, capacitance
and setup at the slow corner with 15% margins and a setup margin of 0.15 ns, twice, the second time on the routed
wires of the first (run 27 lost 0.3 ns on one scheduler path in that step). Each reads wires whose capacitance is
scaled as sign-off scales its corners, by 0.88 at the fast corner and 1.12 at the slow one. Only the nets of the
cells that they add, move or resize lose their wires and are routed again. A repair that stops on a net whose
global-route guides no longer reach all its pins runs again on estimated wires (run 20).

Setup comes last because the scan modes' hold delay on the tester inputs lies on their functional paths too. A
string of hold cells serves the tightest of the endpoints behind it, and the others keep 0.35 to 0.55 ns of
scan-mode hold at the fast corner, so a functional path still short of the setup margin gets the hold cells
nearest its endpoint swapped for plain buffers, one at a time and at most three. The setup repair itself leaves
the hold cells alone: sized up, they gave away the scan-mode hold of every endpoint behind them (run 26). A swap
can still take delay from a capture flop whose data shares the string up to a branch, which is where run 30's one
scan-mode hold miss came from (run 28). Nets still over the slew limit less 5%, and SRAM inputs over their own
tighter limit less 5%, get a strong buffer beside the driver. The setup repair leaves out buffer removal, whose
slack estimate crashed this OpenROAD build in run 31.

The setup repairs judge the nets that they route again by estimate, so on the extracted wires an endpoint behind a
string of hold cells can still come out short. A trim stage therefore reads the last setup repair's extracted wires
at the slow corner, and on the worst path to each endpoint with less than 0.1 ns of setup it swaps the hold cell
with the most hold slack through it for a plain buffer, until the endpoint keeps 0.1 ns or three cells have gone.
In run 37 the second setup repair read +0.15 ns on ``visible`` of link 0's read channel, whose path from the
committed-pointer synchronizer carries six hold cells for the occupancy registers that share its start, and its
extracted wires gave -0.142 ns; in run 38 the trim swapped three of those cells. The hold that a swap gives up at
the endpoints sharing the cell is mended at their own pins by the last stage, which is timed on the trim's wires.

The last stage mends hold at single endpoints. Each mode and corner of the repairs is timed once more on the routed
and extracted wires, a session each: hold in ``func``, ``bist``, ``shift`` and ``capture`` at the fast corner and in
``shift`` and ``capture`` at the slow one, setup in ``func`` and ``bist`` at the slow one. An endpoint pin still
short of its hold margin (0.05 ns in the functional modes, 0.1 ns in the scan modes) gets delay cells on its own
pin, as many as the shortfall needs at the cell's least delay in that corner's Liberty, so no other endpoint behind
a shared string loses hold or setup. The cells stay only where functional setup at the pin, timed before and
after, and BIST setup less the same loss keep 0.15 ns. Tried on a copy of run 30's routed database, the stage put
one cell on the capture flop of ``link2_data[3]`` (-0.077 ns at the slow corner), after which no scan-mode endpoint
read below 0.049 ns at the slow or fast corner in the stage's own timing; sign-off was not run on that copy. In run 31 the stages before it
already met hold everywhere; the one endpoint inside the margin (0.074 ns) kept too little setup for a cell, so
the stage added none.

The signal ports sit on the bond pads, which carry metal from Metal2 to TopMetal2. Each port is pinned on the bond
pad's Metal5, so that no signal net reaches above the signal layers.

The GDS is streamed by KLayout with the kit's cells as instances. The kit's seal ring and its Metal1 to TopMetal2
fill are then added in the design's top cell. The kit's Activ and GatPoly fill is left out, because on this die it
runs for hours, and its metal fill leaves the rows east of the SRAM block, which hold only fill cells, under the
25% window density. Our own fill (112 s in run 17) then adds Activ tiles of 3.4 um outside the cell outlines, which
took the global Activ density from 33% to 41% in run 17, and Metal1 to Metal4 fill in every 800 um window
below 27%, at least 0.5 um from drawn metal and clear of the SRAMs. It checks its own shapes and the density limits
and writes nothing if any fails.
