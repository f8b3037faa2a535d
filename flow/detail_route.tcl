# Detailed route

source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)

if {![grt::have_routes]} {
  error "Route: the database holds no global route"
}
detailed_route -output_drc $::env(STAGE_REPORT) -drc_report_iter_step 10 -verbose 1

# Remaining antenna violations get diodes where the fill cells were, and are routed again
set round 0
while {[check_antennas] && $round < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3
  check_placement
  global_connect
  detailed_route -output_drc $::env(STAGE_REPORT) -verbose 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  incr round
}
check_antennas
write_db $::env(STAGE_DB)
