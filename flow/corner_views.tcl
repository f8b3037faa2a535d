# Views and constraints for one corner

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PREVIOUS_DB)
source flow/timing.tcl
set_propagated_clock [all_clocks]

# Output hold is a false path in the func mode, because the forwarded clocks share the tree leaf with their
# data and sign-off finds it met. In the scan modes the outputs carry the chains, and their hold is repaired.
set mode [file rootname [file tail $::env(SDC_FILE)]]
if {$mode eq "func"} {
  set_false_path -hold -to [get_ports {out0_data* out0_valid out1_data* out1_valid}]
}
