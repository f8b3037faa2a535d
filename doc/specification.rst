Andover-DES specification
=========================

Andover-DES sits in a surround-view ECU between an external front end, which recovers four camera links, and two
external D-PHY transmitters. It checks and buffers the CSI-2 packets of the four links and sends them again on two
8-bit outputs. It is one flat block with its pad ring in IHP SG13G2, the level ``andover``, with the pad-level top
``andover_chip`` and the core ``andover_core``. What is seen at the pins and registers is in the Andover-DES interface
document. This document describes how the chip does it, its clocks, floorplan and budgets.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Clock
   * - Link receiver
     - ``link_rx``
     - 4
     - ``link_clk``
   * - Line FIFO
     - ``line_fifo``, with two ``sram_2p_1024x32`` and an ``mbist_collar``
     - 4
     - write ``link_clk``, read ``core_clk``
   * - Remap and line scheduler
     - ``line_sched``
     - 1
     - ``core_clk``
   * - Output builder
     - ``csi2_tx``
     - 2
     - ``core_clk``
   * - SPI slave and register bank
     - ``spi_regs``
     - 1
     - ``spi_sclk``, ``core_clk``
   * - Memory BIST sequencer
     - ``mbist``
     - 1
     - ``core_clk``

Link receiver
~~~~~~~~~~~~~

The receiver captures four data bits and the control pin on both edges of ``link_clk``, so each link cycle gives one
byte with its valid and error flags. The aligner writes valid bytes into a ring of ten byte slots, each behind its own
clock gate, so only the slot being written is clocked. Every nine valid bytes a rotator takes the candidate block from
the slots at the current bit offset, and its select changes only at a block strobe or a slip. Because the transmitter adds the check bits after scrambling, the receiver can align and correct the
line bits first and descramble only corrected data. A single line error is then always corrected, where a
descrambler ahead of the decoder would triple it. The Hsiao decoder and everything after it load only on the block
strobe, once every nine cycles.

The descrambler hands eight bytes per block to the parser, one byte per cycle. A flop decides a cycle ahead whether
the next byte is non-zero, and only then opens the gates of the serializer's byte register and of the parser, so the
zero bytes of idle blocks clock nothing behind the decoder. This relies on blocks arriving at least nine cycles
apart while their eight bytes take eight. A fall of ``valid`` is marked in the block being received at the number of
its data bytes already in, and the serializer hands the gap to the parser with the first byte after the mark, or after
byte 7 for a fall in the check bits. The cut thus lands where the fall came on the link. The marks are clocked on a
fall, and at a block's end only while a mark is set, so a link with no falls clocks none of them. The register port and the bindings are clocked only while a register
request is pending. The parser finds sync bytes, checks the
header ECC, looks up the context, counts the payload, checks the CRC and keeps the per-context line state. Packets on an
unbound or disabled channel are dropped at their header and never reach the FIFO.

Line FIFO
~~~~~~~~~

Each link owns two ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` macros behind the wrapper ``sram_2p_1024x32``. Together they
form one buffer of 2,048 words, which holds five 1280-pixel RAW10 lines of 401 words. Address bit 10 selects the macro,
so each access enables one macro only. Port A writes on the link clock and port B reads on the core clock. ``A_DLY``
and ``B_DLY`` are tied to 1.

A packet is stored as its header word followed by its payload words, four bytes to a word, byte 0 in bits 7:0. The
last word is padded with zeros. The header word is written last, at the packet's end, into the slot reserved at its
start:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - error mark (CRC mismatch, uncorrectable block or cut)
   * - 30
     - long packet
   * - 29:26
     - context number
   * - 25:20
     - data type
   * - 19:16
     - zero
   * - 15:0
     - word count, or short-packet data

The write pointer reserves ``1 + ceil(WC/4)`` words at admission. The committed pointer, which the read side sees,
walks from the packet's first word to its end one word per link cycle once the header word is written. The read pointer
also moves one word at a time. Both therefore pass between the clock domains in Gray code through ``sync_2ff``
synchronizers. Pointers are 12 bits, 11 address bits and a wrap bit. A cut packet is closed by writing zero words, one
per link cycle, up to its reserved end, and then its header word with the error mark.

Remap and line scheduler
~~~~~~~~~~~~~~~~~~~~~~~~

The read pointers, the occupancy of each FIFO, the head registers and the grant sit together in ``line_sched``,
because the loop from occupancy through the grant to the next read address must close in one core cycle. A link's
head register loads the header word of its oldest committed packet as soon as it is visible. For each output the
scheduler then grants a whole packet from the links whose head maps to that output, the fullest FIFO first and
round-robin on a tie. A head whose context has been disabled is discarded: the read pointer steps over its words at
one word per cycle and the packet is counted.

The SRAM read address goes from the read pointer through one register stage in the link's ``line_fifo`` channel, and
read data is captured beside the macro and registered again before it crosses the core. Each link's part of the
scheduler runs on that link's read-side gated clock, so only a small common part runs while any packet waits.

Output builder
~~~~~~~~~~~~~~

On a grant the builder builds the header from the granted head (new virtual channel, data type, word count, ECC)
while the scheduler fetches the first payload words. Payload words arrive through a skid buffer of four words, and
the builder sends one byte per core cycle and then the CRC-16. It starts the header only when the payload can follow
without a gap. The first header byte reaches the pad register within six cycles of the grant. ``outM_clk`` is the
builder's gated clock, forwarded through an output pad in phase with the data. The builder's gate opens as soon as a
packet for that output waits, before any grant, and closes 16 cycles after the output's last packet.

SPI slave and register bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPI slave shifts in the command, address and write data on ``spi_sclk``. The register bank lives in the core
domain and is reached by a toggle handshake. The request toggle, command, address and write data sit in flops that only
``rst_n`` clears, and they stay stable until the core acknowledges, so raising ``spi_cs_n`` right after the 64th
clock cannot disturb a write that is still crossing. ``spi_cs_n`` clears only the bit counter and the shift register.
A read request leaves after the address, and the read data is loaded into the shift register at the end of the
turnaround, under an acknowledge synchronized into the SPI domain.

Registers of a link that live in the link domain (counters, bindings and context state) are reached through a second
toggle handshake between the register bank and the receiver. A request that gets no acknowledge within 48 core cycles
returns ``0xFFFFFFFF``. ``CTX_BIND`` is written both to the receiver and to a core-domain copy of its enable bits,
which the scheduler uses to discard packets of disabled contexts. ``REMAP`` lives in the core domain.

Memory BIST
~~~~~~~~~~~

A March C- sequencer in the core domain drives the collar in each link channel. The collar drives the macros' BIST
ports: writes through port A, reads through port B, both clocked by the BIST's gated core clock. It compares read
data beside the macro. BIST tests one link's pair at a time, the two macros side by side, about 0.1 ms a pair, so its
current stays within the full-load envelope. ``A_BIST_EN`` switches the macro's port A clock from the link clock to
the core clock, so the BIST enables change only while the link write-side gate, the FIFO read-side gate and the BIST
gate are all closed. Every FIFO is emptied when the BIST ends.

Unit interfaces
---------------

All buses below are named from the view of the unit that owns the file. ``N`` is a link and ``M`` an output.

``link_rx`` (one per link), ``VC_CONTEXTS`` parameter, clocked by its link root-gated clock:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - link clock after the link's root gate
   * - ``rst_n``
     - in
     - chip reset, synchronized to ``link_clk``; clears bindings
   * - ``hold``
     - in
     - soft reset of the receiver, synchronized to ``link_clk``; clears all but the bindings
   * - ``test_enable``
     - in
     - ``scan_en AND test_mode``, to its clock gates
   * - ``pin_data[3:0]``, ``pin_ctl``
     - in
     - from the pads
   * - ``pkt_header``
     - out
     - the parser is reading a header, high in at least the four cycles before ``pkt_start``, so the FIFO write side
       can open its gate ahead of the header fields
   * - ``pkt_start``
     - out
     - one cycle, an accepted header of a bound context
   * - ``pkt_long``, ``pkt_ctx[3:0]``, ``pkt_dt[5:0]``, ``pkt_wc[15:0]``
     - out
     - header fields, valid with ``pkt_start``
   * - ``pkt_byte_valid``, ``pkt_byte[7:0]``
     - out
     - payload bytes in order, at most one per cycle
   * - ``pkt_end``, ``pkt_error``
     - out
     - one cycle, at least one cycle after ``pkt_start``, error mark valid with it
   * - ``pkt_cut``
     - out
     - with ``pkt_end``: the packet was cut and must be zero-filled
   * - ``reg_req``
     - in
     - toggle from the register bank (core domain), synchronized inside
   * - ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - stable while a request is open
   * - ``reg_ack``
     - out
     - toggle, equal to the synchronized request once served
   * - ``reg_rdata[31:0]``
     - out
     - stable while ``reg_ack`` equals the request
   * - ``overflow_count[15:0]``
     - in
     - ``PKT_OVERFLOW`` from the FIFO write side, read at offset 0x07

``line_fifo`` (one per link):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``wr_clk``
     - in
     - link clock after the link's root gate; the write side adds its own gate
   * - ``wr_rst_n``
     - in
     - write side reset, link domain: chip reset, link hold or flush hold
   * - ``test_enable``
     - in
     - to its clock gates
   * - ``pkt_*``
     - in
     - from ``link_rx``
   * - ``overflow_count[15:0]``
     - out
     - to ``link_rx``
   * - ``wr_commit_gray[11:0]``
     - out
     - committed pointer, Gray code, from a flop in the link domain
   * - ``wr_awake``
     - out
     - the write side's gate enable, from a link-domain flop, high at every edge that moves the committed pointer and
       at least seven link cycles before the first; it opens the read side's pointer synchronizer
   * - ``rd_ptr_gray[11:0]``
     - in
     - read pointer, Gray code, from ``line_sched``
   * - ``rd_clk``
     - in
     - the FIFO read-side gated core clock
   * - ``rd_rst_n``
     - in
     - core-domain reset of the read side
   * - ``rd_enable``, ``rd_addr[10:0]``
     - in
     - read request from ``line_sched``, registered here before the macro
   * - ``rd_data[31:0]``
     - out
     - read word, three ``rd_clk`` cycles after the request: request register, macro, capture register
   * - ``bist_*``
     - in/out
     - from ``mbist``, see the BIST sequencer

``line_sched``, on the core clock and four read-side gated clocks:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - the ungated core clock, which the scheduler's own gates take
   * - ``rd_clk[3:0]``
     - out
     - each link's read-side gated clock, to its ``line_fifo``
   * - ``rst_n``
     - in
     - core-domain chip reset; the datapath reset acts through ``flush_req`` and ``dp_clear`` only, so the flush
       handshake keeps running under it
   * - ``wr_commit_gray[N]``
     - in
     - from each ``line_fifo``, synchronized here
   * - ``rd_ptr_gray[N]``, ``rd_enable[N]``, ``rd_addr[N]``
     - out
     - to each ``line_fifo``
   * - ``rd_data[N]``
     - in
     - from each ``line_fifo``
   * - ``ctx_enable[N][c]``, ``remap_output[N][c]``, ``remap_vc[N][c]``
     - in
     - from the register bank
   * - ``out_enable[1:0]``
     - in
     - from the register bank
   * - ``grant_valid[M]`` and the granted header
     - out
     - to builder M: ``grant_long``, ``grant_dt``, ``grant_wc``, ``grant_vc``, ``grant_error``
   * - ``word_pop[M]``, ``word_valid[M]``, ``word_data[M]``
     - in/out
     - payload fetch: one pop asks for one word, which returns four cycles later with ``word_valid``; ``word_data``
       is defined only while ``word_valid`` is high
   * - ``packet_done[M]``
     - in
     - builder M has sent its last byte
   * - ``waiting[M]``
     - out
     - a head waits for output M, from a flop, to open the builder's gate
   * - ``discard_count[N]``
     - out
     - ``PKT_DISCARDED_N``
   * - ``flush_req[N]``, ``flush_done[N]``
     - in/out
     - FIFO flush for the link and datapath resets

The BIST ports of ``line_fifo`` are driven by flops in ``mbist``: ``bist_clk`` (the BIST gated core clock),
``bist_en`` (static while a pair is tested, to ``A_BIST_EN`` and ``B_BIST_EN`` of both macros), ``bist_write``,
``bist_read``, ``bist_addr[9:0]`` and ``bist_data`` (the background bit, written as 32 copies). Both macros of the pair
take the same operation in the same cycle. ``bist_mismatch[1:0]`` comes from flops in the collar and is high in the
third ``bist_clk`` cycle after a cycle with ``bist_read``, when macro k returned a word other than 32 copies of that
cycle's ``bist_data``. The collar compares the word held in the read-side capture flops, not ``B_DOUT`` itself, so
the macro's 7.6 ns access time is not followed by a 32-bit compare in the same cycle. ``B_BIST_CLK`` is tied to
``B_CLK``, the read-side gated clock, because the macro's Liberty times ``B_DOUT`` only from ``B_CLK``, and
``mbist`` opens that gate (``bist_read_clock[N]``) while the pair runs.

Flush handshake, per link, all in the core domain except where named:

#. ``line_sched`` takes ``flush_req[N]`` (the link reset bit or the datapath reset bit) and ``dp_clear`` (the
   datapath reset bit, which cuts any packet being sent).
#. It raises ``wr_hold[N]`` at once. ``andover_core`` synchronizes it into the link domain, where it holds the FIFO
   write side in reset (pointers to zero).
#. While ``flush_req[N]`` or ``wr_hold[N]`` is high, it stops granting link N. With ``dp_clear`` low it waits for a packet of link N being sent to finish. It then clears
   the read pointer and head register and ignores the synchronized committed pointer.
#. ``flush_done[N]`` is high once that is done and the synchronized committed pointer reads zero. It feeds
   ``RESET_STATUS``.
#. ``flush_done[N]`` falls in the cycle after ``flush_req[N]`` falls. ``wr_hold[N]`` stays high until the read side
   is cleared and the synchronized committed pointer reads zero, whenever ``flush_req[N]`` falls, even with
   ``link_clk`` stopped. It then falls, and the read side uses the committed pointer again. Both pointers are zero,
   so the FIFO is empty and consistent.

Clock gates sit in the unit whose flops they clock, and take the ungated clock of their tree, so the flow can place them
beside the root. ``andover_core`` holds the four ``link_clk`` root gates, opened by an ungated flop while the link's
receiver or write side is not held or a register request to the link is pending, and closed four cycles after both
are held and every request is answered. ``line_sched`` holds its common gate
and the four read-side gates, and drives ``rd_clk[N]`` to each ``line_fifo``. ``csi2_tx`` holds its gate and drives
``out_clk``. ``spi_regs`` holds the register bank gate and ``mbist`` the BIST gate. Each gate's enable comes from an
ungated flop in its unit that decides one cycle ahead. Every gate's ``test_enable`` is ``scan_en AND test_mode``.

``csi2_tx`` (one per output): ``clk`` (the ungated core clock), ``rst_n``, ``dp_clear``, ``waiting``, the grant and
payload ports above, and ``out_clk`` (its gated clock, forwarded as ``outM_clk``), ``out_data[7:0]`` and
``out_valid`` from flops, which are the pad registers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
   * - ``core_clk``
     - north pad
     - 10 ns
     - 0.3 / 0.05 ns
   * - ``link_clk``
     - west pad, forwarded with all links
     - 20 ns
     - 0.6 / 0.05 ns
   * - ``spi_sclk``
     - north pad
     - 100 ns
     - 3 / 0.05 ns
   * - ``out0_clk``, ``out1_clk``
     - ``core_clk`` forwarded to east pads
     - 10 ns
     - 0.3 / 0.05 ns

The three source clocks are asynchronous to one another. Gating cuts in at the root of each tree, ahead of most of its
insertion delay, through the wrapper ``clock_gate`` (``sg13g2_slgcp_1``). The ``core_clk`` tree has root gates for
the scheduler, each builder, each FIFO read side with its B port, the register bank and the BIST. The ``link_clk`` tree
has one root gate per link, and each receiver has second-level gates for its parser and contexts and for its FIFO
write side. A root gate is clocked about a branch's insertion delay earlier than the flops, so every root gate's enable
comes straight from an ungated flop that decides one cycle ahead. Only such wake-up flops, the flush handshake flops and
the reset synchronizers stay ungated. The committed-pointer synchronizers of each read side sit behind a gate that
the write side's wake level opens, and that a flush keeps open until the cleared pointer has passed.

The part of each tree that runs at idle is kept small. Before the trees are built, every root gate is placed beside
its tree's root. The ``link_clk`` pad is the lowest signal pad of the west side, next to the southwest corner, so its
trunk to the four receivers is as short as the pad ring allows. The tree builder does not balance the gates and macros
on a net against the flops on the same net, and adds no dummy loads, since both would put cells that toggle at idle
on the always-on nets. The four links' branches are compared at their capture flops after the trees are built, and
an early link gets delay cells ahead of its root-gate driver, since those flops are the link port registers. The
ungated flops therefore take an earlier clock than the gated branches, by up to the insertion delay below a gate,
and hold on their paths into the gated branches is repaired with data-path buffers, which are quiet at idle. The
test branch of ``core_clk``, which feeds the test muxes of the ``link_clk`` and ``spi_sclk`` trees, passes through
its own gate that only ``test_mode`` opens, so its run across the core stops in operation.

``rst_n`` asserts asynchronously, and the core and link domains each release their copy through ``reset_sync``. The
SPI shift logic is cleared while ``rst_n`` is low or ``spi_cs_n`` is high. No reset ever clears one side of a FIFO's
pointer pair alone: a link reset or the datapath reset first makes the read side finish or cut its packet, clear its
pointer and head, and raise ``flush_done``, and only then may the write side leave reset. In test mode the reset
synchronizers are bypassed and ``rst_n`` acts directly.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Active
   * - ``func``
     - 0
     - 0
     - all
     - normal operation
   * - ``bist``
     - 0
     - 0
     - ``core_clk``, ``spi_sclk``
     - BIST through the macros' BIST ports
   * - ``shift``
     - 1
     - 1
     - ``core_clk`` at 20 MHz
     - eight scan chains
   * - ``capture``
     - 1
     - 0
     - ``core_clk`` at 20 MHz
     - one capture pulse

In test mode a ``clock_mux`` at the root of the ``link_clk`` and ``spi_sclk`` trees selects ``core_clk``, so every flop
shifts on one clock. Scan enable at each flop is ``scan_en AND test_mode``. The tester holds ``rst_n`` high through
shift and capture, because in test mode ``rst_n`` bypasses the reset synchronizers and a low level would clear every
flop with a reset, the chains included. Both test-mode constraints set it by case analysis, and the scan shift
simulation holds it high too. After test mode the reset synchronizers and the link and flush holds contain pattern
data, so ``rst_n`` must be pulsed low with ``test_mode`` low before normal operation.

The output pins that carry no chain, ``outM_data[7:4]`` and ``outM_valid``, are held low in test mode. Every chain
starts and ends on a receiver flop. The tester then drives and strobes only flops of the ``link_clk`` trees and of
the SPI slave, whose test clock passes delay cells to meet them, so the port registers of both test modes lie within
the 1.5 ns port skew, 3% of the test period, at every corner.

Budgets
-------

**SRAM read.** ``B_CLK`` to ``B_DOUT`` is 7.4 to 7.6 ns at the slow corner, 8.0 ns with the 5% derate. After 0.3 ns of
uncertainty and a flop's setup of about 0.2 ns, about 1.5 ns is left for clock skew and wire. So ``B_DOUT`` is captured
by flops within 100 um of the macro's pins, and the macro's clock must not arrive later than theirs. The captured word
crosses the core in a cycle of its own.

**Link capture.** A link edge comes every 10 ns. Data is valid at the pin from 4.0 ns after an edge until 1.0 ns after
the next, and the opposite edge captures it. Setup has 10 - 4.0 - 0.6 = 5.4 ns for the pad, the clock tree difference
and the flop, so about 5 ns to spare. Hold needs the clock to reach the capture flops no more than about 0.9 ns after
the data, so the capture flops sit beside their pads and hold repair pads the data inputs where the branch is longer.

**Outputs.** Data and ``outM_clk`` both leave through ``sg13g2_IOPadOut16mA`` into 10 pF, about 4.5 ns at the slow
corner, so the pad delays cancel. Setup has 10 - 4.5 - 0.3, about 5 ns. Hold against the same edge needs the data path
slower than the clock path by the 50 ps uncertainty plus both pads' derates, about 0.5 ns, which hold repair adds on the
data side. The output pins are listed as macro pins in the sign-off configuration, since 10 pF is beyond the pad's
Liberty limit but within its tables.

**Gate enables and the scheduler loop.** A root gate's enable has about 10 ns less the branch's insertion delay (about
1.5 ns). The occupancy loop (subtract, compare across four links, grant, next read pointer) must fit in one 10 ns cycle
with no wire longer than the scheduler's own area.

**SPI.** ``spi_mosi`` has 40 ns of input delay against a 100 ns clock. ``spi_miso`` is launched on the falling edge and
sampled on the next rising one, so after 40 ns of output delay and 3 ns of uncertainty it has 100 / 2 - 40 - 3 = 7 ns
for the clock pad and tree, its flop and the output pad. It uses an ``sg13g2_IOPadOut30mA`` with its flop beside it.

**Crossings.** Asynchronous crossings carry ``set_max_delay -ignore_clock_latency`` of the smaller of the two clock
periods (10 ns between core and link, and between core and SPI) with ``set_false_path -hold``, so a Gray pointer never
has two changes in flight. Test-mode port budgets, which the requirements leave open, are 20% of the test clock period
each way.

**Static IR drop.** The limit is 2% per rail at 1.25 times full-load power, which is 1.6% at full-load power, the figure
sign-off measures. There is one level, so the whole limit belongs to it.

Throughput
----------

A link carries 8 data bytes in every 9 link cycles, 44.4 MB/s. A 1280-pixel RAW10 line is a 1600-byte payload with
7 bytes of sync, header and CRC, and at least 8 idle bytes follow it, so a link at full rate sends a line every 1,817
link cycles (36.3 us), 44.0 MB/s of payload. A 1280x800 camera at 30 fps needs 38.4 MB/s, which leaves 13% for
blanking. An output sends one byte per core cycle, and a line costs 1,606 bytes plus 4 idle cycles, so it carries 99.4 MB/s
of payload, against 88 MB/s from two links at full rate.

Power
-----

Idle is every link sending idle blocks with lock held and error counters running. Partial load is links 0 and 1 at
rate into output 0. Full load is every link at rate with alternating pixel data, and it is the IR workload. Idle
standard-cell power must stay at or below 18% of full load and partial load at or below 60%. Partial load costs about
(full + idle + common) / 2, where common is the scheduler's shared part and the ungated core trunk, so idle plus common
must stay under 20% of full load, and idle is aimed at 10%. At idle only the receivers' capture, aligner, decoder and
descrambler run, together with the ungated tree trunks. No SRAM is enabled, and the core clock stops at the root
gates.

The table gives the three workloads on the final netlist of run 32 with its parasitics at the typical
corner, each in its window of the bench run, and the static IR drop of each core rail from the ten supply pads. The
SRAM and pad figures rest on their Liberty views alone and are estimates. The pads' power is drawn from IOVDD and
mostly charges the 10 pF board loads, so it is not on the core rails.

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Of full load
     - SRAMs (mW, estimate)
     - Pads (mW, estimate)
     - IR drop, VDD and VSS
   * - Full load
     - 25.29
     - 100.0%
     - 0.783
     - 92.9
     - 0.71%, 0.33%
   * - Partial load
     - 15.84
     - 62.6%
     - 0.393
     - 46.2
     - 0.60%, 0.27%
   * - Idle
     - 5.80
     - 22.9%
     - 0.005
     - 0.1
     - 0.51%, 0.21%
   * - Full load x1.25 (limit 2%)
     -
     -
     -
     -
     - 0.89%, 0.42%
   * - Memory BIST, link 0's pair
     -
     -
     -
     -
     - 0.61%, 0.49%

The idle and partial-load limits are not met. The clock trees draw more than half of the standard-cell power in
every workload, and the part that runs at idle (the ungated ``core_clk`` net over the east region and the link
branches, which stay open while the receivers hold lock) is common to all three, so removing trunk buffers moved the
ratios little (runs 18 to 20).

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells each (plan)
     - Flops each (plan)
     - Total cells (plan)
   * - Link receiver, 8 contexts
     - 4,500
     - 1,000
     - 18,000
   * - Line FIFO control, head register and BIST collar
     - 1,000
     - 250
     - 4,000
   * - Remap and scheduler
     - 1,800
     - 350
     - 1,800
   * - Output builder
     - 1,200
     - 250
     - 2,400
   * - SPI and registers
     - 1,500
     - 500
     - 1,500
   * - BIST sequencer, clocking, resets, test
     - 1,000
     - 160
     - 1,000

The plan priced a context at about 100 cells in a receiver and the remap table, so ``VC_CONTEXTS`` would move the
total by about 400 cells a step. The first synthesis gave more. With eight contexts sign-off counted 42,949 logic cells
(buffers and ties aside), and with four 36,736, so a context costs about 1,550 cells over the four links, of which the
context state (frame number, line count, expected word count and its data type, and two error counters, 93 flops)
is most. The largest
units against the plan are the context tables (3,070 cells a link with eight contexts), the FIFO write sides (1,120
cells a link) and the aligners (970 cells a link). ``VC_CONTEXTS`` is therefore set to 4, the lowest value the
specification accepts and the one nearest 32,000 cells. The aligner's
ring of gated byte slots, which idle power needs, then added a rotator of about 1,000 cells a link, so the design
stands at 40,806 logic cells, 28% above the plan.

.. list-table::
   :header-rows: 1

   * - ``VC_CONTEXTS``
     - Logic cells (sign-off count)
     - Registers
   * - 8
     - 42,949
     - 7,536
   * - 4
     - 36,736
     - 6,048
   * - 4, with the slot aligner
     - 40,806
     - 6,136

RTL freeze and core outline
---------------------------

The RTL is frozen at commit 097480d, the one that every later layout is built from. Later changes to ``rtl/`` need a
reason from a report, a review finding or a failing test, and the reason goes into the commit message and the run
record.

The square core follows from 52% utilization of cells and macros over the core. The floorplan stage computes it from
the synthesized netlist, and 3.007 / 0.52 = 5.783 mm2 gives the side, rounded down to whole rows:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Eight SRAMs, 685.49 x 385.37 um each
     - 2.113 mm2
   * - Standard cells after synthesis, ABC buffers removed (6,312 flops)
     - 0.653 mm2
   * - Scan swap, at each flop's scan twin
     - 0.092 mm2
   * - Clock trees, hold buffers and repair, one fifth of the cells
     - 0.149 mm2
   * - Cells and macros at routing
     - 3.007 mm2
   * - Core side at 52%
     - 2404.08 um, origin (348.00, 347.76) in the die
   * - Die
     - 3100 um square

From the die edge inwards, 70 um of seal ring, the 70 um bond pads, the 180 um pad cells, the 12 um core ring and 2 um
of margin take 334 um a side, so the core side of 2404.08 um implies a die of at least 3072.1 um. The die stays at the
planned 3100 um, which leaves 14.0 um of spare room a side between the core ring and the pads. The routed chip reads
53% utilization in the final stage's area report.
