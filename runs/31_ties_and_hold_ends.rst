Run 31: shared tie cells and a hold stage at single endpoints
==============================================================

Two changes to the flow of run 30, each at the cause of one open item, built in the working checkout on the pinned
eight threads with the flow that ddbda2b commits. The stages up to the power grid were reused by content digest
from run 30's build; placement and everything after it were rebuilt.

Utilization: tie cells
----------------------

Run 30 read 53.01% against the plan's 52% and one point of room. Counting its cells by kind showed 3,920 tie cells
(28,450 um2, 0.5% of the core): the netlist clean-up (``repair_tie_fanout``) gives each tied pin a cell of its own,
and every flop of the kit has a reset pin, so each flop without a reset holds one, as do the SRAMs' mask and delay
pins (66 an SRAM). ``flow/place.tcl`` now lets the tied pins in each 30 um square share one tie cell, up to the
Liberty fanout limit of 8; pad pins keep their own::

  Ties: 2782 tie cells removed, their loads moved to a neighbour's tie

A first version edited the netlist between global placement and ``repair_design``, which then stopped with signal
11 in the delay calculation: the timing graph does not follow edits made through the database, and rebuilding it
(``sta::network_changed``) left the resizer's copy stale. The sharing now comes after the stage's last timing
command, just before the database is written, and the later stages read the netlist afresh. The routed chip then
reads::

  Standard cells: 55074, 910814 um2 (15.9% of the core)
  Macros: 8, 2113338 um2 (36.8% of the core)
  Utilization: 52.7%, plan 52%
  UTILIZATION PASS

that is 52.66%, against 53.01% in run 30.

Hold: endpoint stage
--------------------

Run 30's one miss (``link2_data[3]`` into its capture flop, -0.077 ns at the slow corner in ``shift`` and
``capture``) came from the setup stages' trim, which swapped a hold cell that the capture flop shares with chain
7's head. Three attempts before this one (runs 24, 28, 29) changed the order of the repairs, the trim's reach and
the constraints. This one adds a stage after the two setup stages instead (``flow/hold_list.tcl``,
``flow/hold_ends.tcl``): each mode and corner of the repairs is timed again on the routed and extracted wires, a
session each (42 s for all eight, four at a time), and each endpoint pin still short of its hold margin gets delay
cells on its own pin where functional and BIST setup at that pin keep 0.15 ns. A cell on the pin delays that
endpoint alone.

On a copy of run 30's routed database (``5_7_eco.odb``) the lists found the one miss at the slow corner and two at
the fast one (``link0_data[0]`` -0.009 ns, ``link2_data[3]`` -0.014 ns), and the stage gave::

  Ends: u_core/g_link[0].u_rx/u_capture.rise_data[0]$_DFF_P_/D gets 1 delay cells; setup 0.264 ns, 0.898 before
  Ends: u_core/g_link[2].u_rx/u_capture.rise_data[3]$_DFF_P_/D gets 1 delay cells; setup 0.363 ns, 0.990 before
  Ends: 2 delay cells added, 6 endpoints short of hold, 4 left

The four left were inside the margin but not failing (0.049 to 0.097 ns), with too little setup for a cell. Timed
again after routing, no scan-mode endpoint read below 0.049 ns at the slow or fast corner and functional setup
stayed at +0.09 ns. Sign-off was not run on that copy.

The first try on that copy was stopped: the stage overwrote the ECO script's record of every cell's place (a
variable of the same name), so that the wires of 54,179 nets were removed for rerouting. The stage's own names now
differ.

The layout
----------

The first build stopped in the second setup stage with signal 11 in ``repair_timing``'s buffer removal
(``stitchTrees`` after ``RSZ-0075 makeBufferedNet failed`` on a hold cell's net), a fault of this OpenROAD build
that later versions mend. The setup repair now skips buffer removal (hold cells were already untouchable there), and
the repairs on routed wires ran again from the first ECO stage. Between the two builds the tree stage's digest
gained ``flow/edit.tcl``, a file that the stage had already read in the first build, and its database was kept as
built rather than rebuilt. The release from a clean checkout (run 32) rebuilt it, byte for byte the same.

Slack by stage at the slow corner (setup) and the stage's own corner (hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
   * - Placement (ideal clocks)
     - -0.05 / -0.59
     -
   * - Global route, before / after the slow repair
     - -1.47 / -23.81, then +0.06 / 0
     - +0.27
   * - First setup stage on routed wires, before / after
     - -2.05 / -18.51, then -0.16 / -0.22
     - +0.19
   * - Second setup stage, before / after
     - -0.16 / -0.22, then +0.18 / 0
     - +0.19

The first setup stage started further out than run 30's: the capture-mode hold cells at the slow corner lay on the
functional paths of the SPI slave's ``spi_mosi`` flops and of the link capture flops (44 endpoints). The trim
swapped 29 of them for buffers, and the second stage 5 more. The endpoint lists then held one pin inside the hold
margin and none below zero::

  shift fast hold u_core/g_link[3].u_rx/u_capture.rise_data[1]$_DFF_P_/D 0.0736
  Ends: u_core/g_link[3].u_rx/u_capture.rise_data[1]$_DFF_P_/D left short of hold: 1 cells would leave 0.065 ns of setup
  Ends: 0 delay cells added, 1 endpoints short of hold, 1 left

So in this build the endpoint stage added nothing: hold was met by the stages before it, on a placement that the
tie sharing had changed. Sign-off's ``timing``, ``clocks`` and ``electrical`` groups on it::

  hold/shift/fast_1p32V_m40C pass 0.073151 ns (at least 0), link3_data[1] to u_core/g_link[3].u_rx/u_capture.rise_data[1]$_DFF_P_/D
  hold/capture/slow_1p08V_125C pass 0.18939 ns (at least 0), link2_data[3] to u_core/g_link[2].u_rx/u_capture.rise_data[3]$_DFF_P_/D
  port_skew/shift/slow_1p08V_125C/core_clk pass 1.1547 ns (at most 1.5), u_core/g_link[1].u_rx/u_capture.fall_ctl$_DFF_N_/CLK at 6.05, mean 4.896; 0 of 54 port registers over
  figures: period_ns=10 setup_slack_ns=0.18216 hold_slack_ns=0.073151 timed_endpoints=49007

The slack group failed only on the two pending rows for scan-mode hold, which no longer had anything to hold::

  fail pending/hold/shift/*: nothing fails under the pending row andover:slack:hold/shift/*: remove the row

Both rows and the utilization row were removed in ddbda2b.
