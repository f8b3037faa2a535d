# Floorplan and scan targets, checked on a placed database or on a DEF

# The plan's targets, which the flow's settings must also meet
set plan_die 3100.0
set plan_utilization 0.52
set plan_columns {300.0 1045.0}
set plan_band {300.0 2140.0}
set plan_channel 110.0
set plan_halo 10.0
set plan_layers {Metal1 Metal5}

source flow/settings.tcl
set failures {}
foreach {name value planned} [list die_side $die_side $plan_die core_utilization $core_utilization $plan_utilization \
    pair_channel $pair_channel $plan_channel macro_bottom $macro_bottom [lindex $plan_band 0] \
    macro_top $macro_top [lindex $plan_band 1]] {
  if {abs($value - $planned) > 1e-6} {
    lappend failures "the flow sets $name to $value, planned $planned"
  }
}
if {$macro_halo < $plan_halo} {
  lappend failures "the flow keeps $macro_halo um around the macros, planned at least $plan_halo"
}
if {[lsort -unique -real [lmap {link pair} $macro_pairs {lindex $pair 0}]] ne $plan_columns} {
  lappend failures "the flow's macro columns differ from the planned x = $plan_columns um"
}

set design $::env(CHECK_DB)
source scripts/read_design.tcl
read_design $design
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
if {abs([microns [$die dx]] - $plan_die) > 0.01 || abs([microns [$die dy]] - $plan_die) > 0.01} {
  lappend failures "die is [microns [$die dx]] x [microns [$die dy]] um, planned $plan_die um square"
}
if {abs([$core dx] - [$core dy]) > $row_height * $dbu} {
  lappend failures "core is [microns [$core dx]] x [microns [$core dy]] um, not square"
}

# Utilization: the placed cells and macros must leave room for the tree and repair below the target
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match "CORE*" [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$utilization > $plan_utilization + 0.01 || $utilization < $plan_utilization - 0.15} {
  lappend failures [format "utilization %.1f%%, planned %.0f%% once trees and repair are in" \
    [expr {100 * $utilization}] [expr {100 * $plan_utilization}]]
}

# Macros: inside the core, on the grid, fixed, apart by their halos, in their columns
set grid [[$db getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]
if {[llength $macros] != 8} {
  lappend failures "[llength $macros] instances of $sram_master, planned 8"
}
set halo [expr {round($plan_halo * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  set column [microns [expr {[$box xMin] - [$core xMin]}]]
  if {![llength [lmap x $plan_columns {expr {abs($x - $column) <= $site_width ? $x : [continue]}}]]} {
    lappend failures [format "%s starts at x = %.2f um in the core, in no planned column" $name $column]
  }
  set bottom [microns [expr {[$box yMin] - [$core yMin]}]]
  set top [microns [expr {[$box yMax] - [$core yMin]}]]
  if {$bottom < [lindex $plan_band 0] - $row_height || $top > [lindex $plan_band 1] + $row_height} {
    lappend failures [format "%s spans y = %.2f to %.2f um in the core, beyond the planned band" $name $bottom $top]
  }
  foreach other [lrange $macros [expr {[lsearch $macros $inst] + 1}] end] {
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + 2 * $halo && [$near xMin] < [$box xMax] + 2 * $halo &&
        [$box yMin] < [$near yMax] + 2 * $halo && [$near yMin] < [$box yMax] + 2 * $halo} {
      lappend failures "$name and [$other getName] overlap or crowd each other's halo"
    }
  }
}

# Keep-outs: no row and no cell within a halo of a macro
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
}
foreach keepout $keepouts {
  lassign $keepout name x1 y1 x2 y2
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x2 && $x1 < [$area xMax] && [$area yMin] < $y2 && $y1 < [$area yMax]} {
      lappend failures "row [$row getName] enters the halo of $name"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match "CORE*" [[$inst getMaster] getType]] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {$x > $x1 - 20000 && $x < $x2 && $y > $y1 - 4000 && $y < $y2} {
      set cell [$inst getBBox]
      if {[$cell xMin] < $x2 && $x1 < [$cell xMax] && [$cell yMin] < $y2 && $y1 < [$cell yMax]} {
        lappend failures "[$inst getName] lies within the halo of $name"
      }
    }
  }
}

# Orientation: each macro's signal pins face its partner across the pair channel
set master [$db findMaster $sram_master]
set pin_y 0.0
set pin_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_y [expr {$pin_y + [[$mterm getBBox] yCenter]}]
    incr pin_count
  }
}
set pins_below [expr {$pin_y / max($pin_count, 1) < [$master getHeight] / 2}]
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    lappend failures "[$inst getName] is $orient, planned R0 or MX"
    continue
  }
  set facing_down [expr {$pins_below == ($orient eq "R0")}]
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$near xMin] == [$box xMin]} {
      set gap [expr {$facing_down ? [$box yMin] - [$near yMax] : [$near yMin] - [$box yMax]}]
      if {$gap >= 0 && abs([microns $gap] - $plan_channel) <= 2 * $row_height} {
        set partner $other
      }
    }
  }
  if {$partner eq ""} {
    lappend failures "[$inst getName] ($orient) faces no partner across a $plan_channel um channel"
  }
}

# Pads: each on its planned side; supply pads never abut a neighbour
set pad_sides {
  west {link0_* link1_* link_clk *_west_*}
  south {link2_* link3_* *_south_*}
  east {out0_* out1_* *_east_*}
  north {core_clk rst_n spi_* test_mode scan_en *_north_*}
}
set pads {}
foreach inst [$block getInsts] {
  if {![string match "u_pad_*" [$inst getName]]} {
    continue
  }
  set port [string range [$inst getName] 6 end]
  set box [$inst getBBox]
  set side [expr {[$box xMax] <= [$core xMin] ? "west" : [$box xMin] >= [$core xMax] ? "east" :
    [$box yMax] <= [$core yMin] ? "south" : [$box yMin] >= [$core yMax] ? "north" : "inside"}]
  set planned ""
  dict for {name patterns} $pad_sides {
    foreach pattern $patterns {
      if {[string match $pattern $port] && $planned eq ""} {
        set planned $name
      }
    }
  }
  if {$side ne $planned} {
    lappend failures "[$inst getName] is on the $side side, planned $planned"
  }
  dict lappend pads $side $inst
}
dict for {side insts} $pads {
  set vertical [expr {$side in {west east}}]
  foreach inst $insts {
    if {![string match "PAD_POWER*" [[$inst getMaster] getType]] && ![string match "*vdd*" [$inst getName]] &&
        ![string match "*vss*" [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach other $insts {
      set near [$other getBBox]
      if {$other eq $inst} {
        continue
      }
      set touching [expr {$vertical ? [$near yMin] == [$box yMax] || [$near yMax] == [$box yMin] :
        [$near xMin] == [$box xMax] || [$near xMax] == [$box xMin]}]
      if {$touching} {
        lappend failures "[$inst getName] abuts [$other getName] with no I/O filler between"
      }
    }
  }
}

# Signal routing stays within the planned layers
set tech [$db getTech]
set lowest [[$tech findLayer [lindex $plan_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $plan_layers 1]] getRoutingLevel]
foreach layer $signal_layers {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < $lowest || $level > $highest} {
    lappend failures "the flow routes signals on $layer"
  }
}
if {[$block getMaxRoutingLayer] < $lowest || [$block getMaxRoutingLayer] > $highest} {
  lappend failures "the database allows signals up to routing level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {SIGNAL CLOCK} || $wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > $highest} {
      lappend failures "[$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# Scan: every flop swapped to its scan twin, its scan enable fed, through repair buffers only, from one
# gate that takes scan_en and test_mode from their pads
proc source_net {net} {
  global sources
  set start [$net getName]
  if {[dict exists $sources $start]} {
    return [dict get $sources $start]
  }
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  dict set sources $start $net
  return $net
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set sources {}
set enables {}
set scan_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[dict exists $scan_twins $cell]} {
    lappend failures "[$inst getName] is still a plain $cell"
  } elseif {$cell in [dict values $scan_twins]} {
    incr scan_flops
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} {
      lappend failures "[$inst getName] has an open scan pin"
    } else {
      dict set enables [[source_net $enable] getName] [source_net $enable]
    }
  }
}
if {$scan_flops && [dict size $enables] != 1} {
  lappend failures "scan enables come from [dict size $enables] nets: [lrange [dict keys $enables] 0 4]"
} elseif {$scan_flops} {
  set gate [driver_of [lindex [dict values $enables] 0]]
  set controls {}
  foreach pad {u_pad_scan_en u_pad_test_mode} {
    set pad_inst [$block findInst $pad]
    if {$pad_inst ne "NULL"} {
      lappend controls [[[$pad_inst findITerm p2c] getNet] getName]
    }
  }
  set inputs {}
  if {$gate ne "" && [string match "sg13g2_and2_*" [[$gate getMaster] getName]]} {
    foreach pin {A B} {
      lappend inputs [[source_net [[$gate findITerm $pin] getNet]] getName]
    }
  }
  if {[lsort $inputs] ne [lsort $controls]} {
    lappend failures "the scan enable is not scan_en AND test_mode from their pads"
  }
}

# Verdict
foreach failure [lrange $failures 0 49] {
  puts "Floorplan check: $failure"
}
if {[llength $failures]} {
  error "Floorplan check: [llength $failures] failures in $design"
}
puts [format "Floorplan check: %s passes, utilization %.1f%%, %d macros, %d pads, %d scan flops" \
  $design [expr {100 * $utilization}] [llength $macros] [llength [concat {*}[dict values $pads]]] \
  $scan_flops]
