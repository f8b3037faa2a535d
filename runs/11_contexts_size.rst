Run 11: first synthesis and the number of contexts
==================================================

The plan sized the chip at about 32,000 cells with eight contexts a link and set ``VC_CONTEXTS`` (accepted 4 to 16)
after the first synthesis to come nearest that count. Sign-off's ``size`` check on the synthesized netlist::

  VC_CONTEXTS = 8   logic_cells=42949 registers=7536   (d60549f)
  VC_CONTEXTS = 4   logic_cells=36736 registers=6048   (scratch build of d60549f with the parameter at 4)

A context costs about 1,550 cells over the four links, not the 400 of the plan, and the count falls short of 32,000
at every allowed value, so ``VC_CONTEXTS`` is 4. The idle-power rework of the aligner (run 10) later added a rotator,
which brought the count to 40,806 at f89df2d.
