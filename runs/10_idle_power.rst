Run 10: idle and partial-load power on the synthesized netlist
==============================================================

The power check simulates the synthesized netlist with the bench runs ``full_load``, ``partial_load`` and ``idle``
and reports standard-cell power at the typical corner (``make power-check``). Its first run, at 17facd5, missed both
ratios::

  run             cells mW  of full   seq mW  comb mW  clock mW
  full_load         14.977   100.0%   12.700    1.360     0.917
  partial_load      10.376    69.3%    8.790    0.944     0.642
  idle               4.883    32.6%    4.060    0.525     0.298

A per-flop breakdown at idle showed three causes. The aligners shifted a 79-bit window on every byte, 1.9 mW over the
four links. The FIFO write sides clocked 54 flops a link with no warning ahead of ``pkt_start``, 0.58 mW. The read
channels kept their 24-flop committed-pointer synchronizers on the ungated 100 MHz clock, 0.61 mW.

The aligner now writes each byte into one of ten gated slots and takes the candidate block through a rotator whose
select changes only at a block strobe. The parser raises ``pkt_header`` while it reads a header, which opens the write
side's gate before the header fields load. The write side's gate enable is passed to the read side as ``wr_awake``,
which opens a gate in front of the pointer synchronizer. The scheduler's grant and word registers are gated per
output. With four contexts as well (f89df2d)::

  run             cells mW  of full   seq mW  comb mW  clock mW
  full_load         13.560   100.0%   11.400    1.210     0.950
  partial_load       8.116    59.9%    6.720    0.791     0.605
  idle               2.614    19.3%    2.000    0.376     0.238

.. list-table::
   :header-rows: 1

   * - Figure
     - 17facd5
     - f89df2d
   * - idle of full load
     - 32.6%
     - 19.3%, 17.9% after the second round (limit 18%)
   * - partial load of full load
     - 69.3%
     - 59.9%, 59.4% after the second round (limit 60%)
   * - flops behind a gate
     - 97.6%
     - 98.4%
   * - logic cells
     - 42,949 (8 contexts)
     - 40,806 (4 contexts)

Idle still missed by 1.3 points. What ran at idle then was the capture, serializer and register-port logic of the
receivers (about 0.9 mW), the aligners (0.8 mW), the decoders (0.2 mW) and the core root (0.2 mW). A second round
took the receivers' register port and bindings behind a gate opened only by a pending request, put the context
table's update flops behind a gate that follows the parser's clock, and gated the serializer's byte register off for
zero bytes::

  run             cells mW  of full
  full_load         13.437   100.0%
  partial_load       7.976    59.4%
  idle               2.404    17.9%

Idle now passes, by 0.015 mW. The rotator of the first round added about 1,000 cells a link. The figures have no
clock tree and no parasitics, and the activity is zero-delay, so they are estimates until the check runs on the
routed netlist.
