# Andover-DES

Andover-DES is a four-link automotive camera deserializer and CSI-2 aggregator in IHP SG13G2. Four link receivers
capture 4-bit DDR links at 50 MHz, align and correct their (72,64) blocks, descramble them and parse the CSI-2
packets with per-virtual-channel line state. Four line FIFOs, each on two 1024x32 two-port SRAMs, hold about five
1280-pixel RAW10 lines per link. A remap and line scheduler grants whole lines to two output builders, which send
CSI-2 packets at one byte per 100 MHz core cycle. An SPI register bank and a March C- memory BIST complete the chip,
which has a 67-pad ring.

<img src="doc/images/andover_routed.png" width="320" alt="Routed chip: eight SRAMs in two columns, receivers on the west and south, the scheduler and builders on the east">

The picture is the routed layout of the release run, run 22 (commit @RELEASE_BUILT@).

## Status

The chip is not signed off. `make signoff` from a clean checkout of @RELEASE_BUILT@, at the pinned eight threads,
ended in `@VERDICT@` (run 22). @STATUS_SENTENCE@

The items still open stand in `signoff/pending`, each with its figure and cause:

@OPEN_TABLE@

RTL freeze is declared at commit 097480d (specification, section "RTL freeze and core outline"), with a square core
of 2396.5 um for 52% utilization inside the 3.1 mm die. The RTL changed since for three reasons, each from a failing
check: a gate on the test branch of `core_clk` for idle power (power check), a read-side flush that empties a FIFO
when a reset is set and cleared while `link_clk` is stopped (bench run `stopped_resets`, then sign-off setup in run
21), and assertions on the link root gate's enable. The header ECC check and the parser's reset were also rewritten
without repeated code, and each was proven equivalent to its old form.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
@TARGET_ROWS@

### Power and IR drop of the three workloads

Final netlist of run 22 with its parasitics at the typical corner, in each workload's window of the bench run. The
SRAM and pad figures rest on their Liberty views alone, so they are estimates. The IR drop is the static drop of
each core rail from the supply pads, for the power of the window, scaled where the row says so.

@POWER_TABLE@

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
(@LAYOUT_MINUTES@ minutes in run 22), runs `signoff run signoff/andover.toml`, the project's own checks on the final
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
