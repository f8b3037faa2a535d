# Clocks and interfaces of the functional modes

# Clocks
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name link_clk -period 20.0 [get_ports link_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# Output clocks forwarded from core_clk
foreach output {out0 out1} {
  create_generated_clock -name ${output}_clk -source [get_ports core_clk] -divide_by 1 [get_ports ${output}_clk]
  set_clock_uncertainty -setup 0.3 [get_clocks ${output}_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks ${output}_clk]
}

source [file join [file dirname [info script]] common.tcl]

# Double-data-rate link inputs
set link_inputs [get_ports {link0_* link1_* link2_* link3_*}]
set_input_delay -clock link_clk -max 4.0 $link_inputs
set_input_delay -clock link_clk -min 1.0 $link_inputs
set_input_delay -clock link_clk -clock_fall -max 4.0 -add_delay $link_inputs
set_input_delay -clock link_clk -clock_fall -min 1.0 -add_delay $link_inputs

# Outputs against their forwarded clocks
foreach output {out0 out1} {
  set data_ports [get_ports [list ${output}_data* ${output}_valid]]
  set_output_delay -clock ${output}_clk -max 4.5 $data_ports
  set_output_delay -clock ${output}_clk -min 0.0 $data_ports
}

# In SPI mode 0 the master drives on the falling edge and samples on the rising one
set_input_delay -clock spi_sclk -clock_fall -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Reset
# rst_n asserts asynchronously and is released through reset_sync, so it is bounded like a crossing
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Toggle handshakes and their held data cross between core_clk and spi_sclk through two-flop synchronizers.
# The paths are bounded by the shorter period and have no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# Between core_clk and link_clk the Gray pointers, the toggle handshakes with held data and the hold
# requests pass two-flop synchronizers too, and take the same bound
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
