# Power of one bench workload at the typical corner, from its activity window

source scripts/power/read_activity.tcl
read_activity POWER NETLIST POWER_REPORT

report_power
report_power -format json > $::env(POWER_REPORT)
