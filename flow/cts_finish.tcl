# After the clock tree

set block [ord::get_db_block]

# A clock net that only tree buffers separate from the clock port, with no clock gate on the way.
proc free_running {net} {
  if {[dict exists $::free_nets $net]} {
    return [dict get $::free_nets $net]
  }
  set free 0
  if {[llength [$net getBTerms]]} {
    set free 1
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set free [free_running [[[$driver getInst] findITerm A] getNet]]
    }
  }
  dict set ::free_nets $net $free
  return $free
}
set ::free_nets [dict create]

# macro clock pins onto the register tree
# Each register file goes on the leaf net of the nearest flop whose clock comes from tree buffers alone, so that
# it is clocked with the free-running flops of its own channel and never through a clock gate.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![free_running $net]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y $net]
}
if {![llength $leaves]} {
  error "clock: no flop hangs on a free-running tree buffer"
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
