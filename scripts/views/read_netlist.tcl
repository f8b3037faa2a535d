# Read-back of a netlist with one mode's constraints and the typical parasitics

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design andover_chip

# Every name in the SDC must match
sta::redirect_string_begin
read_sdc $::env(VIEWS_SDC)
set messages [sta::redirect_string_end]
if {[regexp -line {^Warning.*$} $messages line]} {
  error "SDC: $line"
}
set_propagated_clock [all_clocks]

# Cells without logic that sit on signal nets, and those nets
set left_out {}
set left_out_nets {}
set handle [open $::env(VIEWS_REMOVED)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line instance net
  dict set left_out $instance 1
  dict set left_out_nets $net 1
}
close $handle

# The parasitics may name no other missing pin
sta::redirect_string_begin
read_spef $::env(VIEWS_SPEF)
set messages [sta::redirect_string_end]
set missing 0
foreach line [split $messages "\n"] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^Warning 16(48|50): .* (instance|net) (\S+) not found\.$} $line -> code kind name]
      || ![dict exists $left_out [lindex [split $name :] 0]]} {
    error "SPEF: $line"
  }
  incr missing
}
puts "SPEF: $missing references to cells missing from the netlist, of [dict size $left_out] without logic on signal nets"

# Drivers without parasitics. Only nets without wires may lack them: the ports, the pad pins that
# reach the ports directly, and outputs that drive nothing. A net keeps only part of its parasitics
# where a cell left out of the netlist cut it short.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [sta::redirect_string_end] "\n"]
set kinds {port 0 pad 0 no_load 0 partial 0 other 0}
set section none
foreach line $lines {
  if {[string match "Found * partially *" $line]} {
    set section partial
    continue
  } elseif {[string match "Found *" $line]} {
    set section whole
    continue
  }
  if {$section eq "none" || ![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {[llength [get_ports -quiet $name]]} {
    set kind port
  } elseif {$section eq "partial"} {
    set kind [expr {$net ne "" && [dict exists $left_out_nets [string map {\\ {}} [get_full_name $net]]]
      ? "partial" : "other"}]
  } elseif {$net ne "" && [llength [get_ports -quiet -of_objects $net]]} {
    set kind pad
  } elseif {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    set kind no_load
  } else {
    set kind other
  }
  dict incr kinds $kind
  if {$kind eq "other" && [dict get $kinds other] <= 10} {
    puts "Unannotated: $name"
  }
}
puts "Unannotated drivers: [join [lmap {kind count} $kinds {string cat "$kind $count"}] {, }]"

# Worst paths
report_checks -path_delay max -format full_clock -digits 3
report_checks -path_delay min -format full_clock -digits 3
set paths [find_timing_paths -path_delay min_max]
set instances [llength [get_cells *]]
puts "Netlist: $instances instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"
puts "Clocks: [lmap clock [all_clocks] {get_name $clock}]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {$instances != $::env(VIEWS_INSTANCES)} {
  error "$instances instances, $::env(VIEWS_INSTANCES) expected"
}
if {[llength $paths] == 0} {
  error "no timed path"
}
if {[dict get $kinds other] > $::env(VIEWS_UNANNOTATED_MAX)} {
  error "[dict get $kinds other] drivers with loads lack parasitics, $::env(VIEWS_UNANNOTATED_MAX) allowed"
}

# The same slack as the database with the mode's own SDC, unless the netlist lacks cells
if {$::env(VIEWS_SLACK) ne "none"} {
  if {[llength $::env(VIEWS_SLACK)] != 2} {
    error "no reference slack: '$::env(VIEWS_SLACK)'"
  }
  lassign $::env(VIEWS_SLACK) expected_max expected_min
  set worst_max [sta::worst_slack -max]
  set worst_min [sta::worst_slack -min]
  if {abs($worst_max - $expected_max) > 0.0015 || abs($worst_min - $expected_min) > 0.0015} {
    error "worst slack $worst_max, $worst_min ns, the database gives $expected_max, $expected_min ns"
  }
  puts "Worst slack equals the database's: $expected_max, $expected_min ns"
}
puts "NETLIST READ-BACK PASS"
