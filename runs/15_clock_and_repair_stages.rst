Run 15: clock repeaters, capture delays and single-corner repair
================================================================

A second build of the frozen RTL (folder ``build/b``) took the fixes for run 14's misses through the flow in three
steps, each judged by sign-off's timing checks on its own layout.

The clock stage now adds repeaters on long leaf nets, a driver beside each forwarded-clock pad, and a delay cell
ahead of each rising-edge link capture flop, and ties the output delay cells' supplies before they are frozen.
After global routing, repair runs again in sessions with one corner's views each (slow, then fast in each mode).
After detailed routing, a repair on the extracted wires at the slow corner reroutes only the nets it touches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Setup WNS, slow (ns)
     - +0.25
     - +0.23
   * - Hold WNS (ns)
     - -0.049 (slow, 1 endpoint)
     - -0.073 (fast, 6 endpoints in ``shift``)
   * - Clock-pin slew, typical (ps)
     - 438 on 245 pins
     - under 150 on every pin
   * - ``link_clk`` port skew, slow (ns)
     - 1.01
     - within 0.6
   * - Port skew in ``shift``, slow (ns)
     - 2.40
     - 2.48
   * - Slew and capacitance misses, slow
     - 3.8 ns, 431 fF
     - 2.60 ns on 11 pins, 370 fF on 3
   * - Grid, IR drop
     - 72 pins unconnected, IR not run
     - pass, pass

The first attempt at the repair on routed wires extracted the database in the same session and stopped in the
router (``DRT-1010 Unsupported non-orthogonal wire``), since extraction rewrites the router's patches. The
extraction now runs in a session of its own. ``repair_design`` on extracted wires still passes nets that its own
estimate finds short, so each net left over the limit gets an ``sg13g2_buf_8`` beside its driver. One
register-bank net kept 3.3 ns of slew even so and is listed.

The hold misses of this run were in ``shift`` at the fast corner, which the two-corner sessions had not seen. Hold
at the fast corner is now repaired in ``func``, ``shift`` and ``capture`` sessions of its own with a 0.15 ns margin,
which took ``shift`` from -0.25 ns to +0.12 ns on the global-route wires. That change was taken through routing
only in the release run (run 16).

On this layout the project's checks found 98.4% of flops behind a gate, no SRAM enabled at idle or on idle links,
no control output unknown after reset, and utilization at 52.7%. The scan shift passed through all eight chains,
and the IR drop per rail at 1.25 times full load was under 1%. The power ratios failed on the routed netlist, with
idle at 24.0% and partial load at 62.9% of full load. The clock trees, which the synthesized netlist of run 10 did
not have, take 3.4 of the 6.0 mW at idle::

  cts_buffers   2142 cells  2.455 mW
  flops         6149 cells  1.832 mW
  repeaters      287 cells  0.492 mW

The buffers of the ungated ``core_clk`` registers (0.57 mW) and of the four open link branches (0.54 mW) are the
largest parts. No fix for this was tried in this run.
