# Scan shift

# Test mode, scan enable high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n high through shift and capture. In test mode rst_n bypasses the reset
# synchronizers and clears every flop with a reset, the chains included, so a low rst_n would lose the
# pattern.
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] test.tcl]
