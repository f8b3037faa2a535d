# Andover-DES

Andover-DES is a four-link automotive camera deserializer and CSI-2 aggregator in IHP SG13G2. Four link receivers
capture 4-bit DDR links at 50 MHz, align and correct their (72,64) blocks, descramble them and parse the CSI-2
packets with per-virtual-channel line state. Four line FIFOs, each on two 1024x32 two-port SRAMs, hold about five
1280-pixel RAW10 lines per link. A remap and line scheduler grants whole lines to two output builders, which send
CSI-2 packets at one byte per 100 MHz core cycle. An SPI register bank and a March C- memory BIST complete the chip,
which has a 67-pad ring.

<img src="doc/images/andover_routed.png" width="320" alt="Routed chip: eight SRAMs in two columns, receivers on the west and south, the scheduler and builders on the east">

The picture is the routed layout of run 32 (commit ddbda2b).

## Status

Run 32 built the chip from a clean clone of ddbda2b with an empty home folder, on the pinned eight threads, and ran
sign-off and the project's checks as `make signoff` runs them; its record is in `runs/`. Sign-off's verdict:

    SIGNOFF PASS andover: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every sign-off group passes: setup, hold, slew, capacitance, port skew and clock slew in every mode at every
corner, DRC, LVS, equivalence, crossings, the gate simulation of every bench run on the final netlist, the grid,
routing, antennas, sign-off's IR check, coverage and the mutants (26 of 30). Every project check passes but one:
the idle and partial-load power ratios, which stay open in `signoff/pending`:

| Item | Figure (run 32) | Limit | Cause, in short |
|---|---|---|---|
| Idle and partial-load power | 22.9% and 62.6% of full load | 18% and 60% | the clock trees that run at idle (ungated `core_clk` net, open link branches) are common to every workload; three attempts in runs 18 to 20 |

The mutants check is not steady on this machine. Mutant 4 (`rtl/line_sched.sv:179`, `served[3]` stuck at 1 in the
winner's subtraction) changes no output, and sign-off replaces it once its proof shows that. When that proof does
not finish within the tool's time, the mutant counts as a survivor and the check reads 25 of 30 (83.3%, under the
85% bar). The RTL and bench were the same in all seven runs of the check on 2026-12-21: three CI runs, and four
repeats in the last CI clone at 12 and 6 jobs. Two read 25 of 30: the CI run at 941e5c1, and one repeat with the
top-level `patience` doubled, which does not change this proof's CPU limit. The other five read 26 of 30. No test can
catch an equivalent mutant, so this remains a known weakness of the check's run, not of the bench.

Since run 30, two flow changes closed the last timing miss and utilization. Placement now lets the tied pins in each
30 um square share one tie cell (2,782 fewer cells), which took utilization from 53.01% to 52.66%. A last stage
after the setup repairs times every mode and corner again and puts delay cells on the pin of any endpoint still
short of hold, where setup allows; in run 32 the stages before it had already met hold (worst +0.073 ns, against
-0.077 ns in run 30), and it added none. The setup repair no longer removes buffers, a move that crashed this
OpenROAD build (run 31). Run 33 rebuilt the stages that later commits changed (repeated code mended, the tree
report corrected) and got run 32's databases byte for byte. Runs 24 to 33 record each step, the failed ones too.

RTL freeze is declared at commit 097480d (specification, section "RTL freeze and core outline"), with a square core
of 2396.5 um for 52% utilization inside the 3.1 mm die. The RTL changed since for three reasons, each from a failing
check: a gate on the test branch of `core_clk` for idle power (power check), a read-side flush that empties a FIFO
when a reset is set and cleared while `link_clk` is stopped (bench run `stopped_resets`, then sign-off setup in run
21), and assertions on the link root gate's enable. The header ECC check and the parser's reset were also rewritten
without repeated code, and each was proven equivalent to its old form.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode, slow to fast corner | no negative slack | met, worst +0.182 ns | sign-off `slack`, run 32, ddbda2b |
| Hold, every mode | no negative slack | met, worst +0.073 ns (`shift`, fast corner) | sign-off `slack`, run 32, ddbda2b |
| Outputs against the forwarded clocks, `spi_miso` | 4.5 ns and 40 ns budgets | met | sign-off `slack`, run 32, ddbda2b |
| Clock-pin slew, typical | 150 ps | met | sign-off `clocks`, run 32, ddbda2b |
| Port skew, `link_clk` | 0.6 ns from the mean | met | sign-off `clocks`, run 32, ddbda2b |
| Port skew, `shift` and `capture` | 1.5 ns from the mean | 1.15 ns slow, 0.87 typical, 0.70 fast | sign-off `clocks`, run 32, ddbda2b |
| Slew and capacitance | Liberty and SDC limits | met | sign-off `electrical`, run 32, ddbda2b |
| DRC | clean | clean (863 rules) | sign-off `drc`, run 32, ddbda2b |
| LVS, equivalence, gate simulation, crossings | clean | pass | sign-off, run 32, ddbda2b |
| Static IR drop, sign-off | 1.6% at full-load power | pass (VDD 0.16%, VSS 0.12%) | sign-off `ir`, run 32, ddbda2b |
| Static IR drop per rail, 1.25 times full load | 2% | VDD 0.89%, VSS 0.42% | `make ir-check`, run 32, ddbda2b |
| Scan shift through every chain | every bit at its cycle | 8 chains of 769 flops, 17 lockup latches, no mismatch | `make scan-check`, run 32, ddbda2b |
| Idle standard-cell power | at most 18% of full load | 22.9% of 25.29 mW (open) | `make power-check`, routed netlist, run 32, ddbda2b |
| Partial-load standard-cell power | at most 60% of full load | 62.6% (open) | `make power-check`, routed netlist, run 32, ddbda2b |
| Flops behind a clock gate | at least 90% | 98.4% (6,051 of 6,152 flops) | `make gating-check`, run 32, ddbda2b |
| SRAM enables at idle and on idle links | none | none | `make sram-idle-check`, run 32, ddbda2b |
| Control outputs after reset (Icarus, four-state) | never unknown | none unknown | `make reset-x-check`, run 32, ddbda2b |
| Utilization | 52%, one point of room | 52.66% routed | `make utilization`, run 32, ddbda2b |
| Throughput at full load | 1.0 byte per cycle, no line lost | 1.0 byte per cycle, 0 lines lost | sign-off `bench`, run 32, ddbda2b |
| Logic cells (sign-off count) | nearest 32,000 with 4 to 16 contexts | 42,901 with 4 contexts | sign-off `size`, run 32, ddbda2b |
| Line and branch coverage | 90% each | 99.2%, 98.3% | sign-off `coverage`, run 32, ddbda2b |
| Mutants caught | 85% of 30, 70% of 20 in control | 87% (26 of 30), 80% (16 of 20) | sign-off `mutants`, run 32, ddbda2b |
| Hand-off views, read back | every view | all read back: GDS, LEF, Liberty and SPEF at three corners, SDC of four modes, three netlists | `make views views-bad`, run 32, ddbda2b |

### Power and IR drop of the three workloads

Final netlist of run 32 with its parasitics at the typical corner, in each workload's window of the bench run. The
SRAM and pad figures rest on their Liberty views alone, so they are estimates. The IR drop is the static drop of
each core rail from the supply pads, for the power of the window, scaled where the row says so. The worst VDD drop
in every row sits at one `core_clk` tree buffer near (2096, 1444) um, where run 23 read about half as much.

| Workload | Standard cells (mW) | Of full load | SRAMs (mW, estimate) | Pads (mW, estimate) | IR drop VDD | IR drop VSS |
|---|---|---|---|---|---|---|
| Full load | 25.29 | 100.0% | 0.783 | 92.9 | 0.71% | 0.33% |
| Partial load | 15.84 | 62.6% | 0.393 | 46.2 | 0.60% | 0.27% |
| Idle | 5.80 | 22.9% | 0.005 | 0.1 | 0.51% | 0.21% |
| Full load x1.25 (limit 2%) | | | | | 0.89% | 0.42% |
| Memory BIST, link 0's pair | | | | | 0.61% | 0.49% |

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
run rebuilt run 20's layout bit for bit, and run 32 rebuilt run 31's, stage by stage. `make signoff`
rebuilds the chip from the RTL to GDS in `build/andover` (39 minutes of stages in run 32), runs `signoff run signoff/andover.toml`, the project's own checks on the final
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
