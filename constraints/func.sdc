# Functional mode

# Test controls held low in operation, so the clock muxes pass link_clk and spi_sclk
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] functional.tcl]
