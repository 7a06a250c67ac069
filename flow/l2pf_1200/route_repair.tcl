# After detailed routing: release 1.0's steps, then repair of both corners on extracted wires

source $::env(FLOW_SCRIPTS)/route_eco.tcl

# setup and hold on extracted wires
# Repair on estimated wires put delay cells deep in some input paths, ahead of the register and behind logic,
# where release 1.0's step after routing does not look. At 833 ps those cost the cfg inputs 11 ps against the
# neighbours (trial g6) while the same paths kept 45 ps of hold at the fast corner. So the routed layout is
# repaired once more at both corners on extracted wires, with a setup margin for the sign-off timer.
# The port cells stay locked at their pins, as the clock tree stage left them, until repair has run.
set port_cells {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND} || [$port getName] eq "clk"} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus LOCKED
      lappend port_cells $inst
    }
  }
}
source $::env(PROJECT_DIR)/tools/hooks/repair_routed.tcl
puts "route_repair: [routed_repair $::env(ROUTE_SETUP_MARGIN) $::env(ROUTE_HOLD_MARGIN) $::env(RCX_RULES)]"
puts "route_repair: [incremental_route_mend 3] router markers left"
foreach inst $port_cells {
  $inst setPlacementStatus PLACED
}
puts "route_repair: [llength $port_cells] port cells held at their pins"
