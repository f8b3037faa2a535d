# Session of a stage that times one corner alone: the LEFs, the Liberty files of the corner named by $corner, the
# previous stage's database and the mode's constraints with the clocks propagated, named by $mode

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

# The forwarded clocks and their data share the tree's leaf, and sign-off finds the outputs' hold met. In the
# scan modes the outputs are scan outputs, whose hold is repaired.
set mode [file rootname [file tail $::env(SDC_FILE)]]
if {$mode eq "func"} {
  set_false_path -hold -to [get_ports {out0_data* out0_valid out1_data* out1_valid}]
}
