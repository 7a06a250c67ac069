# Scan chains stitched by location

set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set dbu [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A flop whose data comes straight from an input port, or only through buffers, is the first stage behind that
# port, and a chain must not end there. Placement has buffered the ports by now.
proc first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Greedy walk through one half strip, band by band in the given direction. Within a band the next flop is the
# nearest one, and a flop on another clock net counts as farther by the penalty, so the chain leaves a clock
# gate's branch only when the band holds no more of its flops. Arrival differs little within a branch and by up
# to 20 ps between branches once the tree is built, and a hop into a later branch needs hold buffers.
proc order_half {half north start band penalty} {
  set low [tcl::mathfunc::min {*}[lmap entry $half {lindex $entry 5}]]
  set high [tcl::mathfunc::max {*}[lmap entry $half {lindex $entry 5}]]
  set bands [dict create]
  foreach entry $half {
    set y [lindex $entry 5]
    dict lappend bands [expr {$north ? ($y - $low) / $band : ($high - $y) / $band}] $entry
  }

  lassign $start x y
  set clock ""
  set order {}
  foreach key [lsort -integer [dict keys $bands]] {
    set left [dict get $bands $key]
    while {[llength $left]} {
      set best 0
      set best_cost Inf
      set index 0
      foreach entry $left {
        lassign $entry inst flop_x flop_y flop_clock
        set cost [expr {abs($flop_x - $x) + abs($flop_y - $y) + ($flop_clock ne $clock ? $penalty : 0)}]
        if {$cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
        incr index
      }
      set entry [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $entry
      lassign $entry inst x y clock
    }
  }
  return $order
}

# flops with their clock nets
# Before the tree every clock gate drives its flops on a net of its own, and ungated flops share the clock port's.
set flops {}
set clock_boxes [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  lassign [$inst getLocation] x y
  set clock [[[$inst findITerm CLK] getNet] getName]
  lappend flops [list $inst $x $y $clock]
  if {[dict exists $clock_boxes $clock]} {
    lassign [dict get $clock_boxes $clock] x_low y_low x_high y_high
    dict set clock_boxes $clock [list [expr {min($x, $x_low)}] [expr {min($y, $y_low)}] [expr {max($x, $x_high)}] \
      [expr {max($y, $y_high)}]]
  } else {
    dict set clock_boxes $clock [list $x $y $x $y]
  }
}
set flop_count [llength $flops]
if {$unplaced} {
  error "scan: $unplaced of $flop_count scan flops are not placed, and the chains are stitched by location"
}

# A clock net narrower than two strips takes its flops to one strip by its centre, and one lower than two bands
# takes them to one band, so that the chain passes each branch once. Wider nets, the clock port's among them,
# leave their flops where they are.
set band [expr {20 * $dbu}]
set penalty [expr {20 * $dbu}]
set strip_width [expr {[[$block getDieArea] xMax] / 16}]
set flops [lmap entry $flops {
  lassign $entry inst x y clock
  lassign [dict get $clock_boxes $clock] x_low y_low x_high y_high
  lappend entry [expr {$x_high - $x_low < 2 * $strip_width ? ($x_low + $x_high) / 2 : $x}]
  lappend entry [expr {$y_high - $y_low < 2 * $band ? ($y_low + $y_high) / 2 : $y}]
}]

# Ports in their order along the south edge, so that neighbouring pins take neighbouring strips.
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set in_pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  lappend chains [list $chain [[$in_pin getBBox] xMin] [[$in_pin getBBox] yMin]]
}
set chains [lsort -integer -index 1 $chains]
set chain_count [llength $chains]

# Vertical strips of equal flop counts, one a chain. Each chain runs north in the strip's west half and comes
# back south in its east half, so both of its ends lie near the south edge.
set flops [lsort -integer -index 4 [lsort -integer -index 1 $flops]]
set lengths {}
set hops 0.0
set branch_changes 0
set start 0
foreach pin $chains {
  lassign $pin chain pin_x pin_y
  set index [lsearch -index 0 $chains $chain]
  set end [expr {$start + $flop_count / $chain_count + ($index < $flop_count % $chain_count)}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set half [expr {[llength $strip] / 2}]
  set north [order_half [lrange $strip 0 [expr {$half - 1}]] 1 [list $pin_x $pin_y] $band $penalty]
  set south [order_half [lrange $strip $half end] 0 [lrange [lindex $north end] 1 2] $band $penalty]
  set order [concat $north $south]

  set last [expr {[llength $order] - 1}]
  if {[first_stage [lindex $order $last 0]]} {
    set other $last
    while {[first_stage [lindex $order $other 0]]} {
      incr other -1
    }
    set flop [lindex $order $other]
    lset order $other [lindex $order $last]
    lset order $last $flop
  }

  # hop lengths and branch changes for the log
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set hops [expr {$hops + abs([lindex $from 1] - [lindex $to 1]) + abs([lindex $from 2] - [lindex $to 2])}]
    incr branch_changes [expr {[lindex $from 3] ne [lindex $to 3]}]
  }

  # stitch
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop [lmap entry $order {lindex $entry 0}] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The chain's last output replaces the constant that synthesis drove the scan output with, behind the port's
  # buffer where placement has put one.
  set sink [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$sink getNet]
  while {$old_net ne "NULL"} {
    set driver [driver_of $old_net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set sink [$driver findITerm A]
    set old_net [$sink getNet]
  }
  $sink disconnect
  $sink connect $previous
  if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    set loads [lsearch -all -not [lmap iterm [$old_net getITerms] {$iterm isOutputSignal}] 1]
    set driver [driver_of $old_net]
    if {![llength $loads] && $driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }

  lappend lengths [llength $order]
}

# balance and leftovers
set first_stages [llength [lsearch -all [lmap entry $flops {first_stage [lindex $entry 0]}] 1]]
puts "scan: $first_stages flops are first stages behind input ports, and no chain ends on one"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: $chain_count chains of $shortest to $longest flops, $flop_count flops in all"
puts [format "scan: %.0f um of hops between flops, %d changes of clock branch" [expr {$hops / $dbu}] $branch_changes]
if {$longest > 1.1 * $shortest} {
  error "scan: chains differ by more than 10%"
}
set left [llength [lsearch -all [lmap iterm [$scan_en getITerms] {[$iterm getMTerm] getName}] SI]]
if {$left} {
  error "scan: $left scan inputs still on the scan enable"
}
