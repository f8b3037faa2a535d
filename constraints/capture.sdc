# Scan capture

# Test mode without scan enable: one capture pulse on core_clk through every tree
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] test.tcl]
