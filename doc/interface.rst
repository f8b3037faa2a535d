Andover-DES interface
=====================

Andover-DES receives four camera links, checks and buffers their CSI-2 packets, and sends them again on two 8-bit
CSI-2 outputs. Software sets it up and reads its counters through registers behind an SPI slave. A testbench sees the
chip only at its pins and in those registers, which are given below with every number that it needs.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``link_clk``
     - in
     - own
     - 50 MHz link clock, forwarded by the front end with all four links
   * - ``linkN_data[3:0]`` (N = 0 to 3)
     - in
     - ``link_clk``, both edges
     - link N data, low nibble on the rising edge, high nibble on the falling edge
   * - ``linkN_ctl``
     - in
     - ``link_clk``, both edges
     - link N control, valid on the rising edge, valid XOR error on the falling edge
   * - ``core_clk``
     - in
     - own
     - 100 MHz core clock, running whenever a link receives packets
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI mode 0 slave, up to 10 MHz
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI read data, changes on the falling edge, low while ``spi_cs_n`` is high
   * - ``outM_clk`` (M = 0, 1)
     - out
     - ``core_clk``
     - forwarded core clock of output M, stopped while the output is idle
   * - ``outM_data[7:0]``, ``outM_valid``
     - out
     - ``outM_clk``
     - output M byte and packet valid, launched on the rising edge of ``outM_clk``
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - test controls, both low in normal operation

In test mode, chain k (k = 0 to 7) takes its scan input from ``link0_data[k]`` (k below 4) or ``link2_data[k-4]`` and
drives ``out0_data[k]`` or ``out1_data[k-4]``. The other output pins, ``outM_data[7:4]`` and ``outM_valid``, are held
low in test mode.

Link layer
----------

Each link cycle carries one byte and two control samples. The rising edge of ``link_clk`` samples the byte's bits 3:0
and ``valid``, and the following falling edge samples bits 7:4 and ``valid XOR error``. A byte with ``valid`` low is not
part of the stream, is skipped and is never counted. A byte with ``error`` high is part of the stream, is counted in ``BYTE_ERRORS``, and
makes every block that holds any of its bits uncorrectable. The block counters count only while the link is locked.
While hunting, a block with a zero syndrome counts as good even if it holds an error byte.

The stream is made of 72-bit blocks, nine bytes each. Bit ``8*k + j`` of a block is bit j of its byte k, and byte 0 is
sent first. Bits 0 to 63 carry scrambled data and bits 64 to 71 carry the check bits ``c[7:0]`` of a (72,64) Hsiao
code computed over the scrambled bits.

Scrambler
~~~~~~~~~

The transmitter scrambles data bits in the order block bit 0 to 63, block after block, with the self-synchronizing
scrambler ``s[n] = d[n] ^ s[n-39] ^ s[n-58]``. Check bits do not pass through the scrambler. The receiver descrambles
corrected data with ``d[n] = s[n] ^ s[n-39] ^ s[n-58]``, so its output is correct from the 59th data bit after lock.
An uncorrectable block's data bits are descrambled as received.
The transmitter's scrambler must start from a non-zero state.

Check bits
~~~~~~~~~~

Each data bit i (0 to 63) has an 8-bit column ``H[i]``. Columns 0 to 55 are the 56 three-of-eight patterns and columns
56 to 63 are the first eight five-of-eight patterns, each list in lexicographic order of the set bit positions. So
``H[0]`` has bits {0,1,2} set, ``H[1]`` bits {0,1,3}, ``H[55]`` bits {5,6,7}, ``H[56]`` bits {0,1,2,3,4} and
``H[63]`` bits {0,1,2,5,6}. Check bit j is the XOR of the scrambled data bits i whose ``H[i]`` has bit j set. Check bit
j has the column with only bit j set.

The syndrome is the received check bits XOR the check bits recomputed from the received data bits.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Outcome
     - Counted in
   * - zero
     - block good
     - none
   * - equal to a data or check column
     - that bit is inverted, block corrected
     - ``BLOCKS_CORRECTED``
   * - any other value, or a byte with error
     - block uncorrectable
     - ``BLOCKS_UNCORRECTABLE``

Alignment and lock
~~~~~~~~~~~~~~~~~~

The receiver hunts for the block boundary over the 72 bit offsets. While hunting it tests one candidate block at a
time. A block with a zero syndrome counts as good. Any other block moves the candidate boundary one bit later and
restarts the count. After 64 good blocks in a row the link is locked. While locked, a window of 64 blocks is kept,
and 16 uncorrectable blocks within one window drop the lock, count one ``LOCK_LOSSES`` and restart the hunt. The
window restarts every 64 blocks. From a clean stream, lock is reached within 2,000 link cycles.

Packets on the link
~~~~~~~~~~~~~~~~~~~

After descrambling, the data bytes of each block, byte 0 first, form the packet stream. Idle bytes are zero. Every
packet starts with the sync byte ``0xB8``, followed by a four-byte CSI-2 packet header. Long packets then carry ``WC``
payload bytes and a two-byte CRC. Packets are separated by at least eight zero bytes.

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - data identifier: ``VC[1:0]`` in bits 7:6, ``DT[5:0]`` in bits 5:0
   * - 1
     - ``WC[7:0]``, or short-packet data bits 7:0
   * - 2
     - ``WC[15:8]``, or short-packet data bits 15:8
   * - 3
     - ``VC[3:2]`` in bits 7:6, ``ECC[5:0]`` in bits 5:0

A data type below ``0x10`` is a short packet (frame start ``0x00``, frame end ``0x01``, line start ``0x02``, line end
``0x03`` and generic short packets). A data type of ``0x10`` or more is a long packet, such as RAW10 ``0x2B``.

The header ECC covers the 26 bits ``D[7:0]`` = byte 0, ``D[23:8]`` = bytes 1 and 2, ``D[25:24]`` = ``VC[3:2]``. Each
bit has a 6-bit syndrome column, and ``ECC[k]`` is the XOR of the bits whose column has bit k set.

.. list-table::
   :header-rows: 1

   * - Bits
     - Columns (hex)
   * - D0 to D7
     - 07 0B 0D 0E 13 15 16 19
   * - D8 to D15
     - 1A 1C 23 25 26 29 2A 2C
   * - D16 to D23
     - 31 32 34 38 1F 2F 37 3B
   * - D24, D25
     - 3D 3E

The receiver XORs the received ECC with the ECC recomputed from the received bits. A zero result accepts the header. A
result equal to one column corrects that bit, and a result with a single bit set is an error in the ECC itself. Both
accept the header and count ``HDR_CORRECTED``. Any other result rejects the header and counts ``HDR_UNCORRECTABLE``.

The payload CRC is the CSI-2 CRC-16, with polynomial x^16 + x^12 + x^5 + 1, processed least significant bit first
(the reflected constant ``0x8408``), seeded with ``0xFFFF`` for each packet and with no final inversion. It covers the
payload bytes only, and is sent low byte first.

Parser rules
~~~~~~~~~~~~

#. The parser looks for ``0xB8`` only while locked and between packets.
#. A header is accepted as above. A header held in an uncorrectable block is rejected and counts
   ``HDR_UNCORRECTABLE``. A header whose virtual channel is bound to no enabled context drops the packet and counts
   ``PKT_UNBOUND``. Its payload and CRC, if any, are skipped by its word count.
#. A long packet's payload and CRC follow the header. A CRC that does not match, or an uncorrectable block anywhere in
   the packet, marks the packet with an error. It is still stored and sent. The output computes the CRC of the payload
   as stored and sends it inverted.
#. A packet is cut when the lock is lost or ``valid`` falls inside it. A cut packet keeps its word count. The words it
   did not receive are stored as zeros, and it is sent with the error mark. The cut falls between the last byte
   received before the fall and the first byte after it, and a fall inside a block's check bits comes after all eight
   of its data bytes. A byte that the fall of ``valid`` splits may be stored or not. Where ``valid`` falls inside a
   sync byte or a header, or inside a packet skipped as unbound, that packet may be lost without a count, and the
   parser is then desynchronized.
#. After reset, a link reset, a lock loss, a rejected header, an uncorrectable block that holds any header byte, or a
   cut packet, the parser is desynchronized. It ignores sync bytes until it has seen eight zero bytes in a row. The first header after that is
   accepted only if it needed no correction and, for a long packet, only if its word count equals the context's
   expected word count of the same data type, where the context has one. A first long header of another data type is
   accepted, and its data type and word count replace the expected ones. A rejected first header counts only
   ``HDR_UNCORRECTABLE`` and starts the rule again. A first header on an unbound channel that needed no correction also
   ends the desynchronized state. Sync bytes inside a payload are never searched for.

Contexts
~~~~~~~~

Each link has ``VC_CONTEXTS`` contexts (four in this chip). Context c is bound by ``CTX_BIND[c]`` to one virtual channel
number and enabled there. If two enabled contexts name one channel, the lower-numbered context takes it. Each context
keeps:

.. list-table::
   :header-rows: 1

   * - State
     - Rule
   * - frame number
     - loaded from the data of a frame start packet
   * - line count
     - cleared by frame start, incremented by every accepted long packet
   * - expected word count
     - the word count and data type of the first long packet since reset or the last frame start, replaced by those
       of a long packet of another data type; none until then
   * - CRC errors
     - long packets whose CRC did not match (a cut packet is not counted)
   * - word count errors
     - long packets of the expected data type whose word count differs from the expected word count (they are still
       stored)

Line FIFO and admission
-----------------------

Each link has a 2,048-word FIFO of 32-bit words. A packet takes one header word followed by ``ceil(WC/4)`` payload
words, and a short packet takes one word. A packet is admitted when it has a header, if that many words are free.
Otherwise it is dropped whole and counted in ``PKT_OVERFLOW``. A header word that the head register holds no longer takes a
FIFO word. A packet that starts while the previous packet is
still being closed (for a cut packet, while it is zero-filled) is dropped and counted there too. An admitted
packet is visible to the output side only once it is complete. A packet whose word count needs more than 2,048 words is always dropped.

Output side
-----------

Remap and scheduling
~~~~~~~~~~~~~~~~~~~~

``REMAP[c]`` of link N gives, for a packet of context c, its output and its new virtual channel. Each output takes whole
packets from the links whose oldest complete packet maps to it. When several links wait for one output, the link whose
FIFO holds the most words is served first, and a tie goes round-robin from the link after the last one served. An output
whose ``OUT_ENABLE`` bit is low takes no new packet. A link serves one packet at a time. Packets of one link leave in
their arrival order. If the context of a link's oldest packet is disabled when the packet reaches the head, the packet
is discarded and counted in ``PKT_DISCARDED``.

Output packets
~~~~~~~~~~~~~~

Output M sends one byte per cycle of ``outM_clk``, with ``outM_valid`` high from the first byte of a packet to its last
and low for at least two cycles between packets. A packet is the four-byte header (the same layout as on the link, with
the new virtual channel and a new ECC), then, for a long packet, its ``WC`` payload bytes and the CRC-16 of that
payload, low byte first. The CRC is inverted when the packet carries the error mark. There is no sync byte. Short
packets keep their data field. No packet has a gap inside it.

``outM_clk`` starts at least one cycle before ``outM_valid`` rises, and runs for at least 16 rising edges after the one
that launches the last byte of the last packet, so every byte, and at least two cycles with ``outM_valid`` low, are
seen on its edges. ``outM_data`` and ``outM_valid`` are undefined while ``outM_clk`` is stopped. An output whose
``OUT_ENABLE`` bit is low is idle once its packet has ended.

Latency
~~~~~~~

With no other traffic, the first header byte of a packet reaches ``outM_data`` no later than ``25 + ceil(WC/4)`` link
cycles plus 16 core cycles after the rising ``link_clk`` edge that carries the packet's last byte, where WC is 0 for a
short packet. The scheduler's grant
reaches the pad register within six core cycles of the grant.

SPI
---

The slave uses mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sclk`` and ``spi_miso`` changes on the
falling edge. A frame is 64 clocks with ``spi_cs_n`` low, most significant bit first:

.. list-table::
   :header-rows: 1

   * - Clocks
     - ``spi_mosi``
     - ``spi_miso``
   * - 1 to 8
     - command: ``0x02`` write, ``0x03`` read
     - 0
   * - 9 to 24
     - register address
     - 0
   * - 25 to 32
     - turnaround, ignored
     - 0
   * - 33 to 64
     - write data
     - read data, first bit after the falling edge of clock 32

A write takes effect in the register within 1 us after the 64th rising edge, whether or not ``spi_cs_n`` rises
earlier. A frame that ends before its 64th clock, or with another command, has no effect. Raising ``spi_cs_n`` resets the
bit count, so the next frame starts afresh. A read of an address that is not listed returns 0. A write to a read-only or
unlisted address has no effect. A read that the core has not answered by the end of the turnaround, as when ``core_clk`` is
not running, returns 0. Until that answer arrives, further frames are ignored, so reads return 0 and writes are lost.
The late answer is dropped, and the first frame that starts 1 us or more after ``core_clk`` runs again is served as
usual. Consecutive frames need ``spi_cs_n`` high for at least 100 ns.

Registers
---------

Registers are 32 bits wide and addressed by a 16-bit register number. Reserved bits read 0. Link N's registers lie at
``0x0100 * (N + 1)`` plus the offsets in the second table. Counters are 16 bits, wrap, and are cleared by ``rst_n``
and by their link's reset.

.. list-table:: Chip registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``CHIP_ID``
     - RO
     - 0x414E4401
     - identifier
   * - 0x0001
     - ``RESET_CONTROL``
     - RW
     - 0
     - 3:0 link reset per link, 8 datapath reset
   * - 0x0002
     - ``RESET_STATUS``
     - RO
     - 0
     - 3:0 link N held, 8 datapath held
   * - 0x0003
     - ``OUT_ENABLE``
     - RW
     - 0x3
     - 1:0 output M takes new packets
   * - 0x0004
     - ``BIST_CONTROL``
     - WO, reads 0
     - none
     - 0 start
   * - 0x0005
     - ``BIST_STATUS``
     - RO
     - 0
     - 0 busy, 1 done, 2 last start refused, 15:8 SRAM pass per SRAM (bit 8 + 2N + k for link N, macro k)
   * - 0x0006
     - ``BIST_FAIL``
     - RO
     - 0
     - 31 a failure was seen, 13:11 SRAM number 2N + k, 9:0 its first failing address
   * - 0x0010 + N
     - ``PKT_DISCARDED_N``
     - RO
     - 0
     - 15:0 packets of link N discarded at the head

.. list-table:: Link N registers (offsets)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x00
     - ``LINK_STATUS``
     - RO
     - 0 locked, 1 parser desynchronized (from reset or a desynchronizing event until the next accepted header)
   * - 0x01
     - ``BLOCKS_CORRECTED``
     - RO
     - 15:0
   * - 0x02
     - ``BLOCKS_UNCORRECTABLE``
     - RO
     - 15:0
   * - 0x03
     - ``BYTE_ERRORS``
     - RO
     - 15:0
   * - 0x04
     - ``HDR_CORRECTED``
     - RO
     - 15:0
   * - 0x05
     - ``HDR_UNCORRECTABLE``
     - RO
     - 15:0
   * - 0x06
     - ``PKT_UNBOUND``
     - RO
     - 15:0
   * - 0x07
     - ``PKT_OVERFLOW``
     - RO
     - 15:0
   * - 0x08
     - ``LOCK_LOSSES``
     - RO
     - 15:0
   * - 0x10 + c
     - ``CTX_BIND[c]``
     - RW
     - 0 enable, 7:4 virtual channel; reset 0
   * - 0x20 + c
     - ``REMAP[c]``
     - RW
     - 0 output, 7:4 new virtual channel; reset 0
   * - 0x30 + c
     - ``CTX_FRAME[c]``
     - RO
     - 15:0 frame number, 31:16 line count
   * - 0x40 + c
     - ``CTX_ERRORS[c]``
     - RO
     - 15:0 CRC errors, 31:16 word count errors

Context offsets at or above ``VC_CONTEXTS`` read 0 and ignore writes. ``PKT_OVERFLOW`` is cleared by whatever
holds the FIFO write side: ``rst_n``, the link reset, the datapath reset and the BIST. ``PKT_DISCARDED_N`` is
cleared only by ``rst_n``. ``CTX_BIND``, ``REMAP`` and ``OUT_ENABLE`` are cleared only by ``rst_n``. The virtual channel of ``CTX_BIND[c]``
should change only while the context is disabled. A change of ``CTX_BIND[c]`` applies from the next header after it
takes effect. While ``link_clk`` is stopped, a read in a link's register block returns ``0xFFFFFFFF`` and a write there is dropped,
except at the ``REMAP`` offsets, which work as usual.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n`` low
     - Clears everything. ``outM_valid`` is low and ``outM_clk`` may run while ``rst_n`` is low. On release, the core
       and link domains leave reset within three cycles of their clocks. An SPI frame may start in the first
       ``spi_sclk`` cycle after ``rst_n`` rises, and is served.
   * - ``spi_cs_n`` high
     - Clears the SPI bit count and shift register only. A write completed by the 64th clock still takes effect.
   * - link reset (``RESET_CONTROL`` bit N)
     - Link N's pins are ignored, its receiver, counters and FIFO write side are held, and its contexts lose their
       frame state. Bindings and remap entries are kept. A packet of link N that an output is sending is finished.
       Then link N's FIFO is emptied. ``RESET_STATUS`` bit N is high while the FIFO is empty and its write side held.
       It rises within 1 us after the packet being sent is finished, and falls within 1 us after the bit is cleared.
       The link then hunts for lock afresh. A bit cleared before ``RESET_STATUS`` bit N rises still lets the FIFO be
       emptied first, and the write side stays held until then.
   * - datapath reset (``RESET_CONTROL`` bit 8)
     - The scheduler and both outputs are cleared and every FIFO is emptied. A packet being sent is cut short:
       ``outM_valid`` falls, and ``outM_clk`` keeps running for at least 16 cycles with ``outM_valid`` low. The link
       write sides are held while the bit is set and until their FIFOs are empty, so packets that arrive meanwhile are
       lost. Registers keep their
       contents. ``RESET_STATUS`` bit 8 is high when every FIFO is empty and held under this bit, and bits 3:0 are
       then high too. Bit 8 rises within 1 us after the bit takes effect and falls within 1 us after it is cleared.

No pin or register accepts a transfer while the logic behind it is in reset: bytes of a link under reset are ignored,
and an output under the datapath reset sends nothing. Registers stay readable and writable in every soft reset.

Memory BIST
-----------

Writing 1 to ``BIST_CONTROL`` bit 0 starts the BIST only if every link reset bit and the datapath reset bit are set
and ``RESET_STATUS`` shows all of them held. Otherwise the start is refused and ``BIST_STATUS`` bit 2 is set. A
refused start leaves the FIFOs and traffic untouched. An accepted start clears bit 2 and sets busy. An accepted start also clears done and ``BIST_FAIL`` and sets every
pass bit. A refused start leaves them as they were. The BIST runs
March C- on one link's two SRAMs at a time, links 0 to 3 in turn, and no other SRAM is enabled meanwhile. It
finishes within 2 ms, clears busy, sets done and gives a pass bit for each SRAM and the first failing address. It
empties every FIFO at the end. The soft resets stay set until software clears them.

Idle behaviour
--------------

With every link sending idle blocks and no packets, the receivers keep lock and count errors, the core clock stops at
its root gates, no SRAM is enabled, and ``outM_clk`` is stopped. A link in reset, or a link that receives no packets,
enables none of its SRAMs.
