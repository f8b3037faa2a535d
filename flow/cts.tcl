# Clock trees and timing repair

source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
source flow/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# Tree roots at the core_clk pad and the link_clk and spi_sclk test muxes
proc pad_output {name} {
  global block
  return [[[$block findInst u_pad_$name] findITerm p2c] getNet]
}
set roots [list core_clk [list [$block findInst u_pad_core_clk] [pad_output core_clk]]]
foreach clock {link_clk spi_sclk} {
  foreach iterm [[pad_output $clock] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
      dict set roots $clock [list $inst [[$inst findITerm X] getNet]]
    }
  }
  if {![dict exists $roots $clock]} {
    error "CTS: no clock mux behind the $clock pad"
  }
}

# Each mux goes beside its pad and each root gate beside its root, so that the gates cut in ahead of the tree.
# The ungated link_clk flops and scan lockup latches go beside the mux too, because near the FIFO channels they
# spread the root net over the core and the tree builder cloned the mux there, which made the capture flops 1.5 ns
# late. A latch left behind in the east region drew a 45-buffer tree that runs in every workload. The ungated
# core_clk flops stay in place, because moved beside the pad they overflowed global routing there.
set core [$block getCoreArea]
proc beside {inst point} {
  global core
  set master [$inst getMaster]
  set x [expr {min(max([lindex $point 0], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([lindex $point 1], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $x $y]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {clock root} $roots {
  lassign $root driver net
  if {$clock ne "core_clk"} {
    set point [beside $driver [center [$block findInst u_pad_$clock]]]
  } else {
    set point [center $driver]
  }
  set gates 0
  set registers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] ni {CLK GATE_N}} {
      continue
    }
    if {[string match sg13g2_slgcp_* $cell]} {
      beside $inst $point
      incr gates
    } elseif {$clock eq "link_clk" && ([string match sg13g2_*df* $cell] || [string match sg13g2_dllrq_* $cell])} {
      beside $inst $point
      incr registers

      # A latch's RESET_B tie goes with it
      if {[string match sg13g2_dllrq_* $cell]} {
        foreach tie_pin [[[$inst findITerm RESET_B] getNet] getITerms] {
          if {[$tie_pin isOutputSignal]} {
            beside [$tie_pin getInst] $point
          }
        }
      }
    }
  }
  puts "CTS: $clock tree from [$driver getName], $gates root gates and $registers ungated registers beside it"
}

# Register port and wake flops on the link root gates' own nets
# These nets run in every workload, and the tree builder spans its tree over the box of all their registers. The
# register port's request synchronizer and the FIFO write side's wake flop are placed by their partners at the
# register bank and the FIFO, up to 1.3 mm from the receiver, which stretched each branch over a millimetre of
# buffers. They go beside the median of the receiver's own registers on that net. The synchronizer has the
# crossing's 10 ns to its source and the wake flop a whole link cycle to its gate.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set far_moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_core/g_link\\\[[0-3]\\\]\.u_link_gate\.u_cell$} [$inst getName]]} {
    continue
  }
  set receiver {}
  set outside {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set register [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[$register getMaster] getName]]} {
      continue
    }
    if {[regexp {[./]u_reg_port\.|[./]u_fifo\.} [$register getName]]} {
      lappend outside $register
    } else {
      lappend receiver [center $register]
    }
  }
  set middle [list [median [lmap point $receiver {lindex $point 0}]] [median [lmap point $receiver {lindex $point 1}]]]
  foreach register $outside {
    beside $register $middle
    incr far_moved
  }
}
puts "CTS: $far_moved register port and wake flops moved beside their receivers"

# Ungated core_clk registers with room to move
# The ungated core_clk net also runs in every workload, and its registers lie over the scheduler, register bank
# and BIST, up to a millimetre apart. Those with more than 6 ns of setup slack on their input and output with ideal
# clocks, which in run 35 still kept 3.5 ns after routing, go beside the median of the others when they lie more than 300 um
# from it. Both stages of a synchronizer move or neither does. The rest carry the channels' flush and visibility
# state and the core reset, and stay by their logic.
estimate_parasitics -placement
set core_root_net [lindex [dict get $roots core_clk] 1]
set ungated {}
foreach iterm [$core_root_net getITerms] {
  set register [$iterm getInst]
  if {[$iterm isInputSignal] && [string match sg13g2_*df* [[$register getMaster] getName]]} {
    set cell [get_cells [$register getName]]
    set input_slack [get_property [get_pins -of_objects $cell -filter "lib_pin_name == D"] slack_max]
    set output_slack [get_property [get_pins -of_objects $cell -filter "lib_pin_name == Q"] slack_max]
    dict set ungated $register [expr {$input_slack > 6.0 && $output_slack > 6.0}]
  }
}
proc ungated_neighbours {register} {
  global ungated
  set neighbours {}
  foreach pin {D Q} {
    foreach iterm [[[$register findITerm $pin] getNet] getITerms] {
      set other [$iterm getInst]
      if {$other ne $register && [dict exists $ungated $other]} {
        lappend neighbours $other
      }
    }
  }
  return $neighbours
}
set settled 0
while {!$settled} {
  set settled 1
  dict for {register movable} $ungated {
    if {$movable} {
      foreach other [ungated_neighbours $register] {
        if {![dict get $ungated $other]} {
          dict set ungated $register 0
          set settled 0
        }
      }
    }
  }
}
set staying [lmap register [dict keys $ungated] {expr {[dict get $ungated $register] ? [continue] : [center $register]}}]
set middle [list [median [lmap point $staying {lindex $point 0}]] [median [lmap point $staying {lindex $point 1}]]]
set spread_limit [expr {round(300 * $dbu)}]
set core_moved 0
dict for {register movable} $ungated {
  if {$movable && [distance [center $register] $middle] > $spread_limit} {
    beside $register $middle
    incr core_moved
  }
}
puts "CTS: $core_moved ungated core_clk registers moved beside the other [llength $staying]"
detailed_placement
check_placement

# A strong buffer beside each root gate drives the long run to its branch, which the gate's weak cell cannot
source flow/edit.tcl
set root_nets [lmap root [dict values $roots] {lindex $root 1}]
set drivers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] in $root_nets} {
    set net [[$inst findITerm GCLK] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    buffer_loads $net $loads sg13g2_buf_16 root_gate_driver_$drivers [center $inst]
    incr drivers
  }
}
detailed_placement
check_placement

# Clusters of 8 follow the kit's fanout limit. No non-default rule is applied, because repair after a tree with
# one stopped on ODB-0445. Gates and macros are not balanced against the registers of their net and no dummy
# loads are added, because both would put cells that toggle at idle on the always-on nets. Long runs get a buffer
# every 200 um rather than 100, which took a fifth of the buffers off the always-running branches at the tree stage.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -repair_clock_nets -apply_ndr none -delay_buffer_derate 0.0 -dont_use_dummy_load

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Gates far from their tree
# The tree builder roots a gated branch at the middle of its sinks, which for the FIFO write gates, two register
# port gates and the occupancy gates lay 350 to 750 um from the gate in run 36. The gate's small cell cannot
# drive such a run: link 3's write gate saw 477 fF and a slew of 3.1 ns at the slow corner. A strong buffer goes
# beside each gate with a load more than 300 um away.
source flow/clock_wires.tcl
set gate_reach [expr {round(300 * $dbu)}]
set gate_drivers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set reach [tcl::mathfunc::max 0 {*}[lmap load $loads {distance [center $inst] [lrange [$load getAvgXY] 1 2]}]]
  if {$reach > $gate_reach} {
    lassign [buffer_loads $net $loads sg13g2_buf_16 gate_driver_$gate_drivers [center $inst]] driver driver_net
    $driver_net setSigType CLOCK
    incr gate_drivers
  }
}
puts "CTS: $gate_drivers strong buffers beside gates far from their tree"

# Each forwarded clock pad is fed from the tree leaf of its builder's pad registers, so that clock and data
# leave the tree together and the pad delays cancel. driving_inst finds the register back through buffers and
# the test-mode output mux.
proc driving_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return [driving_inst [[$inst findITerm A] getNet]]
      }
      if {[regexp {^(scan|test)_out_mux_} [$inst getName]]} {
        return [driving_inst [[$inst findITerm A0] getNet]]
      }
      return $inst
    }
  }
  return NULL
}
foreach output {out0 out1} {
  set register [driving_inst [[[$block findInst u_pad_${output}_valid] findITerm c2p] getNet]]
  set leaf [[$register findITerm CLK] getNet]
  set clock_pin [[$block findInst u_pad_${output}_clk] findITerm c2p]
  $clock_pin disconnect
  $clock_pin connect $leaf

  # A buffer beside the register drives the run of up to 0.8 mm to the pad, so that the leaf's registers keep
  # a short net
  buffer_loads $leaf [list $clock_pin] sg13g2_buf_8 ${output}_clk_driver [center $register]
  [$block findNet ${output}_clk_driver_out] setSigType CLOCK
  puts "CTS: ${output}_clk from [$leaf getName], the leaf of [$register getName]"
}

# Two delay cells go ahead of each data pad, because the output pads switch faster falling than rising and
# falling data can overtake the forwarded clock by up to 0.36 ns at the fast corner. Setup has almost 4 ns spare.
set delays 0
foreach pad [$block getInsts] {
  if {[regexp {^u_pad_out[01]_(data_[0-7]|valid)$} [$pad getName]]} {
    for {set stage 0} {$stage < 2} {incr stage} {
      set pin [$pad findITerm c2p]
      buffer_loads [$pin getNet] [list $pin] sg13g2_dlygate4sd3_1 output_hold_delay_$delays [center $pad]
      incr delays
    }
  }
}

# The delay cells are dont_touch, because with both corners loaded repair sees these paths near their setup
# limit and would size them away. global_connect skips dont_touch cells, so it runs first.
global_connect
set_dont_touch [get_cells output_hold_delay_*]

# spi_miso has 7 ns from the falling edge through the clock pad, tree, flop and output pad, which leaves no room
# for a balanced tree. Its clock inverter is fed straight from the frame gate, and the flop and inverter are
# placed beside the spi_miso pad, next to the spi_sclk pad and the gate.
set miso_flop [driving_inst [[[$block findInst u_pad_spi_miso] findITerm c2p] getNet]]
set inverter [[clock_driver [[$miso_flop findITerm CLK] getNet]] getInst]
set gate_net [[$inverter findITerm A] getNet]
while {![string match sg13g2_slgcp_* [[[[clock_driver $gate_net] getInst] getMaster] getName]]} {
  set gate_net [[[[clock_driver $gate_net] getInst] findITerm A] getNet]
}
set gate [[clock_driver $gate_net] getInst]
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $gate_net
set miso_pad [center [$block findInst u_pad_spi_miso]]
beside $inverter $miso_pad
beside $miso_flop $miso_pad

# The cells between the flop and the pad go beside the pad too, and the flop's other load, its scan path, hangs
# on a buffer beside it. In run 36 the scan path's load 1 mm away drew the repair's buffer for the pad there,
# and spi_miso missed setup by 2 ps.
set pad_net [[[$block findInst u_pad_spi_miso] findITerm c2p] getNet]
set path_input NULL
while {[set path_cell [[clock_driver $pad_net] getInst]] ne $miso_flop} {
  beside $path_cell $miso_pad
  set path_input [$path_cell findITerm [expr {[$path_cell findITerm A0] ne "NULL" ? "A0" : "A"}]]
  set pad_net [$path_input getNet]
}
set miso_pad_cell [$block findInst u_pad_spi_miso]
set scan_loads [lmap iterm [$pad_net getITerms] {
  expr {[$iterm isInputSignal] && $iterm ne $path_input && [$iterm getInst] ne $miso_pad_cell ? $iterm : [continue]}
}]
if {[llength $scan_loads]} {
  buffer_loads $pad_net $scan_loads sg13g2_buf_2 spi_miso_scan_buffer $miso_pad
}
puts "CTS: [$miso_flop getName] clocked from [$gate getName] through [$inverter getName]"

# Clock repeaters
# A long leaf net gets a buffer at each far group of loads and repeaters on the way there, to keep a millimetre
# of wire off any clock pin. Trunks are left as built to keep the branches balanced.
set tree_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_mux2_* sg13g2_slgcp_*}
proc tree_cell {inst} {
  global tree_cells
  foreach pattern $tree_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set repeater_limit [expr {round(200 * $dbu)}]
set repeater_group [expr {round(150 * $dbu)}]
set repeater_step [expr {round(400 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {round(($macro_halo + 5) * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# A point over a macro moves to the nearest edge of its halo
proc free_point {point} {
  global macro_boxes
  lassign $point x y
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}
proc along_path {origin target along order} {
  lassign $origin x0 y0
  lassign $target x1 y1
  if {$order eq "yx"} {
    lassign [along_path [list $y0 $x0] [list $y1 $x1] $along xy] y x
    return [list $x $y]
  }
  set dx [expr {$x1 - $x0}]
  if {$along <= abs($dx)} {
    return [list [expr {$x0 + ($dx < 0 ? -$along : $along)}] $y0]
  }
  set rise [expr {$along - abs($dx)}]
  return [list $x1 [expr {$y0 + ($y1 < $y0 ? -$rise : $rise)}]]
}

# Always-running trees
# The tree builder spans an H-tree over the box of a net's sinks and ends it in clusters of about four. On the
# ungated core_clk net, 63 registers spread over 600 by 1,000 um took some 40 buffers, each link root gate's
# registers another 20 to 30 and its 13 second-level gates six more, and the aligner's window gate seven for 24
# sinks, all of which run in every workload. The same holds for the root gates' own nets, the ungated link_clk
# registers, and the receivers' block and status gates, which run on every block at idle. Each such subtree is
# taken out below its first buffer, its sinks hang on leaves of at most eight, found by halving the group along its
# longer side, and the leaves on branch buffers of at most four where there are more than eight. Where the new mean arrival comes more than 0.3 ns early, delay
# cells ahead of the subtree's first buffer bring it back, so the sinks keep their timing against the rest of the
# tree. A smaller early arrival is kept, because a delay cell added for it overshot by 0.1 ns and made every link's
# capture flops, and the SPI flops balanced against them in test mode, that much later.
# Inverters ahead of falling-edge registers and scan lockup latches count as registers.
proc split_group {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_group [lrange $sorted $half end] $limit]]
}
proc group_center {group} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
  return [free_point [list $x $y]]
}
proc mean_pin_arrival {pins} {
  set arrivals [lmap pin $pins {
    set sta_pin [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    expr {min([get_property $sta_pin arrival_max_rise], [get_property $sta_pin arrival_max_fall])}
  }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Buffers and sinks below a buffer, and whether any sink is not one of the given cells
proc subtree {top patterns} {
  set pending [list [[$top findITerm X] getNet]]
  set buffers {}
  set sinks {}
  set foreign 0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [[$load getInst] getMaster]
      if {[string match sg13g2_buf_* [$cell getName]]} {
        lappend buffers [$load getInst]
        lappend pending [[[$load getInst] findITerm X] getNet]
      } else {
        set allowed 0
        foreach pattern $patterns {
          if {[string match $pattern [$cell getName]]} {
            set allowed 1
          }
        }
        if {$allowed} {
          lappend sinks $load
        } else {
          set foreign 1
        }
      }
    }
  }
  return [list $buffers $sinks $foreign]
}

proc rebuild_tree {root_net prefix patterns} {
  # First buffer, top down, whose subtree holds only the given sinks
  set top NULL
  set pending [list $root_net]
  while {$top eq "NULL" && [llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$top ne "NULL" || ![$load isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [subtree $inst $patterns] buffers sinks foreign
      if {!$foreign && [llength $sinks] > 8} {
        set top $inst
      } else {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  if {$top eq "NULL"} {
    error "CTS: no subtree of $patterns alone below [$root_net getName]"
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set old_arrival [mean_pin_arrival $sinks]

  # Take the subtree out and rebuild it
  set top_net [[$top findITerm X] getNet]
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  foreach pin $sinks {
    $pin disconnect
    $pin connect $top_net
  }
  set leaves 0
  set branch_pins {}
  foreach group [split_group [lmap pin $sinks {list $pin {*}[lrange [$pin getAvgXY] 1 2]}] 8] {
    lassign [buffer_loads $top_net [lmap item $group {lindex $item 0}] sg13g2_buf_8 ${prefix}_leaf_$leaves \
      [group_center $group]] leaf leaf_net
    $leaf_net setSigType CLOCK
    lappend branch_pins [list [$leaf findITerm A] {*}[center $leaf]]
    incr leaves
  }
  set branches 0
  if {[llength $branch_pins] > 8} {
    foreach group [split_group $branch_pins 4] {
      lassign [buffer_loads $top_net [lmap item $group {lindex $item 0}] sg13g2_buf_16 ${prefix}_branch_$branches \
        [group_center $group]] branch branch_net
      $branch_net setSigType CLOCK
      incr branches
    }
  }
  estimate_parasitics -placement
  set new_arrival [mean_pin_arrival $sinks]
  set delays 0
  while {$old_arrival - $new_arrival > 0.3 && $delays < 8} {
    set top_input [$top findITerm A]
    set master [expr {$old_arrival - $new_arrival > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    lassign [buffer_loads [$top_input getNet] [list $top_input] $master ${prefix}_delay_$delays [center $top]] \
      delay delay_net
    $delay_net setSigType CLOCK
    incr delays
    estimate_parasitics -placement
    set new_arrival [mean_pin_arrival $sinks]
  }
  puts [format "CTS: %d sinks below %s on %d leaves and %d branches, %d delay cells, mean arrival %.3f ns, was %.3f ns" \
    [llength $sinks] [$top getName] $leaves $branches $delays $new_arrival $old_arrival]
}

set registers {sg13g2_*df* sg13g2_dllrq_* sg13g2_inv_*}
set gates {sg13g2_slgcp_*}
rebuild_tree $core_root_net ungated $registers
rebuild_tree $core_root_net core_gates $gates
rebuild_tree [lindex [dict get $roots link_clk] 1] link_ungated $registers
proc gated_net {name} {
  global block
  return [[[$block findInst $name] findITerm GCLK] getNet]
}
foreach link {0 1 2 3} {
  set receiver "u_core/g_link\\\[$link\\\].u_rx"
  set gate_net [gated_net "u_core/g_link\\\[$link\\\].u_link_gate.u_cell"]
  rebuild_tree $gate_net link${link}_registers $registers
  rebuild_tree $gate_net link${link}_gates $gates
  set window_net [gated_net $receiver/u_align/u_window_gate.u_cell]
  rebuild_tree $window_net link${link}_window $registers
  rebuild_tree $window_net link${link}_slots $gates
  rebuild_tree [gated_net $receiver/u_block_gate.u_cell] link${link}_block $registers
  rebuild_tree [gated_net $receiver/u_status_gate.u_cell] link${link}_status $registers
}
detailed_placement

# Clock nets over the fanout limit
# Where a branch spans less than the distance between buffers, the tree builder leaves out its inner levels: in
# run 36 one buffer drove the 32 leaves of link 2's parser clock. The loads of such a net are halved along the
# longer side of their box until each group holds at most eight, and each group gets a buffer at its middle.
set split_nets 0
set over_limit 1
while {$over_limit} {
  set over_limit 0
  foreach net [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}] {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 8} {
      continue
    }
    set group_index 0
    foreach group [split_group [lmap pin $loads {list $pin {*}[lrange [$pin getAvgXY] 1 2]}] 8] {
      lassign [buffer_loads $net [lmap item $group {lindex $item 0}] sg13g2_buf_16 \
        fanout_split_${split_nets}_$group_index [group_center $group]] buffer buffer_net
      $buffer_net setSigType CLOCK
      incr group_index
    }
    puts "CTS: [llength $loads] loads of [$net getName] on $group_index buffers"
    incr split_nets
    set over_limit [expr {$over_limit || $group_index > 8}]
  }
}
puts "CTS: $split_nets clock nets split to the fanout limit"
detailed_placement

set repeaters 0
set repeated_nets 0

set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
foreach net $clock_nets {
  set driver NULL
  set loads {}
  set skip 0
  foreach iterm [$net getITerms] {
    if {[string match u_pad_* [[$iterm getInst] getName]]} {
      set skip 1
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![tree_cell [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  if {$skip || $driver eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set origin [center [$driver getInst]]

  # Far loads in groups, each around the farthest load still left
  set far {}
  foreach load $loads {
    set point [lrange [$load getAvgXY] 1 2]
    if {[distance $origin $point] > $repeater_limit} {
      lappend far [list [distance $origin $point] $load $point]
    }
  }
  set far [lsort -integer -decreasing -index 0 $far]
  set groups {}
  while {[llength $far]} {
    set seed [lindex $far 0 2]
    set group {}
    set rest {}
    foreach entry $far {
      if {[distance $seed [lindex $entry 2]] <= $repeater_group} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set far $rest
  }
  if {![llength $groups]} {
    continue
  }
  incr repeated_nets

  foreach group $groups {
    set x 0
    set y 0
    foreach entry $group {
      incr x [lindex $entry 2 0]
      incr y [lindex $entry 2 1]
    }
    set target [free_point [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]]
    buffer_loads $net [lmap entry $group {lindex $entry 1}] sg13g2_buf_8 clock_repeater_$repeaters $target
    set next [[$block findInst clock_repeater_$repeaters] findITerm A]
    incr repeaters

    # Repeaters back towards the driver, along whichever of the two L-shaped paths crosses fewer macros
    set length [distance $origin $target]
    set count [expr {($length - 1) / $repeater_step}]
    set best {}
    foreach order {xy yx} {
      set points {}
      set blocked 0
      for {set step 1} {$step <= $count} {incr step} {
        set point [along_path $origin $target [expr {$step * $repeater_step}] $order]
        if {[free_point $point] ne $point} {
          incr blocked
        }
        lappend points [free_point $point]
      }
      if {$best eq "" || $blocked < [lindex $best 0]} {
        set best [list $blocked $points]
      }
    }
    set kept {}
    set previous $origin
    foreach point [lindex $best 1] {
      if {[distance $previous $point] >= $repeater_step / 3 && [distance $point $target] >= $repeater_step / 3} {
        lappend kept $point
        set previous $point
      }
    }
    foreach point [lreverse $kept] {
      buffer_loads $net [list $next] sg13g2_buf_8 clock_repeater_$repeaters $point
      set next [[$block findInst clock_repeater_$repeaters] findITerm A]
      incr repeaters
    }
  }
}
foreach net [$block getNets] {
  if {[string match clock_repeater_*_out [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "CTS: $repeaters clock repeaters on $repeated_nets long clock nets"

# A delay cell ahead of each rising-edge link capture flop lines it up with the falling-edge ones. The link_clk
# pad passes a falling edge about 0.8 ns later than a rising one at the slow corner (0.5 ns at the fast one),
# which spread the link port registers past the 0.6 ns limit.
set capture_delays 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [regexp {u_capture\.rise_(data|ctl)} [$inst getName]]} {
    buffer_loads [$clock_pin getNet] [list $clock_pin] sg13g2_dlygate4sd3_1 capture_clock_delay_$capture_delays \
      [center $inst]
    [$block findNet capture_clock_delay_${capture_delays}_out] setSigType CLOCK
    incr capture_delays
  }
}
puts "CTS: $capture_delays delay cells ahead of the rising-edge link capture flops"

estimate_parasitics -placement
detailed_placement

# Constraints again, now with the tree built
set ::clock_tree_built 1
source flow/timing.tcl
source flow/clock_wires.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Link branches
# The tree builder does not balance branches against each other, so the four links' capture flops can lie
# apart. Delay cells ahead of an early link's root-gate driver bring it within 0.15 ns of the latest link.
# Mean clock arrival at the matching register clock pins, keyed by the pattern's first group
proc mean_arrivals {pattern} {
  set arrivals {}
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    if {[regexp $pattern [get_full_name $pin] -> key]} {
      dict lappend arrivals $key [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
  }
  set means {}
  dict for {key values} $arrivals {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
proc capture_arrivals {} {
  return [mean_arrivals {g_link\[([0-3])\]\.u_rx/u_capture\.}]
}
set link_delays 0
for {set round 0} {$round < 12} {incr round} {
  set means [capture_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set early {}
  dict for {link mean} $means {
    if {$latest - $mean > 0.15} {
      dict set early $link [expr {$latest - $mean}]
    }
  }
  puts "CTS: link capture arrivals [dict map {link mean} $means {format %.3f $mean}]"
  if {[dict size $early] == 0} {
    break
  }
  dict for {link gap} $early {
    set gate [$block findInst "u_core/g_link\\\[$link\\\].u_link_gate.u_cell"]
    set net [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set master [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    buffer_loads $net $loads $master link_branch_delay_$link_delays [center $gate]
    [$block findNet link_branch_delay_${link_delays}_out] setSigType CLOCK
    incr link_delays
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "CTS: $link_delays delay cells ahead of the link root-gate drivers"

# spi_sclk tree in test mode
# In test mode the SPI port registers clock about 1.6 ns before the link capture flops at the slow corner.
# Delay cells on the mux's test input bring them within 0.7 ns and no closer, because spi_mosi needs as much
# hold delay as its clock is late and functional setup leaves it only 8 ns. At 0.4 ns the repairs could not
# meet both.
proc test_arrivals {} {
  set link [mean_arrivals {g_link\[[0-3]\]\.u_rx/u_capture\.}]
  set spi [mean_arrivals {u_regs\.u_slave\.}]
  if {![dict size $link] || ![dict size $spi]} {
    error "CTS: no link capture or SPI slave registers to time in test mode"
  }
  return [list [dict get $link {}] [dict get $spi {}]]
}
set spi_mux [lindex [dict get $roots spi_sclk] 0]
set_case_analysis 1 [get_ports test_mode]
set spi_delays 0
for {set round 0} {$round < 8} {incr round} {
  lassign [test_arrivals] link_mean spi_mean
  puts [format "CTS: test mode, link capture flops at %.3f ns, SPI slave flops at %.3f ns" $link_mean $spi_mean]
  set gap [expr {$link_mean - $spi_mean}]
  if {$gap < 0.7} {
    break
  }
  set test_pin [$spi_mux findITerm A1]
  set master [expr {$gap > 1.1 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
  buffer_loads [$test_pin getNet] [list $test_pin] $master spi_test_delay_$spi_delays [center $spi_mux]
  [$block findNet spi_test_delay_${spi_delays}_out] setSigType CLOCK
  incr spi_delays
  detailed_placement
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports test_mode]
puts "CTS: $spi_delays delay cells ahead of the spi_sclk mux's test input"

report_worst_slack -max
report_worst_slack -min

# Repair at both corners
# Output hold is left to sign-off, because with both corners loaded a forwarded clock takes the slow corner's
# latency against fast data. The hold margin covers extraction, which cost up to 0.24 ns on the long SRAM nets.
set_false_path -hold -to [get_ports {out0_data* out0_valid out1_data* out1_valid}]

# repair_design runs with the test controls free, as at placement, because the moved link flops took their
# scan enable along
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement
estimate_parasitics -placement
check_constraints CTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout}
write_db $::env(STAGE_DB)

source scripts/clock_tree_report.tcl
