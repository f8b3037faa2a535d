# Scan stitching

source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
source flow/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pad_net {name} {
  global block
  set pad [$block findInst u_pad_$name]
  foreach pin {p2c c2p} {
    set iterm [$pad findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "Scan: u_pad_$name has no core-side net"
}

# Tree of a clock net and whether it is inverted, traced back through buffers, inverters and gates to the
# core_clk pad or the link_clk or spi_sclk mux
proc clock_root {net} {
  global roots
  set key [$net getName]
  if {[dict exists $roots $key]} {
    return [dict get $roots $key]
  }
  set iterm [driver_of $net]
  if {$iterm eq ""} {
    error "Scan: clock net [$net getName] has no driver"
  }
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $cell]} {
    set result [list [string range [$inst getName] 6 end] 0]
  } elseif {[string match sg13g2_mux2_* $cell]} {
    set result [list [lindex [clock_root [[$inst findITerm A0] getNet]] 0] 0]
  } elseif {[string match sg13g2_slgcp_* $cell]} {
    set result [clock_root [[$inst findITerm CLK] getNet]]
  } elseif {[string match sg13g2_buf_* $cell]} {
    set result [clock_root [[$inst findITerm A] getNet]]
  } elseif {[string match sg13g2_inv_* $cell]} {
    lassign [clock_root [[$inst findITerm A] getNet]] tree inverted
    set result [list $tree [expr {!$inverted}]]
  } else {
    error "Scan: clock net [$net getName] is driven by $cell [$inst getName]"
  }
  dict set roots $key $result
  return $result
}

# Position on a Hilbert curve over the core, for ordering flops by location
proc hilbert {x y} {
  set side 1024
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc members {dictionary key} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : {}}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc by_curve {insts} {
  global block
  set core [$block getCoreArea]
  set scale [expr {max([$core dx], [$core dy]) / 1023.0}]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set column [expr {min(1023, max(0, int(($x - [$core xMin]) / $scale)))}]
    set row [expr {min(1023, max(0, int(($y - [$core yMin]) / $scale)))}]
    lappend keyed [list [hilbert $column $row] $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# Cut a list into pieces of the given sizes
proc cut {items sizes} {
  set pieces {}
  set start 0
  foreach size $sizes {
    lappend pieces [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $pieces
}

# Equal shares of a count, the larger ones first
proc shares {count parts} {
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [expr {$count / $parts + ($part < $count % $parts)}]
  }
  return $result
}

# Piece turned to start at the end nearer a point
proc orient_from {piece point} {
  if {[llength $piece] > 1 && [distance [center [lindex $piece end]] $point] < [distance [center [lindex $piece 0]] $point]} {
    return [lreverse $piece]
  }
  return $piece
}

# A synchronizer's first stage feeds only its second, so it may not end a chain or a tree's segment
proc last_not_first_stage {piece} {
  set position [expr {[llength $piece] - 1}]
  while {$position > 0 && [string match *stage1* [[lindex $piece $position] getName]]} {
    incr position -1
  }
  if {$position < [llength $piece] - 1} {
    set last [lindex $piece $position]
    set piece [lreplace $piece $position $position]
    lappend piece $last
  }
  return $piece
}

# Chains start and end on receiver flops, which clock with the link capture flops in test mode. The FIFO
# write side clocks up to 1 ns later at the slow corner and the ungated link flops 2 ns earlier.
proc chain_end {inst} {
  set name [$inst getName]
  expr {[regexp {g_link\\?\[[0-3]\\?\]\.u_rx/} $name] && ![string match *u_reg_port* $name]
    && ![string match *stage1* $name]}
}

# Scan flops by tree
set roots {}
set trees {core_clk {} link_clk {} spi_sclk {}}
set falling {}
set scan_cells [dict values $scan_twins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] tree inverted
  if {![dict exists $trees $tree]} {
    error "Scan: [$inst getName] is clocked from $tree"
  }
  if {$inverted} {
    dict lappend falling $tree $inst
  } else {
    dict lappend trees $tree $inst
  }
}
set total 0
dict for {tree insts} $trees {
  set count [expr {[llength $insts] + [llength [members $falling $tree]]}]
  incr total $count
  puts "Scan: $tree tree, $count flops, [llength [members $falling $tree]] on the falling edge"
}
if {[dict exists $falling core_clk]} {
  error "Scan: falling-edge flops on the core_clk tree: [lrange [dict get $falling core_clk] 0 4]"
}

# Link flops join the chains that enter beside their pads, links 0 and 1 on chains 0 to 3 and links 2 and 3
# on chains 4 to 7. Other link_clk flops join the nearer group.
set link_groups {west {} south {}}
set group_points {}
foreach {group pad} {west link0_data_0 south link2_data_0} {
  dict set group_points $group [center [$block findInst u_pad_$pad]]
}
foreach inst [concat [dict get $trees link_clk] [members $falling link_clk]] {
  if {[regexp {g_link\\?\[([0-3])\\?\]} [$inst getName] -> link]} {
    set group [expr {$link < 2 ? "west" : "south"}]
  } else {
    set here [center $inst]
    set group [expr {[distance $here [dict get $group_points west]] <= [distance $here [dict get $group_points south]] ? "west" : "south"}]
  }
  dict lappend link_groups $group $inst
}

# Chain lengths equal within one flop, with the spi_sclk tree on chain 0
set chains 8
set lengths [shares $total $chains]
set link_pieces {}
foreach group {west south} {
  lappend link_pieces {*}[cut [by_curve [dict get $link_groups $group]] [shares [llength [dict get $link_groups $group]] 4]]
}
set spi_flops [by_curve [dict get $trees spi_sclk]]
set core_sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {[lindex $lengths $chain] - [llength [lindex $link_pieces $chain]]}]
  if {$chain == 0} {
    set size [expr {$size - [llength $spi_flops] - [llength [members $falling spi_sclk]]}]
  }
  if {$size < 0} {
    error "Scan: chain $chain has no room for core_clk flops"
  }
  lappend core_sizes $size
}

# Upper core_clk flops for the out0 chains, lower ones for out1
set core_flops [lsort -command {apply {{a b} {
  expr {[lindex [center $b] 1] - [lindex [center $a] 1]}
}}} [dict get $trees core_clk]]
set upper_count [::tcl::mathop::+ {*}[lrange $core_sizes 0 3]]
set core_pieces [concat \
  [cut [by_curve [lrange $core_flops 0 [expr {$upper_count - 1}]]] [lrange $core_sizes 0 3]] \
  [cut [by_curve [lrange $core_flops $upper_count end]] [lrange $core_sizes 4 7]]]

# Chain order: falling-edge flops, link_clk flops from the scan input, core_clk flops and one last link_clk
# flop. Chain 0 has its spi_sclk flops in the middle of its core_clk flops, so that every scan path between
# trees is a bounded core crossing in operation. A receiver flop at each end keeps the chain's port registers
# with the link capture flops, which clock about 3 ns after the core_clk flops in test mode.
set scan_ins {}
set scan_outs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set side [expr {$chain < 4 ? "link0_data_$chain" : "link2_data_[expr {$chain - 4}]"}]
  set out [expr {$chain < 4 ? "out0_data_$chain" : "out1_data_[expr {$chain - 4}]"}]
  lappend scan_ins $side
  lappend scan_outs $out
  set start [center [$block findInst u_pad_$side]]

  set link_piece [orient_from [lindex $link_pieces $chain] $start]
  set heads [lmap inst $link_piece {expr {$inst in [members $falling link_clk] ? $inst : [continue]}}]
  set link_piece [lmap inst $link_piece {expr {$inst in $heads ? [continue] : $inst}}]
  set ends [lsearch -all [lmap inst $link_piece {chain_end $inst}] 1]
  if {[llength $ends] < 2} {
    error "Scan: chain $chain has no receiver flops to start and end on"
  }
  set tail [lindex $link_piece [lindex $ends end]]
  set link_piece [lreplace $link_piece [lindex $ends end] [lindex $ends end]]
  if {![llength $heads]} {
    set heads [list [lindex $link_piece [lindex $ends 0]]]
    set link_piece [lreplace $link_piece [lindex $ends 0] [lindex $ends 0]]
  }
  set end [center $tail]
  set segments [list [list link_clk [concat $heads [last_not_first_stage $link_piece]]]]
  set core_piece [lreverse [orient_from [lreverse [lindex $core_pieces $chain]] $end]]
  if {$chain == 0} {
    set half [expr {[llength $core_piece] / 2}]
    set before [last_not_first_stage [lrange $core_piece 0 [expr {$half - 1}]]]
    set spi_piece [orient_from $spi_flops [center [lindex $before end]]]
    lappend segments [list core_clk $before]
    lappend segments [list spi_sclk [concat [members $falling spi_sclk] [last_not_first_stage $spi_piece]]]
    set core_piece [lrange $core_piece $half end]
  }
  lappend segments [list core_clk [last_not_first_stage $core_piece]]
  lappend segments [list link_clk [list $tail]]
  set order($chain) [lmap segment $segments {expr {[llength [lindex $segment 1]] ? $segment : [continue]}}]
}

# Stitching
# A lockup latch, open while the launching clock is low, goes wherever a chain changes tree. None goes between
# flops of opposite edges, where the half period gives the margin and a latch would race the capture.
set test_mode [pad_net test_mode]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set mux_master [$db findMaster sg13g2_mux2_1]
set report_rows {}
set latches 0
proc place_beside {inst point} {
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# Test-mode mux ahead of an output pad, placed in the core near the pad. An empty test net is connected
# later. Returns the mux and its point.
proc pad_test_mux {pad name output test_net} {
  global block mux_master test_mode
  set functional [[$pad findITerm c2p] getNet]
  set mux [odb::dbInst_create $block $mux_master $name]
  set mux_out [odb::dbNet_create $block $output]
  [$pad findITerm c2p] disconnect
  [$mux findITerm A0] connect $functional
  if {$test_net ne ""} {
    [$mux findITerm A1] connect $test_net
  }
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $mux_out
  [$pad findITerm c2p] connect $mux_out
  lassign [center $pad] x y
  set core [$block getCoreArea]
  set point [list [expr {min(max($x, [$core xMin]), [$core xMax] - [$mux_master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$mux_master getHeight])}]]
  place_beside $mux $point
  return [list $mux $point]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [pad_net [lindex $scan_ins $chain]]
  set previous_inst ""
  set previous_tree ""
  set length 0
  set first ""
  set listing {}
  foreach segment $order($chain) {
    lassign $segment tree flops
    set launch_edge [expr {$previous_inst in [members $falling $previous_tree]}]
    set capture_edge [expr {[lindex $flops 0] in [members $falling $tree]}]
    if {$previous_inst ne "" && $launch_edge == $capture_edge} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_$latches]
      set latch_out [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
      set tie_out [odb::dbNet_create $block scan_lockup_${chain}_${latches}_high]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_out
      [$tie findITerm L_HI] connect $tie_out
      [$latch findITerm RESET_B] connect $tie_out
      set point [center $previous_inst]
      place_beside $latch $point
      place_beside $tie $point
      lappend listing "  lockup [$latch getName]"
      set previous $latch_out
      incr latches
    }
    foreach flop $flops {
      [$flop findITerm SCD] disconnect
      [$flop findITerm SCD] connect $previous
      set previous [[$flop findITerm Q] getNet]
      lappend listing "  $tree [$flop getName]"
      if {$first eq ""} {
        set first [$flop getName]
      }
      incr length
    }
    set previous_inst [lindex $flops end]
    set previous_tree $tree
  }

  # Scan output mux
  pad_test_mux [$block findInst u_pad_[lindex $scan_outs $chain]] scan_out_mux_$chain scan_out_$chain $previous
  lappend report_rows [list $chain [lindex $scan_ins $chain] [lindex $scan_outs $chain] $length $first [[lindex $flops end] getName] $listing]
}

# The other ten output pads are held low in test mode, so that no core_clk register drives a pad there and
# the tester sees only the scan outputs change
set tie_low [$db findMaster sg13g2_tielo]
set held 0
foreach pad [$block getInsts] {
  if {![regexp {^u_pad_(out[01]_(data_[4-7]|valid))$} [$pad getName] -> output]} {
    continue
  }
  lassign [pad_test_mux $pad test_out_mux_$output test_out_$output ""] mux point
  set tie [odb::dbInst_create $block $tie_low test_out_tie_$output]
  set tie_out [odb::dbNet_create $block test_out_${output}_low]
  [$tie findITerm L_LO] connect $tie_out
  [$mux findITerm A1] connect $tie_out
  place_beside $tie $point
  incr held
}
if {$held != 10} {
  error "Scan: $held output pads held low in test mode, not 10"
}

# Chain balance
set shortest [::tcl::mathfunc::min {*}[lmap row $report_rows {lindex $row 3}]]
set longest [::tcl::mathfunc::max {*}[lmap row $report_rows {lindex $row 3}]]
if {$longest > 1.05 * $shortest} {
  error "Scan: chains from $shortest to $longest flops"
}
set stitched [::tcl::mathop::+ {*}[lmap row $report_rows {lindex $row 3}]]
if {$stitched != $total} {
  error "Scan: $stitched of $total flops stitched"
}
puts "Scan: $chains chains of $shortest to $longest flops, $latches lockup latches"

# Chain report, for the shift simulation
set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-5s %-12s %-12s %6s  %-70s %s" Chain "Scan in" "Scan out" Length "First flop" "Last flop"]
foreach row $report_rows {
  lassign $row chain scan_in scan_out length first last
  puts $report [format "%-5d %-12s %-12s %6d  %-70s %s" $chain $scan_in $scan_out $length $first $last]
}
puts $report "\nLockup latches: $latches (sg13g2_dllrq_1, RESET_B tied high, GATE_N on the launching flop's clock)"
puts $report "Shift enable: scan_en AND test_mode at every flop's SCE; scan outputs selected by test_mode, the other output pads held low"
foreach row $report_rows {
  puts $report "\nChain [lindex $row 0], from [lindex $row 1] to [lindex $row 2], scan input first"
  puts $report [join [lindex $row 6] "\n"]
}
close $report

# Legalize and buffer the new cells
global_connect
detailed_placement -max_displacement {300 60}
check_placement
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
check_placement
write_db $::env(STAGE_DB)
