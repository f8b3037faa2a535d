# Clock trees and timing repair

source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
source flow/timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# Tree roots: the core_clk pad, and the test muxes behind the link_clk and spi_sclk pads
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

# Each mux beside its pad and each root gate beside its root, so the gates cut in ahead of the tree. The
# legalizer spreads them out from the point given.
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
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      beside $inst $point
      incr gates
    }
  }
  puts "CTS: $clock tree from [$driver getName], $gates root gates beside it"
}
detailed_placement
check_placement

# A root gate's own cell is weak, and its branch lies far from the root: a strong buffer beside each gate drives
# the run to the branch
proc buffer_loads {net loads master name point} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
}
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

# Tree: IHP's fanout limit of 8 binds the leaves and the root too. The root nets keep the default rule,
# since repair after a tree with non-default rules has stopped on ODB-0445.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -repair_clock_nets -apply_ndr none

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Forwarded clocks: each clock pad takes its clock from the tree's leaf at its builder's pad registers, so
# clock and data leave the tree together and the pad delays cancel
proc driving_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return [driving_inst [[$inst findITerm A] getNet]]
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
  puts "CTS: ${output}_clk from [$leaf getName], the leaf of [$register getName]"
}

# The output pads switch faster falling than rising, so data that falls can overtake the forwarded clock's
# rising edge by up to 0.36 ns at the fast corner. Two delay cells ahead of each data pad give hold its margin,
# and setup at the pins has almost 4 ns to spare.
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

# With the corners mixed, the flow sees these paths near their setup limit and would size the delays away
set_dont_touch [get_cells output_hold_delay_*]

# spi_miso has 7 ns from the falling edge for the clock pad, the tree, its flop and the output pad, which
# leaves no room for a balanced tree: its flop and clock inverter go beside the frame gate and take the
# gate's output straight
set miso_flop [driving_inst [[[$block findInst u_pad_spi_miso] findITerm c2p] getNet]]
set inverter [[clock_driver [[$miso_flop findITerm CLK] getNet]] getInst]
set gate_net [[$inverter findITerm A] getNet]
while {![string match sg13g2_slgcp_* [[[[clock_driver $gate_net] getInst] getMaster] getName]]} {
  set gate_net [[[[clock_driver $gate_net] getInst] findITerm A] getNet]
}
set gate [[clock_driver $gate_net] getInst]
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $gate_net
beside $inverter [center $gate]
beside $miso_flop [center $gate]
puts "CTS: [$miso_flop getName] clocked from [$gate getName] through [$inverter getName]"

estimate_parasitics -placement
detailed_placement

# Constraints again, now with the tree built
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair at both corners. The hold margin covers the step from estimated to extracted wires, which cost up to
# 0.24 ns on the long nets into the SRAMs and on the link reset. With both corners in one session a forwarded
# clock takes the slow corner's latency against fast data, so the outputs' hold is left to the single-corner
# check at sign-off, where the shared tree leaf gives it a margin.
set_false_path -hold -to [get_ports {out0_data* out0_valid out1_data* out1_valid}]
repair_design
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
