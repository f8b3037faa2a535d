# Power grid

source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]

# Supply pins of cells, SRAMs and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 3.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The SRAMs get a grid of their own, because the core grid never reaches their vertical Metal4 supply stripes
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Pad straps
# Every core supply pad gets a strap from its inner pin straight into its ring, because the ring's own pad
# connection leaves only narrow stubs and misses some pads. A strap crosses the other net on the other top
# layer and keeps 5 um from it on its own layer.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set top_via2 [$tech findVia TopVia2EWNS]
set strap_keepout [expr {round(5.0 * $dbu)}]
set via_pitch [expr {round(1.96 * $dbu)}]
set via_edge [expr {round(1.0 * $dbu)}]

proc shapes_of {net_name layer_name} {
  global block
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $boxes
}

# Placed pin shapes on one layer, for pads in R0, MX, R90 or MXR90
proc pin_shapes {inst pin_name layer_name} {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne $layer_name} {
        continue
      }
      set x0 [$geometry xMin]
      set y0 [$geometry yMin]
      set x1 [$geometry xMax]
      set y1 [$geometry yMax]
      switch $orient {
        R0 { lappend shapes [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]] }
        MX { lappend shapes [list [expr {[$box xMin] + $x0}] [expr {[$box yMax] - $y1}] [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y0}]] }
        R90 { lappend shapes [list [expr {[$box xMax] - $y1}] [expr {[$box yMin] + $x0}] [expr {[$box xMax] - $y0}] [expr {[$box yMin] + $x1}]] }
        MXR90 { lappend shapes [list [expr {[$box xMin] + $y0}] [expr {[$box yMin] + $x0}] [expr {[$box xMin] + $y1}] [expr {[$box yMin] + $x1}]] }
        default { error "Pad straps: [$inst getName] stands in $orient" }
      }
    }
  }
  return $shapes
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Vias from TopMetal1 to TopMetal2 on a grid inside a rectangle, clear of the net's vias already there
proc add_vias {swire rect} {
  global top_via2 via_pitch via_edge
  set existing {}
  foreach other [[$swire getNet] getSWires] {
    foreach box [$other getWires] {
      if {[$box isVia]} {
        lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lassign $rect x0 y0 x1 y1
  set count 0
  for {set x [expr {$x0 + $via_edge}]} {$x <= $x1 - $via_edge} {incr x $via_pitch} {
    for {set y [expr {$y0 + $via_edge}]} {$y <= $y1 - $via_edge} {incr y $via_pitch} {
      set room [list [expr {$x - $via_pitch}] [expr {$y - $via_pitch}] [expr {$x + $via_pitch}] [expr {$y + $via_pitch}]]
      set clear 1
      foreach box $existing {
        if {[overlap $room $box] ne ""} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $swire $top_via2 $x $y STRIPE
        incr count
      }
    }
  }
  return $count
}

# The pin shape nearest the core on a layer
proc inner_pin {inst pin_name layer_name side} {
  set best {}
  foreach shape [pin_shapes $inst $pin_name $layer_name] {
    lassign $shape x0 y0 x1 y1
    set depth [dict get [dict create west $x1 east [expr {-$x0}] south $y1 north [expr {-$y0}]] $side]
    if {$best eq "" || $depth > [lindex $best 0]} {
      set best [list $depth $shape]
    }
  }
  return [lindex $best 1]
}

set supply_pads [dict create sg13g2_IOPadVdd {VDD vdd VSS} sg13g2_IOPadVss {VSS vss VDD}]
set strapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $supply_pads $master]} {
    continue
  }
  lassign [dict get $supply_pads $master] net_name pin_name other
  set box [$inst getBBox]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set upright [expr {$side in {south north}}]

  # The ring runs on TopMetal2 along the north and south sides and on TopMetal1 along the others. A strap
  # stays on its pin's layer where that reaches the ring without crossing the other net, which holds for VDD
  # (TopMetal2) everywhere and for VSS (TopMetal1) on the north and south sides, where its ring is the inner one.
  set ring_layer [expr {$upright ? "TopMetal2" : "TopMetal1"}]
  set strap_layer [expr {$upright && $net_name eq "VSS" ? "TopMetal1" : "TopMetal2"}]
  set pin_layer [expr {$net_name eq "VSS" ? "TopMetal1" : "TopMetal2"}]
  set pin [inner_pin $inst $pin_name $pin_layer $side]
  if {$pin eq ""} {
    error "Pad straps: [$inst getName] has no $pin_name pin on $pin_layer"
  }

  # Nearest ring side of this net
  set ring {}
  foreach shape [shapes_of $net_name $ring_layer] {
    lassign $shape x0 y0 x1 y1 type
    if {$type ne "RING"} {
      continue
    }
    if {$upright ? ($x1 - $x0 > $y1 - $y0 && $x0 < [$box xMax] && $x1 > [$box xMin]) \
          : ($y1 - $y0 > $x1 - $x0 && $y0 < [$box yMax] && $y1 > [$box yMin])} {
      set gap [expr {$upright ? abs($y0 + $y1 - [$box yMin] - [$box yMax]) : abs($x0 + $x1 - [$box xMin] - [$box xMax])}]
      if {$ring eq "" || $gap < [lindex $ring end]} {
        set ring [list $x0 $y0 $x1 $y1 $gap]
      }
    }
  }
  if {$ring eq ""} {
    error "Pad straps: no $net_name ring beside [$inst getName]"
  }
  lassign $ring ring_x0 ring_y0 ring_x1 ring_y1

  # Strap from the inner pin to the ring's far edge
  lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
  switch $side {
    west { set depth [list $pin_x0 $ring_x1] }
    east { set depth [list $ring_x0 $pin_x1] }
    south { set depth [list $pin_y0 $ring_y1] }
    north { set depth [list $ring_y0 $pin_y1] }
  }
  lassign $depth depth_lo depth_hi

  # Extent along the side. The strap keeps 10 um inside the ring's ends, where the ring's corner would
  # otherwise leave a notch (TM2.b).
  if {$upright} {
    set free [list [list [expr {max($pin_x0 + 5 * $dbu, $ring_x0 + 10 * $dbu)}] \
      [expr {min($pin_x1 - 5 * $dbu, $ring_x1 - 10 * $dbu)}]]]
  } else {
    set free [list [list [expr {max($pin_y0 + 5 * $dbu, $ring_y0 + 10 * $dbu)}] \
      [expr {min($pin_y1 - 5 * $dbu, $ring_y1 - 10 * $dbu)}]]]
  }
  set blockers [shapes_of $other $strap_layer]

  if {$strap_layer eq $pin_layer} {
    set other_pin [expr {$other eq "VDD" ? "vdd" : "vss"}]
    set blockers [concat $blockers [pin_shapes $inst $other_pin $strap_layer]]
  }
  foreach shape $blockers {
    lassign $shape x0 y0 x1 y1
    if {$upright} {
      lassign [list $x0 $x1 $y0 $y1] lo hi across_lo across_hi
    } else {
      lassign [list $y0 $y1 $x0 $x1] lo hi across_lo across_hi
    }
    # The strap ends on its ring, which the pdn spacing already keeps from the other ring
    if {$across_hi <= $depth_lo || $across_lo >= $depth_hi} {
      continue
    }
    set lo [expr {$lo - $strap_keepout}]
    set hi [expr {$hi + $strap_keepout}]
    set next {}
    foreach interval $free {
      lassign $interval a b
      if {$hi <= $a || $lo >= $b} {
        lappend next $interval
        continue
      }
      if {$lo > $a} {
        lappend next [list $a $lo]
      }
      if {$hi < $b} {
        lappend next [list $hi $b]
      }
    }
    set free $next
  }
  set span {}
  foreach interval $free {
    if {$span eq "" || [lindex $interval 1] - [lindex $interval 0] > [lindex $span 1] - [lindex $span 0]} {
      set span $interval
    }
  }
  if {$span eq "" || [lindex $span 1] - [lindex $span 0] < 10 * $dbu} {
    error "Pad straps: no room for a strap at [$inst getName]"
  }
  lassign $span room_lo room_hi

  # The strap is 28 um wide, because top-metal shapes over 30 um need slits (Slt.c). Pad stubs of the same net
  # that run beside it must lie wholly under it or 5 um clear (TM2.bR), since merged with it they would pass 30 um.
  set strap_width [expr {min(round(28.0 * $dbu), $room_hi - $room_lo)}]
  set stubs {}
  foreach shape [shapes_of $net_name $strap_layer] {
    lassign $shape x0 y0 x1 y1 type
    set across [expr {$upright ? [list $y0 $y1] : [list $x0 $x1]}]
    set run [expr {min([lindex $across 1], $depth_hi) - max([lindex $across 0], $depth_lo)}]
    if {$type ne "RING" && $run > 20 * $dbu} {
      lappend stubs [expr {$upright ? [list $x0 $x1] : [list $y0 $y1]}]
    }
  }
  set starts [list [expr {($room_lo + $room_hi - $strap_width) / 2}] $room_lo [expr {$room_hi - $strap_width}]]
  foreach stub $stubs {
    lassign $stub a b
    lappend starts [expr {($a + $b - $strap_width) / 2}] $a [expr {$b - $strap_width}]
  }

  # An end may leave the room only to meet the edge of a stub that crosses the room's edge and that the strap
  # covers, since the stub already reaches that far
  set along_lo ""
  foreach start $starts {
    set end [expr {$start + $strap_width}]
    set lo_edge [expr {$start >= $room_lo}]
    set hi_edge [expr {$end <= $room_hi}]
    foreach stub $stubs {
      lassign $stub a b
      if {$a == $start && $a < $room_lo && $b > $room_lo && $b <= $end} {
        set lo_edge 1
      }
      if {$b == $end && $b > $room_hi && $a < $room_hi && $a >= $start} {
        set hi_edge 1
      }
    }
    if {!$lo_edge || !$hi_edge} {
      continue
    }
    set fits 1
    foreach stub $stubs {
      lassign $stub a b
      set inside [expr {$a >= $start && $b <= $start + $strap_width}]
      set clear [expr {$b <= $start - $strap_keepout || $a >= $start + $strap_width + $strap_keepout}]
      if {!$inside && !$clear} {
        set fits 0
        break
      }
    }
    if {$fits} {
      set along_lo $start
      break
    }
  }
  if {$along_lo eq ""} {
    error "Pad straps: no place for a strap at [$inst getName] beside the ring's stubs"
  }
  set along_hi [expr {$along_lo + $strap_width}]
  set strap [expr {$upright ? [list $along_lo $depth_lo $along_hi $depth_hi] : [list $depth_lo $along_lo $depth_hi $along_hi]}]

  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $strap_layer] {*}$strap STRIPE
  if {$ring_layer ne $strap_layer} {
    add_vias $swire [overlap $strap [lrange $ring 0 3]]
  }
  if {$pin_layer ne $strap_layer} {
    add_vias $swire [overlap $strap $pin]
  }
  incr strapped
}

# Wiring and vias on each core supply pin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $supply_pads $master]} {
    continue
  }
  lassign [dict get $supply_pads $master] net_name pin_name
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
    error "Pad straps: [$inst getName]/$pin_name is not on $net_name"
  }
  set landed {}
  foreach layer_name {TopMetal1 TopMetal2} {
    foreach pin [pin_shapes $inst $pin_name $layer_name] {
      set width 0
      set vias 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            lassign [$box getViaXY] x y
            lassign $pin x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
              incr vias
            }
          } elseif {[[$box getTechLayer] getName] eq $layer_name} {
            set common [overlap $pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            if {$common ne ""} {
              lassign $common x0 y0 x1 y1
              incr width [expr {[$box getDX] > [$box getDY] ? $y1 - $y0 : $x1 - $x0}]
            }
          }
        }
      }
      if {$width > 0 || $vias > 0} {
        lappend landed [format "%s %.1f um of wiring, %d vias" $layer_name [expr {$width / double($dbu)}] $vias]
      }
    }
  }
  if {[llength $landed] == 0} {
    error "Pad straps: no $net_name wiring lands on [$inst getName]/$pin_name"
  }
  puts "Pad pin [$inst getName]/$pin_name on $net_name: [join $landed {; }]"
}
if {$strapped != 10} {
  error "Pad straps: $strapped core supply pads strapped, expected five a rail"
}

# Unconnected supply pins
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "Grid: [llength $open] supply pins are unconnected, among them [lrange $open 0 4]"
}
foreach net {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_DB)
