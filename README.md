# Andover-DES

Andover-DES is a four-link automotive camera deserializer and CSI-2 aggregator in IHP SG13G2. Four link receivers
capture 4-bit DDR links at 50 MHz, align and correct their (72,64) blocks, descramble them and parse the CSI-2
packets with per-virtual-channel line state. Four line FIFOs, each on two 1024x32 two-port SRAMs, hold about five
1280-pixel RAW10 lines per link. A remap and line scheduler grants whole lines to two output builders, which send
CSI-2 packets at one byte per 100 MHz core cycle. An SPI register bank and a March C- memory BIST complete the chip,
which has a 67-pad ring.

<img src="doc/images/andover_routed.png" width="320" alt="Routed chip: eight SRAMs in two columns, receivers on the west and south, the scheduler and builders on the east">

The picture is the routed layout of the release run, run 23 (commit 2631e02).

## Status

The chip is not signed off. `make signoff` from a clean checkout of 2631e02, at the pinned eight threads, ended in
`SIGNOFF FAIL andover (not signed off): 25 passed; failed: slack; open: mutants, clocks, electrical` (run 23). DRC,
LVS, equivalence, crossings, the gate simulation of all eleven bench runs on the final netlist, the grid, routing,
antennas and sign-off's IR check pass. Timing misses by 0.038 ns on one setup path in `func` and `bist` and by 0.085
ns on one hold path in the scan modes, which the run's commit had no pending row for, so sign-off counted `slack` as
failed. `signoff/pending` now lists both. `signoff run signoff/andover.toml --release` on the same build, which allows
nothing open, passes 26 items and fails on mutants, slack, clocks and electrical.

The items still open stand in `signoff/pending`, each with its figure and cause:

| Item | Figure (run 23) | Limit | Cause, in short |
|---|---|---|---|
| Idle and partial-load power | 23.0% and 62.7% of full load | 18% and 60% | the clock trees that run at idle (ungated `core_clk` net, open link branches) are common to every workload; three attempts in runs 18 to 20 |
| Port skew, `shift` and `capture` | 2.71 ns slow, 1.65 ns typical | 1.5 ns from the mean | the `link_clk` trees behind the test mux arrive about 2.7 ns after the `core_clk` port registers |
| Setup, `func` and `bist` | -0.038 ns, one endpoint | 0 | `spi_mosi` to the SPI slave's shift register, left by the repair on routed wires |
| Hold, `shift` and `capture` | -0.085 ns typical | 0 | one link input in the scan modes, whose tester timing the repair on routed wires does not see |
| Slew | 2.73 ns on 4 pins | 2.51 ns | one long net in link 2's receiver, which passes at the nominal extraction |
| Mutants caught | 25 of 30 (83%) | 85% | five survivors that the pins cannot show in zero-delay simulation |

RTL freeze is declared at commit 097480d (specification, section "RTL freeze and core outline"), with a square core
of 2396.5 um for 52% utilization inside the 3.1 mm die. The RTL changed since for three reasons, each from a failing
check: a gate on the test branch of `core_clk` for idle power (power check), a read-side flush that empties a FIFO
when a reset is set and cleared while `link_clk` is stopped (bench run `stopped_resets`, then sign-off setup in run
21), and assertions on the link root gate's enable. The header ECC check and the parser's reset were also rewritten
without repeated code, and each was proven equivalent to its old form.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode, slow to fast corner | no negative slack | -0.038 ns in `func` and `bist` on one endpoint (open), met in `shift` and `capture` | sign-off `slack`, run 23, 2631e02 |
| Hold, every mode | no negative slack | met in `func` and `bist`; -0.085 ns in `shift` and `capture` on one path (open) | sign-off `slack`, run 23, 2631e02 |
| Outputs against the forwarded clocks, `spi_miso` | 4.5 ns and 40 ns budgets | met | sign-off `slack`, run 23, 2631e02 |
| Clock-pin slew, typical | 150 ps | met | sign-off `clocks`, run 23, 2631e02 |
| Port skew, `link_clk` | 0.6 ns from the mean | met | sign-off `clocks`, run 23, 2631e02 |
| Port skew, `shift` and `capture` | 1.5 ns from the mean | 2.71 ns (open) | sign-off `clocks`, run 23, 2631e02 |
| Slew and capacitance | Liberty and SDC limits | slew 2.73 ns on 4 pins (open), capacitance met | sign-off `electrical`, run 23, 2631e02 |
| DRC | clean | clean | sign-off `drc`, run 23, 2631e02 |
| LVS, equivalence, gate simulation, crossings | clean | pass | sign-off, run 23, 2631e02 |
| Static IR drop, sign-off | 1.6% at full-load power | pass | sign-off `ir`, run 23, 2631e02 |
| Static IR drop per rail, 1.25 times full load | 2% | VDD 0.48%, VSS 0.43% | `make ir-check`, run 23, 2631e02 |
| Scan shift through every chain | every bit at its cycle | 8 chains of 769 flops, no mismatch | `make scan-check`, run 23, 2631e02 |
| Idle standard-cell power | at most 18% of full load | 23.0% of 25.12 mW (open) | `make power-check`, routed netlist, run 23, 2631e02 |
| Partial-load standard-cell power | at most 60% of full load | 62.7% (open) | `make power-check`, routed netlist, run 23, 2631e02 |
| Flops behind a clock gate | at least 90% | 98.4% (6,051 of 6,152 flops) | `make gating-check`, run 23, 2631e02 |
| SRAM enables at idle and on idle links | none | none | `make sram-idle-check`, run 23, 2631e02 |
| Control outputs after reset (Icarus, four-state) | never unknown | none unknown | `make reset-x-check`, run 23, 2631e02 |
| Utilization | 52% | 53.0% routed | `make utilization`, run 23, 2631e02 |
| Throughput at full load | 1.0 byte per cycle, no line lost | 1.0 byte per cycle, 0 lines lost | sign-off `bench`, run 23, 2631e02 |
| Logic cells (sign-off count) | nearest 32,000 with 4 to 16 contexts | 42,901 with 4 contexts | sign-off `size`, run 23, 2631e02 |
| Line and branch coverage | 90% each | 99.2%, 98.3% | sign-off `coverage`, run 23, 2631e02 |
| Mutants caught | 85% of 30, 70% of 20 in control | 83% (open), 85% | sign-off `mutants`, run 23, 2631e02 |
| Hand-off views, read back | every view | all read back: GDS, LEF, Liberty and SPEF at three corners, SDC of four modes, three netlists | `make views views-bad`, run 23, 2631e02 |

### Power and IR drop of the three workloads

Final netlist of run 23 with its parasitics at the typical corner, in each workload's window of the bench run. The
SRAM and pad figures rest on their Liberty views alone, so they are estimates. The IR drop is the static drop of
each core rail from the supply pads, for the power of the window, scaled where the row says so.

| Workload | Standard cells (mW) | Of full load | SRAMs (mW, estimate) | Pads (mW, estimate) | IR drop VDD | IR drop VSS |
|---|---|---|---|---|---|---|
| Full load | 25.12 | 100.0% | 0.783 | 92.9 | 0.38% | 0.34% |
| Partial load | 15.75 | 62.7% | 0.393 | 46.2 | 0.29% | 0.27% |
| Idle | 5.79 | 23.0% | 0.005 | 0.1 | 0.22% | 0.22% |
| Full load x1.25 (limit 2%) | | | | | 0.48% | 0.43% |
| Memory BIST, link 0's pair | | | | | 0.40% | 0.43% |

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
