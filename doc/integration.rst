Andover-DES integration
=======================

Andover-DES sits in a surround-view ECU between a front end, which recovers four camera links, and two D-PHY
transmitters. The front end forwards one 50 MHz ``link_clk`` with all four links, and each link brings four data
bits and a control bit on both clock edges into the west and south pads. The chip checks and buffers the CSI-2
packets and sends them again on two 8-bit outputs on the east side, each with its own forwarded clock. The host
reaches the registers through an SPI slave on the north side, where ``core_clk``, ``rst_n`` and the two test
controls also enter. The die is 3.1 mm square in IHP SG13G2 and has 67 pads, with a 1.2 V core supply and a 3.3 V
I/O supply.

The behaviour of each pin and register is defined in the Andover-DES interface document, and the budgets behind the
board timing in the Andover-DES specification, section Budgets.

Pads
----

The pads of a side are spread evenly, each in the middle of an equal share of the side, with I/O fill between them and a
corner cell in each corner. The order counts upwards from the south end on the west and east sides, and eastwards from
the west end on the south and north sides. Each pad has a 70 um square bond pad in front of it, and the last column
gives the bond pad's centre along the side in die coordinates. Across the side the centres lie 105 um inside the die
edge (x = 105 um on the west, x = 2995 um on the east, y = 105 um on the south and y = 2995 um on the north). The
slots have not moved since the first layout (run 05). From run 18 on, ``link_clk`` takes the lowest signal slot of
the west side, next to the southwest corner, and from run 20 on ``spi_sclk`` stands next to ``spi_miso``.

West

=====  =================  =================  ===========  ===========
Order  Pad                Cell               Direction    Centre (um)
=====  =================  =================  ===========  ===========
1      ``IOVDD``          sg13g2_IOPadIOVdd  I/O supply   402
2      ``link_clk``       sg13g2_IOPadIn     in           566
3      ``link1_data[0]``  sg13g2_IOPadIn     in           730
4      ``link1_data[1]``  sg13g2_IOPadIn     in           894
5      ``link1_data[2]``  sg13g2_IOPadIn     in           1058
6      ``link1_data[3]``  sg13g2_IOPadIn     in           1222
7      ``link1_ctl``      sg13g2_IOPadIn     in           1386
8      ``VSS``            sg13g2_IOPadVss    core ground  1550
9      ``VDD``            sg13g2_IOPadVdd    core supply  1714
10     ``link0_ctl``      sg13g2_IOPadIn     in           1878
11     ``link0_data[0]``  sg13g2_IOPadIn     in           2042
12     ``link0_data[1]``  sg13g2_IOPadIn     in           2206
13     ``link0_data[2]``  sg13g2_IOPadIn     in           2370
14     ``link0_data[3]``  sg13g2_IOPadIn     in           2534
15     ``IOVSS``          sg13g2_IOPadIOVss  I/O ground   2698
=====  =================  =================  ===========  ===========

South

=====  =================  =================  ===========  ===========
Order  Pad                Cell               Direction    Centre (um)
=====  =================  =================  ===========  ===========
1      ``IOVDD``          sg13g2_IOPadIOVdd  I/O supply   408
2      ``VDD``            sg13g2_IOPadVdd    core supply  584
3      ``link2_data[0]``  sg13g2_IOPadIn     in           759
4      ``link2_data[1]``  sg13g2_IOPadIn     in           935
5      ``link2_data[2]``  sg13g2_IOPadIn     in           1111
6      ``link2_data[3]``  sg13g2_IOPadIn     in           1286
7      ``link2_ctl``      sg13g2_IOPadIn     in           1462
8      ``link3_data[0]``  sg13g2_IOPadIn     in           1638
9      ``link3_data[1]``  sg13g2_IOPadIn     in           1814
10     ``link3_data[2]``  sg13g2_IOPadIn     in           1989
11     ``link3_data[3]``  sg13g2_IOPadIn     in           2165
12     ``link3_ctl``      sg13g2_IOPadIn     in           2341
13     ``VSS``            sg13g2_IOPadVss    core ground  2516
14     ``IOVSS``          sg13g2_IOPadIOVss  I/O ground   2692
=====  =================  =================  ===========  ===========

East

=====  ================  ===================  ===========  ===========
Order  Pad               Cell                 Direction    Centre (um)
=====  ================  ===================  ===========  ===========
1      ``VSS``           sg13g2_IOPadVss      core ground  364
2      ``VDD``           sg13g2_IOPadVdd      core supply  452
3      ``out1_data[0]``  sg13g2_IOPadOut16mA  out          540
4      ``out1_data[1]``  sg13g2_IOPadOut16mA  out          628
5      ``out1_data[2]``  sg13g2_IOPadOut16mA  out          715
6      ``out1_data[3]``  sg13g2_IOPadOut16mA  out          803
7      ``IOVSS``         sg13g2_IOPadIOVss    I/O ground   891
8      ``out1_clk``      sg13g2_IOPadOut16mA  out          979
9      ``out1_valid``    sg13g2_IOPadOut16mA  out          1067
10     ``IOVDD``         sg13g2_IOPadIOVdd    I/O supply   1155
11     ``out1_data[4]``  sg13g2_IOPadOut16mA  out          1243
12     ``out1_data[5]``  sg13g2_IOPadOut16mA  out          1330
13     ``out1_data[6]``  sg13g2_IOPadOut16mA  out          1418
14     ``out1_data[7]``  sg13g2_IOPadOut16mA  out          1506
15     ``out0_data[0]``  sg13g2_IOPadOut16mA  out          1594
16     ``out0_data[1]``  sg13g2_IOPadOut16mA  out          1682
17     ``out0_data[2]``  sg13g2_IOPadOut16mA  out          1770
18     ``out0_data[3]``  sg13g2_IOPadOut16mA  out          1858
19     ``IOVSS``         sg13g2_IOPadIOVss    I/O ground   1945
20     ``out0_clk``      sg13g2_IOPadOut16mA  out          2033
21     ``out0_valid``    sg13g2_IOPadOut16mA  out          2121
22     ``IOVDD``         sg13g2_IOPadIOVdd    I/O supply   2209
23     ``out0_data[4]``  sg13g2_IOPadOut16mA  out          2297
24     ``out0_data[5]``  sg13g2_IOPadOut16mA  out          2385
25     ``out0_data[6]``  sg13g2_IOPadOut16mA  out          2473
26     ``out0_data[7]``  sg13g2_IOPadOut16mA  out          2560
27     ``VDD``           sg13g2_IOPadVdd      core supply  2648
28     ``VSS``           sg13g2_IOPadVss      core ground  2736
=====  ================  ===================  ===========  ===========

North

=====  =============  ===================  ===========  ===========
Order  Pad            Cell                 Direction    Centre (um)
=====  =============  ===================  ===========  ===========
1      ``test_mode``  sg13g2_IOPadIn       in           443
2      ``scan_en``    sg13g2_IOPadIn       in           689
3      ``rst_n``      sg13g2_IOPadIn       in           935
4      ``VDD``        sg13g2_IOPadVdd      core supply  1181
5      ``core_clk``   sg13g2_IOPadIn       in           1427
6      ``VSS``        sg13g2_IOPadVss      core ground  1673
7      ``spi_cs_n``   sg13g2_IOPadIn       in           1919
8      ``spi_mosi``   sg13g2_IOPadIn       in           2165
9      ``spi_sclk``   sg13g2_IOPadIn       in           2411
10     ``spi_miso``   sg13g2_IOPadOut30mA  out          2657
=====  =============  ===================  ===========  ===========

There are five core supply pairs and four I/O pairs, and the north side has a core pair only. All pads share the
core and I/O rails of the pad ring by abutment. The timing corners take the core at 1.08, 1.20 and 1.32 V and the
I/O at 3.0, 3.3 and 3.6 V. Each core supply pad has a strap of its own into the core ring. Sign-off put the chip at
49.7 mW with its pads in the full-load bench run, and the static IR drop at 1.25 times full load was 0.89%
on VDD and 0.42% on VSS against 2% (run 32). The specification's power section gives the three workloads.

``test_mode`` and ``scan_en`` are tied low on the board for operation. The input pads have no pull resistor, so
a floating test pin could take the clock trees over.

Clocks and board timing
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Source
     - Uncertainty, setup / hold
   * - ``core_clk``
     - north 5
     - 100 MHz, 20 MHz in test mode
     - board oscillator
     - 0.3 / 0.05 ns
   * - ``link_clk``
     - west 2
     - 50 MHz, both edges used
     - front end, forwarded with all four links
     - 0.6 / 0.05 ns
   * - ``spi_sclk``
     - north 9
     - up to 10 MHz
     - SPI host, runs only inside a frame
     - 3.0 / 0.05 ns
   * - ``out0_clk``, ``out1_clk``
     - east 20, east 8
     - 100 MHz
     - ``core_clk`` after each output builder's clock gate
     - 0.3 / 0.05 ns

The three source clocks are asynchronous to one another. The four links share ``link_clk``, so the front end must
deliver all of them on that one clock. The forwarded output clocks are stopped while their output is idle. Each one
starts at least one cycle before ``outM_valid`` rises and runs at least 16 cycles after the last byte, and
``outM_data`` and ``outM_valid`` are undefined while it is stopped. The transmitter on the board must therefore
accept a gapped clock.

The board budgets are given at the pins:

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Delay, max / min
   * - ``linkN_data[3:0]``, ``linkN_ctl``
     - both edges of ``link_clk``
     - input 4.0 / 1.0 ns
   * - ``outM_data[7:0]``, ``outM_valid``
     - rising edge of ``outM_clk``
     - output 4.5 / 0.0 ns
   * - ``spi_cs_n``, ``spi_mosi``
     - falling edge of ``spi_sclk``
     - input 40 / 0 ns
   * - ``spi_miso``
     - rising edge of ``spi_sclk``
     - output 40 / 0 ns
   * - ``rst_n``
     - asynchronous
     - 10 ns to the reset synchronizers

For a link this means that the front end holds each bit valid from 4.0 ns after the edge that launches it until
1.0 ns after the next edge, which captures it. An output byte leaves on a rising edge of ``outM_clk``, and the
constraints give the transmitter 4.5 ns of setup and no hold time at its pins, board skew between clock and data
included. The SPI host drives ``spi_mosi`` and ``spi_cs_n`` within 40 ns of the falling edge and has 40 ns for the
board and its own setup on ``spi_miso``. Note that ``spi_miso`` is driven low while ``spi_cs_n`` is high, so it can
share a line with another slave only through an external buffer.

Inputs are timed with 0.5 ns transitions and outputs into 10 pF, with 5% on-chip variation on cells and wires. The
10 pF lies beyond the output pads' Liberty limit but within their delay tables, so sign-off times those pins as macro
pins. In run 32 every mode met setup and hold at the slow, typical and fast corners, with the outputs against their
forwarded clocks and ``spi_miso`` included: setup by 0.182 ns at least, hold by 0.073 ns at least.

Power-up and bring-up
---------------------

After ``rst_n`` the links are out of their soft resets and hunt for lock at once. No context is bound yet, so the
parsers drop all packets at their header and count them in ``PKT_UNBOUND``. All ``REMAP`` entries point at output 0
with virtual channel 0, and ``OUT_ENABLE`` (0x3) lets both outputs take packets. The host therefore writes each remap
entry before it binds and enables the context, to avoid sending the first packets to output 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Result
   * - 1
     - Bring up VDD and IOVDD with ``rst_n``, ``test_mode`` and ``scan_en`` low, and start ``core_clk`` and
       ``link_clk``.
     - ``rst_n`` clears everything asynchronously. The testbench holds it low for about 1 us.
   * - 2
     - Release ``rst_n``.
     - The core and link domains leave reset within three cycles of their own clocks. A domain whose clock has not
       started stays in reset until it runs.
   * - 3
     - Read ``CHIP_ID`` (0x0000).
     - 0x414E4401. An SPI frame may start in the first ``spi_sclk`` cycle after ``rst_n`` rises.
   * - 4
     - For each context in use, write ``REMAP[c]`` of link N (bit 0 output, bits 7:4 new virtual channel).
     - Takes effect within 1 us of the frame's 64th clock.
   * - 5
     - Write ``CTX_BIND[c]`` (bits 7:4 virtual channel, bit 0 enable).
     - Applies from the next header after the write takes effect.
   * - 6
     - Read ``LINK_STATUS`` of each link.
     - Bit 0 is set within 2,000 link cycles (40 us) of a clean stream.
   * - 7
     - Clear a bit of ``OUT_ENABLE`` to hold an output back, if needed.
     - That output takes no new packet.

For example, to take the camera on virtual channel 1 of link 1 to output 0 as virtual channel 5, the host writes
0x00000050 to ``REMAP[0]`` at 0x0220 and then 0x00000011 to ``CTX_BIND[0]`` at 0x0210. Link N's registers start at
``0x0100 * (N + 1)``, and an SPI frame is a command byte (0x02 write, 0x03 read), a 16-bit address, eight turnaround
clocks and 32 data bits, most significant bit first in mode 0.

A binding's virtual channel should only change while its context is disabled, so the host clears bit 0, writes the
new channel and then enables the context again. Bindings, counters and context state live in the link's clock
domain, so they must be written while ``link_clk`` runs. A write to them with the clock stopped is dropped, and a read
returns 0xFFFFFFFF.

A single link is restarted (after a camera is plugged in again, for instance) through its soft reset:

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Result
   * - 1
     - Set bit N of ``RESET_CONTROL``.
     - The link's pins are ignored. A packet of link N that an output is sending is finished.
   * - 2
     - Wait for bit N of ``RESET_STATUS``.
     - Set within 1 us after that packet ends, with the link's FIFO empty and held.
   * - 3
     - Clear bit N of ``RESET_CONTROL``.
     - ``RESET_STATUS`` bit N falls within 1 us, and the link hunts for lock again. Bindings and remap entries are
       kept.

The datapath reset (bit 8) cuts the packets being sent and empties all FIFOs, while ``outM_clk`` keeps running for
at least 16 cycles with ``outM_valid`` low. Packets that arrive while it is set are lost, and the registers keep their
contents.

Memory BIST
-----------

The BIST runs March C- on the eight line FIFO SRAMs through their BIST ports on ``core_clk``, one link's pair at a
time, so its current stays within the full-load envelope. It owns the FIFOs while it runs, so it starts only when
the four link resets and the datapath reset are held and the FIFOs are empty. Traffic is lost from the moment the
resets are set.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Result
   * - 1
     - Write 0x0000010F to ``RESET_CONTROL``.
     - All links and the datapath are held.
   * - 2
     - Poll ``RESET_STATUS`` until it reads 0x0000010F.
     - All FIFOs are empty, with their write sides held.
   * - 3
     - Write 1 to ``BIST_CONTROL``.
     - ``BIST_STATUS`` bit 0 (busy) is set. If a reset was missing, bit 2 (refused) is set instead and nothing is
       touched.
   * - 4
     - Poll ``BIST_STATUS`` until bit 1 (done) is set.
     - Busy clears after 41,030 core cycles (0.41 ms at 100 MHz). The interface guarantees 2 ms.
   * - 5
     - Read ``BIST_STATUS`` and ``BIST_FAIL``.
     - See the table below. The FIFOs have been emptied.
   * - 6
     - Write 0 to ``RESET_CONTROL``.
     - ``RESET_STATUS`` falls within 1 us and the links hunt for lock again.

The 41,030 cycles are ten operations on each of 1,024 addresses for each of the four pairs, and 70 cycles of
settling and draining around the pairs, whose BIST enables switch only while their clocks are gated off. A run in
which all SRAMs pass reads 0x0000FF02 from ``BIST_STATUS`` and 0 from ``BIST_FAIL``.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``BIST_STATUS`` (0x0005)
     - 0, 1, 2
     - busy, done, last start refused
   * -
     - 15:8
     - pass per SRAM, bit 8 + 2N + k for macro k of link N
   * - ``BIST_FAIL`` (0x0006)
     - 31
     - a failure was seen
   * -
     - 13:11
     - SRAM number 2N + k of the first failure (macro 0 when both macros of a pair fail on one read)
   * -
     - 9:0
     - first failing address in that SRAM

The ``mbist`` bench run first starts the BIST during traffic and sees it refused. It then runs it with all resets
held and checks the pass bits, ``BIST_FAIL`` and, afterwards, the lock and frames of each link. Sign-off's gate
simulation repeats all twelve bench runs, this one included, on the synthesized netlist and on the final netlist of
the layout, from three random starts and from all ones, and it passed in run 38. The static IR drop under the BIST
workload was 0.43% on VDD and 0.43% on VSS (run 38).

The ``bist`` timing mode is analysed with ``link_clk`` held low, as a front end that stops its clock during the BIST
would leave it. The bench keeps ``link_clk`` running with the links idle.

Test mode
---------

In test mode a clock mux at the root of the ``link_clk`` and ``spi_sclk`` trees selects ``core_clk``, so every flop
shifts on the one test clock, and the reset synchronizers are bypassed. The 6,308 flops form eight scan chains of
788 or 789 flops, with 17 lockup latches where a chain passes from one tree to another. Each scan output reaches its pad
through a mux that ``test_mode`` selects, and the other ten output pads are held low in test mode.

Every chain starts and ends on a receiver flop, so that the flops that the tester drives and observes all lie on
the ``link_clk`` trees, which ``core_clk`` reaches through the test mux about 3 ns after its own flops at the slow
corner. The ``spi_sclk`` tree's test input passes delay cells that bring the SPI slave's flops close to them. The
port registers of ``shift`` and ``capture`` then lie within 1.15 ns of their mean at the slow corner, against the
limit of 1.5 ns (run 32).

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan inputs
     - Scan outputs
     - Contents
   * - 0 to 3
     - ``link0_data[3:0]``
     - ``out0_data[3:0]``
     - receivers 0 and 1 with their FIFO write sides, then ``core_clk`` flops of the upper half of the core, the
       SPI slave in chain 0, and one receiver flop last
   * - 4 to 7
     - ``link2_data[3:0]``
     - ``out1_data[3:0]``
     - receivers 2 and 3 with their FIFO write sides, then ``core_clk`` flops of the lower half, and one receiver
       flop last

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``rst_n``
     - 1
     - 1
   * - ``core_clk``
     - 20 MHz, 769 cycles a load
     - one pulse at 20 MHz
   * - ``link_clk``, ``spi_sclk``
     - low
     - low
   * - ``spi_cs_n``
     - high
     - tester value
   * - ``link0_data[3:0]``, ``link2_data[3:0]``
     - scan inputs
     - tester values
   * - other link pins, ``spi_mosi``
     - tester values
     - tester values
   * - ``out0_data[3:0]``, ``out1_data[3:0]``
     - scan outputs
     - scan outputs
   * - ``out0_data[7:4]``, ``out1_data[7:4]``, ``out0_valid``, ``out1_valid``
     - low
     - low

``rst_n`` is held high in both shift and capture. The reset synchronizers are bypassed in test mode, so ``rst_n``
reaches the flops directly, and a low level would clear the chains.

Shift runs as follows. With ``core_clk`` stopped low, the tester sets ``test_mode`` and ``scan_en`` high and holds
``rst_n`` high. It then gives 769 cycles of ``core_clk`` at 20 MHz, which loads all chains and unloads the previous
pattern. The constraints time the tester's inputs as changing up to 10 ns after a rising edge of ``core_clk`` and the
outputs as strobed up to 10 ns before one, 20% of the test period each way.

Capture follows a load. With ``core_clk`` low, the tester clears ``scan_en``, keeps ``test_mode`` and ``rst_n`` high
and applies the pattern's inputs. It gives one pulse of ``core_clk``, sets ``scan_en`` again and shifts the result out
while it loads the next pattern. The two test controls are static in each mode's constraints, so they change only
between clock pulses.

Outline and views
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size and place
   * - Die
     - 3100 x 3100 um, origin at its lower-left corner (9.61 mm2, run 23)
   * - Seal ring
     - 70 um wide, along the die edge
   * - Bond pads
     - 70 x 70 um, centres 105 um inside the die edge, signal ports on Metal5 and supplies on TopMetal2
   * - Pad cells
     - 180 um deep, from 140 to 320 um inside the die edge, at a pitch of 164 um (west), 176 um (south), 88 um
       (east) and 246 um (north)
   * - Core
     - 2403.84 x 2404.08 um from (348.00, 347.76), 5.779 mm2 (run 38)
   * - Core ring
     - VDD outside and VSS inside, 4 um wide on TopMetal1 and TopMetal2, 2 um apart and 2 um from the core
   * - Utilization
     - 52.3% of the core in cells and macros (run 38)

``make views``, which ``make signoff`` also runs, writes the views below into ``build/andover/views`` from the final
database. Each view is read back in a fresh tool session (the LEF and Liberty in OpenROAD, the netlist with each
mode's SDC and the typical SPEF in OpenSTA, the GDS in KLayout), and a failed read fails make. ``make views-bad``
shows each read-back failing on a broken view.

The GDS is streamed without timestamps, so the same DEF always gives the same file. Two builds of commit 0193b08,
run 34 and one in the working checkout, wrote GDS files with the same sha256 (``f598ea82...``). Before, the stream
carried the time of writing, and two builds with the same DEF and netlist gave different GDS files.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - View
     - File
     - Made by
     - Leaves out
   * - GDS
     - ``andover_chip.gds``
     - copy of the signed-off GDS, with seal ring and fill
     - nothing; the read-back checks the top cell and the outline only
   * - Netlist with physical cells
     - ``andover_chip.phys.v``
     - ``write_verilog``
     - supply connections; this is the netlist to time with the SPEF
   * - Netlist without physical cells
     - ``andover_chip.v``
     - ``write_verilog -remove_cells`` on fill, tap, antenna diode, I/O filler, corner and bond-pad masters
     - the antenna diodes that the SPEF still names, so 174 nets keep only part of their parasitics with it
   * - Netlist with supplies
     - ``andover_chip.pg.v``
     - ``write_verilog -include_pwr_gnd``
     - nothing; OpenSTA cannot link it, so it is read back in OpenROAD against the LEFs
   * - SDC
     - ``andover_chip_func.sdc`` and ``_bist``, ``_shift``, ``_capture``
     - ``read_sdc`` of each mode's constraints on the database, then ``write_sdc``
     - comments and loops (the commented sources stay in ``constraints/``) and ``set_propagated_clock``, which the
       reader must add
   * - SPEF
     - ``andover_chip_slow.spef``, ``_typ``, ``_fast``
     - ``extract_parasitics`` with the flow's IHP rules, then capacitance scaled by 1.12, 1.0 and 0.88
     - separate corner extractions: the kit's rules hold one corner, so slow and fast are the typical extraction
       with scaled capacitance and the same resistance
   * - Abstract LEF
     - ``andover_chip.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - antenna data and cut-layer blockages; each metal layer is one blockage over the core and pad ring
   * - Liberty
     - ``andover_chip_slow.lib``, ``_typ``, ``_fast``
     - ``write_timing_model`` in a session with only that corner's libraries, on its own SPEF and ``func.sdc``,
       after the forwarded clocks ``out0_clk`` and ``out1_clk`` are deleted
     - power, leakage, slew and capacitance limits, and derates; setup and hold are single values, and the supply
       pins appear as plain inputs

Open items
----------

Release 1.0 is commit 0193b08, and it is not signed off. Run 34 built it from a clean checkout, and sign-off with its
release bars gave ``SIGNOFF PASS andover`` on that build, with DRC clean, LVS clean, equivalence, the crossings and the
gate simulation of every bench run on the final netlist. The project's power check fails on the same layout: idle is
22.9% and partial load 62.6% of full load, against 18% and 60%. That item stays open, with its cause in
``signoff/pending``. The current layout, run 38 at 14d0746, passes sign-off too (``SIGNOFF PASS andover``, 29
passed) and is not signed off for the same reason, with idle at 18.8% and partial load at 61.3% of full load.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run 38)
     - Limit
   * - Idle standard-cell power
     - 18.8% of 23.25 mW at full load
     - 18%
   * - Partial-load standard-cell power
     - 61.3% of full load
     - 60%

The clock network draws 40% of the standard-cell power at idle and 49% under partial and full load (run 38). At the
pins the ratios mean 0.18 mW more at idle, and 0.30 mW more under partial load, than the specification's ratios
allow.
