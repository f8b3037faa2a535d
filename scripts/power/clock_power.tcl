# Clock power per tree and per gated branch, from a bench activity window read against the layout database

source scripts/power/read_activity.tcl
read_activity CLOCK_POWER DB CLOCK_POWER_REPORT

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Power of every instance, by its database name
array set instance_power {}
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst $scene] 3]
  if {![string is double -strict $power]} {
    puts "Error: no power for [get_full_name $inst]"
    exit 1
  }
  set instance_power([[sta::sta_to_db_inst $inst] getName]) [expr {max(0.0, $power)}]
}

proc power_of {inst} {
  return $::instance_power([$inst getName])
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk each tree from its pad. A cell that passes the clock on (buffer, inverter, delay, mux, gate) is part
# of the network; anything else that the clock reaches is a sink.
set passing {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_mux2_* sg13g2_slgcp_* sg13g2_lgcp_*}
proc passes_clock {cell input} {
  foreach pattern $::passing {
    if {[string match $pattern $cell]} {
      if {[string match sg13g2_mux2_* $cell]} {
        return [expr {$input eq "A0"}]
      }
      if {[string match sg13g2_*lgcp_* $cell]} {
        return [expr {$input eq "CLK"}]
      }
      return 1
    }
  }
  return 0
}

array set seen {}
set rows {}
foreach {tree pad} {core_clk u_pad_core_clk link_clk u_pad_link_clk spi_sclk u_pad_spi_sclk} {
  set pad_inst [$block findInst $pad]
  if {$pad_inst eq "NULL"} {
    puts "Error: no pad $pad"
    exit 1
  }
  set queue [list [list [output_net $pad_inst] root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net gate level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      # The test input of a clock mux belongs to test mode
      if {[info exists seen([$inst getName])] || ([string match sg13g2_mux2_* $cell] && $pin eq "A1")} {
        continue
      }
      set seen([$inst getName]) 1
      if {[passes_clock $cell $pin]} {
        if {[string match sg13g2_*lgcp_* $cell]} {
          set kind gate
          set below [$inst getName]
        } elseif {[string match sg13g2_mux2_* $cell]} {
          set kind mux
          set below $gate
        } else {
          set kind buffer
          set below $gate
        }
        lappend rows [list $tree $gate $kind $level $cell [$inst getName] [power_of $inst]]
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend queue [list $out $below [expr {$level + 1}]]
        }
      } else {
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : ([string match PAD* [[$inst getMaster] getType]] ? "pad" : "sink")}]
        lappend rows [list $tree $gate $kind $level $cell [$inst getName] [power_of $inst]]
      }
    }
  }
}

# Totals per tree and part, then per gate
array set total {}
array set count {}
foreach row $rows {
  lassign $row tree gate kind level cell name power
  set part [expr {$gate eq "root" ? "ungated" : "gated"}]
  set key [list $tree $part $kind]
  set total($key) [expr {[info exists total($key)] ? $total($key) + $power : $power}]
  set count($key) [expr {[info exists count($key)] ? $count($key) + 1 : 1}]
  set key [list gate $gate $kind]
  set total($key) [expr {[info exists total($key)] ? $total($key) + $power : $power}]
  set count($key) [expr {[info exists count($key)] ? $count($key) + 1 : 1}]
  if {$gate eq "root" && $kind eq "buffer"} {
    set key [list level $tree $level]
    set total($key) [expr {[info exists total($key)] ? $total($key) + $power : $power}]
    set count($key) [expr {[info exists count($key)] ? $count($key) + 1 : 1}]
  }
}

set report [open $::env(CLOCK_POWER_REPORT) w]
puts $report [format "%-10s %-8s %-7s %7s %9s" tree part kind cells mW]
foreach key [lsort [array names total]] {
  if {[lindex $key 0] in {gate level}} {
    continue
  }
  lassign $key tree part kind
  puts $report [format "%-10s %-8s %-7s %7d %9.4f" $tree $part $kind $count($key) [expr {1e3 * $total($key)}]]
}
puts $report ""
puts $report "Ungated buffers by level"
foreach key [lsort -dictionary [array names total "level *"]] {
  lassign $key - tree level
  puts $report [format "%-10s level %3d %7d %9.4f" $tree $level $count($key) [expr {1e3 * $total($key)}]]
}
puts $report ""
puts $report "Per gate above 1 uW: buffers, gates and sinks below it (the gate's own cell counts in the branch above)"
set gates {}
foreach key [array names total "gate *"] {
  lappend gates [lindex $key 1]
}
set lines {}
foreach gate [lsort -unique $gates] {
  set line [format "%-64s" $gate]
  set sum 0.0
  foreach kind {gate mux buffer sink macro pad} {
    set key [list gate $gate $kind]
    if {[info exists total($key)]} {
      append line [format " %s %d %.4f" $kind $count($key) [expr {1e3 * $total($key)}]]
      set sum [expr {$sum + $total($key)}]
    }
  }
  if {$sum >= 1e-6} {
    lappend lines [list $sum [format "%s total %.4f" $line [expr {1e3 * $sum}]]]
  }
}
foreach line [lsort -real -decreasing -index 0 $lines] {
  puts $report [lindex $line 1]
}
close $report

set detail [open $::env(CLOCK_POWER_REPORT).cells w]
foreach row $rows {
  lassign $row tree gate kind level cell name power
  puts $detail [format "%s %s %s %d %s %s %.6f" $tree $gate $kind $level $cell $name [expr {1e3 * $power}]]
}
close $detail
puts "Clock power report: $::env(CLOCK_POWER_REPORT)"
