# Before the clock tree: release 1.0's preparation, then the grade's trunk

source $::env(FLOW_SCRIPTS)/cts_prepare.tcl

# port cells held at their pins
# Placement puts each port's cell at its pin, and release 1.0's later steps leave it there. At 833 ps the
# repairs after the tree moved 31 of them by up to 79 um (trial g7), so they stay locked until routing ends.
set port_cells 0
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND} || [$port getName] eq "clk"} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr port_cells
    }
  }
}
puts "clock: $port_cells port cells locked at their pins"

source $::env(GRADE_SCRIPTS)/clock_trunk.tcl
