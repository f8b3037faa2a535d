# Read-back of the power-aware netlist against the LEF views: every cell known, every pin found

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
utl::teeStringBegin
read_verilog $::env(VIEWS_NETLIST)
link_design andover_chip
set messages [utl::teeStringEnd]

# Masters without Liberty are expected here, since none is read
foreach line [split $messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR) } $line] && ![string match {*ORD-2011*} $line]} {
    error "netlist: $line"
  }
}

set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set ports [llength [$block getBTerms]]

# Supply pins left open
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "Netlist $::env(VIEWS_NETLIST): $instances instances, [llength [$block getNets]] nets, $ports ports,\
  $open supply pins open"

if {$instances != $::env(VIEWS_INSTANCES)} {
  error "$instances instances, the database has $::env(VIEWS_INSTANCES)"
}
if {$ports != $::env(VIEWS_PORTS)} {
  error "$ports ports, $::env(VIEWS_PORTS) expected"
}
if {$open} {
  error "$open supply pins are open"
}
puts "NETLIST READ-BACK PASS"
