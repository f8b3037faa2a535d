# Andover-DES

Andover-DES is a four-link automotive camera deserializer and CSI-2 aggregator in IHP SG13G2. Four link receivers
capture 4-bit DDR links at 50 MHz, align and correct their (72,64) blocks, descramble them and parse the CSI-2
packets with per-virtual-channel line state. Four line FIFOs, each on two 1024x32 two-port SRAMs, hold about five
1280-pixel RAW10 lines per link. A remap and line scheduler grants whole lines to two output builders, which send
CSI-2 packets at one byte per 100 MHz core cycle. An SPI register bank and a March C- memory BIST complete the chip,
which has a 67-pad ring.

<img src="doc/images/andover_routed.png" width="320" alt="Routed chip: eight SRAMs in two columns, receivers on the west and south, the scheduler and builders on the east">

The picture is the routed layout of run 38 (commit 14d0746), which passes sign-off.

## Status

The design is not signed off, because the project's power check fails; the sign-off command passes the current
layout. Run 38 (commit 14d0746, the current RTL) was built with `make signoff SIGNOFF_FLAGS=--record` in the working
checkout on the pinned eight threads, and gave `SIGNOFF PASS andover: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`. The run record is `runs/38_setup_trim_14d0746.rst`. Every own check passes except the
power check, whose idle and partial-load ratios stay open:

| Item | Best figure | Limit | What limits it |
|---|---|---|---|
| Idle and partial-load power | 18.8% and 61.3% of 23.25 mW at full load (run 38) | 18% and 60% | What still runs at idle is mostly the receivers' front-end flops and logic (1.84 mW sequential, 0.79 mW combinational) and 1.73 mW of clock network. Three attempts at the tree level failed before (runs 18 to 20); run 36's lean trees took 1.5 mW off idle power, and runs 37 and 38 kept them. |

Release 1.0 listed this miss at 22.9% and 62.6%; run 38 does not exceed those figures. The flow has no ECO script
or metal patch outside its own stages, so none is kept for an earlier layout. No clean-clone build or `signoff run
--release` has been made of runs 35 to 38, so there is no release after 1.0.

### Releases

| Release | Commit | Built by | Verdict |
|---|---|---|---|
| 1.0 | 0193b08 | run 34: `make signoff` from a clean clone, then `signoff run --release` on its build | Not signed off: the project's power check fails, with idle at 22.9% and partial load at 62.6% of full load against 18% and 60%. The sign-off command gave SIGNOFF PASS (30 passed, release bars). |

The tag `v1.0` on 3cfcb0b names no release. Its layout is run 23's build of 2631e02, which failed sign-off.

### Mutants that survive

Sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic. On this RTL the bench
catches 26 of the 30, and 17 of the 20 in control logic, where the tool proves three others (93, 96 and 101)
equivalent. No bench run reaches the survivors below:

| Mutant | Change | Why no bench run sees it |
|---|---|---|
| 4 | `served[3]` stuck at 1 in the winner's subtraction (`rtl/line_sched.sv:179`) | It changes no output. Sign-off's check did not prove it equivalent on this RTL, and on run 35's RTL its proof did not finish in time. |
| 16 | `bist_clk` inverted at `A_BIST_CLK` of link 1's second SRAM (`rtl/sram_2p_1024x32.sv:28`) | The macro model takes port A's BIST clock only while `A_BIST_EN` is high. Inverted, each BIST write lands half a cycle early, inside the cycle that holds its address and data, and the March engine never reads an address in the cycle that writes it. The one extra edge, as `A_BIST_EN` rises with the BIST clock gated off, comes with no write enabled. |
| 23 | bit 0 of link 3's quiet counter stuck at 0 (`rtl/andover_core.sv:216`) | The link's root gate then never closes while the link is held. Every flop behind the gate keeps its held value, so only power changes at the pins. The RTL's two assertions on the gate enable do catch it: a copy of the RTL with this change fails the second one in the `resets` and `stopped_resets` runs. The mutants check runs the RTL without assertions, though, and sign-off's design check keeps the bench from reaching inside the design. |
| 25 | stage 2 of bit 9 of link 2's committed-pointer synchronizer loses its reset (`rtl/sync_2ff.sv:14`) | Only the chip reset resets this synchronizer. While the core domain is in reset every clock gate is held open, and `reset_sync` releases the domain two `core_clk` edges after `rst_n` rises, so stage 2 has already taken stage 1's reset value. In test mode `rst_n` acts directly, but the outputs then carry scan data, and a reset pulse with `test_mode` low must come before operation. |
| 92 (control) | output 1's free flag stuck at 1 in link 3's read-side wake (`rtl/line_sched.sv:148`) | Link 3's read-side gate then opens while its head waits on a busy output 1. A grant still needs the output idle (`grant_now`), so only clock edges are added. |
| 97, 105 (control) | the parser's gate request stuck at 1 on links 3 and 2 (`rtl/packet_parser.sv:294`) | The parser's clock gate stays open. The request rises a cycle ahead of every change of the parser's state, so on the added edges its flops load the values they hold. |

The reasons for 16, 25, 92, 97 and 105 come from reading the RTL and the macro model, and each of these mutants
passed every bench run in sign-off's check.

### Design history

RTL freeze is declared at commit 097480d (specification, section "RTL freeze and core outline"), with a square core
of 2396.5 um for 52% utilization inside the 3.1 mm die. The RTL changed since for three reasons, each from a failing
check: a gate on the test branch of `core_clk` for idle power (power check), a read-side flush that empties a FIFO
when a reset is set and cleared while `link_clk` is stopped (bench run `stopped_resets`, then sign-off setup in run
21), and assertions on the link root gate's enable. The header ECC check and the parser's reset were also rewritten
without repeated code, and each was proven equivalent to its old form. After release 1.0, three data-path faults
were mended (bench run `valid_falls`): a fall of `valid` now cuts where it came in a block, a flush runs to its end
even if its reset bit is cleared early, and a word count is compared only with one of the same data type. The 160
added flops grew the core to 2404.08 um (run 35). The gap gate of each receiver then came to open at a block only
with marks to move, and the read-side flush drain, which the flush mend had left without function, was removed
(runs 36 to 38). Runs 24 to 38 record the layout work that followed, the failed runs too: shared tie cells took
utilization from 53.01% to 52.66%, a last stage at single endpoints puts delay cells where hold is still short
after the setup repairs, lean trees on the always-running clock nets took idle power from 23.7% to 18.8% of full
load (run 36), and a trim stage swaps hold cells on paths still short of setup on extracted wires (run 38).

### Targets

The figures are run 38's, the current layout, which passes sign-off.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode, slow to fast corner | no negative slack | met, worst +0.163 ns (`func`, slow corner) | sign-off `slack`, run 38, 14d0746 |
| Hold, every mode | no negative slack | met, worst +0.094 ns (`func`, fast corner) | sign-off `slack`, run 38, 14d0746 |
| Outputs against the forwarded clocks, `spi_miso` | 4.5 ns and 40 ns budgets | met; `spi_miso` keeps +0.314 ns | sign-off `slack`, run 38, 14d0746 |
| Clock-pin slew, typical | 150 ps | 111.8 ps | sign-off `clocks`, run 38, 14d0746 |
| Port skew, `link_clk` | 0.6 ns from the mean | 0.39 ns slow, 0.26 typical, 0.25 fast | sign-off `clocks`, run 38, 14d0746 |
| Port skew, `shift` and `capture` | 1.5 ns from the mean | 1.00 ns slow, 0.68 typical, 0.53 fast | sign-off `clocks`, run 38, 14d0746 |
| Slew, capacitance and fanout | Liberty and SDC limits | met, no pin over | sign-off `electrical`, run 38, 14d0746 |
| DRC | clean | clean (863 rules) | sign-off `drc`, run 38, 14d0746 |
| LVS, equivalence, gate simulation, crossings | clean | pass | sign-off, run 38, 14d0746 |
| Static IR drop, sign-off | 1.6% at full-load power | pass (VDD 0.12%, VSS 0.10%) | sign-off `ir`, run 38, 14d0746 |
| Static IR drop per rail, 1.25 times full load | 2% | VDD 0.58%, VSS 0.35% | `make ir-check`, run 38, 14d0746 |
| Scan shift through every chain | every bit at its cycle | 8 chains of 788 or 789 flops, 17 lockup latches, no mismatch | `make scan-check`, run 38, 14d0746 |
| Idle standard-cell power | at most 18% of full load | 18.8% of 23.25 mW (open) | `make power-check`, routed netlist, run 38, 14d0746 |
| Partial-load standard-cell power | at most 60% of full load | 61.3% (open) | `make power-check`, routed netlist, run 38, 14d0746 |
| Flops behind a clock gate | at least 90% | 98.4% (6,207 of 6,308 flops) | `make gating-check`, run 38, 14d0746 |
| SRAM enables at idle and on idle links | none | none | `make sram-idle-check`, run 38, 14d0746 |
| Control outputs after reset (Icarus, four-state) | never unknown | none unknown | `make reset-x-check`, run 38, 14d0746 |
| Utilization | 52%, one point of room | 52.3% routed | `make utilization`, run 38, 14d0746 |
| Throughput at full load | 1.0 byte per cycle, no line lost | 1.0 byte per cycle, 0 lines lost | sign-off `bench`, run 38, 14d0746 |
| Logic cells (sign-off count) | nearest 32,000 with 4 to 16 contexts | 41,511 with 4 contexts | sign-off `size`, run 38, 14d0746 |
| Line and branch coverage | 90% each | 99.0%, 98.0% | sign-off `coverage`, run 38, 14d0746 |
| Mutants caught | 85% of 30, 70% of 20 in control | 87% (26 of 30), 85% (17 of 20, three others equivalent) | sign-off `mutants`, run 38, 14d0746 |
| Hand-off views, read back | every view | all read back: GDS, LEF, Liberty and SPEF at three corners, SDC of four modes, three netlists | `make views views-bad`, run 38, 14d0746 |

### Power and IR drop of the three workloads

Final netlist of run 38, with its parasitics at the typical corner, in each workload's window of the bench run. The
SRAM and pad figures rest on their Liberty views alone, so they are estimates. The IR drop is the static drop of
each core rail from the supply pads, for the power of the window, scaled where the row says so. The worst VDD drop
sits in every workload at `ungated_leaf_0`, a leaf buffer of the always-running `core_clk` net near (2097, 1198) um.

| Workload | Standard cells (mW) | Of full load | SRAMs (mW, estimate) | Pads (mW, estimate) | IR drop VDD | IR drop VSS |
|---|---|---|---|---|---|---|
| Full load | 23.25 | 100.0% | 0.783 | 92.9 | 0.46% | 0.28% |
| Partial load | 14.25 | 61.3% | 0.393 | 46.2 | 0.39% | 0.21% |
| Idle | 4.36 | 18.8% | 0.005 | 0.1 | 0.34% | 0.14% |
| Full load x1.25 (limit 2%) | | | | | 0.58% | 0.35% |
| Memory BIST, link 0's pair | | | | | 0.43% | 0.43% |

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
because placement, the trees and routing come out differently at another thread count. At eight threads run 32
rebuilt run 31's layout stage by stage, and run 34 rebuilt run 32's byte for byte. The GDS is written without
timestamps, so two builds of one commit give the same file: run 34 and a build of the same sources in the working
checkout wrote GDS files with the same sha256. `make signoff` rebuilds the chip from the RTL to GDS in `build/andover` (40
minutes of wall time in run 32, 209 minutes in run 34 on a slower machine, 95 minutes in run 35), runs `signoff run signoff/andover.toml`, the
project's own checks on the final netlist, SPEF and database, and writes and reads back the hand-off views. Each OpenROAD stage saves its database and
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
