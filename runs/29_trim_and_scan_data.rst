Run 29: a narrower trim and a false path to the scan data pins, withdrawn
==========================================================================

Run 28's one hold miss came from a trimmed delay cell that a chain head's scan data path shared with a capture
flop's data path, trimmed to meet functional setup into the chain head's scan data pin. Two changes were tried
in the second checkout:

1. The trim took only cells past the path's last branch, and acted below 0.05 ns of slack instead of 0.15 ns. On
   run 28's routed database the first slow stage then stopped at -0.21 ns, and the second at -0.22 ns, on the same
   chain head's scan data pin (``g_link[3].u_rx/u_align/g_slot[7].held[2]``), since every cell on that path lies
   ahead of the branch. Sign-off was not run on this layout.
2. The scan inputs' paths to the scan data pins were made false in ``func`` and ``bist`` (40c4154, 0e7ac06), where
   ``scan_en`` is low and those pins never load, as sign-off's equivalence check with the test controls low
   proves. The constraint changed every stage from the floorplan on, so the layout was rebuilt from there
   (placement came out with the same slack as run 27). Sign-off's ``timing``, ``clocks`` and ``electrical`` groups::

     fail setup/func/slow_1p08V_125C: -4.2522 ns (at least 0), u_core/u_sched/g_link[2].u_channel/u_commit_sync.g_bit[10].u_sync.q$_DFF_PN0_/Q to u_core/u_sched/g_link[2].u_channel/clocked$_DFF_PN0_/D; 15 of 13438 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.14445 ns (at least 0), u_core/u_sched/g_link[2].u_channel/u_commit_sync.g_bit[6].u_sync.q$_DFF_PN0_/Q to u_core/u_sched/g_link[2].u_channel/drain_due$_DFF_PN0_/D

   Without the scan inputs' functional hold repair, the scan modes' repairs before routing started further out
   (-5.50 ns against -4.62 in ``shift`` after the trees, and -1.93 ns after global routing, which that stage left at
   -1.20) and spread their delay cells differently. The shift stage on routed wires then put eight more on link
   2's commit-pointer paths into the read channel (``hold22298`` to ``hold22305``), where functional setup has
   under 10 ns, and the narrower trim could not take them.

Neither change met its aim, and together they lost 4 ns, so both were withdrawn: the constraints and the trim are
back to run 28's, and run 30 rebuilds that flow's layout for the release figures. The false path remains a sound
exception, but with it the scan-mode hold repairs need a guard on functional setup that they do not have.
