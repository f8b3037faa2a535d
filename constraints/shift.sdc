# Scan shift

# Test mode with scan enable: the clock muxes select core_clk and every flop shifts
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] test.tcl]
