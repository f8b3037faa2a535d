# Memory BIST mode

# Test controls held low, as in operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The front end stops link_clk while the BIST owns the macros, which it clocks on their BIST ports from
# core_clk. Holding the pin low stops the clock and everything it launches or captures.
set_case_analysis 0 [get_ports link_clk]

source [file join [file dirname [info script]] functional.tcl]
