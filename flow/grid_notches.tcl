# Grid notches on the top metals
# A pad strap is fitted against the other net and against same-net stubs that run along it, but a same-net
# stripe that only just reaches the ring can still end beside the strap, closer than the layer's notch rule
# (1.64 um on TopMetal1 and TopMetal2). Each such gap of a supply net is filled with metal of that net, so the
# two shapes merge. The filled band is only as high as the two shapes' common run.

set notch_space 1.64
set notch_dbu [$block getDefUnits]
set notch_limit [expr {round($notch_space * $notch_dbu)}]
set notch_fills 0

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach layer_name {TopMetal1 TopMetal2} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    set fills {}
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] bx0 by0 bx1 by1
        set x_gap [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
        set y_gap [expr {max($ay0, $by0) - min($ay1, $by1)}]
        if {$x_gap > 0 && $x_gap < $notch_limit && $y_gap < 0} {
          lappend fills [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] \
            [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
        } elseif {$y_gap > 0 && $y_gap < $notch_limit && $x_gap < 0} {
          lappend fills [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] \
            [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
        }
      }
    }

    if {[llength $fills] > 0} {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach fill $fills {
        odb::dbSBox_create $swire $layer {*}$fill STRIPE
        puts [format "Grid notch: %s on %s filled from (%.2f, %.2f) to (%.2f, %.2f)" $net_name $layer_name \
          {*}[lmap value $fill {expr {$value / double($notch_dbu)}}]]
        incr notch_fills
      }
    }
  }
}
puts "Grid notches: $notch_fills filled"
