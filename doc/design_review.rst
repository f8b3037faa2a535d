Design review
=============

The plan was reviewed before design work against the requirements alone. Each row gives a case that broke the plan,
how serious it was, the fix now in the specification, and the bench run or sign-off check that covers it. A second
reading of the plan added the rows R2-1 to R2-4, and the change of the clock architecture for idle power added the
rows CR-1 to CR-6.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the descrambler ahead of the decoder, one flipped line bit becomes three errors (at p, p+39 and p+58), so no
       single line error is corrected and 14 of 72 are miscorrected.
     - serious
     - Check bits are added after scrambling. The receiver corrects line bits first and descrambles corrected data.
     - bench ``link_errors``: single and double errors at every bit offset, corrected and uncorrectable counts
   * - DR-2
     - A context bound with its remap disabled fills the FIFO, and every later line of that link is dropped.
     - serious
     - The enable sits in the link-domain binding and unbound packets are dropped at the header. A head disabled after
       it was written is discarded and counted.
     - bench ``remap`` and ``contexts``: a context disabled in mid-traffic while the others keep flowing
   * - DR-3
     - Seven cycles to the pad register plus the pad delay put the first byte on the pin after 70 ns.
     - minor
     - Six cycles from grant to the pad register.
     - bench ``remap`` measures the latency at the pins; the placed timing report shows the pad delay
   * - DR-4
     - The datapath reset cleared the read pointer alone, so old lines were sent again and the Gray pointer jumped.
     - serious
     - No reset clears one side of a pointer pair alone. The read side flushes, clears and acknowledges before the
       write side leaves reset, and a flush once started runs to its end even if the reset bit is cleared first.
     - bench ``resets``: each reset alone in mid-line, no line repeated or corrupted, first access after release;
       bench ``stopped_resets``, its ``start_resets`` part: each reset alone reaching the write side in the cycle
       after a packet's start, and the datapath reset with ``link_clk`` stopped while two FIFOs hold a line; bench
       ``valid_falls``, its ``early_clears`` part: a link reset and the datapath reset each cleared while a packet
       of that link is on an output
   * - DR-5
     - A BIST start during traffic overwrote queued lines, and ``A_BIST_EN`` switched a live macro clock.
     - serious
     - BIST starts only with every reset held and flushed, switches the enables with the clocks gated off, and leaves
       the FIFOs empty.
     - bench ``mbist``: a start during traffic is refused, then a full run passes
   * - DR-6
     - An eight-entry descriptor queue filled with short packets while the data area had room.
     - serious
     - No descriptor queue. Each packet's header word sits in the SRAM and admission counts it.
     - bench ``overflow``: a stalled output with short and long packets mixed
   * - DR-7
     - The datapath reset stopped ``outM_clk`` together with ``outM_valid``, so the receiver's last sample kept valid high.
     - serious
     - The datapath reset loads the 16-cycle clock hold-off.
     - bench ``resets``: at least two ``outM_clk`` edges with ``outM_valid`` low
   * - DR-8
     - The SPI reset was released by ``spi_sclk``, which only runs in a frame, so the first write after reset was lost.
     - serious
     - The SPI shift logic is cleared by ``rst_n`` or ``spi_cs_n`` and released by the falling edge of ``spi_cs_n``.
     - bench ``spi`` and ``resets``: a frame in the first cycle after each reset
   * - DR-9
     - Idle at the allowed 18% with a shared scheduler clock puts partial load near 63% of full load.
     - serious
     - Each link's scheduler state is behind its read-side gate, the decoder loads only on the block strobe, and idle
       is aimed at 10%.
     - power estimate on the synthesized netlist with activity from the bench
   * - DR-10
     - BIST of all eight macros at once draws about 43 mW, eight times the full-load SRAM power.
     - serious
     - BIST tests one link's pair at a time.
     - bench ``mbist``; the IR script's BIST workload
   * - DR-11
     - ``spi_miso`` launched on the falling edge has only 7 ns, and a 4 mA pad takes 8.7 ns into 10 pF.
     - minor
     - A 30 mA output pad with its flop beside it.
     - sign-off timing of ``spi_miso`` in ``func``
   * - DR-12
     - In test mode the link tree is about 3 ns later than the core tree, so a chain hop between trees fails hold.
     - minor
     - Lockup latches where a chain changes tree, and hold repair in ``shift`` and ``capture``.
     - sign-off hold in ``shift`` and ``capture``; scan shift simulation on the final netlist
   * - DR-13
     - A 20 ns bound on Gray pointers into the link domain lets two pointer changes be in flight.
     - minor
     - Every crossing is bounded by the smaller of the two periods, 10 ns.
     - the SDC's ``set_max_delay`` values and sign-off's ``constrained`` check
   * - R2-1
     - After a lost header the parser hunts for 0xB8 inside the payload, where false headers pass the ECC about half
       the time and a false long packet swallows many good lines.
     - serious
     - After a lost header the parser ignores sync bytes until eight zero bytes in a row, and then accepts only an
       uncorrected header. A long one of the context's expected data type must also carry the expected word count.
       Each context keeps its expected count with the data type it came from, and a long packet of another data type
       replaces both.
     - bench ``link_errors``: a double error in a header block with sync bytes in the payload costs one line; bench
       ``valid_falls``, its ``embedded_data`` part: one lost header in a frame that opens with embedded data costs
       one line; its ``type_changes`` part: a lost line header after embedded data, and a lost line header ahead of
       closing embedded data, each cost only that packet
   * - R2-2
     - Raising ``spi_cs_n`` right after the 64th clock cleared the address and data of a write still crossing to the
       core.
     - serious
     - The request toggle, command, address and write data sit in flops that only ``rst_n`` clears.
     - bench ``spi``: ``spi_cs_n`` raised at the falling edge after the 64th clock
   * - R2-3
     - The stored length of a cut packet was open, so its read side could misframe the FIFO or send stale words.
     - serious
     - A cut packet keeps its word count and reserved length, its missing words are written as zeros, and it is sent
       with the CRC inverted. The cut falls where ``valid`` fell, at any byte of a block.
     - bench ``link_errors``: ``valid`` falls after 400 of 1600 bytes; bench ``valid_falls``: falls in the sync,
       header and payload blocks, in the check bits and right after a packet
   * - R2-4
     - A two-bit channel field left four of eight contexts unusable and folded channels 4 to 15 onto 0 to 3.
     - serious
     - Four-bit virtual channels in bindings, remap, parser and builder, with ``VC[3:2]`` in the ECC byte and the
       26-bit header ECC.
     - bench ``remap``: channels above 3 end to end

Clock architecture for idle power
---------------------------------

The clocking change for idle power (root gates and ungated flops beside each root, no balancing of gates against
flops, a gate on the test branch of ``core_clk``, ``link_clk`` at the southwest corner, ``rst_n`` held high in test
mode) was reviewed in the same way, against the requirements, the changed specification and the measured clock
power of run 17 per tree. Of the ungated flops, only the ``link_clk`` ones stayed beside their root after run 18.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - From run 17's clock power, removing the ungated trunk buffers (1.46 mW) leaves idle at 18.2% to 19.2% of full
       load at best and partial load near 66%, because the open link branches and the ungated flops stay.
     - serious
     - Measure clock and data power of all three workloads on the routed netlist, and cut the delay buffers and dummy
       loads of the open link branches too, which the tree builder no longer inserts.
     - ``make power-check`` and ``make clock-power`` on each layout
   * - CR-2
     - Without balancing, the four links' capture flops hang on branches of different length from the corner, and their
       spread can break the 0.6 ns limit of the link port registers.
     - serious
     - The link branches are compared after the trees are built; delay cells go ahead of an early link's root-gate
       driver where needed.
     - sign-off ``clocks`` (port registers) in ``func`` at every corner
   * - CR-3
     - The specification let a link's root gate close while the link was held, so a register access to a held link
       would find its port unclocked.
     - serious
     - None in the RTL, which already opens the gate while a request is pending. The specification now says so.
     - bench ``resets`` and ``contexts``: register access to a held link
   * - CR-4
     - The specification called the pointer synchronizers ungated, while they sit behind a gate that the write side's
       wake level opens. A flush that cleared the pointer and the wake level together could close that gate early.
     - serious
     - None in the RTL, which keeps the gate open while a flush is pending and the pointer is not zero. The
       specification now says so.
     - bench ``resets``: link and datapath reset in mid-packet
   * - CR-5
     - The floorplan document still placed ``link_clk`` in the middle of the west side.
     - minor
     - Floorplan document brought up to date.
     - CI floorplan check of the pad sides
   * - CR-6
     - After test mode the reset synchronizers and the link and flush holds contain pattern data.
     - minor
     - The test procedure ends with a low pulse on ``rst_n`` with ``test_mode`` low.
     - none; a procedure statement in the specification and integration notes

Status of the covering runs
---------------------------

The bench runs named above pass on the RTL of run 38 and, in sign-off's gate simulation, on its synthesized and
final netlists (14d0746). The layout checks below come from sign-off and the project's checks on that run unless a
row names another.

* DR-3: the ``remap`` run measures the first header byte at the pins against the interface's bound and passes. The
  output pads' delay is in sign-off's routed timing, which times ``out0_*`` and ``out1_*`` against their forwarded
  clocks at every corner, and the outputs meet setup and hold in run 32.
* DR-9: on the routed netlist with parasitics, idle is 18.8% and partial load 61.3% of full-load
  standard-cell power in run 38, against 18% and 60%. Both ratios are open. The clock network draws 40% to 49% of
  the power in the three workloads, and the part that runs at idle is common to all three (runs 18 to 20).
* DR-10: the project's IR check reports each rail for the three workloads, at 1.25 times full load and under the
  BIST workload (``mbist``, link 0's pair under test). The worst drop at 1.25 times full load is VDD 0.58%, VSS 0.35% and under
  BIST VDD 0.43%, VSS 0.43%, against 2% (run 38). Sign-off's own IR check passes too. Since run 21 every core supply pad has a strap
  of its own into the ring, and the VDD drop at 1.25 times full load fell from 0.84% (run 17) to 0.42% (run 20). Since run 30 the worst
  VDD drop sits at one ``core_clk`` tree buffer, about twice run 23's, while the average drop is unchanged.
* DR-11: ``spi_miso`` meets setup in ``func`` in run 32, with its flop beside its pad and the ``spi_sclk`` pad next
  to it. Run 19 missed it by 0.62 ns before that move.
* DR-12: hold in ``shift`` and ``capture`` is met at every corner in run 38 (worst 0.099 ns, fast corner). Run 30
  missed it by 0.077 ns on ``link2_data[3]``, whose hold cells the setup repair had trimmed for the chain head that
  shares them; a last stage now puts delay cells on the pin of any endpoint still short of hold (run 31). Every scan
  path between trees passes its lockup latch, and the scan shift simulation on the final netlist passes through all
  eight chains.
* CR-2: the link port registers meet the 0.6 ns limit in ``func`` at every corner in run 32, with eight delay cells
  ahead of the link root-gate drivers. In ``shift`` and ``capture`` the port registers, all now on the link trees and
  the SPI slave, meet the 1.5 ns limit at every corner (1.15 ns at the slow one).
* CR-3 and CR-4: the ``resets``, ``contexts`` and ``stopped_resets`` runs pass. ``stopped_resets`` found a line sent
  twice after a reset set and cleared with ``link_clk`` stopped, which 6ee15a5 and 367bffa mended in the read side.
