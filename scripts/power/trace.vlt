`verilator_config

// The bench's helpers are left out of the dump. The bench top and the wrapper stay in, because
// tracing_off would also drop the chip below them.
tracing_off -file "*tb/link_driver.sv"
tracing_off -file "*tb/output_monitor.sv"
tracing_off -file "*tb/spi_master.sv"
