# Andover-DES

Andover-DES is a four-link automotive camera deserializer and CSI-2 aggregator in IHP SG13G2. Four link receivers
capture 4-bit DDR links at 50 MHz, align and correct their (72,64) blocks, descramble them and parse the CSI-2
packets with per-virtual-channel line state. Four line FIFOs, each on two 1024x32 two-port SRAMs, hold about five
1280-pixel RAW10 lines per link. A remap and line scheduler grants whole lines to two output builders, which send
CSI-2 packets at one byte per 100 MHz core cycle. An SPI register bank and a March C- memory BIST complete the chip,
which has a 67-pad ring.

<img src="doc/images/andover_routed.png" width="320" alt="Routed chip of run 08: eight SRAMs in two columns, their read buses in two east-west corridors">

The picture is the routed layout of run 08, made from the four-context RTL of da7a7a6, which sign-off has not yet judged.

## Status

The design is not signed off. The RTL, the reference model and bench, the constraints of all four modes and the flow
through placement are in place on the current RTL (commit 097480d), and every bench run passes. The flow continues
through scan, clock trees, routing and GDS. One whole sign-off run has been made, on the first layout of an earlier
RTL (eight contexts, before the idle-power changes), and a second layout of that RTL had sign-off's timing and layout
checks; their misses stand in `signoff/pending`, with the figures of the second layout, and the records in `runs/`.
`make signoff` has not yet run on a layout of the current RTL, and RTL freeze is not declared.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at the slow corner, placed | within 5% of each period | core_clk +1.53 ns, link_clk +6.03 ns, spi_sclk +8.67 ns | `make ci`, 097480d |
| Output ports, placed (clocks still ideal) | 4.5 ns to the forwarded clock | -0.054 ns, pessimistic until the forwarded clock has its pad delay | `make ci`, 097480d |
| Throughput at full load | 1.0 byte per cycle, no line lost | 1.0 byte per cycle, 0 lines lost | bench `full_load`, f89df2d |
| Utilization | 52% | 52.0% planned, 50% after placement | `make ci`, 097480d |
| Idle standard-cell power | at most 18% of full load | 17.9% | `make power-check`, synthesized netlist, run 10 |
| Partial-load standard-cell power | at most 60% of full load | 59.4% | `make power-check`, synthesized netlist, run 10 |
| Flops behind a clock gate | at least 90% | 98.4% | `make gating-check`, f89df2d |
| SRAM enables at idle and on idle links | none | none | `make sram-idle-check`, f89df2d |
| Control outputs after reset (Icarus, four-state) | never unknown | none unknown | `make reset-x-check`, f89df2d |
| Logic cells (sign-off count) | nearest 32,000 with 4 to 16 contexts | 40,806 with 4 contexts | sign-off `size`, f89df2d |
| Line and branch coverage | 90% each | 99.2%, 98.6% | sign-off `coverage`, f89df2d |
| Mutants caught | 85% of 30, 70% of 20 in control | 80% (open), 85% | sign-off `mutants`, 25b56cc |
| Static IR drop | 1.6% at full-load power | 0.21% on the first layout (earlier RTL) | sign-off `ir`, run 06 |
| Setup and hold, routed, every mode | no negative slack | setup -0.235 ns, hold -0.084 ns, output hold -0.38 ns (open) | sign-off `slack`, run 07, earlier RTL |
| DRC, LVS | clean | LVS clean; DRC only the fill density rules (open) | sign-off, run 06, earlier RTL |
| Clocks, electrical rules | all pass | clock slew 379 ps, port skew, long-net slew (open) | sign-off, run 07, earlier RTL |

The power figures come from the synthesized netlist with zero-delay activity and no clock tree or parasitics, so they
are a first estimate, and idle passes by only 0.015 mW. Idle power was 32.6% of full load before two rounds of RTL
changes for it (run 10).

## Building and testing

The project needs the machine's tools on `PATH`: the sign-off command `signoff` (the project's sign-off; only its
SIGNOFF PASS signs the chip off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every result and may be a
link to a cache folder.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks on the RTL, the flow from synthesis
through global placement with the floorplan check (which must also fail on a broken floorplan), and sign-off's early
constraint check on the placed database. `make model` rewrites the bench vectors from the reference model.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `andover_chip` |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated vectors |
| `constraints/` | SDC for the modes `func`, `bist`, `shift` and `capture` |
| `flow/`, `scripts/` | ORFS synthesis settings, the OpenROAD stages, and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, floorplan, design review |
| `runs/` | table and records of the runs that decided something |
