# After the clock tree

set block [ord::get_db_block]

# macro clock pins onto the register tree
# Each register file goes on the leaf net of the nearest flop whose clock comes from a tree buffer, so that it is
# clocked with the flops of its own channel.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y $net]
}
if {![llength $leaves]} {
  error "clock: no flop hangs on a tree buffer"
}

foreach entry $::macro_clock_pins {
  lassign $entry inst pin old_net
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  $iterm connect [lindex $best 1]
}
puts "clock: [llength $::macro_clock_pins] macro clock pins hung on the register tree"

# timing repair on the built tree
# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
