# Placement

source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
source flow/timing.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# The nets between pads and bond pins carry the board load; no buffer belongs on them
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# Timing-driven placement adds about a minute; PLACE_TIMING_DRIVEN = 0 leaves it out
set place_options {}
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend place_options -timing_driven
}
global_placement -density $place_density {*}$place_options
estimate_parasitics -placement

# repair_design leaves a net that case analysis holds constant alone, so the scan enable, which reaches
# every flop, is repaired with the test controls free and then held low again as in the func mode
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {test_mode scan_en}]

# A repair buffer left over a macro or a blocked gap may lie a macro's height from the nearest free row
detailed_placement -max_displacement {600 600}
check_placement
estimate_parasitics -placement
check_constraints Placement
write_db $::env(STAGE_DB)

# Setup slack at the slow corner for every endpoint, grouped by capturing clock, inside the chip and at
# the ports. Clocks are still ideal, so the forwarded output clocks lack their pad delay here and the
# port groups are only a first look; the internal groups are the milestone's figure.
set endpoints {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set clocks {}
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $path $side]
    lappend clocks [expr {$clock eq "NULL" ? "-" : [get_full_name $clock]}]
  }
  set where [expr {[$start is_top_level_port] ? "inputs" : [$end is_top_level_port] ? "outputs" : "internal"}]
  lappend endpoints [list [get_property $path slack] [get_full_name $start] [get_full_name $end] {*}$clocks $where]
}

set groups {}
foreach row $endpoints {
  lassign $row slack start end launch capture where
  set key [list $capture $where]
  if {![dict exists $groups $key]} {
    dict set groups $key {worst 1e9 total 0.0 failing 0 count 0}
  }
  dict with groups $key {
    set worst [expr {min($worst, $slack)}]
    incr count
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
}

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-10s %-9s %10s %10s %8s %9s" Clock Paths "WNS (ns)" "TNS (ns)" Failing Endpoints]
foreach key [lsort [dict keys $groups]] {
  dict with groups $key {
    puts $report [format "%-10s %-9s %10.3f %10.3f %8d %9d" {*}$key $worst $total $failing $count]
  }
}
foreach {title where count} {"Worst internal paths" internal 30 "Worst port paths" {inputs outputs} 10} {
  puts $report "\n$title"
  puts $report [format "%-9s %-64s %-64s %s" Slack Startpoint Endpoint Clocks]
  set listed 0
  foreach row $endpoints {
    lassign $row slack start end launch capture kind
    if {$kind in $where && $listed < $count} {
      puts $report [format "%-9.3f %-64s %-64s %s -> %s" $slack $start $end $launch $capture]
      incr listed
    }
  }
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_worst_slack -max
report_tns
report_design_area

# Picture of the placed chip, without the supply straps that would hide the cells
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(STAGE_IMAGE)
