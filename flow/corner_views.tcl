# Session of a stage that times one corner alone: the LEFs, the Liberty files of the corner named by $corner, the
# previous stage's database and the mode's constraints with the clocks propagated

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
