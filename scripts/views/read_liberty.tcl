# Read-back of a timing model: its conditions, cell, pins and arcs

utl::teeStringBegin
read_liberty $::env(VIEWS_LIB)
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) .*$} $messages line]} {
  error "Liberty: $line"
}

set library andover_chip_$::env(VIEWS_CORNER)
set cell [get_lib_cells -quiet $library/andover_chip]
if {$cell eq ""} {
  error "no cell andover_chip in library $library"
}

# Nominal conditions, which the model takes from the first library of its session
set handle [open $::env(VIEWS_LIB)]
set text [read $handle]
close $handle
regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> voltage
regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature

# Pins, counted by bit
set bits 0
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      $members next
      incr bits
    }
    $members finish
  } else {
    incr bits
  }
}
$iterator finish

# Arcs by role, and the first of each
set roles {}
set examples {}
set arcs [$cell timing_arc_sets]
foreach arc $arcs {
  set role [$arc role]
  if {![dict exists $roles $role]} {
    set from [$arc from]
    lappend examples "[expr {$from eq "NULL" ? "" : "[$from name] -> "}][[$arc to] name] $role"
  }
  dict incr roles $role
}

puts "Library $library: nominal $voltage V, $temperature C"
puts "Cell andover_chip: area [get_property $cell area] um2, $bits pins"
puts "Arcs: [llength $arcs], [join [lmap {role count} $roles {string cat "$role $count"}] {, }]"
foreach example $examples {
  puts "Arc: $example"
}

lassign $::env(VIEWS_NOMINAL) expected_voltage expected_temperature
if {abs($voltage - $expected_voltage) > 0.001 || abs($temperature - $expected_temperature) > 0.01} {
  error "nominal $voltage V, $temperature C, the $::env(VIEWS_CORNER) corner is $expected_voltage V, $expected_temperature C"
}
if {$bits != $::env(VIEWS_PORTS)} {
  error "$bits pins, the database has $::env(VIEWS_PORTS) ports"
}
foreach role {setup hold {Reg Clk to Q}} {
  if {![dict exists $roles $role]} {
    error "no $role arc"
  }
}
puts "LIBERTY READ-BACK PASS"
