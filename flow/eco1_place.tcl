# Legal places and drive for the new cells, with every cell of release 1.0 locked

source $::env(FLOW_SCRIPTS)/eco1_load.tcl
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

set new_names [lmap register $eco_registers {string map {[ \\[ ] \\]} [lindex $register 0]}]
set new_cells {}
set locked [dict create]
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]] || [$inst getName] in $new_names} {
    lassign [$inst getLocation] x y
    lappend new_cells [list [$inst getName] $x $y]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked [$inst getName] [[$inst getMaster] getName]
  }
}
puts "eco: [llength $new_cells] new cells to place, [dict size $locked] cells locked"

# The new cells of a bank gather where their cones meet, beside the register files' pins, and trial t2 routed
# with over 400 violations left there. Padding spreads them over more rows.
set padding $::env(ECO_PADDING)
set_placement_padding -instances [get_cells [lmap entry $new_cells {string map {\\ {}} [lindex $entry 0]}]] \
  -left $padding -right $padding
detailed_placement

# drive
# The new cones load nets of the layout whose own loads sit behind buffers, at the tree's root (trial t3: one
# NOR2 with 362 loads and 3.4 ns of slew), so slew, capacitance and fanout are repaired on estimated wires before
# routing. A cell of release 1.0 that repair resizes may move, as the new ones.
# Cells of release 1.0 stay locked while repair runs: freed, repair on estimated wires resized 16,655 of them
# and removed 783 (trial t6).
estimate_parasitics -placement
repair_design

# setup
# The new cones come from synthesis before any repair, 2 ns short of the clock on ideal wires as release 1.0's
# netlist was, and repair after routing alone left them 860 ps short (trial t5), so setup is repaired here on
# estimated wires as the flow does after placement. Hold waits for the routed wires.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
set resized 0
set gone 0
dict for {name master} $locked {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict unset locked $name
    incr gone
  } elseif {[[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
    dict unset locked $name
    incr resized
  }
}
puts "eco: $resized cells of release 1.0 resized and $gone removed by repair"
detailed_placement

# The locked cells go back to PLACED, so that later steps see the design as the flow left it.
dict for {name master} $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose

set moves {}
foreach entry $new_cells {
  lassign $entry name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] new_x new_y
  lappend moves [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]
}
set moves [lsort -real $moves]
puts [format "eco: new cells moved %.1f um on average, %.1f um at most from their start places" \
  [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [lindex $moves end]]

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(PLACE_ODB)
