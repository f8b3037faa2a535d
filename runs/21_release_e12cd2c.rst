Run 21: make signoff from a clean checkout of e12cd2c
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of e12cd2c, with an empty home and an empty build folder,
on the pinned eight threads. The layout came out bit for bit as run 20's (the final netlist and DEF have the same
checksums), which confirms that a stage repeats exactly at a fixed thread count. Sign-off's verdict::

  SIGNOFF FAIL andover (not signed off): 23 passed; failed: crossings, drc, slack; open: mutants, clocks, electrical

What failed, and what followed:

- ``drc``: the new pad straps broke three top-metal rules, ``Slt.c.TM1`` and ``Slt.c.TM2`` (no slit in a shape
  wider than 30 um, 6 markers), ``TM2.b`` (a 1 um notch between a strap and its own ring's corner, 2 markers) and
  ``TM2.bR`` (5 um between wide lines that run side by side for more than 50 um, 2 markers). From 2631e02 the straps
  are 28 um wide, stay 10 um inside the ring's ends and lie over, or 5 um clear of, the ring's own pad stubs.
- ``slack``: setup -0.391 ns from the read side's committed-pointer synchronizer to its read pointer, through the
  flush drain of 6ee15a5, and -0.022 ns on ``spi_miso``. From 367bffa each drain step is decided a cycle ahead.
- ``electrical``: 18 pins over the slew limit, worst 3.10 ns on the scan enable of the link flops that the tree
  stage moves to the corner, which ``repair_design`` had left alone because case analysis holds it constant. From
  3082c91 that repair runs with the test controls free.
- ``crossings``: two configuration entries matched nothing. Synthesis now keeps the Gray flop for the read pointer's
  top bit, and ``rst_n`` is held high in both scan modes. Both entries are mended in 1fca8b2.
- ``clocks``: port skew in ``shift`` and ``capture`` at 3.04 ns (slow) and 1.93 ns (typical) against 1.5 ns.

LVS, equivalence, the gate simulation of all eleven bench runs on the synthesized and final netlists (``mbist``
included), the grid, routing, antennas, power and sign-off's IR check passed. The project's checks were stopped
after the power check, which gave run 20's figures, once the next release run had started.
