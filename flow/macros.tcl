# Macro placement

source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# SRAMs, sorted by name so that the two of each line FIFO are neighbours
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
if {[llength $srams] != 8} {
  error "Macros: [llength $srams] instances of $sram_master, expected 8"
}

# Link number of each pair
set pairs {}
foreach {first second} $srams {
  set length 0
  while {[string index $first $length] eq [string index $second $length]} {
    incr length
  }
  lappend pairs [list $first $second [regexp -all -inline {[0-9]+} [string range $first 0 [expr {$length - 1}]]]]
}
set link_of {}
for {set position 0} {$position < [llength [lindex $pairs 0 2]]} {incr position} {
  set numbers [lmap pair $pairs {lindex $pair 2 $position}]
  if {[lsort -integer $numbers] eq {0 1 2 3}} {
    foreach pair $pairs number $numbers {
      dict set link_of $number [lrange $pair 0 1]
    }
    break
  }
}
if {[dict size $link_of] != 4} {
  error "Macros: no number in the SRAM paths tells links 0 to 3 apart: $srams"
}

# Edge of the SRAM signal pins
set master [[ord::get_db] findMaster $sram_master]
set pin_y 0.0
set pin_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_y [expr {$pin_y + [[$mterm getBBox] yCenter]}]
    incr pin_count
  }
}
set pins_below [expr {$pin_y / $pin_count < [$master getHeight] / 2}]
set upper_orient [expr {$pins_below ? "R0" : "MX"}]
set lower_orient [expr {$pins_below ? "MX" : "R0"}]
set height [expr {double([$master getHeight]) / $dbu}]
puts "Macros: signal pins on the [expr {$pins_below ? {bottom} : {top}}] edge, upper macro $upper_orient, lower $lower_orient"

# Pair positions
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
dict for {link pair} $macro_pairs {
  lassign $pair column band
  if {$band eq "lower"} {
    set lower_y $macro_bottom
  } else {
    set lower_y [expr {$macro_top - 2 * $height - $pair_channel}]
  }
  set upper_y [expr {$lower_y + $height + $pair_channel}]
  lassign [dict get $link_of $link] upper lower
  set x [expr {$core_x + [snap $column $site_width]}]
  place_macro -macro_name $upper -location [list $x [expr {$core_y + [snap $upper_y $row_height]}]] -orientation $upper_orient
  place_macro -macro_name $lower -location [list $x [expr {$core_y + [snap $lower_y $row_height]}]] -orientation $lower_orient
  puts "Macros: link $link, $upper $upper_orient above $lower $lower_orient"
}

# Macro legality checks
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "Macros: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "Macros: $name is off the manufacturing grid"
  }
  foreach {other x1 y1 x2 y2} $boxes {
    set gap [expr {2 * $macro_halo * $dbu}]
    if {[$box xMin] < $x2 + $gap && $x1 < [$box xMax] + $gap && [$box yMin] < $y2 + $gap && $y1 < [$box yMax] + $gap} {
      error "Macros: $name and $other overlap or crowd each other's halo"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $inst setPlacementStatus FIRM
}

# Rows stop a halo short of every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages keep the placer out of the narrow gaps between the columns and between the backs of
# the pairs, which carry wires, and out of the mouths of the pin channels, which the routes into them
# need. Repair buffers may still be legalized there.
set column_w [expr {$core_x + [snap [lindex [dict get $macro_pairs 0] 0] $site_width]}]
set column_s [expr {$core_x + [snap [lindex [dict get $macro_pairs 2] 0] $site_width]}]
set width [expr {double([$master getWidth]) / $dbu}]
set mouth 40.0
set blockages [list \
  [list [expr {$column_w + $width}] [expr {$core_y + $macro_bottom}] $column_s [expr {$core_y + $macro_top}]] \
  [list $column_w [expr {$core_y + $macro_bottom + 2 * $height + $pair_channel}] \
    [expr {$column_s + $width}] [expr {$core_y + $macro_top - 2 * $height - $pair_channel}]]]
foreach {link pair} $macro_pairs {
  lassign [dict get $link_of $link] upper lower
  set channel_low [expr {[[[$block findInst $lower] getBBox] yMax] / double($dbu)}]
  set channel_high [expr {[[[$block findInst $upper] getBBox] yMin] / double($dbu)}]
  set x1 [expr {[[[$block findInst $upper] getBBox] xMin] / double($dbu)}]
  set x2 [expr {[[[$block findInst $upper] getBBox] xMax] / double($dbu)}]
  lappend blockages [list $x1 $channel_low [expr {$x1 + $mouth}] $channel_high]
  lappend blockages [list [expr {$x2 - $mouth}] $channel_low $x2 $channel_high]
}
foreach box $blockages {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setSoft
}

write_db $::env(STAGE_DB)
