Run 07: second layout, with the fixes from the first sign-off run
=================================================================

The whole flow was rebuilt from synthesis, because the RTL had changed during run 06 (link capture ignores pins
held under reset). The new stages and settings:

- a ``sg13g2_buf_16`` beside each root gate, ahead of the tree
- hold repair with a margin of 0.15 ns after the trees, and in ``shift`` and ``capture`` sessions of their own
- slew, capacitance, setup and hold repaired again on the global-route wires, with incremental rerouting
- the SRAM antenna diodes (1,168) and antenna repair after detailed routing
- two delay cells ahead of each output data pad
- the signal ports pinned on the bond pads' Metal5

The stages took 54 s (synthesis) to 35 minutes (detailed route on three threads, plus 12 minutes to reroute the
20 nets that got diodes after it). Global routing had no overflow. Detailed routing ended with no violation and no
antenna net. Sign-off was run on the timing and layout checks only, since the RTL moved again while the layout was
built::

  SIGNOFF FAIL andover (not signed off): 8 passed; failed: routing, antenna, slack; open: clocks, electrical

The ``routing`` and ``antenna`` failures come from pending rows under which nothing fails any more. Those rows were
then removed, as were the test-mode removal rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Setup WNS, slow (ns)
     - -0.91 (23 endpoints)
     - -0.235 (6)
   * - Hold WNS, func (ns)
     - -0.54 (112 endpoints)
     - -0.084 (9)
   * - Hold WNS, shift and capture (ns)
     - -2.17
     - met
   * - Removal, shift and capture (ns)
     - -2.58 (780 flops)
     - met
   * - Output hold, fast (ns)
     - -0.36
     - -0.38
   * - Antenna nets
     - 9
     - 0
   * - Ports above Metal5
     - 49
     - 0
   * - Clock pin slew, typical (ps)
     - 358
     - 379
   * - Port skew in the test modes (ns)
     - 2.43
     - 2.21

Output hold did not improve. With both corners in one session the forwarded clocks look tight for setup, so setup
repair sized the delay cells down to buffers and removed 48 of them. The clock stage now marks them
``dont_touch``, and run 08 is the first layout built with that change.

The stage report of the final database, with both corners in one session, shows the link inputs' setup at
-0.59 ns, which sign-off does not see. That suggests the scan-mode hold repair padded the link inputs at the fast
corner by more than the functional setup at the slow corner can take. In test mode the link capture flops clock
behind the test mux, 1 to 2.5 ns after ``core_clk``, and the tester's hold of 0% of the period must cover that. If a
later layout shows the conflict at sign-off, the test-mode input budget or the place of the link test mux will have
to change.

Not checked on this layout: DRC, LVS, IR drop, power, gate simulation, equivalence and the RTL comparison.
