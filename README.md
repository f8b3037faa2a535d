# Andover-DES

Andover-DES is a four-link automotive camera deserializer and CSI-2 aggregator in IHP SG13G2. Four link receivers
capture 4-bit DDR links at 50 MHz, align and correct their (72,64) blocks, descramble them and parse the CSI-2
packets with per-virtual-channel line state. Four line FIFOs, each on two 1024x32 two-port SRAMs, hold about five
1280-pixel RAW10 lines per link. A remap and line scheduler grants whole lines to two output builders, which send
CSI-2 packets at one byte per 100 MHz core cycle. An SPI register bank and a March C- memory BIST complete the chip,
which has a 67-pad ring.

<img src="doc/images/andover_routed.png" width="320" alt="Routed chip: eight SRAMs in two columns, receivers on the west and south, the scheduler and builders on the east">

The picture is the routed layout of run 30 (commit 1f96421).

## Status

The chip is not signed off. Run 30 rebuilt the layout of 1f96421 on the pinned eight threads, its stages up to
detailed routing reused by content digest from run 27's build, and ran sign-off and the project's checks as
`make signoff` runs them. No clone of 1f96421 was built from nothing. Sign-off's verdict:

    SIGNOFF OPEN andover (not signed off): 28 passed; open: slack

Setup, slew, capacitance and port skew in every mode, DRC, LVS, equivalence, crossings, the gate simulation of all
eleven bench runs on the final netlist, the grid, routing, antennas, sign-off's IR check and the mutants (26 of 30)
pass. One hold path in the scan modes misses, and the project's power and utilization checks fail.

The items still open stand in `signoff/pending`, each with its figure and cause:

| Item | Figure (run 30) | Limit | Cause, in short |
|---|---|---|---|
| Idle and partial-load power | 23.0% and 62.7% of full load | 18% and 60% | the clock trees that run at idle (ungated `core_clk` net, open link branches) are common to every workload; three attempts in runs 18 to 20 |
| Hold, `shift` and `capture` | -0.077 ns slow, one endpoint | 0 | `link2_data[3]` into its capture flop: the setup stage's trim took a hold cell that the input's capture flop shares with chain 7's head; attempts in runs 24, 28 and 29 |
| Utilization | 53.01% | 52% plus one point | the cells that keep the scan modes' port registers together added about 600 um2 to run 23's 52.95% |

Since run 23, port skew in `shift` and `capture` went from 2.71 ns to 1.17 ns at the slow corner (limit 1.5):
every chain now starts and ends on a receiver flop, the ten output pads without a chain are held low in test mode,
and delay cells on the `spi_sclk` mux's test input bring the SPI slave's port registers to the link capture flops.
The repair on routed wires runs one corner and mode a stage on wires scaled to the corner: hold in `func`,
`shift` and `capture`, then setup and slew at the slow corner twice, with hold cells on functional paths trimmed
rather than resized. That met setup (run 23: -0.038 ns), slew (2.73 ns) and the SRAM input limit. A bench check of
an SPI read while `core_clk` is stopped took the mutants to 26 of 30. Runs 24 to 29 record each step, the failed ones
too.

RTL freeze is declared at commit 097480d (specification, section "RTL freeze and core outline"), with a square core
of 2396.5 um for 52% utilization inside the 3.1 mm die. The RTL changed since for three reasons, each from a failing
check: a gate on the test branch of `core_clk` for idle power (power check), a read-side flush that empties a FIFO
when a reset is set and cleared while `link_clk` is stopped (bench run `stopped_resets`, then sign-off setup in run
21), and assertions on the link root gate's enable. The header ECC check and the parser's reset were also rewritten
without repeated code, and each was proven equivalent to its old form.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode, slow to fast corner | no negative slack | met, worst +0.090 ns | sign-off `slack`, run 30, 1f96421 |
| Hold, every mode | no negative slack | met in `func` and `bist`; -0.077 ns in `shift` and `capture` on one path (open) | sign-off `slack`, run 30, 1f96421 |
| Outputs against the forwarded clocks, `spi_miso` | 4.5 ns and 40 ns budgets | met | sign-off `slack`, run 30, 1f96421 |
| Clock-pin slew, typical | 150 ps | met | sign-off `clocks`, run 30, 1f96421 |
| Port skew, `link_clk` | 0.6 ns from the mean | met | sign-off `clocks`, run 30, 1f96421 |
| Port skew, `shift` and `capture` | 1.5 ns from the mean | 1.17 ns slow, 0.87 typical, 0.70 fast | sign-off `clocks`, run 30, 1f96421 |
| Slew and capacitance | Liberty and SDC limits | met | sign-off `electrical`, run 30, 1f96421 |
| DRC | clean | clean (863 rules) | sign-off `drc`, run 30, 1f96421 |
| LVS, equivalence, gate simulation, crossings | clean | pass | sign-off, run 30, 1f96421 |
| Static IR drop, sign-off | 1.6% at full-load power | pass (VDD 0.16%, VSS 0.12%) | sign-off `ir`, run 30, 1f96421 |
| Static IR drop per rail, 1.25 times full load | 2% | VDD 0.88%, VSS 0.40% | `make ir-check`, run 30, 1f96421 |
| Scan shift through every chain | every bit at its cycle | 8 chains of 769 flops, 17 lockup latches, no mismatch | `make scan-check`, run 30, 1f96421 |
| Idle standard-cell power | at most 18% of full load | 23.0% of 25.20 mW (open) | `make power-check`, routed netlist, run 30, 1f96421 |
| Partial-load standard-cell power | at most 60% of full load | 62.7% (open) | `make power-check`, routed netlist, run 30, 1f96421 |
| Flops behind a clock gate | at least 90% | 98.4% (6,051 of 6,152 flops) | `make gating-check`, run 30, 1f96421 |
| SRAM enables at idle and on idle links | none | none | `make sram-idle-check`, run 30, 1f96421 |
| Control outputs after reset (Icarus, four-state) | never unknown | none unknown | `make reset-x-check`, run 30, 1f96421 |
| Utilization | 52%, one point of room | 53.01% routed (open) | `make utilization`, run 30, 1f96421 |
| Throughput at full load | 1.0 byte per cycle, no line lost | 1.0 byte per cycle, 0 lines lost | sign-off `bench`, run 30, 1f96421 |
| Logic cells (sign-off count) | nearest 32,000 with 4 to 16 contexts | 42,901 with 4 contexts | sign-off `size`, run 30, 1f96421 |
| Line and branch coverage | 90% each | 99.2%, 98.3% | sign-off `coverage`, run 30, 1f96421 |
| Mutants caught | 85% of 30, 70% of 20 in control | 87% (26 of 30), 80% (16 of 20) | sign-off `mutants`, run 30, 1f96421 |
| Hand-off views, read back | every view | all read back: GDS, LEF, Liberty and SPEF at three corners, SDC of four modes, three netlists | `make views views-bad`, run 30, 1f96421 |

### Power and IR drop of the three workloads

Final netlist of run 30 with its parasitics at the typical corner, in each workload's window of the bench run. The
SRAM and pad figures rest on their Liberty views alone, so they are estimates. The IR drop is the static drop of
each core rail from the supply pads, for the power of the window, scaled where the row says so. The worst VDD drop
in every row sits at one `core_clk` tree buffer near (2096, 1444) um, where run 23 read about half as much.

| Workload | Standard cells (mW) | Of full load | SRAMs (mW, estimate) | Pads (mW, estimate) | IR drop VDD | IR drop VSS |
|---|---|---|---|---|---|---|
| Full load | 25.20 | 100.0% | 0.783 | 92.9 | 0.70% | 0.32% |
| Partial load | 15.80 | 62.7% | 0.393 | 46.2 | 0.59% | 0.25% |
| Idle | 5.79 | 23.0% | 0.005 | 0.1 | 0.50% | 0.19% |
| Full load x1.25 (limit 2%) | | | | | 0.88% | 0.40% |
| Memory BIST, link 0's pair | | | | | 0.60% | 0.50% |

## Building and testing

The project needs the machine's tools on `PATH`: the sign-off command `signoff`, whose SIGNOFF PASS alone signs the
chip off, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every result and may be a link to a cache folder.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks on the RTL, the flow from synthesis
through global placement with the floorplan check (which must also fail on a broken floorplan), and sign-off's early
constraint check on the placed database. `make model` rewrites the bench vectors from the reference model.

Every flow stage runs on eight threads, pinned in the Makefile (`FLOW_THREADS`) and kept in each stage's digest,
because placement, the trees and routing come out differently at another thread count. At eight threads the release
run rebuilt run 20's layout bit for bit. `make signoff` rebuilds the chip from the RTL to GDS in `build/andover`
(41 minutes in run 23), runs `signoff run signoff/andover.toml`, the project's own checks on the final
netlist, SPEF and database, and writes and reads back the hand-off views. Each OpenROAD stage saves its database and
reruns only when the content of its inputs changes. The own checks, which `make checks-bad` also runs on their
hand-made bad inputs, are:

| Target | Check |
|---|---|
| `scan-check` | shift through all eight scan chains on the final netlist (Verilator) |
| `reset-x-check` | no control output unknown after reset (Icarus, four-state) |
| `power-check` | standard-cell power at full load, partial load and idle, typical corner, and the ratios |
| `clock-power` | clock power per tree and per gate in each power window (a report) |
| `gating-check` | share of flops behind a clock gate |
| `sram-idle-check` | no SRAM enable at idle or on idle links |
| `utilization` | cells and macros over the core |
| `ir-check` | static IR drop per rail at each workload, held to 2% at 1.25 times full load |
| `views`, `views-bad` | hand-off views from the final database, each read back in a fresh session |

Memory BIST of all eight SRAMs, started and read over SPI, runs on the final netlist in sign-off's gate simulation
(`gatesim`), which runs every bench run, `mbist` included, on the synthesized and the final netlist.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `andover_chip` |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated vectors |
| `constraints/` | SDC for the modes `func`, `bist`, `shift` and `capture` |
| `flow/`, `scripts/` | ORFS synthesis settings, the OpenROAD stages, the views and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `runs/` | table and records of the runs that decided something |
