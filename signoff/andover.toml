include = "signoff/andover.limits.toml"
design = "design.json"
patience = 4

# the flow's results; another build folder is judged with -D build=FOLDER
[vars]
build = "build/andover"

[files]
synth = "$build/synth/andover_chip.v"
odb = "$build/final/andover_chip.odb"
gds = "$build/final/andover_chip.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# pad cells' timing views beside the standard cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Scan chains, their output muxes and lockup latches are added after placement. In operation both test
# controls are low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan stitched after placement: scan inputs on link0_data[3:0] and link2_data[3:0], outputs muxed onto out0_data[3:0] and out1_data[3:0] under test_mode, and the other output pads held low under test_mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# The board's 10 pF lies beyond the output pads' Liberty limits, within their tables
[[timing.macro_pin]]
name = ["u_pad_out0_*/pad", "u_pad_out1_*/pad", "u_pad_spi_miso/pad"]
reason = "10 pF board load on the output pads, beyond their Liberty capacitance limit but inside their delay tables"

# Crossings between the three clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_link[*].u_fifo.u_write.wr_commit_gray", "u_core.u_sched.g_link[*].u_channel.rd_ptr_gray"]
reason = "FIFO pointers in Gray code, so one bit changes at a time, through two-flop synchronizers; the Gray pointer's top bit equals the binary one, and synthesis keeps the Gray flop for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_link[*].u_rx.u_reg_port.reg_ack", "u_core.u_regs.u_bank.link_req", "u_core.u_regs.u_bank.spi_ack", "u_core.u_regs.u_slave.req_toggle"]
reason = "toggle handshakes of the register requests between the SPI slave, the register bank and the link ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.u_bank.link_reset", "u_core.u_sched.g_link[*].u_channel.wr_hold"]
reason = "link reset and FIFO write hold, levels that stay for many cycles of either clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_link[*].u_fifo.u_write.awake"]
reason = "the write side's wake level opens the read side's pointer synchronizer; it stays high from a packet's header to the end of its commit, at least one link cycle, which is two core cycles"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.u_slave.req_addr", "u_core.u_regs.u_slave.req_wdata"]
to = ["u_core.g_link[*].u_rx.*"]
reason = "the held SPI request reaches the link ports' bindings through the register bank; the link side loads it on link_req, which the bank toggles only after req_toggle has passed its synchronizer, so the request is two handshakes old"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.u_slave.req_addr", "u_core.u_regs.u_slave.req_wdata", "u_core.u_regs.u_slave.req_write"]
reason = "SPI request held in flops that only rst_n clears, read by the register bank once req_toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.u_bank.spi_rdata"]
reason = "read data held from before spi_ack toggles until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_link[*].u_rx.u_reg_port.reg_rdata"]
reason = "link register read data held from before reg_ack toggles until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.u_bank.link_write"]
reason = "binding write held from before link_req toggles until the link port acknowledges"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_regs.u_slave.*"]
reason = "the SPI shift logic is cleared by rst_n or spi_cs_n directly; spi_sclk runs only inside a frame, so no release meets a clock edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously, released through reset_sync in the core and link domains"

