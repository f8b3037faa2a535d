# Clocks and ports of the scan modes

create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Forwarded output clocks, which run in test mode too
foreach output {out0 out1} {
  create_generated_clock -name ${output}_clk -source [get_ports core_clk] -divide_by 1 [get_ports ${output}_clk]
  set_clock_uncertainty -setup 0.3 [get_clocks ${output}_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks ${output}_clk]
}

source [file join [file dirname [info script]] common.tcl]

# Tester ports at 20% of the test period each way. rst_n is held by case analysis, and link_clk and spi_sclk
# reach only the test muxes, which deselect them.
set test_inputs [get_ports {link0_* link1_* link2_* link3_* spi_cs_n spi_mosi}]
set test_outputs [get_ports {out0_data* out0_valid out1_data* out1_valid spi_miso}]
set_input_delay -clock core_clk -max 10.0 $test_inputs
set_input_delay -clock core_clk -min 0.0 $test_inputs
set_output_delay -clock core_clk -max 10.0 $test_outputs
set_output_delay -clock core_clk -min 0.0 $test_outputs
