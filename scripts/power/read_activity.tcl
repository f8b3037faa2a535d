# Design, constraints, parasitics and activity window, shared by the power scripts

proc activity_error {message} {
  puts "Error: $message"
  exit 1
}

# Every named variable must be set, and every file in the path variables readable
proc activity_require {names {paths {}}} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      activity_error "$name is not set"
    }
  }
  foreach name $paths {
    foreach path $::env($name) {
      if {![file readable $path]} {
        activity_error "cannot read $path"
      }
    }
  }
}

# The design is read from prefix_NETLIST (sta) or prefix_DB (openroad). The script's own variables are checked
# with the shared ones.
proc read_activity {prefix design own} {
  if {$design ni {NETLIST DB}} {
    activity_error "read_activity reads a NETLIST or a DB, not $design"
  }
  set paths [list ${prefix}_$design ${prefix}_LIBS ${prefix}_SDC ${prefix}_VCD]
  set spef ""
  if {[info exists ::env(${prefix}_SPEF)] && $::env(${prefix}_SPEF) ne ""} {
    set spef $::env(${prefix}_SPEF)
    lappend paths ${prefix}_SPEF
  }
  activity_require [concat $paths ${prefix}_SCOPE $own] $paths

  if {$design eq "DB"} {
    read_db $::env(${prefix}_DB)
    foreach lib $::env(${prefix}_LIBS) {
      read_liberty $lib
    }
  } else {
    foreach lib $::env(${prefix}_LIBS) {
      read_liberty $lib
    }
    read_verilog $::env(${prefix}_NETLIST)
    link_design andover_chip
  }
  read_sdc $::env(${prefix}_SDC)

  # Without a SPEF the wire loads are zero: the synthesized netlist has no wires yet
  if {$spef ne ""} {
    read_spef $spef
    puts "Parasitics: $spef"
  } else {
    puts "Parasitics: none, pin loads only"
  }

  # Pins fed straight from a clock pad (the pads, test muxes, root gates and ungated flops) take the SDC
  # clock's toggle rate, not the dump's. The bench runs core_clk and link_clk at those rates all along, so
  # only the spi_sclk pad and mux are overstated, at idle, by a few microwatts.
  read_vcd -scope $::env(${prefix}_SCOPE) $::env(${prefix}_VCD)
  with_output_to_variable annotation {report_activity_annotation}
  puts $annotation
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    activity_error "cannot read the activity annotation report"
  }
  set coverage [expr {double($annotated) / max(1, $annotated + $missing)}]
  puts [format "Activity from the dump on %.1f%% of the pins" [expr {100 * $coverage}]]
  if {$coverage < 0.95} {
    activity_error [format "the activity file covers %.1f%% of the pins, below 95%%; check the scope and the netlist" \
      [expr {100 * $coverage}]]
  }
}
