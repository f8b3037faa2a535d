# Netlist edits shared by the stages

# A new cell of one input and one output, placed at a point, between a net and some of its loads. Returns the
# cell and its output net.
proc buffer_loads {net loads master name point} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $cell setLocation {*}$point
  $cell setPlacementStatus PLACED
  return [list $cell $output]
}
