# Power of every instance on the core rails, from a bench activity window read against the layout database

source scripts/power/read_activity.tcl
read_activity IR DB IR_POWER
set block [ord::get_db_block]

# Instance powers. An output pad draws its power from IOVDD: it charges the board load, and the
# Liberty gives its vdd pins well under 1% of its internal energy. OpenSTA sums a cell's power over
# its supplies, so the output pads are left off the core rails, as are the supply pads. An input pad
# drives a core net and is counted whole, which puts its small IOVDD share on VDD.
set scene [sta::cmd_scene]
set totals {core 0.0 macro 0.0 input_pad 0.0 other 0.0}
set left_out 0.0
set unpowered {}
set lines {}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set type [[$db_inst getMaster] getType]
  set power [lindex [sta::instance_power $inst $scene] 3]
  if {$type eq "PAD_INPUT"} {
    set kind input_pad
  } elseif {[string match "PAD*" $type]} {
    set left_out [expr {$left_out + $power}]
    continue
  } elseif {$type eq "BLOCK"} {
    set kind macro
  } elseif {[string match "CORE*" $type]} {
    set kind core
  } else {
    set kind other
  }
  # The antenna diodes' Liberty leakage is a few pW below zero; that is taken as none
  if {![string is double -strict $power] || $power < -1e-9} {
    puts "Error: [$db_inst getName] has power $power"
    exit 1
  }
  set power [expr {max(0.0, $power)}]
  if {$power == 0.0} {
    continue
  }

  # A cell with power and no pin on a core rail would drop out of the analysis unseen
  set rails {}
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in {VDD VSS}} {
      lappend rails [$net getName]
    }
  }
  if {"VDD" ni $rails || "VSS" ni $rails} {
    lappend unpowered [$db_inst getName]
  }
  dict set totals $kind [expr {[dict get $totals $kind] + $power}]
  lappend lines [format "%s %s %.6e" [$db_inst getName] $kind $power]
}

if {[llength $lines] == 0} {
  puts "Error: no instance has power"
  exit 1
}
if {[llength $unpowered]} {
  puts "Error: [llength $unpowered] instances with power reach VDD or VSS through no pin, among them\
    [lrange $unpowered 0 4]"
  exit 1
}

set out [open $::env(IR_POWER) w]
puts $out "# instance kind watts"
puts $out [join $lines "\n"]
close $out
dict for {kind power} $totals {
  puts [format "Core rail power, %-9s %9.3f mW" $kind [expr {1e3 * $power}]]
}
puts [format "Output and supply pads, left out: %.3f mW" [expr {1e3 * $left_out}]]
puts "Instances with power: [llength $lines]"
