# Power of one bench workload at the typical corner, from its activity window

foreach name {POWER_LIBS POWER_NETLIST POWER_SDC POWER_VCD POWER_SCOPE POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(POWER_LIBS) $::env(POWER_NETLIST) $::env(POWER_VCD)] {
  if {![file readable $path]} {
    puts "Error: cannot read $path"
    exit 1
  }
}

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design andover_chip
read_sdc $::env(POWER_SDC)

# Without a SPEF the wire loads are zero: the synthesized netlist has no wires yet
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "Parasitics: $::env(POWER_SPEF)"
} else {
  puts "Parasitics: none, pin loads only"
}

# Pins fed straight from a clock pad (the pads, test muxes, root gates and ungated flops) take the
# SDC clock's toggle rate, not the dump's. The bench runs core_clk and link_clk at those rates all
# along, so only the spi_sclk pad and mux are overstated, at idle, by a few microwatts.
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
  puts "Error: cannot read the activity annotation report"
  exit 1
}
set coverage [expr {double($annotated) / max(1, $annotated + $missing)}]
if {$coverage < 0.95} {
  puts [format "Error: the activity file covers %.1f%% of the pins, below 95%%; check the scope" \
    [expr {100 * $coverage}]]
  exit 1
}

report_power
report_power -format json > $::env(POWER_REPORT)
