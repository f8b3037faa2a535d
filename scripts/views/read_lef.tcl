# Read-back of the abstract LEF: the macro's outline, pins and blockages

read_lef $::env(TECH_LEF)
utl::teeStringBegin
read_lef $::env(VIEWS_LEF)
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) .*$} $messages line]} {
  error "LEF: $line"
}

set master [[ord::get_db] findMaster andover_chip]
if {$master eq "NULL"} {
  error "no macro andover_chip in $::env(VIEWS_LEF)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Pins by use and layer
set pins 0
set shapeless {}
set layers {}
foreach mterm [$master getMTerms] {
  incr pins
  set boxes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers "[$mterm getSigType] [[$box getTechLayer] getName]"
      incr boxes
    }
  }
  if {$boxes == 0} {
    lappend shapeless [$mterm getName]
  }
}

# Blockages
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}

puts "Macro andover_chip: [$master getType], $width x $height um"
puts "Pins: $pins, [join [lmap {key count} $layers {string cat "$key $count"}] {, }]"
puts "Blockages: [llength $blocked] on [lsort -unique $blocked]"

set side $::env(VIEWS_SIDE)
if {abs($width - $side) > 0.001 || abs($height - $side) > 0.001} {
  error "the macro is $width x $height um, the die is $side um square"
}
if {$pins != $::env(VIEWS_PORTS)} {
  error "$pins pins, the database has $::env(VIEWS_PORTS) ports"
}
if {[llength $shapeless]} {
  error "pins without shapes: $shapeless"
}
if {[llength $blocked] == 0} {
  error "no blockage"
}
puts "LEF READ-BACK PASS"
