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
   * - Synthesized cells (ABC buffers removed, 7,523 flops)
     - 0.720
   * - Scan swap, each flop at its scan flop's size (49.0 to 63.5 um2)
     - 0.109
   * - Clock trees, hold buffers and repair, one fifth of the cells
     - 0.166
   * - Total at routing
     - 3.108

At 52% the core would need 3.108 / 0.52 = 5.98 mm2, a side of 2445 um. That is 13 um more than the ring allows, so
the core is held at the ring's limit, rounded down to whole rows: 643 rows of 3.78 um, 2430.54 um square, which puts
the planned utilization at 52.6%. After placement, before the trees, it reads 50.6%. The plan's own estimate of
0.95 mm2 for the cells would have given 2426 um. If the logic grows further, the die has to grow with it, because
the ring has no room left. The core origin sits on the site grid at (334.56, 336.42) in die coordinates.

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

On the west side ``link1_*`` lies in the lower half and ``link0_*`` in the upper half, with ``link_clk`` between
them and a core supply pad on either side of it. On the east side ``out1_*`` lies in the lower half and ``out0_*`` in
the upper half, each output's clock pad in the middle of its eight data pads, and an I/O supply pair inside each
group of ten output drivers. ``core_clk`` sits in the middle of the north side between the core supply pads. The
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
what they drive, which leaves the north band nearly empty. Timing met the placement target without region guides,
so we have added none.

Clocking
--------

The three clocks enter on different sides, and each tree serves its own part of the data path:

- ``link_clk`` enters in the middle of the west side. After the test mux and a root gate per link it clocks the
  receivers in the west and south bands and the FIFO write sides in the pin channels (the SRAMs' A ports).
- ``core_clk`` enters in the middle of the north side. It clocks the FIFO read sides in the channels (B ports and
  BIST ports), the scheduler, the builders, the register bank and the BIST, each behind its own root gate.
- ``spi_sclk`` enters on the north side and clocks only the small SPI slave, after the test mux.
- ``out0_clk`` and ``out1_clk`` are the builders' gated ``core_clk``, forwarded through an output pad in the middle
  of each output's data pads, so the board sees clock and data from neighbouring drivers.

In test mode the muxes at the roots of the ``link_clk`` and ``spi_sclk`` trees select ``core_clk``, so every flop
shifts on the one test clock.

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
the Metal5 straps cross them. The ring is joined to the pads by TopMetal2 straps over the west and east pads, whose
supply rails stop below TopMetal2. All pads share the core and I/O supply rails by abutment, so the five VDD and five
VSS pads feed the ring through those rails. The north and south pads have no strap of their own. IOVDD and IOVSS
exist only in the pad ring.

Signals route on Metal2 to Metal5, with Metal1 only for cell pins. The tracks on Metal1 to Metal5 follow the cells'
grid, 0.48 um across and 0.42 um up.
